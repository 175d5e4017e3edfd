// Update queue from clk_fe to clk_core, with the u_* register, 128 words in two register files
// side by side, and Gray-coded pointers synchronized both ways. The core side reads one word
// at a time into an output register that the decoder pops. Each side's reset comes in
// already combined with the other domain's, so a reset of either domain clears both pointers.
module kdt_top_update_fifo
  import kdt_pkg::*;
(
  input  logic           clk_fe,
  input  logic           write_rst_n,
  input  logic           clk_core,
  input  logic           read_rst_n,
  input  logic           scan_en,

  input  logic           u_valid,
  output logic           u_ready,
  input  logic [U_W-1:0] u_data,

  output logic           out_valid,
  output logic [U_W-1:0] out_data,
  input  logic           out_pop
);

  localparam int PTR_W = 8;

  logic             u_ready_q;
  logic             accept;
  logic             in_valid;
  logic [U_W-1:0]   in_data;
  logic             in_clk;
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_fe;
  logic [PTR_W-1:0] read_bin_fe;
  logic [PTR_W-1:0] occupancy_next;

  logic [PTR_W-1:0] write_gray_core;
  logic [PTR_W-1:0] write_bin_core;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray;
  logic             read_available;
  logic             read_issue;
  logic             read_pending;
  logic [63:0]      read_low;
  logic [63:0]      read_high;
  logic             out_clk;

  // input register
  assign accept = u_valid & u_ready_q;
  assign u_ready = u_ready_q;

  kdt_clock_gate u_in_gate (
    .clk       (clk_fe),
    .enable    (accept),
    .test_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= u_data;
  end

  // write pointer and space
  always_comb begin
    for (int i = 0; i < PTR_W; i++) begin
      read_bin_fe[i] = ^(read_gray_fe >> i);
    end
  end

  assign write_bin_next = write_bin + PTR_W'(in_valid);

  // A word accepted now is written next cycle, so it counts against the space already.
  assign occupancy_next = write_bin_next - read_bin_fe + PTR_W'(accept);

  always_ff @(posedge clk_fe) begin
    if (!write_rst_n) begin
      in_valid <= 1'b0;
      u_ready_q <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      in_valid <= accept;
      u_ready_q <= !occupancy_next[PTR_W-1];
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  kdt_sync #(
    .WIDTH (PTR_W)
  ) u_read_sync (
    .clk   (clk_fe),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_fe)
  );

  // storage
  //
  // Bits [123:96] belong to no payload, so we store 0 there and need no input register for
  // them.
  regfile_2clk_128x64 u_regfile_low (
    .wclk  (clk_fe),
    .we    (in_valid),
    .waddr (write_bin[6:0]),
    .wdata (in_data[63:0]),
    .rclk  (clk_core),
    .re    (read_issue),
    .raddr (read_bin[6:0]),
    .rdata (read_low)
  );

  regfile_2clk_128x64 u_regfile_high (
    .wclk  (clk_fe),
    .we    (in_valid),
    .waddr (write_bin[6:0]),
    .wdata ({in_data[127:124], 28'd0, in_data[95:64]}),
    .rclk  (clk_core),
    .re    (read_issue),
    .raddr (read_bin[6:0]),
    .rdata (read_high)
  );

  // read pointer
  kdt_sync #(
    .WIDTH (PTR_W)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // We read only into an empty output register, so the decoder's pop stays off the
  // register file's read-enable path. That caps the queue at one word per three cycles, and
  // lets the not-empty flag be a register: it lags one cycle behind a read, but no read can
  // follow in that cycle. The Gray read pointer lags one cycle too, which only delays the
  // space that the write side sees.
  assign read_issue = read_available && !read_pending && !out_valid;
  assign read_bin_next = read_bin + PTR_W'(read_issue);

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      write_bin_core <= '0;
      read_available <= 1'b0;
      read_bin <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      for (int i = 0; i < PTR_W; i++) begin
        write_bin_core[i] <= ^(write_gray_core >> i);
      end
      read_available <= (write_bin_core != read_bin);
      read_bin <= read_bin_next;
      read_gray <= read_bin ^ (read_bin >> 1);
      read_pending <= read_issue;
      if (read_pending) begin
        out_valid <= 1'b1;
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  // output register, clocked only when a word lands
  kdt_clock_gate u_out_gate (
    .clk       (clk_core),
    .enable    (read_pending),
    .test_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {read_high, read_low};
  end

endmodule
