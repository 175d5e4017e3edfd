// Rebuild median and child boxes, taken from the sorted stream of a segment's last pass.
// The node is the first of the run of identical points that holds position floor(n/2),
// so we keep the box of everything before the current run and switch to gathering the
// right child's box once that position has passed.
module kdt_rebuild_gather (
  input  logic        clk,
  input  logic [9:0]  seg_size,
  input  logic        tap_valid,
  input  logic [9:0]  tap_offset,
  input  logic [47:0] tap_point,
  output logic [9:0]  left_size,
  output logic [9:0]  first_run,
  output logic [47:0] node_point,
  output logic [47:0] left_low,
  output logic [47:0] left_high,
  output logic [47:0] right_low,
  output logic [47:0] right_high
);

  localparam logic [47:0] EMPTY_LOW = {3{16'h7fff}};
  localparam logic [47:0] EMPTY_HIGH = {3{16'h8000}};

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

  logic [47:0] previous;
  logic [47:0] run_low;
  logic [47:0] run_high;
  logic [47:0] before_low;
  logic [47:0] before_high;
  logic [9:0]  run_start;
  logic [9:0]  middle;
  logic        first;
  logic        same;
  logic        in_first_run;

  assign middle = seg_size >> 1;
  assign first = (tap_offset == '0);
  assign same = !first && (tap_point == previous);

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      previous <= tap_point;

      // length of the leading run, for the chain that follows a node at position 0
      if (first) begin
        first_run <= 10'd1;
        in_first_run <= 1'b1;
      end else if (in_first_run && same) begin
        first_run <= first_run + 10'd1;
      end else begin
        in_first_run <= 1'b0;
      end

      // box of the positions so far, and of those before the current run
      if (first) begin
        run_low <= tap_point;
        run_high <= tap_point;
        before_low <= EMPTY_LOW;
        before_high <= EMPTY_HIGH;
      end else begin
        run_low <= lower(run_low, tap_point);
        run_high <= higher(run_high, tap_point);
      end
      if (!same) begin
        run_start <= tap_offset;
        if (!first) begin
          before_low <= run_low;
          before_high <= run_high;
        end
      end

      // node and child boxes
      if (tap_offset == middle) begin
        node_point <= tap_point;
        if (same) begin
          left_size <= run_start;
          left_low <= before_low;
          left_high <= before_high;
          right_low <= tap_point;
          right_high <= tap_point;
        end else begin
          left_size <= tap_offset;
          left_low <= run_low;
          left_high <= run_high;
          right_low <= EMPTY_LOW;
          right_high <= EMPTY_HIGH;
        end
      end else if (tap_offset > middle) begin
        right_low <= lower(right_low, tap_point);
        right_high <= higher(right_high, tap_point);
      end
    end
  end

endmodule
