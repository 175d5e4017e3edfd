// 32-bit event counter in four bytes, the carries between them registered
module kdt_top_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       value,
  output logic              settled
);

  logic [3:0][7:0] part;
  logic [3:0]      carry;

  // Each byte takes the carry of the one below a cycle late, so the value is exact only while
  // no carry is pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part <= '0;
      carry <= '0;
    end else begin
      {carry[0], part[0]} <= {1'b0, part[0]} + 9'(step);
      for (int i = 1; i < 4; i++) begin
        {carry[i], part[i]} <= {1'b0, part[i]} + 9'(carry[i-1]);
      end
    end
  end

  assign value = part;
  assign settled = (carry[2:0] == '0);

endmodule
