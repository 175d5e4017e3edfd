// Rebuild partition: builds a balanced copy of a flattened subtree and writes it back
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

  logic            gated_clk;
  logic            clock_enable;
  logic [1:0]      linger;
  logic            beat_valid;
  logic [3:0]      beat_type;
  logic [47:0]     beat_payload;
  logic            out_valid;
  logic [RB_W-1:0] out_data;
  logic            busy;
  logic            unused_inputs;

  logic            merge_start;
  logic            merge_scan;
  logic [9:0]      first_run;
  logic [9:0]      seg_lo;
  logic [9:0]      seg_size;
  logic [1:0]      seg_axis;
  logic            seg_in_b;
  logic            merge_done;
  logic            merge_out_in_b;
  logic            tap_valid;
  logic [9:0]      tap_offset;
  logic            read_valid;
  logic            read_in_b;
  logic [9:0]      read_addr;
  logic            write_valid;
  logic            write_in_b;
  logic [9:0]      write_addr;
  logic [47:0]     write_data;

  logic [9:0]      left_size;
  logic [47:0]     node_point;
  logic [47:0]     left_low;
  logic [47:0]     left_high;
  logic [47:0]     right_low;
  logic [47:0]     right_high;

  logic            control_a_valid;
  logic            control_a_write;
  logic [9:0]      control_a_addr;
  logic [63:0]     control_a_data;
  logic            control_b_valid;
  logic            control_b_write;
  logic [9:0]      control_b_addr;
  logic [63:0]     control_b_data;
  logic            a_valid;
  logic            a_write;
  logic [9:0]      a_addr;
  logic [63:0]     a_data;
  logic            b_valid;
  logic            b_write;
  logic [9:0]      b_addr;
  logic [63:0]     b_data;
  logic [59:0]     a_read_data;
  logic [57:0]     b_read_data;

  // The scan chains are stitched into the netlist after placement, and link bits
  // [67:48] carry nothing towards the rebuild.
  assign scan_out = '0;
  assign unused_inputs = ^{scan_mode, scan_in, tr_data[67:48]};

  // link pin registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
      rt_valid <= 1'b0;
    end else begin
      beat_valid <= tr_valid;
      rt_valid <= out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tr_valid) begin
      beat_type <= tr_data[71:68];
      beat_payload <= tr_data[47:0];
    end
    if (out_valid) begin
      rt_data <= out_data;
    end
  end

  // clock gate
  // The clock also runs in reset, so the gated flops see their synchronous reset, and for
  // a few cycles after a job, so the last beat's valid is cleared.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      linger <= '0;
    end else if (busy || beat_valid) begin
      linger <= 2'd3;
    end else if (linger != '0) begin
      linger <= linger - 2'd1;
    end
  end

  assign clock_enable = !rst_core_n || beat_valid || busy || (linger != '0);

  kdt_clock_gate u_clock_gate (
    .clk       (clk_core),
    .enable    (clock_enable),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // job control
  kdt_rebuild_control u_control (
    .clk            (gated_clk),
    .rst_n          (rst_core_n),
    .beat_valid     (beat_valid),
    .beat_type      (beat_type),
    .beat_payload   (beat_payload),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .busy           (busy),
    .merge_start    (merge_start),
    .merge_scan     (merge_scan),
    .seg_lo         (seg_lo),
    .seg_size       (seg_size),
    .seg_axis       (seg_axis),
    .seg_in_b       (seg_in_b),
    .merge_done     (merge_done),
    .merge_out_in_b (merge_out_in_b),
    .left_size      (left_size),
    .first_run      (first_run),
    .node_point     (node_point),
    .left_low       (left_low),
    .left_high      (left_high),
    .right_low      (right_low),
    .right_high     (right_high),
    .a_valid        (control_a_valid),
    .a_write        (control_a_write),
    .a_addr         (control_a_addr),
    .a_data         (control_a_data),
    .b_valid        (control_b_valid),
    .b_write        (control_b_write),
    .b_addr         (control_b_addr),
    .b_data         (control_b_data),
    .a_read_data    (a_read_data),
    .b_read_data    (b_read_data)
  );

  // segment sort
  kdt_rebuild_merge u_merge (
    .clk         (gated_clk),
    .rst_n       (rst_core_n),
    .start       (merge_start),
    .scan        (merge_scan),
    .seg_lo      (seg_lo),
    .seg_size    (seg_size),
    .seg_axis    (seg_axis),
    .seg_in_b    (seg_in_b),
    .done        (merge_done),
    .out_in_b    (merge_out_in_b),
    .tap_valid   (tap_valid),
    .tap_offset  (tap_offset),
    .read_valid  (read_valid),
    .read_in_b   (read_in_b),
    .read_addr   (read_addr),
    .write_valid (write_valid),
    .write_in_b  (write_in_b),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .a_read_point (a_read_data[47:0]),
    .b_read_point (b_read_data[47:0])
  );

  kdt_rebuild_gather u_gather (
    .clk        (gated_clk),
    .seg_size   (seg_size),
    .tap_valid  (tap_valid),
    .tap_offset (tap_offset),
    .tap_point  (write_data),
    .left_size  (left_size),
    .first_run  (first_run),
    .node_point (node_point),
    .left_low   (left_low),
    .left_high  (left_high),
    .right_low  (right_low),
    .right_high (right_high)
  );

  // buffer requests
  // The sort reads one buffer and writes the other, and the control is idle meanwhile,
  // so each buffer sees at most one of these sources in a cycle.
  always_comb begin
    if (read_valid && !read_in_b) begin
      a_valid = 1'b1;
      a_write = 1'b0;
      a_addr = read_addr;
      a_data = '0;
    end else if (write_valid && !write_in_b) begin
      a_valid = 1'b1;
      a_write = 1'b1;
      a_addr = write_addr;
      a_data = {16'd0, write_data};
    end else begin
      a_valid = control_a_valid;
      a_write = control_a_write;
      a_addr = control_a_addr;
      a_data = control_a_data;
    end
    if (read_valid && read_in_b) begin
      b_valid = 1'b1;
      b_write = 1'b0;
      b_addr = read_addr;
      b_data = '0;
    end else if (write_valid && write_in_b) begin
      b_valid = 1'b1;
      b_write = 1'b1;
      b_addr = write_addr;
      b_data = {16'd0, write_data};
    end else begin
      b_valid = control_b_valid;
      b_write = control_b_write;
      b_addr = control_b_addr;
      b_data = control_b_data;
    end
  end

  // buffers
  // Records use 60 bits of a word in buffer A and 58 in buffer B, so only those are read.
  kdt_rebuild_buffer #(
    .READ_W (60)
  ) u_buffer_a (
    .clk       (gated_clk),
    .rst_n     (rst_core_n),
    .req_valid (a_valid),
    .req_write (a_write),
    .req_addr  (a_addr),
    .req_data  (a_data),
    .read_data (a_read_data)
  );

  kdt_rebuild_buffer #(
    .READ_W (58)
  ) u_buffer_b (
    .clk       (gated_clk),
    .rst_n     (rst_core_n),
    .req_valid (b_valid),
    .req_write (b_write),
    .req_addr  (b_addr),
    .req_data  (b_data),
    .read_data (b_read_data)
  );

endmodule
