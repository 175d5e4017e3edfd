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

endmodule
