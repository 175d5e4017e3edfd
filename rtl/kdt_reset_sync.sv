// Reset synchronizer: the stages clear at once and release after STAGES edges of clk, and the
// output follows them through ASSERT_STAGES more edges, so it falls and rises only at an edge.
module kdt_reset_sync #(
  parameter int STAGES = 3,
  parameter int ASSERT_STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;
  logic              settled_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // The registers behind the output reset synchronously. With an output that fell at once,
  // some of them could see it inside their setup window and reset a cycle before the others.
  kdt_sync #(
    .WIDTH  (1),
    .STAGES (ASSERT_STAGES)
  ) u_assert_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (stage[STAGES-1]),
    .q     (settled_n)
  );

  // Scan bypass as an AND into an OR rather than a mux: with scan_mode held at 0 the raw reset
  // is blocked at one gate, so it reaches only the synchronizer, where a mux folded into the
  // logic behind it was timed as a path from the pin to every register. In scan mode a high pin
  // releases the reset, and a low one leaves it to the assertion stages, which are scan flops.
  assign rst_n = settled_n | (scan_mode & arst_n);

endmodule
