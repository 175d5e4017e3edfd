// Register stages of one partition link at the top's side
module kdt_top_link_stage #(
  parameter int CONTROL_W = 1,
  parameter int DATA_W = 1,
  parameter int STAGES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CONTROL_W-1:0] control_in,
  input  logic [DATA_W-1:0]    data_in,
  output logic [CONTROL_W-1:0] control_out,
  output logic [DATA_W-1:0]    data_out
);

  logic [CONTROL_W-1:0] control_stage [STAGES];
  logic [DATA_W-1:0] data_stage [STAGES];

  // valids and levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        control_stage[i] <= '0;
      end
    end else begin
      control_stage[0] <= control_in;
      for (int i = 1; i < STAGES; i++) begin
        control_stage[i] <= control_stage[i-1];
      end
    end
  end

  // payload
  always_ff @(posedge clk) begin
    data_stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      data_stage[i] <= data_stage[i-1];
    end
  end

  assign control_out = control_stage[STAGES-1];
  assign data_out = data_stage[STAGES-1];

endmodule
