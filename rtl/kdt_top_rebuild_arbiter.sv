// Rebuild arbiter: grants the tiles' rebuild requests round-robin, one job at a time, and
// connects the granted tile's rebuild link to the rebuild partition until that tile's
// rb_done. A job counts as done when the rebuild's done beat went through to the tile.
module kdt_top_rebuild_arbiter
  import kdt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hold,

  input  logic [TILES-1:0]           rb_req,
  output logic [TILES-1:0]           rb_grant,
  input  logic [TILES-1:0]           rb_done,
  input  logic [TILES-1:0]           tr_valid,
  input  logic [TILES-1:0][RB_W-1:0] tr_data,
  output logic [TILES-1:0]           rt_valid,
  output logic [RB_W-1:0]            rt_data,

  output logic                       rebuild_tr_valid,
  output logic [RB_W-1:0]            rebuild_tr_data,
  input  logic                       rebuild_rt_valid,
  input  logic [RB_W-1:0]            rebuild_rt_data,

  output logic                       job_active,
  output logic                       job_swapped
);

  logic       grant_any;
  logic [1:0] grant_tile;
  logic [1:0] job_tile;
  logic [1:0] first;
  logic       swapped;
  logic       job_end;

  kdt_top_round_robin u_pick (
    .request (rb_req),
    .first   (first),
    .any     (grant_any),
    .winner  (grant_tile)
  );

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      rb_grant[t] = !job_active && !hold && grant_any && grant_tile == 2'(t);
      rt_valid[t] = job_active && job_tile == 2'(t) && rebuild_rt_valid;
    end
  end

  assign rt_data = rebuild_rt_data;
  assign rebuild_tr_valid = job_active && tr_valid[job_tile];
  assign rebuild_tr_data = tr_data[job_tile];
  assign job_end = job_active && rb_done[job_tile];
  assign job_swapped = job_end && swapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_tile <= '0;
      first <= '0;
      swapped <= 1'b0;
    end else begin
      if (rb_grant != '0) begin
        job_active <= 1'b1;
        job_tile <= grant_tile;
        first <= grant_tile + 2'd1;
        swapped <= 1'b0;
      end else if (job_end) begin
        job_active <= 1'b0;
      end
      if (rebuild_rt_valid && rebuild_rt_data[RB_W-1 -: 4] == RB_DONE) begin
        swapped <= 1'b1;
      end
    end
  end

endmodule
