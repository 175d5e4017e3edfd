// Scan shift through every chain of one level, with its scan outputs printed each cycle
module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_flush_config::*;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  scan_flush_dut u_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // A 10 ns shift clock. Each cycle we sample the outputs just before the rising edge, so
  // sample n shows the bit that entered n edges earlier on a chain of n flops.
  initial begin
    $readmemb(PATTERN_FILE, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2ns;
      scan_in = pattern[cycle];
      #2ns;
      $display("scan_out %0d %b", cycle, scan_out);
      #1ns;
      clk = 1'b1;
      #5ns;
      clk = 1'b0;
    end
    $display("scan_flush_tb done");
    $finish;
  end

endmodule
