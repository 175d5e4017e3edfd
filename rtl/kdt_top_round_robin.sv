// Round-robin pick among four requests, searching upward from first
module kdt_top_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] first,
  output logic       any,
  output logic [1:0] winner
);

  always_comb begin
    logic found;
    logic [1:0] index;
    found = 1'b0;
    winner = first;
    for (int k = 0; k < 4; k++) begin
      index = first + 2'(k);
      if (!found && request[index]) begin
        found = 1'b1;
        winner = index;
      end
    end
    any = |request;
  end

endmodule
