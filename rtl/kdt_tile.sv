// Search tile: node store, search barrel and update context
module kdt_tile
  import kdt_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,

  // search requests
  input  logic                   req_valid,
  input  logic [1:0]             req_kind,
  input  logic [BEAT_W-1:0]      req_data,
  output logic                   free_valid,
  output logic [1:0]             free_kind,

  // finished searches
  output logic                   offer_valid,
  output logic [SLOT_W-1:0]      offer_slot,
  output logic [BEAT_W-1:0]      offer_data,
  input  logic                   accept_valid,
  input  logic [SLOT_W-1:0]      accept_slot,
  output logic                   res_valid,
  output logic [BEAT_W-1:0]      res_data,

  // updates
  input  logic                   upd_valid,
  input  logic [UPD_W-1:0]       upd_data,
  output logic                   upd_done,
  output logic [1:0]             upd_status,

  // rebuild jobs
  output logic                   rb_req,
  input  logic                   rb_grant,
  output logic                   rb_done,
  output logic                   tr_valid,
  output logic [RB_W-1:0]        tr_data,
  input  logic                   rt_valid,
  input  logic [RB_W-1:0]        rt_data,

  output logic                   visit
);

  // We register the reset once so that its tree starts at a flop. The valid registers at the
  // pins take the pin itself, so a transfer in the first cycle after reset is still kept and
  // every output valid is 0 from the first edge in reset.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Port registers

  logic                  req_valid_q;
  logic [1:0]            req_kind_q;
  logic [84:0]           req_data_q;
  logic                  accept_valid_q;
  logic [SLOT_W-1:0]     accept_slot_q;
  logic                  upd_valid_q;
  logic [3:0]            upd_opcode_q;
  logic [POINT_W-1:0]    upd_point_q;
  logic                  rb_grant_q;
  logic                  rt_valid_q;
  logic [3:0]            rt_type_q;
  logic [59:0]           rt_payload_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      req_valid_q <= 1'b0;
      accept_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
      rb_grant_q <= 1'b0;
      rt_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      accept_valid_q <= accept_valid;
      upd_valid_q <= upd_valid;
      rb_grant_q <= rb_grant;
      rt_valid_q <= rt_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    req_kind_q <= req_kind;
    req_data_q <= req_data[84:0];
    accept_slot_q <= accept_slot;
    upd_opcode_q <= upd_data[99:96];
    upd_point_q <= upd_data[POINT_W-1:0];
    rt_type_q <= rt_data[RB_W-1 -: 4];
    rt_payload_q <= rt_data[59:0];
  end

  // Search barrel

  logic                  free_valid_d;
  logic [1:0]            free_kind_d;
  logic                  offer_valid_d;
  logic [SLOT_W-1:0]     offer_slot_d;
  logic [BEAT_W-1:0]     offer_data_d;
  logic                  res_valid_d;
  logic [BEAT_W-1:0]     res_data_d;
  logic                  visit_d;

  logic                  root_valid;
  logic [IDX_W-1:0]      root_index;
  logic                  update_round_request;
  logic                  update_read;
  logic [IDX_W-1:0]      update_read_index;
  logic                  update_stack;
  logic                  update_stack_write;
  logic [4:0]            update_stack_position;
  logic [IDX_W-1:0]      update_stack_wdata;
  logic                  update_v0;
  logic                  update_v1;
  logic                  update_v2;
  logic [3*64-1:0]       update_node;
  logic [IDX_W-1:0]      update_stack_rdata;
  logic [7:0]            running;

  logic                  read_enable;
  logic [IDX_W-1:0]      read_index;
  logic [3*64-1:0]       read_data;
  logic                  stack_enable;
  logic                  stack_write;
  logic [6:0]            stack_address;
  logic [63:0]           stack_wdata;
  logic [63:0]           stack_rdata;

  logic                  write_request;
  logic [IDX_W-1:0]      write_index;
  logic [2:0]            write_mask;
  logic [3*64-1:0]       write_data;
  logic                  write_grant;

  kdt_tile_search u_search (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid_q),
    .req_kind              (req_kind_q),
    .req_data              (req_data_q),
    .accept_valid          (accept_valid_q),
    .accept_slot           (accept_slot_q),
    .free_valid            (free_valid_d),
    .free_kind             (free_kind_d),
    .offer_valid           (offer_valid_d),
    .offer_slot            (offer_slot_d),
    .offer_data            (offer_data_d),
    .res_valid             (res_valid_d),
    .res_data              (res_data_d),
    .visit                 (visit_d),
    .root_valid            (root_valid),
    .root_index            (root_index),
    .update_round_request  (update_round_request),
    .update_read           (update_read),
    .update_read_index     (update_read_index),
    .update_stack          (update_stack),
    .update_stack_write    (update_stack_write),
    .update_stack_position (update_stack_position),
    .update_stack_wdata    (update_stack_wdata),
    .update_v0             (update_v0),
    .update_v1             (update_v1),
    .update_v2             (update_v2),
    .update_node           (update_node),
    .update_stack_rdata    (update_stack_rdata),
    .running               (running),
    .read_enable           (read_enable),
    .read_index            (read_index),
    .read_data             (read_data),
    .stack_enable          (stack_enable),
    .stack_write           (stack_write),
    .stack_address         (stack_address),
    .stack_wdata           (stack_wdata),
    .stack_rdata           (stack_rdata[62:0])
  );

  // Update context

  logic                  upd_done_d;
  logic [1:0]            upd_status_d;
  logic                  rb_req_d;
  logic                  rb_done_d;
  logic                  tr_valid_d;
  logic [RB_W-1:0]       tr_data_d;

  kdt_tile_update u_update (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid_q),
    .upd_opcode     (upd_opcode_q),
    .upd_point      (upd_point_q),
    .rb_grant       (rb_grant_q),
    .rt_valid       (rt_valid_q),
    .rt_type        (rt_type_q),
    .rt_payload     (rt_payload_q),
    .upd_done       (upd_done_d),
    .upd_status     (upd_status_d),
    .rb_req         (rb_req_d),
    .rb_done        (rb_done_d),
    .tr_valid       (tr_valid_d),
    .tr_data        (tr_data_d),
    .root_valid     (root_valid),
    .root_index     (root_index),
    .round_request  (update_round_request),
    .read           (update_read),
    .read_index     (update_read_index),
    .stack          (update_stack),
    .stack_write    (update_stack_write),
    .stack_position (update_stack_position),
    .stack_wdata    (update_stack_wdata),
    .v0             (update_v0),
    .v1             (update_v1),
    .v2             (update_v2),
    .node           (update_node),
    .stack_rdata    (update_stack_rdata),
    .running        (running),
    .write_request  (write_request),
    .write_index    (write_index),
    .write_mask     (write_mask),
    .write_data     (write_data),
    .write_grant    (write_grant)
  );

  // Node banks and stack

  kdt_tile_store u_store (
    .clk           (clk_core),
    .read_enable   (read_enable),
    .read_index    (read_index),
    .read_data     (read_data),
    .write_request (write_request),
    .write_index   (write_index),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .stack_enable  (stack_enable),
    .stack_write   (stack_write),
    .stack_address (stack_address),
    .stack_wdata   (stack_wdata),
    .stack_rdata   (stack_rdata)
  );

  // Output registers

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_valid <= 1'b0;
      offer_valid <= 1'b0;
      res_valid <= 1'b0;
      upd_done <= 1'b0;
      rb_req <= 1'b0;
      rb_done <= 1'b0;
      tr_valid <= 1'b0;
      visit <= 1'b0;
    end else begin
      free_valid <= free_valid_d;
      offer_valid <= offer_valid_d;
      res_valid <= res_valid_d;
      upd_done <= upd_done_d;
      rb_req <= rb_req_d;
      rb_done <= rb_done_d;
      tr_valid <= tr_valid_d;
      visit <= visit_d;
    end
  end

  always_ff @(posedge clk_core) begin
    free_kind <= free_kind_d;
    offer_slot <= offer_slot_d;
    offer_data <= offer_data_d;
    res_data <= res_data_d;
    upd_status <= upd_status_d;
    tr_data <= tr_data_d;
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
