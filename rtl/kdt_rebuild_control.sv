// Rebuild job control: receive, segment walk, node records and write-back.
// Points land in buffer A in arrival order. Each segment is sorted on its widest axis,
// its node is recorded under its post-order slot, the larger child goes on the segment
// stack and we carry on with the smaller one. A run of identical points that holds the
// median makes a chain of nodes, which we record without sorting again. Write-back then
// reads the records in slot order, which is post-order, and sends one node per index.
module kdt_rebuild_control
  import kdt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              beat_valid,
  input  logic [3:0]        beat_type,
  input  logic [47:0]       beat_payload,
  output logic              out_valid,
  output logic [RB_W-1:0]   out_data,
  output logic              busy,

  output logic              merge_start,
  output logic              merge_scan,
  output logic [9:0]        seg_lo,
  output logic [9:0]        seg_size,
  output logic [1:0]        seg_axis,
  output logic              seg_in_b,
  input  logic              merge_done,
  input  logic              merge_out_in_b,

  input  logic [9:0]        left_size,
  input  logic [9:0]        first_run,
  input  logic [47:0]       node_point,
  input  logic [47:0]       left_low,
  input  logic [47:0]       left_high,
  input  logic [47:0]       right_low,
  input  logic [47:0]       right_high,

  output logic              a_valid,
  output logic              a_write,
  output logic [9:0]        a_addr,
  output logic [63:0]       a_data,
  output logic              b_valid,
  output logic              b_write,
  output logic [9:0]        b_addr,
  output logic [63:0]       b_data,
  input  logic [59:0]       a_read_data,
  input  logic [57:0]       b_read_data
);

  // Records and the post-order slots live in the upper half of both buffers, so a job
  // builds at most 512 points; the tile never sends more than JOB_LIMIT. Because the
  // smaller child always goes first, 512 points never stack more than 8 segments.
  localparam int BUILD_LIMIT = 512;
  localparam int STACK_DEPTH = 8;

  typedef enum logic [4:0] {
    S_IDLE,
    S_RECEIVE,
    S_START,
    S_SEGMENT,
    S_AXIS,
    S_SORT_START,
    S_SORT,
    S_NODE,
    S_RECORD,
    S_PUSH,
    S_CHAIN,
    S_CHAIN_RECORD,
    S_POP,
    S_POP_READ,
    S_POP_WAIT,
    S_POP_DATA,
    S_WB_READ,
    S_WB_RECORD_WAIT,
    S_WB_RECORD,
    S_WB_POINT_WAIT,
    S_WB_POINT,
    S_WB_LEFT_WAIT,
    S_WB_LEFT,
    S_WB_SEND_B,
    S_WB_SEND_C,
    S_WB_INDEX
  } state_t;

  function automatic logic [47:0] lower(input logic [47:0] a, input logic [47:0] b);
    for (int i = 0; i < 3; i++) begin
      lower[16*i +: 16] = ($signed(a[16*i +: 16]) < $signed(b[16*i +: 16])) ? a[16*i +: 16] : b[16*i +: 16];
    end
  endfunction

  function automatic logic [47:0] higher(input logic [47:0] a, input logic [47:0] b);
    for (int i = 0; i < 3; i++) begin
      higher[16*i +: 16] = ($signed(a[16*i +: 16]) > $signed(b[16*i +: 16])) ? a[16*i +: 16] : b[16*i +: 16];
    end
  endfunction

  function automatic logic [16:0] extent(input logic [15:0] low, input logic [15:0] high);
    extent = {high[15], high} - {low[15], low};
  endfunction

  state_t      state;
  logic [1:0]  delay;
  logic [9:0]  count;
  logic [9:0]  fill;
  logic [9:0]  seg_shift;
  logic [47:0] seg_low;
  logic [47:0] seg_high;
  logic [16:0] extent_x;
  logic [16:0] extent_y;
  logic [16:0] extent_z;
  logic [9:0]  node_slot;
  logic [9:0]  seg_run;
  logic        seg_sorted;
  logic [1:0]  seg_sorted_axis;
  logic [1:0]  widest_axis;
  logic        identical;
  logic [47:0] chain_point;

  // segment stack
  logic [9:0]  stack_lo [STACK_DEPTH];
  logic [9:0]  stack_size [STACK_DEPTH];
  logic [9:0]  stack_shift [STACK_DEPTH];
  logic        stack_in_b [STACK_DEPTH];
  logic [1:0]  stack_axis [STACK_DEPTH];
  logic [3:0]  stack_count;
  logic [2:0]  stack_top;

  // write-back
  logic [9:0]  wb_slot;
  logic [9:0]  wb_left_size;
  logic [9:0]  wb_left_index;
  logic [9:0]  last_index;
  logic [47:0] wb_point;

  logic        point_beat;
  logic        end_beat;
  logic        index_beat;
  logic [9:0]  right_size;
  logic [9:0]  segment_slot;
  logic [9:0]  right_lo;
  logic [8:0]  left_slot;
  logic        push_right;
  logic [9:0]  wb_right_size;
  logic [9:0]  wb_left_slot;

  assign point_beat = beat_valid && (beat_type == RB_POINT);
  assign end_beat = beat_valid && (beat_type == RB_FLAT_END);
  assign index_beat = beat_valid && (beat_type == RB_INDEX);

  // children of the node just sorted
  assign right_size = seg_size - 10'd1 - left_size;
  assign segment_slot = seg_lo + seg_size - 10'd1 - seg_shift;
  assign right_lo = seg_lo + left_size + 10'd1;
  assign left_slot = 9'(seg_lo + left_size - 10'd1 - seg_shift);
  assign push_right = (right_size >= left_size);

  // write-back children
  assign wb_right_size = seg_size - 10'd1 - wb_left_size;
  assign wb_left_slot = wb_slot - seg_size + a_read_data[57:48];

  assign merge_start = (state == S_SORT_START);
  assign stack_top = 3'(stack_count - 4'd1);

  // widest axis, ties to the lowest
  always_comb begin
    if (extent_x >= extent_y && extent_x >= extent_z) begin
      widest_axis = 2'd0;
    end else if (extent_y >= extent_z) begin
      widest_axis = 2'd1;
    end else begin
      widest_axis = 2'd2;
    end
  end

  // A segment with a one-point box is a run of identical points. Otherwise a chain
  // continues from the node that the last sort or scan found at position 0.
  assign identical = (seg_low == seg_high);
  assign chain_point = identical ? seg_low : node_point;

  // buffer requests
  always_comb begin
    a_valid = 1'b0;
    a_write = 1'b0;
    a_addr = '0;
    a_data = '0;
    b_valid = 1'b0;
    b_write = 1'b0;
    b_addr = '0;
    b_data = '0;
    case (state)
      S_IDLE, S_RECEIVE: begin
        a_valid = point_beat;
        a_write = 1'b1;
        a_addr = (state == S_IDLE) ? 10'd0 : fill;
        a_data = {16'd0, beat_payload};
      end
      S_NODE: begin
        a_valid = 1'b1;
        a_write = 1'b1;
        a_addr = seg_lo + left_size;
        a_data = {6'd0, left_size, node_point};
        b_valid = 1'b1;
        b_write = 1'b1;
        b_addr = {1'b1, segment_slot[8:0]};
        b_data = {6'd0, seg_lo + left_size, seg_high};
      end
      S_RECORD: begin
        a_valid = 1'b1;
        a_write = 1'b1;
        a_addr = {1'b1, node_slot[8:0]};
        a_data = {4'd0, seg_axis, seg_size, seg_low};
      end
      S_PUSH: begin
        a_valid = 1'b1;
        a_write = 1'b1;
        b_valid = 1'b1;
        b_write = 1'b1;
        if (push_right) begin
          a_addr = {1'b1, 9'(node_slot - 10'd1)};
          a_data = {16'd0, right_low};
          b_addr = {1'b1, 9'(node_slot - 10'd1)};
          b_data = {16'd0, right_high};
        end else begin
          a_addr = {1'b1, left_slot};
          a_data = {16'd0, left_low};
          b_addr = {1'b1, left_slot};
          b_data = {16'd0, left_high};
        end
      end
      S_CHAIN: begin
        a_valid = 1'b1;
        a_write = 1'b1;
        a_addr = seg_lo;
        a_data = {16'd0, chain_point};
        b_valid = 1'b1;
        b_write = 1'b1;
        b_addr = {1'b1, segment_slot[8:0]};
        b_data = {6'd0, seg_lo, seg_high};
      end
      S_CHAIN_RECORD: begin
        a_valid = 1'b1;
        a_write = 1'b1;
        a_addr = {1'b1, node_slot[8:0]};
        a_data = {4'd0, seg_axis, seg_size, seg_low};
      end
      S_POP_READ: begin
        a_valid = 1'b1;
        a_addr = {1'b1, segment_slot[8:0]};
        b_valid = 1'b1;
        b_addr = {1'b1, segment_slot[8:0]};
      end
      S_WB_READ: begin
        a_valid = 1'b1;
        a_addr = {1'b1, wb_slot[8:0]};
        b_valid = 1'b1;
        b_addr = {1'b1, wb_slot[8:0]};
      end
      S_WB_RECORD: begin
        a_valid = 1'b1;
        a_addr = b_read_data[57:48];
      end
      S_WB_POINT: begin
        b_valid = 1'b1;
        b_addr = wb_left_slot;
      end
      S_WB_INDEX: begin
        b_valid = index_beat;
        b_write = 1'b1;
        b_addr = wb_slot;
        b_data = {54'd0, beat_payload[9:0]};
      end
      default: begin
      end
    endcase
  end

  // job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      busy <= 1'b0;
      out_valid <= 1'b0;
      stack_count <= '0;
      delay <= '0;
    end else begin
      out_valid <= 1'b0;
      delay <= delay - 2'd1;
      case (state)
        S_IDLE: begin
          if (point_beat) begin
            busy <= 1'b1;
            state <= S_RECEIVE;
          end else if (end_beat) begin
            busy <= 1'b1;
            state <= S_START;
          end
        end
        S_RECEIVE: begin
          if (end_beat) begin
            state <= S_START;
          end
        end
        S_START: begin
          if (count == '0 || count > 10'(BUILD_LIMIT)) begin
            out_valid <= 1'b1;
            busy <= 1'b0;
            state <= S_IDLE;
          end else begin
            state <= S_SEGMENT;
          end
        end
        S_SEGMENT: begin
          state <= S_AXIS;
        end
        S_AXIS: begin
          state <= (seg_run > (seg_size >> 1)) ? S_CHAIN : S_SORT_START;
        end
        S_SORT_START: begin
          state <= S_SORT;
        end
        S_SORT: begin
          if (merge_done) begin
            state <= S_NODE;
          end
        end
        S_NODE: begin
          state <= S_RECORD;
        end
        S_RECORD: begin
          state <= (left_size != '0 && right_size != '0) ? S_PUSH : S_SEGMENT;
        end
        S_PUSH: begin
          stack_count <= stack_count + 4'd1;
          state <= S_SEGMENT;
        end
        S_CHAIN: begin
          state <= S_CHAIN_RECORD;
        end
        S_CHAIN_RECORD: begin
          state <= (seg_size == 10'd1) ? S_POP : S_SEGMENT;
        end
        S_POP: begin
          if (stack_count == '0) begin
            state <= S_WB_READ;
          end else begin
            stack_count <= stack_count - 4'd1;
            state <= S_POP_READ;
          end
        end
        S_POP_READ: begin
          delay <= 2'd2;
          state <= S_POP_WAIT;
        end
        S_POP_WAIT: begin
          if (delay == 2'd1) begin
            state <= S_POP_DATA;
          end
        end
        S_POP_DATA: begin
          state <= S_SEGMENT;
        end
        S_WB_READ: begin
          delay <= 2'd2;
          state <= S_WB_RECORD_WAIT;
        end
        S_WB_RECORD_WAIT: begin
          if (delay == 2'd1) begin
            state <= S_WB_RECORD;
          end
        end
        S_WB_RECORD: begin
          delay <= 2'd2;
          state <= S_WB_POINT_WAIT;
        end
        S_WB_POINT_WAIT: begin
          if (delay == 2'd1) begin
            state <= S_WB_POINT;
          end
        end
        S_WB_POINT: begin
          delay <= 2'd2;
          state <= S_WB_LEFT_WAIT;
        end
        S_WB_LEFT_WAIT: begin
          if (delay == 2'd1) begin
            state <= S_WB_LEFT;
          end
        end
        S_WB_LEFT: begin
          out_valid <= 1'b1;
          state <= S_WB_SEND_B;
        end
        S_WB_SEND_B: begin
          out_valid <= 1'b1;
          state <= S_WB_SEND_C;
        end
        S_WB_SEND_C: begin
          out_valid <= 1'b1;
          state <= S_WB_INDEX;
        end
        S_WB_INDEX: begin
          if (index_beat) begin
            if (wb_slot == count - 10'd1) begin
              out_valid <= 1'b1;
              busy <= 1'b0;
              state <= S_IDLE;
            end else begin
              state <= S_WB_READ;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // job datapath
  always_ff @(posedge clk) begin
    case (state)
      S_IDLE: begin
        if (point_beat) begin
          fill <= 10'd1;
          seg_low <= beat_payload;
          seg_high <= beat_payload;
        end
        if (end_beat) begin
          count <= beat_payload[9:0];
        end
        seg_lo <= '0;
        seg_shift <= '0;
        seg_in_b <= 1'b0;
        seg_run <= '0;
        seg_sorted <= 1'b0;
      end
      S_RECEIVE: begin
        if (point_beat) begin
          fill <= fill + 10'd1;
          seg_low <= lower(seg_low, beat_payload);
          seg_high <= higher(seg_high, beat_payload);
        end
        if (end_beat) begin
          count <= beat_payload[9:0];
        end
      end
      S_START: begin
        seg_size <= count;
        out_data <= {RB_DONE, 68'd0};
      end
      S_SEGMENT: begin
        extent_x <= extent(seg_low[15:0], seg_high[15:0]);
        extent_y <= extent(seg_low[31:16], seg_high[31:16]);
        extent_z <= extent(seg_low[47:32], seg_high[47:32]);
        node_slot <= segment_slot;
        if (identical) begin
          seg_run <= seg_size;
        end
      end
      S_AXIS: begin
        seg_axis <= widest_axis;
        merge_scan <= seg_sorted && (seg_sorted_axis == widest_axis);
      end
      S_CHAIN_RECORD: begin
        seg_lo <= seg_lo + 10'd1;
        seg_size <= seg_size - 10'd1;
        seg_shift <= seg_shift + 10'd1;
        seg_run <= seg_run - 10'd1;
        seg_sorted <= 1'b1;
        seg_sorted_axis <= seg_axis;
      end
      S_NODE: begin
        seg_in_b <= merge_out_in_b;
      end
      S_RECORD: begin
        seg_sorted <= 1'b1;
        seg_sorted_axis <= seg_axis;
        seg_run <= '0;
        if (left_size == '0) begin
          seg_lo <= right_lo;
          seg_size <= right_size;
          seg_shift <= seg_shift + 10'd1;
          seg_low <= right_low;
          seg_high <= right_high;
          seg_run <= first_run - 10'd1;
        end else if (right_size == '0) begin
          seg_size <= left_size;
          seg_low <= left_low;
          seg_high <= left_high;
        end
      end
      S_PUSH: begin
        if (push_right) begin
          stack_lo[stack_count[2:0]] <= right_lo;
          stack_size[stack_count[2:0]] <= right_size;
          stack_shift[stack_count[2:0]] <= seg_shift + 10'd1;
          seg_size <= left_size;
          seg_low <= left_low;
          seg_high <= left_high;
        end else begin
          stack_lo[stack_count[2:0]] <= seg_lo;
          stack_size[stack_count[2:0]] <= left_size;
          stack_shift[stack_count[2:0]] <= seg_shift;
          seg_lo <= right_lo;
          seg_size <= right_size;
          seg_shift <= seg_shift + 10'd1;
          seg_low <= right_low;
          seg_high <= right_high;
        end
        stack_in_b[stack_count[2:0]] <= seg_in_b;
        stack_axis[stack_count[2:0]] <= seg_axis;
      end
      S_POP: begin
        if (stack_count != '0) begin
          seg_lo <= stack_lo[stack_top];
          seg_size <= stack_size[stack_top];
          seg_shift <= stack_shift[stack_top];
          seg_in_b <= stack_in_b[stack_top];
          seg_sorted_axis <= stack_axis[stack_top];
        end
        seg_run <= '0;
        seg_sorted <= 1'b1;
        wb_slot <= '0;
      end
      S_POP_DATA: begin
        seg_low <= a_read_data[47:0];
        seg_high <= b_read_data[47:0];
      end
      S_WB_RECORD: begin
        seg_low <= a_read_data[47:0];
        seg_size <= a_read_data[57:48];
        seg_axis <= a_read_data[59:58];
        seg_high <= b_read_data[47:0];
      end
      S_WB_POINT: begin
        wb_point <= a_read_data[47:0];
        wb_left_size <= a_read_data[57:48];
      end
      S_WB_LEFT: begin
        wb_left_index <= b_read_data[9:0];
        out_data <= {RB_NODE_A, 8'd0, seg_size, seg_axis, wb_point};
      end
      S_WB_SEND_B: begin
        out_data <= {RB_NODE_B, 9'd0, wb_left_size != '0, (wb_left_size != '0) ? wb_left_index : 10'd0, seg_low};
      end
      S_WB_SEND_C: begin
        out_data <= {RB_NODE_C, 9'd0, wb_right_size != '0, (wb_right_size != '0) ? last_index : 10'd0, seg_high};
      end
      S_WB_INDEX: begin
        if (index_beat) begin
          last_index <= beat_payload[9:0];
          wb_slot <= wb_slot + 10'd1;
          out_data <= {RB_DONE, 57'd0, 1'b1, beat_payload[9:0]};
        end
      end
      default: begin
      end
    endcase
  end

endmodule
