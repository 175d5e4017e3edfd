// Job probe, bound into each tile's update context for the drift run at full length. For every
// rebuild job it prints one JOB line when the job ends, and a DROP line for a job dropped at
// its start; scripts/job_profile.py sums them. It reads internal signals and checks nothing.
// The step codes are the positions of S_JOB_DROP (18), S_FLAT_END (21), S_SWAP_START (27),
// S_RELEASE_WAIT (31) and S_JOB_END (34) in the base revision's step list of kdt_tile_update.
module kdt_job_probe (
  input logic       clk,
  input logic [5:0] step,
  input logic       rb_grant,
  input logic       reclaim,
  input logic       path_deep,
  input logic [4:0] job_level,
  input logic [9:0] job_deleted,
  input logic [9:0] flat_count,
  input logic [9:0] live,
  input logic [10:0] free_nodes,
  input logic [9:0] flagged
);

  longint cycle = 0;
  longint granted = 0;
  longint flattened = 0;
  longint swapped = 0;
  longint released = 0;
  int kind = 0;
  logic [5:0] last_step = '0;

  always @(posedge clk) begin
    cycle++;
    if (rb_grant) begin
      granted = cycle;
      kind = reclaim ? 2 : path_deep ? 1 : 0;
    end
    if (step != last_step) begin
      if (step == 6'd21) flattened = cycle;
      if (step == 6'd27) swapped = cycle;
      if (step == 6'd31) released = cycle;
      if (step == 6'd34) begin
        $display("JOB %m cycle=%0d kind=%0d level=%0d deleted=%0d points=%0d flatten=%0d build=%0d swap=%0d release=%0d live=%0d free=%0d flagged=%0d",
                 cycle, kind, job_level, job_deleted, flat_count, flattened - granted, swapped - flattened,
                 released - swapped, cycle - released, live, free_nodes, flagged);
      end
      if (step == 6'd18) begin
        $display("DROP %m cycle=%0d kind=%0d live=%0d free=%0d flagged=%0d", cycle, kind, live, free_nodes, flagged);
      end
    end
    last_step = step;
  end

endmodule

bind kdt_tile_update kdt_job_probe u_job_probe (
  .clk         (clk),
  .step        (step),
  .rb_grant    (rb_grant),
  .reclaim     (reclaim),
  .path_deep   (path_deep),
  .job_level   (job_level),
  .job_deleted (job_deleted),
  .flat_count  (flat_count),
  .live        (live),
  .free_nodes  (free_nodes),
  .flagged     (flagged)
);
