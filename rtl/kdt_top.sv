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

endmodule
