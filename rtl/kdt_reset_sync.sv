// Reset synchronizer: asserts at once, releases after STAGES edges of clk.
// In scan mode the raw reset pin drives the output, so test patterns control it.
module kdt_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = scan_mode ? arst_n : stage[STAGES-1];

endmodule
