// Rebuild merge sort of one segment.
// We sort the segment bottom-up in passes of doubling run width, reading one buffer and
// writing the other, so the two buffers swap roles on every pass. Each pass keeps two
// read pointers (first and second run of each pair) that fill a credit-counted queue per
// run, and a merge stage that moves the smaller head to the write register every cycle.
// Keys are the points rotated to the segment's axis with sign bits flipped, so one
// 48-bit unsigned compare gives the total order. A segment that is already in order is
// only read once in a scan pass, for the median and child boxes.
module kdt_rebuild_merge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        scan,
  input  logic [9:0]  seg_lo,
  input  logic [9:0]  seg_size,
  input  logic [1:0]  seg_axis,
  input  logic        seg_in_b,
  output logic        done,
  output logic        out_in_b,

  output logic        tap_valid,
  output logic [9:0]  tap_offset,

  output logic        read_valid,
  output logic        read_in_b,
  output logic [9:0]  read_addr,
  output logic        write_valid,
  output logic        write_in_b,
  output logic [9:0]  write_addr,
  output logic [47:0] write_data,
  input  logic [47:0] a_read_point,
  input  logic [47:0] b_read_point
);

  localparam int CREDITS = 6;

  function automatic logic [47:0] rotate(input logic [47:0] point, input logic [1:0] axis);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    x = point[15:0] ^ 16'h8000;
    y = point[31:16] ^ 16'h8000;
    z = point[47:32] ^ 16'h8000;
    case (axis)
      2'd1:    rotate = {y, z, x};
      2'd2:    rotate = {z, x, y};
      default: rotate = {x, y, z};
    endcase
  endfunction

  function automatic logic [47:0] unrotate(input logic [47:0] key, input logic [1:0] axis);
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    first = key[47:32] ^ 16'h8000;
    second = key[31:16] ^ 16'h8000;
    third = key[15:0] ^ 16'h8000;
    case (axis)
      2'd1:    unrotate = {second, first, third};
      2'd2:    unrotate = {first, third, second};
      default: unrotate = {third, second, first};
    endcase
  endfunction

  // pass state
  logic        running;
  logic [9:0]  lo;
  logic [10:0] size;
  logic [1:0]  axis;
  logic        source_b;
  logic [10:0] width;
  logic        last_pass;
  logic        scan_pass;
  logic        read_hold;

  // read side
  logic [10:0] offset_a;
  logic [10:0] offset_b;
  logic [2:0]  credit_a;
  logic [2:0]  credit_b;
  logic [10:0] offset_a_step;
  logic [10:0] offset_b_step;
  logic        eligible_a;
  logic        eligible_b;
  logic        issue_a;
  logic        issue_b;
  logic [2:0]  tag_valid;
  logic [2:0]  tag_b;

  // queues
  logic        push_a;
  logic        push_b;
  logic [47:0] push_key;
  logic        pop_a;
  logic        pop_b;
  logic        head_valid_a;
  logic        head_valid_b;
  logic [47:0] head_a;
  logic [47:0] head_b;

  // merge side
  logic [10:0] pair_start;
  logic [10:0] remain_a;
  logic [10:0] remain_b;
  logic [9:0]  out_offset;
  logic        need_a;
  logic        need_b;
  logic        fire;
  logic        take_b;
  logic        pair_end;
  logic        pass_end;
  logic [10:0] next_start;
  logic [10:0] next_left;
  logic [10:0] next_remain_a;
  logic [10:0] next_remain_b;
  logic [10:0] wider;
  logic [10:0] first_remain_b;

  // read scheduling
  assign eligible_a = running && !read_hold && (offset_a < size) && (credit_a < 3'(CREDITS));
  assign eligible_b = running && !read_hold && (offset_b < size) && (credit_b < 3'(CREDITS));
  assign issue_a = eligible_a && (!eligible_b || (credit_a <= credit_b));
  assign issue_b = eligible_b && !issue_a;

  assign read_valid = issue_a || issue_b;
  assign read_in_b = source_b;
  assign read_addr = lo + (issue_a ? offset_a[9:0] : offset_b[9:0]);

  // First runs have the width bit of the offset clear, second runs have it set.
  assign offset_a_step = ((offset_a + 11'd1) & width) != '0 ? offset_a + 11'd1 + width : offset_a + 11'd1;
  assign offset_b_step = ((offset_b + 11'd1) & width) == '0 ? offset_b + 11'd1 + width : offset_b + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_b <= {tag_b[1:0], issue_b};
  end

  // queue fill
  assign push_a = tag_valid[2] && !tag_b[2];
  assign push_b = tag_valid[2] && tag_b[2];
  assign push_key = rotate(source_b ? b_read_point : a_read_point, axis);

  kdt_rebuild_queue #(
    .DEPTH (CREDITS - 1)
  ) u_queue_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (start),
    .push       (push_a),
    .push_key   (push_key),
    .pop        (pop_a),
    .head_valid (head_valid_a),
    .head_key   (head_a)
  );

  kdt_rebuild_queue #(
    .DEPTH (CREDITS - 1)
  ) u_queue_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (start),
    .push       (push_b),
    .push_key   (push_key),
    .pop        (pop_b),
    .head_valid (head_valid_b),
    .head_key   (head_b)
  );

  // merge step
  assign need_a = (remain_a != '0);
  assign need_b = (remain_b != '0);

  always_comb begin
    if (need_a && need_b) begin
      fire = running && head_valid_a && head_valid_b;
      take_b = (head_b < head_a);
    end else begin
      fire = running && ((need_a && head_valid_a) || (need_b && head_valid_b));
      take_b = !need_a;
    end
  end

  assign pop_a = fire && !take_b;
  assign pop_b = fire && take_b;
  assign pair_end = (remain_a + remain_b) == 11'd1;
  assign pass_end = (out_offset == 10'(size - 11'd1));

  // next pair and next pass lengths
  assign next_start = pair_start + {width[9:0], 1'b0};
  assign next_left = size - next_start;
  assign next_remain_a = (next_left > width) ? width : next_left;
  assign next_remain_b = (next_left > width) ? (((next_left - width) > width) ? width : (next_left - width)) : '0;
  assign wider = {width[9:0], 1'b0};
  assign first_remain_b = ((size - wider) > wider) ? wider : (size - wider);

  // pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_hold <= 1'b0;
      done <= 1'b0;
      credit_a <= '0;
      credit_b <= '0;
      remain_a <= '0;
      remain_b <= '0;
    end else begin
      done <= 1'b0;
      read_hold <= 1'b0;
      credit_a <= credit_a + 3'(issue_a) - 3'(pop_a);
      credit_b <= credit_b + 3'(issue_b) - 3'(pop_b);
      if (start) begin
        running <= 1'b1;
        lo <= seg_lo;
        size <= {1'b0, seg_size};
        axis <= seg_axis;
        source_b <= seg_in_b;
        scan_pass <= scan;
        pair_start <= '0;
        offset_a <= '0;
        if (scan) begin
          width <= 11'h400;
          last_pass <= 1'b1;
          offset_b <= 11'h400;
          remain_a <= {1'b0, seg_size};
          remain_b <= '0;
        end else begin
          width <= 11'd1;
          last_pass <= (seg_size <= 10'd2);
          offset_b <= 11'd1;
          remain_a <= 11'd1;
          remain_b <= 11'd1;
        end
        out_offset <= '0;
        credit_a <= '0;
        credit_b <= '0;
      end else begin
        if (issue_a) begin
          offset_a <= offset_a_step;
        end
        if (issue_b) begin
          offset_b <= offset_b_step;
        end
        if (fire) begin
          out_offset <= out_offset + 10'd1;
          if (pass_end) begin
            if (last_pass) begin
              running <= 1'b0;
              done <= 1'b1;
              out_in_b <= scan_pass ? source_b : !source_b;
            end
            // The first read of the next pass waits one cycle, so it meets no write of
            // this pass at the buffer's request register.
            read_hold <= 1'b1;
            source_b <= !source_b;
            width <= wider;
            last_pass <= ({wider[9:0], 1'b0} >= size);
            offset_a <= '0;
            offset_b <= wider;
            pair_start <= '0;
            remain_a <= wider;
            remain_b <= first_remain_b;
            out_offset <= '0;
          end else if (pair_end) begin
            pair_start <= next_start;
            remain_a <= next_remain_a;
            remain_b <= next_remain_b;
          end else if (take_b) begin
            remain_b <= remain_b - 11'd1;
          end else begin
            remain_a <= remain_a - 11'd1;
          end
        end
      end
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      write_valid <= fire && !scan_pass;
      tap_valid <= fire && last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      write_in_b <= !source_b;
      write_addr <= lo + out_offset;
      write_data <= unrotate(take_b ? head_b : head_a, axis);
      tap_offset <= out_offset;
    end
  end

endmodule
