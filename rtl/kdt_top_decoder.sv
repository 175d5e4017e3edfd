// Update decoder on clk_core. It applies the queue's words in arrival order, sending inserts
// and deletes to the point's home tile and thresholds, box delete and clear map to all four,
// and a tile gets its next update only after upd_done. Clear map and a cell size that takes
// effect first hold query dispatch and rebuild grants until no query or job is in flight. The
// status counters live here, and a status packet loads them into the result port once every
// earlier update is done.
module kdt_top_decoder
  import kdt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic [U_W-1:0]              in_data,
  output logic                        in_pop,

  output logic [TILES-1:0]            upd_valid,
  output logic [UPD_W-1:0]            upd_data,
  input  logic [TILES-1:0]            upd_done,
  input  logic [TILES-1:0][1:0]       upd_status,
  input  logic [TILES-1:0]            visit,

  input  logic                        queries_idle,
  input  logic                        job_active,
  input  logic                        job_swapped,
  output logic                        hold,
  output logic                        grant_hold,
  output logic [3:0]                  cell_size,

  output logic                        status_ready,
  input  logic                        status_room,
  output logic                        status_load,
  output logic [R_W-1:0]              status_word
);

  localparam int COUNTERS = 12;
  localparam int REFUSED_FULL = 0;
  localparam int REFUSED_DEPTH = 1;
  localparam int IGNORED_CELL_SIZE = 2;
  localparam int IGNORED_BOX = 3;
  localparam int UNKNOWN_OPCODE = 4;
  localparam int DELETE_MISS = 5;
  localparam int JOBS_DONE = 6;
  localparam int CYCLES = 7;
  localparam int VISITS = 8;

  logic [3:0]       opcode;
  logic [1:0]       home;
  logic [TILES-1:0] busy;
  logic [TILES-1:0] clear_pending;
  logic             map_filled;
  logic             tiles_idle;
  logic             drained;
  logic             send_home;
  logic             send_all;
  logic             clear_sent;
  logic             cell_applied;
  logic             cell_ignored;
  logic             box_seen;
  logic             unknown_seen;
  logic [2:0]       refused_full_hits;
  logic [2:0]       refused_depth_hits;
  logic [2:0]       delete_miss_hits;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_settled;
  logic [COUNTERS-1:0][2:0]  counter_step;

  assign opcode = in_data[U_W-1:U_W-4];

  kdt_top_home_tile u_home (
    .plane     (in_data[2*COORD_W-1:0]),
    .cell_size (cell_size),
    .tile      (home)
  );

  assign tiles_idle = (busy == '0);
  assign drained = queries_idle && !job_active && tiles_idle;

  // decode
  always_comb begin
    in_pop = 1'b0;
    send_home = 1'b0;
    send_all = 1'b0;
    clear_sent = 1'b0;
    cell_applied = 1'b0;
    cell_ignored = 1'b0;
    box_seen = 1'b0;
    unknown_seen = 1'b0;
    status_ready = 1'b0;
    if (in_valid) begin
      case (opcode)
        OP_NOP: begin
          in_pop = 1'b1;
        end
        OP_INSERT, OP_DELETE: begin
          send_home = !busy[home];
          in_pop = send_home;
        end
        OP_BOX_DELETE: begin
          send_all = tiles_idle;
          box_seen = tiles_idle;
          in_pop = tiles_idle;
        end
        OP_CELL_SIZE: begin
          cell_ignored = map_filled;
          cell_applied = !map_filled && drained;
          in_pop = cell_ignored || cell_applied;
        end
        OP_THRESHOLDS: begin
          send_all = tiles_idle;
          in_pop = send_all;
        end
        OP_CLEAR: begin
          send_all = drained;
          clear_sent = drained;
          in_pop = drained;
        end
        OP_STATUS: begin
          status_ready = tiles_idle && (counter_settled == '1);
          in_pop = status_ready && status_room;
        end
        default: begin
          unknown_seen = 1'b1;
          in_pop = 1'b1;
        end
      endcase
    end
  end

  assign status_load = status_ready && status_room;

  // Dispatch and grants stop as soon as a clear or an effective cell size reaches the head,
  // and stay stopped until every tile has answered the clear.
  assign hold = (clear_pending != '0) ||
                (in_valid && (opcode == OP_CLEAR || (opcode == OP_CELL_SIZE && !map_filled)));

  // Grants go on until every tile has finished its updates, because an insert can wait in
  // its tile for a reclaim job.
  assign grant_hold = (clear_pending != '0) ||
                      (in_valid && (opcode == OP_CLEAR || (opcode == OP_CELL_SIZE && !map_filled)) && tiles_idle);

  // update bus
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      upd_valid[t] = send_all || (send_home && home == 2'(t));
    end
  end

  assign upd_data = {{(UPD_W - 100){1'b0}}, opcode, in_data[95:0]};

  // tile and map state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      clear_pending <= '0;
      map_filled <= 1'b0;
      cell_size <= CELL_SIZE_DEFAULT;
    end else begin
      busy <= (busy & ~upd_done) | upd_valid;
      if (clear_sent) begin
        clear_pending <= '1;
      end else begin
        clear_pending <= clear_pending & ~upd_done;
      end
      if (clear_sent) begin
        map_filled <= 1'b0;
      end else if (send_home && opcode == OP_INSERT) begin
        map_filled <= 1'b1;
      end
      if (cell_applied) begin
        cell_size <= in_data[3:0];
      end
    end
  end

  // outcome counts from upd_done
  always_comb begin
    refused_full_hits = '0;
    refused_depth_hits = '0;
    delete_miss_hits = '0;
    for (int t = 0; t < TILES; t++) begin
      if (upd_done[t] && upd_status[t] == UPD_REFUSED_FULL) begin
        refused_full_hits = refused_full_hits + 3'd1;
      end
      if (upd_done[t] && upd_status[t] == UPD_REFUSED_DEPTH) begin
        refused_depth_hits = refused_depth_hits + 3'd1;
      end
      if (upd_done[t] && upd_status[t] == UPD_DELETE_MISS) begin
        delete_miss_hits = delete_miss_hits + 3'd1;
      end
    end
  end

  // counters
  always_comb begin
    counter_step = '0;
    counter_step[REFUSED_FULL] = refused_full_hits;
    counter_step[REFUSED_DEPTH] = refused_depth_hits;
    counter_step[IGNORED_CELL_SIZE] = 3'(cell_ignored);
    counter_step[IGNORED_BOX] = 3'(box_seen);
    counter_step[UNKNOWN_OPCODE] = 3'(unknown_seen);
    counter_step[DELETE_MISS] = delete_miss_hits;
    counter_step[JOBS_DONE] = 3'(job_swapped);
    counter_step[CYCLES] = 3'd1;
    for (int t = 0; t < TILES; t++) begin
      counter_step[VISITS + t] = 3'(visit[t]);
    end
  end

  // A status word is sampled only when no counter has a carry pending between its halves.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    kdt_top_counter #(
      .STEP_W (3)
    ) u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .step    (counter_step[k]),
      .value   (counter[k]),
      .settled (counter_settled[k])
    );
  end

  // status word
  always_comb begin
    status_word = '0;
    status_word[TAG_W-1:0] = in_data[TAG_W-1:0];
    for (int k = 0; k < COUNTERS; k++) begin
      status_word[TAG_W + 32*k +: 32] = counter[k];
    end
    status_word[TAG_W + 32*COUNTERS +: 4] = 4'(SEARCH_SLOTS);
    status_word[TAG_W + 32*COUNTERS + 4 +: 4] = cell_size;
  end

endmodule
