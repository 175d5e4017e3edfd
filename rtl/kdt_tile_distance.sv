// Squared point and box distances over two barrel stages (V2 partial products, V3 sums)
module kdt_tile_distance
  import kdt_pkg::*;
(
  input  logic                 clk,

  // V2
  input  logic [POINT_W-1:0]   query,
  input  logic [POINT_W-1:0]   node_point,
  input  logic [POINT_W-1:0]   box_low,
  input  logic [POINT_W-1:0]   box_high,
  input  logic [1:0]           axis,

  // V4
  output logic [DIST_W-1:0]    point_distance,
  output logic [DIST_W-1:0]    box_distance,
  output logic [DIST_W-1:0]    plane_distance
);

  // V2: magnitudes
  logic [2:0][COORD_W-1:0] point_delta;
  logic [2:0][COORD_W-1:0] box_delta;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic signed [COORD_W:0] q;
      logic signed [COORD_W:0] p;
      logic signed [COORD_W:0] lo;
      logic signed [COORD_W:0] hi;
      logic signed [COORD_W:0] q_minus_p;
      logic [COORD_W-1:0]      p_minus_q;
      logic signed [COORD_W:0] lo_minus_q;
      logic signed [COORD_W:0] q_minus_hi;

      q = $signed({query[k*COORD_W+COORD_W-1], query[k*COORD_W +: COORD_W]});
      p = $signed({node_point[k*COORD_W+COORD_W-1], node_point[k*COORD_W +: COORD_W]});
      lo = $signed({box_low[k*COORD_W+COORD_W-1], box_low[k*COORD_W +: COORD_W]});
      hi = $signed({box_high[k*COORD_W+COORD_W-1], box_high[k*COORD_W +: COORD_W]});

      q_minus_p = q - p;
      p_minus_q = COORD_W'(p - q);
      lo_minus_q = lo - q;
      q_minus_hi = q - hi;

      point_delta[k] = q_minus_p[COORD_W] ? p_minus_q : q_minus_p[COORD_W-1:0];

      if (!lo_minus_q[COORD_W] && lo_minus_q != '0) begin
        box_delta[k] = lo_minus_q[COORD_W-1:0];
      end else if (!q_minus_hi[COORD_W] && q_minus_hi != '0) begin
        box_delta[k] = q_minus_hi[COORD_W-1:0];
      end else begin
        box_delta[k] = '0;
      end
    end
  end

  // V2: partial products of the six squares
  logic [5:0][15:0] high_high;
  logic [5:0][15:0] high_low;
  logic [5:0][15:0] low_low;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [COORD_W-1:0] a;
      a = (k < 3) ? point_delta[k] : box_delta[k-3];
      high_high[k] = a[15:8] * a[15:8];
      high_low[k] = a[15:8] * a[7:0];
      low_low[k] = a[7:0] * a[7:0];
    end
  end

  logic [5:0][15:0] high_high_q;
  logic [5:0][15:0] high_low_q;
  logic [5:0][15:0] low_low_q;
  logic [1:0]       axis_q;

  always_ff @(posedge clk) begin
    high_high_q <= high_high;
    high_low_q <= high_low;
    low_low_q <= low_low;
    axis_q <= axis;
  end

  // V3: squares and sums
  logic [5:0][31:0] square;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      square[k] = {high_high_q[k], 16'd0} + {7'd0, high_low_q[k], 9'd0} + {16'd0, low_low_q[k]};
    end
  end

  logic [DIST_W-1:0] point_sum;
  logic [DIST_W-1:0] box_sum;
  logic [DIST_W-1:0] plane_square;

  assign point_sum = DIST_W'(square[0]) + DIST_W'(square[1]) + DIST_W'(square[2]);
  assign box_sum = DIST_W'(square[3]) + DIST_W'(square[4]) + DIST_W'(square[5]);

  always_comb begin
    case (axis_q)
      2'd1: plane_square = DIST_W'(square[1]);
      2'd2: plane_square = DIST_W'(square[2]);
      default: plane_square = DIST_W'(square[0]);
    endcase
  end

  always_ff @(posedge clk) begin
    point_distance <= point_sum;
    box_distance <= box_sum;
    plane_distance <= plane_square;
  end

endmodule
