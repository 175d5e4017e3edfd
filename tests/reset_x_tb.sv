// Four-state check that no control output of kdt_top is unknown after reset
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kdt_pkg::*;

  localparam realtime CORE_HALF = 0.625ns;
  localparam realtime FE_HALF = 1.0ns;
  localparam realtime FE_OFFSET = 0.37ns;
  localparam realtime RESET_LENGTH = 16ns;
  localparam realtime RESET_SKEW = 0.113ns;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // ports
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;

  logic q_valid = 1'b0;
  logic q_ready;
  logic [Q_W-1:0] q_data = '0;
  logic r_valid;

  // r_ready stays 0, so that nothing drains the result register and only the reset can
  // make r_valid known.
  logic r_ready = 1'b0;
  logic [R_W-1:0] r_data;
  logic u_valid = 1'b0;
  logic u_ready;
  logic [U_W-1:0] u_data = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  kdt_top dut (
    .clk_core   (clk_core),
    .clk_fe     (clk_fe),
    .rst_core_n (rst_core_n),
    .rst_fe_n   (rst_fe_n),
    .q_valid    (q_valid),
    .q_ready    (q_ready),
    .q_data     (q_data),
    .r_valid    (r_valid),
    .r_ready    (r_ready),
    .r_data     (r_data),
    .u_valid    (u_valid),
    .u_ready    (u_ready),
    .u_data     (u_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #(CORE_HALF) clk_core = ~clk_core;

  // The front-end clock is offset so that its edges never meet the core clock's.
  initial begin
    #(FE_OFFSET);
    forever begin
      clk_fe = ~clk_fe;
      #(FE_HALF);
    end
  end

  // samples at every edge after the first release
  string phase = "";
  bit checking = 1'b0;
  int core_samples = 0;
  int fe_samples = 0;
  int unknowns = 0;
  int core_edge = 0;
  int fe_edge = 0;
  int q_ready_high = -1;
  int u_ready_high = -1;

  function automatic void unknown_seen(string name, logic value, string clock, int edge_count);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset_x_tb: %s is %b at %s edge %0d %s (%0t)",
               name, value, clock, edge_count, phase, $realtime);
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      core_edge++;
      core_samples++;
      if ($isunknown(q_ready)) unknown_seen("q_ready", q_ready, "clk_core", core_edge);
      if ($isunknown(r_valid)) unknown_seen("r_valid", r_valid, "clk_core", core_edge);
      if (q_ready === 1'b1 && q_ready_high < 0) q_ready_high = core_edge;
    end
  end

  always @(posedge clk_fe) begin
    if (checking) begin
      fe_edge++;
      fe_samples++;
      if ($isunknown(u_ready)) unknown_seen("u_ready", u_ready, "clk_fe", fe_edge);
      if (u_ready === 1'b1 && u_ready_high < 0) u_ready_high = fe_edge;
    end
  end

  // Phases change between clock edges, so the edge counts start cleanly.
  task automatic enter(string name);
    phase = name;
    core_edge = 0;
    fe_edge = 0;
    q_ready_high = -1;
    u_ready_high = -1;
  endtask

  task automatic watch(string name);
    enter($sformatf("after %s", name));
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    $display("reset_x_tb: %s, q_ready first 1 at clk_core edge %0d and u_ready at clk_fe edge %0d",
             phase, q_ready_high, u_ready_high);
  endtask

  // Checking stays on while a lone reset is held, since a reset of one domain must not make
  // the other domain's outputs unknown either. The reset starts between clock edges, so no
  // race decides which edge sees it first.
  task automatic pulse(bit core, bit fe, string name);
    #(RESET_SKEW);
    if (core) rst_core_n = 1'b0;
    if (fe) rst_fe_n = 1'b0;
    enter($sformatf("while %s is held", name));
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    watch(name);
  endtask

  // sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    watch("both resets from time 0");

    pulse(1'b1, 1'b0, "rst_core_n alone");
    pulse(1'b0, 1'b1, "rst_fe_n alone");

    if (unknowns == 0 && core_samples > 0 && fe_samples > 0) begin
      $display("reset_x_tb PASS: %0d clk_core and %0d clk_fe samples, no unknown control output",
               core_samples, fe_samples);
    end else begin
      $display("reset_x_tb FAIL: %0d unknown control outputs in %0d clk_core and %0d clk_fe samples",
               unknowns, core_samples, fe_samples);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
