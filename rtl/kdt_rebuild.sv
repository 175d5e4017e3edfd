module kdt_rebuild
  import kdt_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [REBUILD_CHAINS-1:0] scan_in,
  output logic [REBUILD_CHAINS-1:0] scan_out,

  input  logic                      tr_valid,
  input  logic [RB_W-1:0]           tr_data,
  output logic                      rt_valid,
  output logic [RB_W-1:0]           rt_data
);

endmodule
