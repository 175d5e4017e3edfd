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

  // Scan bypass as AND-OR rather than a mux: with scan_mode held at 0 the raw
  // reset is then blocked at one gate, so it reaches only the synchronizer.
  // A low arst_n clears the stages at once, so in scan mode the output
  // follows arst_n exactly as a mux would.
  assign rst_n = stage[STAGES-1] | (scan_mode & arst_n);

endmodule
