// Cover points on the SRAMs of each rebuild buffer, bound into kdt_rebuild_buffer
module kdt_rebuild_bank_cover (
  input logic       clk,
  input logic [3:0] ce,
  input logic [3:0] we
);

  int writes[4];
  int reads[4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    written: cover property (@(posedge clk) ce[bank] && we[bank]);
    read: cover property (@(posedge clk) ce[bank] && !we[bank]);

    always @(posedge clk) begin
      if (ce[bank] === 1'b1 && we[bank] === 1'b1) writes[bank]++;
      if (ce[bank] === 1'b1 && we[bank] === 1'b0) reads[bank]++;
    end
  end

  // Every bank must have been written and read by some job by the end of the run.
  final begin
    for (int bank = 0; bank < 4; bank++) begin
      if (writes[bank] > 0 && reads[bank] > 0) begin
        $display("BANK COVERED %m bank %0d: %0d writes, %0d reads", bank, writes[bank], reads[bank]);
      end else begin
        $display("BANK MISSED %m bank %0d: %0d writes, %0d reads", bank, writes[bank], reads[bank]);
        $error("bank %0d of %m was not both written and read", bank);
      end
    end
  end

endmodule

bind kdt_rebuild_buffer kdt_rebuild_bank_cover u_bank_cover (
  .clk (clk),
  .ce  ({g_ram[3].u_ram.ce, g_ram[2].u_ram.ce, g_ram[1].u_ram.ce, g_ram[0].u_ram.ce}),
  .we  ({g_ram[3].u_ram.we, g_ram[2].u_ram.we, g_ram[1].u_ram.we, g_ram[0].u_ram.we})
);
