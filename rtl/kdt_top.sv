// Shortwing-KDT top level. It holds the update queue and decoder, the query queue, search
// dispatch and routing, the result port and the rebuild arbiter, around four tiles and the
// rebuild partition. Every link to a partition is registered here, with one more stage on
// the search links of the far tiles 0 and 1.
module kdt_top
  import kdt_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_fe,
  input  logic                  rst_core_n,
  input  logic                  rst_fe_n,

  input  logic                  q_valid,
  output logic                  q_ready,
  input  logic [Q_W-1:0]        q_data,

  output logic                  r_valid,
  input  logic                  r_ready,
  output logic [R_W-1:0]        r_data,

  input  logic                  u_valid,
  output logic                  u_ready,
  input  logic [U_W-1:0]        u_data,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int SEARCH_DOWN_W = 2 + BEAT_W + SLOT_W;
  localparam int SEARCH_UP_W = 2 + SLOT_W + 2 * BEAT_W;
  localparam int UPD_USED_W = 100;
  localparam int UPDATE_DOWN_W = UPD_USED_W + RB_W;
  localparam int UPDATE_UP_W = 2 + RB_W;
  localparam int PARTITION_CHAINS = TILES * TILE_CHAINS + REBUILD_CHAINS;

  // resets
  logic core_rst_n;
  logic fe_rst_n;
  logic fe_rst_core_n;
  logic core_rst_fe_n;
  logic fifo_read_rst_n;
  logic fifo_write_rst_n;
  logic partition_rst_stage;
  logic partition_rst_n;

  // top side of the tile links
  logic [TILES-1:0]              req_valid;
  logic [TILES-1:0][1:0]         req_kind;
  logic [TILES-1:0][BEAT_W-1:0]  req_data;
  logic [TILES-1:0]              accept_valid;
  logic [TILES-1:0][SLOT_W-1:0]  accept_slot;
  logic [TILES-1:0]              upd_valid;
  logic [UPD_W-1:0]              upd_data;
  logic [TILES-1:0]              rb_grant;
  logic [TILES-1:0]              rt_valid;
  logic [RB_W-1:0]               rt_data;

  logic [TILES-1:0]              free_valid;
  logic [TILES-1:0][1:0]         free_kind;
  logic [TILES-1:0]              offer_valid;
  logic [TILES-1:0][SLOT_W-1:0]  offer_slot;
  logic [TILES-1:0][BEAT_W-1:0]  offer_data;
  logic [TILES-1:0]              res_valid;
  logic [TILES-1:0][BEAT_W-1:0]  res_data;
  logic [TILES-1:0]              upd_done;
  logic [TILES-1:0][1:0]         upd_status;
  logic [TILES-1:0]              rb_req;
  logic [TILES-1:0]              rb_done;
  logic [TILES-1:0]              tr_valid;
  logic [TILES-1:0][RB_W-1:0]    tr_data;
  logic [TILES-1:0]              visit;

  // top side of the rebuild link
  logic                          rebuild_tr_valid;
  logic [RB_W-1:0]               rebuild_tr_data;
  logic                          rebuild_rt_valid;
  logic [RB_W-1:0]               rebuild_rt_data;
  logic                          rebuild_pin_tr_valid;
  logic [RB_W-1:0]               rebuild_pin_tr_data;
  logic                          rebuild_pin_rt_valid;
  logic [RB_W-1:0]               rebuild_pin_rt_data;

  // between the units
  logic                          update_valid;
  logic [U_W-1:0]                update_data;
  logic                          update_pop;
  logic [3:0]                    cell_size;
  logic                          hold;
  logic                          grant_hold;
  logic                          queries_idle;
  logic                          job_active;
  logic                          job_swapped;
  logic                          status_ready;
  logic                          status_load;
  logic [R_W-1:0]                status_word;
  logic [1:0]                    buffer_free;
  logic [1:0]                    result_room;
  logic [1:0]                    result_reserve;
  logic [1:0]                    result_beat_valid;
  logic [1:0][2:0]               result_beat_index;
  logic [1:0][BEAT_W-1:0]        result_beat_data;
  logic                          result_left;
  logic [TILES-1:0]              head_valid;
  logic [TILES-1:0][Q_W-1:0]     head_data;
  logic [TILES-1:0]              head_take;
  logic [TILES-1:0]              route_valid;
  logic [TILES-1:0][SLOT_W-1:0]  route_slot;
  logic [TILES-1:0][2:0]         route_dest;

  // Each raw reset is synchronized into both clocks. The update queue's sides use the AND
  // of both, so either reset clears both of its pointers.
  kdt_reset_sync u_core_reset (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  kdt_reset_sync u_fe_reset (
    .clk       (clk_fe),
    .arst_n    (rst_fe_n),
    .scan_mode (scan_mode),
    .rst_n     (fe_rst_n)
  );

  kdt_reset_sync u_fe_reset_core (
    .clk       (clk_core),
    .arst_n    (rst_fe_n),
    .scan_mode (scan_mode),
    .rst_n     (fe_rst_core_n)
  );

  kdt_reset_sync u_core_reset_fe (
    .clk       (clk_fe),
    .arst_n    (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_fe_n)
  );

  assign fifo_read_rst_n = core_rst_n & fe_rst_core_n;
  assign fifo_write_rst_n = fe_rst_n & core_rst_fe_n;

  // The partitions leave reset two cycles after the top's logic and enter it two cycles
  // later too, so a beat that the top was sending when the reset came may arrive cut short
  // just before the partition's own reset.
  always_ff @(posedge clk_core) begin
    partition_rst_stage <= core_rst_n;
    partition_rst_n <= partition_rst_stage;
  end

  // update path
  kdt_top_update_fifo u_update_fifo (
    .clk_fe      (clk_fe),
    .write_rst_n (fifo_write_rst_n),
    .clk_core    (clk_core),
    .read_rst_n  (fifo_read_rst_n),
    .scan_en     (scan_en),
    .u_valid     (u_valid),
    .u_ready     (u_ready),
    .u_data      (u_data),
    .out_valid   (update_valid),
    .out_data    (update_data),
    .out_pop     (update_pop)
  );

  kdt_top_decoder u_decoder (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .in_valid     (update_valid),
    .in_data      (update_data),
    .in_pop       (update_pop),
    .upd_valid    (upd_valid),
    .upd_data     (upd_data),
    .upd_done     (upd_done),
    .upd_status   (upd_status),
    .visit        (visit),
    .queries_idle (queries_idle),
    .job_active   (job_active),
    .job_swapped  (job_swapped),
    .hold         (hold),
    .grant_hold   (grant_hold),
    .cell_size    (cell_size),
    .status_ready (status_ready),
    .status_room  (buffer_free[0]),
    .status_load  (status_load),
    .status_word  (status_word)
  );

  // query path
  kdt_top_query_queue u_query_queue (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_data     (q_data),
    .cell_size  (cell_size),
    .hold       (hold),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_route
    kdt_top_offer_route #(
      .SOURCE (t)
    ) u_route (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .offer_valid (offer_valid[t]),
      .offer_slot  (offer_slot[t]),
      .offer_data  (offer_data[t]),
      .cell_size   (cell_size),
      .route_valid (route_valid[t]),
      .route_slot  (route_slot[t]),
      .route_dest  (route_dest[t])
    );
  end

  kdt_top_search_switch u_switch (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cell_size         (cell_size),
    .hold              (hold),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_take         (head_take),
    .route_valid       (route_valid),
    .route_slot        (route_slot),
    .route_dest        (route_dest),
    .free_valid        (free_valid),
    .free_kind         (free_kind),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_data          (req_data),
    .accept_valid      (accept_valid),
    .accept_slot       (accept_slot),
    .result_room       (result_room),
    .result_reserve    (result_reserve),
    .result_beat_valid (result_beat_valid),
    .result_beat_index (result_beat_index),
    .result_beat_data  (result_beat_data),
    .result_left       (result_left),
    .queries_idle      (queries_idle)
  );

  // A status word waiting for buffer 0 keeps searches out of it.
  assign result_room = {buffer_free[1], buffer_free[0] && !status_ready};

  kdt_top_result_port u_result_port (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .reserve     (result_reserve),
    .beat_valid  (result_beat_valid),
    .beat_index  (result_beat_index),
    .beat_data   (result_beat_data),
    .status_load (status_load),
    .status_word (status_word),
    .free        (buffer_free),
    .result_left (result_left),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_data      (r_data)
  );

  // rebuild jobs
  kdt_top_rebuild_arbiter u_rebuild_arbiter (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .hold             (grant_hold),
    .rb_req           (rb_req),
    .rb_grant         (rb_grant),
    .rb_done          (rb_done),
    .tr_valid         (tr_valid),
    .tr_data          (tr_data),
    .rt_valid         (rt_valid),
    .rt_data          (rt_data),
    .rebuild_tr_valid (rebuild_tr_valid),
    .rebuild_tr_data  (rebuild_tr_data),
    .rebuild_rt_valid (rebuild_rt_valid),
    .rebuild_rt_data  (rebuild_rt_data),
    .job_active       (job_active),
    .job_swapped      (job_swapped)
  );

  kdt_top_link_stage #(
    .CONTROL_W (1),
    .DATA_W    (RB_W),
    .STAGES    (1)
  ) u_rebuild_down (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .control_in  (rebuild_tr_valid),
    .data_in     (rebuild_tr_data),
    .control_out (rebuild_pin_tr_valid),
    .data_out    (rebuild_pin_tr_data)
  );

  kdt_top_link_stage #(
    .CONTROL_W (1),
    .DATA_W    (RB_W),
    .STAGES    (1)
  ) u_rebuild_up (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .control_in  (rebuild_pin_rt_valid),
    .data_in     (rebuild_pin_rt_data),
    .control_out (rebuild_rt_valid),
    .data_out    (rebuild_rt_data)
  );

  kdt_rebuild u_rebuild (
    .clk_core   (clk_core),
    .rst_core_n (partition_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[TILES*TILE_CHAINS +: REBUILD_CHAINS]),
    .scan_out   (scan_out[TILES*TILE_CHAINS +: REBUILD_CHAINS]),
    .tr_valid   (rebuild_pin_tr_valid),
    .tr_data    (rebuild_pin_tr_data),
    .rt_valid   (rebuild_pin_rt_valid),
    .rt_data    (rebuild_pin_rt_data)
  );

  // tile pins
  logic                 pin_req_valid [TILES];
  logic [1:0]           pin_req_kind [TILES];
  logic [BEAT_W-1:0]    pin_req_data [TILES];
  logic                 pin_accept_valid [TILES];
  logic [SLOT_W-1:0]    pin_accept_slot [TILES];
  logic [TILES-1:0]     pin_upd_valid;
  logic [UPD_USED_W-1:0] pin_upd_used;
  logic [UPD_W-1:0]     pin_upd_data;
  logic [TILES-1:0]     pin_rb_grant;
  logic [TILES-1:0]     pin_rt_valid;
  logic [RB_W-1:0]      pin_rt_data;
  logic                 pin_free_valid [TILES];
  logic [1:0]           pin_free_kind [TILES];
  logic                 pin_offer_valid [TILES];
  logic [SLOT_W-1:0]    pin_offer_slot [TILES];
  logic [BEAT_W-1:0]    pin_offer_data [TILES];
  logic                 pin_res_valid [TILES];
  logic [BEAT_W-1:0]    pin_res_data [TILES];
  logic                 pin_upd_done [TILES];
  logic [1:0]           pin_upd_status [TILES];
  logic                 pin_rb_req [TILES];
  logic                 pin_rb_done [TILES];
  logic                 pin_tr_valid [TILES];
  logic [RB_W-1:0]      pin_tr_data [TILES];
  logic                 pin_visit [TILES];

  // tile links
  //
  // The search links of tiles 0 and 1 run to the dispatcher east of the centre and take two
  // stages. Their update and rebuild links end in the west half of the band, so one stage
  // serves them, as it does tiles 2 and 3. The update word and the rebuild beat are the same
  // for every tile and share one register, and update bits above the opcode are 0 and need
  // none.
  kdt_top_link_stage #(
    .CONTROL_W (3 * TILES),
    .DATA_W    (UPDATE_DOWN_W),
    .STAGES    (1)
  ) u_update_down (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .control_in  ({upd_valid, rb_grant, rt_valid}),
    .data_in     ({upd_data[UPD_USED_W-1:0], rt_data}),
    .control_out ({pin_upd_valid, pin_rb_grant, pin_rt_valid}),
    .data_out    ({pin_upd_used, pin_rt_data})
  );

  assign pin_upd_data = {{(UPD_W - UPD_USED_W){1'b0}}, pin_upd_used};

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int STAGES = (t < 2) ? 2 : 1;

    kdt_top_link_stage #(
      .CONTROL_W (2),
      .DATA_W    (SEARCH_DOWN_W),
      .STAGES    (STAGES)
    ) u_search_down (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .control_in  ({req_valid[t], accept_valid[t]}),
      .data_in     ({req_kind[t], req_data[t], accept_slot[t]}),
      .control_out ({pin_req_valid[t], pin_accept_valid[t]}),
      .data_out    ({pin_req_kind[t], pin_req_data[t], pin_accept_slot[t]})
    );

    kdt_top_link_stage #(
      .CONTROL_W (3),
      .DATA_W    (SEARCH_UP_W),
      .STAGES    (STAGES)
    ) u_search_up (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .control_in  ({pin_free_valid[t], pin_offer_valid[t], pin_res_valid[t]}),
      .data_in     ({pin_free_kind[t], pin_offer_slot[t], pin_offer_data[t], pin_res_data[t]}),
      .control_out ({free_valid[t], offer_valid[t], res_valid[t]}),
      .data_out    ({free_kind[t], offer_slot[t], offer_data[t], res_data[t]})
    );

    kdt_top_link_stage #(
      .CONTROL_W (5),
      .DATA_W    (UPDATE_UP_W),
      .STAGES    (1)
    ) u_update_up (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .control_in  ({pin_upd_done[t], pin_rb_req[t], pin_rb_done[t], pin_tr_valid[t], pin_visit[t]}),
      .data_in     ({pin_upd_status[t], pin_tr_data[t]}),
      .control_out ({upd_done[t], rb_req[t], rb_done[t], tr_valid[t], visit[t]}),
      .data_out    ({upd_status[t], tr_data[t]})
    );
  end

  kdt_tile u_tile0 (
    .clk_core     (clk_core),
    .rst_core_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .req_valid    (pin_req_valid[0]),
    .req_kind     (pin_req_kind[0]),
    .req_data     (pin_req_data[0]),
    .free_valid   (pin_free_valid[0]),
    .free_kind    (pin_free_kind[0]),
    .offer_valid  (pin_offer_valid[0]),
    .offer_slot   (pin_offer_slot[0]),
    .offer_data   (pin_offer_data[0]),
    .accept_valid (pin_accept_valid[0]),
    .accept_slot  (pin_accept_slot[0]),
    .res_valid    (pin_res_valid[0]),
    .res_data     (pin_res_data[0]),
    .upd_valid    (pin_upd_valid[0]),
    .upd_data     (pin_upd_data),
    .upd_done     (pin_upd_done[0]),
    .upd_status   (pin_upd_status[0]),
    .rb_req       (pin_rb_req[0]),
    .rb_grant     (pin_rb_grant[0]),
    .rb_done      (pin_rb_done[0]),
    .tr_valid     (pin_tr_valid[0]),
    .tr_data      (pin_tr_data[0]),
    .rt_valid     (pin_rt_valid[0]),
    .rt_data      (pin_rt_data),
    .visit        (pin_visit[0])
  );

  kdt_tile u_tile1 (
    .clk_core     (clk_core),
    .rst_core_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .req_valid    (pin_req_valid[1]),
    .req_kind     (pin_req_kind[1]),
    .req_data     (pin_req_data[1]),
    .free_valid   (pin_free_valid[1]),
    .free_kind    (pin_free_kind[1]),
    .offer_valid  (pin_offer_valid[1]),
    .offer_slot   (pin_offer_slot[1]),
    .offer_data   (pin_offer_data[1]),
    .accept_valid (pin_accept_valid[1]),
    .accept_slot  (pin_accept_slot[1]),
    .res_valid    (pin_res_valid[1]),
    .res_data     (pin_res_data[1]),
    .upd_valid    (pin_upd_valid[1]),
    .upd_data     (pin_upd_data),
    .upd_done     (pin_upd_done[1]),
    .upd_status   (pin_upd_status[1]),
    .rb_req       (pin_rb_req[1]),
    .rb_grant     (pin_rb_grant[1]),
    .rb_done      (pin_rb_done[1]),
    .tr_valid     (pin_tr_valid[1]),
    .tr_data      (pin_tr_data[1]),
    .rt_valid     (pin_rt_valid[1]),
    .rt_data      (pin_rt_data),
    .visit        (pin_visit[1])
  );

  kdt_tile u_tile2 (
    .clk_core     (clk_core),
    .rst_core_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .req_valid    (pin_req_valid[2]),
    .req_kind     (pin_req_kind[2]),
    .req_data     (pin_req_data[2]),
    .free_valid   (pin_free_valid[2]),
    .free_kind    (pin_free_kind[2]),
    .offer_valid  (pin_offer_valid[2]),
    .offer_slot   (pin_offer_slot[2]),
    .offer_data   (pin_offer_data[2]),
    .accept_valid (pin_accept_valid[2]),
    .accept_slot  (pin_accept_slot[2]),
    .res_valid    (pin_res_valid[2]),
    .res_data     (pin_res_data[2]),
    .upd_valid    (pin_upd_valid[2]),
    .upd_data     (pin_upd_data),
    .upd_done     (pin_upd_done[2]),
    .upd_status   (pin_upd_status[2]),
    .rb_req       (pin_rb_req[2]),
    .rb_grant     (pin_rb_grant[2]),
    .rb_done      (pin_rb_done[2]),
    .tr_valid     (pin_tr_valid[2]),
    .tr_data      (pin_tr_data[2]),
    .rt_valid     (pin_rt_valid[2]),
    .rt_data      (pin_rt_data),
    .visit        (pin_visit[2])
  );

  kdt_tile u_tile3 (
    .clk_core     (clk_core),
    .rst_core_n   (partition_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .req_valid    (pin_req_valid[3]),
    .req_kind     (pin_req_kind[3]),
    .req_data     (pin_req_data[3]),
    .free_valid   (pin_free_valid[3]),
    .free_kind    (pin_free_kind[3]),
    .offer_valid  (pin_offer_valid[3]),
    .offer_slot   (pin_offer_slot[3]),
    .offer_data   (pin_offer_data[3]),
    .accept_valid (pin_accept_valid[3]),
    .accept_slot  (pin_accept_slot[3]),
    .res_valid    (pin_res_valid[3]),
    .res_data     (pin_res_data[3]),
    .upd_valid    (pin_upd_valid[3]),
    .upd_data     (pin_upd_data),
    .upd_done     (pin_upd_done[3]),
    .upd_status   (pin_upd_status[3]),
    .rb_req       (pin_rb_req[3]),
    .rb_grant     (pin_rb_grant[3]),
    .rb_done      (pin_rb_done[3]),
    .tr_valid     (pin_tr_valid[3]),
    .tr_data      (pin_tr_data[3]),
    .rt_valid     (pin_rt_valid[3]),
    .rt_data      (pin_rt_data),
    .visit        (pin_visit[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:PARTITION_CHAINS] = '0;

endmodule
