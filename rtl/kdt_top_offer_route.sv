// Destination of the search that one tile offers, five cycles behind the offer. From the
// query point we take the distance to the nearest cell of each other parity, square it, and
// compare it with the fifth distance of the header. A home search goes on to the lowest other
// tile that is near enough, a follow-up to the lowest such tile above its own that is not the
// home tile, and the rest to the result port.
module kdt_top_offer_route
  import kdt_pkg::*;
#(
  parameter int SOURCE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              offer_valid,
  input  logic [SLOT_W-1:0] offer_slot,
  input  logic [BEAT_W-1:0] offer_data,
  input  logic [3:0]        cell_size,
  output logic              route_valid,
  output logic [SLOT_W-1:0] route_slot,
  output logic [2:0]        route_dest
);

  localparam int GAP_W = COORD_W - 1;
  localparam int SQUARE_W = 2 * GAP_W - 1;
  localparam int SUM_W = SQUARE_W + 1;
  localparam int SPLIT = 4;
  localparam logic [2:0] DEST_RESULT = 3'd4;

  logic [COORD_W-1:0]  x;
  logic [COORD_W-1:0]  y;
  logic [DIST_W-1:0]   fifth;
  logic [1:0]          home;

  logic [4:0]          valid;
  logic [4:0][SLOT_W-1:0] slot;
  logic [3:0][1:0]     home_tile;
  logic [3:0]          fifth_far;
  logic [3:0][SUM_W-1:0] fifth_low;

  logic [GAP_W-1:0]    offset_x1;
  logic [GAP_W-1:0]    offset_y1;
  logic [SQUARE_W-1:0] low_x2;
  logic [SQUARE_W-1:0] high_x2;
  logic [SQUARE_W-1:0] low_y2;
  logic [SQUARE_W-1:0] high_y2;
  logic [SQUARE_W-1:0] square_x3;
  logic [SQUARE_W-1:0] square_y3;
  logic [SUM_W-1:0]    sum4;
  logic                near_x4;
  logic                near_y4;

  logic                near_xy;
  logic [2:0]          dest;

  // Offset of the query inside its cell, seen from the nearer neighbor of the other parity.
  // The lower neighbor is offset + 1 away and the upper one size - offset, which is the
  // inverted offset plus one. Bit c-1 tells which is nearer, and at c = 0 both are 1 away.
  // The + 1 is folded into the square.
  function automatic logic [GAP_W-1:0] cell_offset(input logic [COORD_W-1:0] coord,
                                                    input logic [3:0] c);
    logic [GAP_W-1:0] mask;
    logic             upper;
    mask = GAP_W'((COORD_W'(1) << c) - COORD_W'(1));
    upper = (c == 4'd0) || coord[c - 4'd1];
    return (upper ? ~coord[GAP_W-1:0] : coord[GAP_W-1:0]) & mask;
  endfunction

  // Part of (o + 1)^2 = o^2 + 2o + 1 from the rows of partial products first to last - 1,
  // using the upper triangle only, as a square needs half of them.
  function automatic logic [SQUARE_W-1:0] square_part(input logic [GAP_W-1:0] o,
                                                      input int first,
                                                      input int last,
                                                      input logic linear);
    logic [SQUARE_W-1:0] sum;
    logic [SQUARE_W-1:0] row;
    sum = '0;
    if (linear) begin
      sum = (SQUARE_W'(o) << 1) + SQUARE_W'(1);
    end
    for (int i = first; i < last; i++) begin
      row = '0;
      row[2*i] = o[i];
      for (int j = i + 1; j < GAP_W; j++) begin
        row[i + j + 1] = o[i] & o[j];
      end
      sum = sum + row;
    end
    return sum;
  endfunction

  // stage 1: home tile and offsets
  assign x = offer_data[TAG_W +: COORD_W];
  assign y = offer_data[TAG_W + COORD_W +: COORD_W];
  assign fifth = offer_data[BEAT_W-1 -: DIST_W];

  kdt_top_home_tile u_home (
    .plane     ({y, x}),
    .cell_size (cell_size),
    .tile      (home)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], offer_valid};
    end
  end

  // Cell distances stay below 2^30, so only the low 30 bits of the fifth distance matter
  // once we know whether the rest is zero.
  always_ff @(posedge clk) begin
    slot <= {slot[3:0], offer_slot};
    home_tile <= {home_tile[2:0], home};
    fifth_far <= {fifth_far[2:0], fifth[DIST_W-1:SUM_W] != '0};
    fifth_low <= {fifth_low[2:0], fifth[SUM_W-1:0]};
    offset_x1 <= cell_offset(x, cell_size);
    offset_y1 <= cell_offset(y, cell_size);
  end

  // stage 2: each square in two parts of about equal size, the four longest rows in one
  always_ff @(posedge clk) begin
    low_x2 <= square_part(offset_x1, 0, SPLIT, 1'b0);
    high_x2 <= square_part(offset_x1, SPLIT, GAP_W, 1'b1);
    low_y2 <= square_part(offset_y1, 0, SPLIT, 1'b0);
    high_y2 <= square_part(offset_y1, SPLIT, GAP_W, 1'b1);
  end

  // stage 3: squares
  always_ff @(posedge clk) begin
    square_x3 <= low_x2 + high_x2;
    square_y3 <= low_y2 + high_y2;
  end

  // stage 4: diagonal sum and single-axis compares
  always_ff @(posedge clk) begin
    sum4 <= SUM_W'(square_x3) + SUM_W'(square_y3);
    near_x4 <= fifth_far[2] || (SUM_W'(square_x3) < fifth_low[2]);
    near_y4 <= fifth_far[2] || (SUM_W'(square_y3) < fifth_low[2]);
  end

  // stage 5: diagonal compare and first candidate
  assign near_xy = fifth_far[3] || (sum4 < fifth_low[3]);

  always_comb begin
    logic       found;
    logic       near;
    logic [1:0] home4;
    home4 = home_tile[3];
    dest = DEST_RESULT;
    found = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (t[0] != home4[0] && t[1] != home4[1]) begin
        near = near_xy;
      end else if (t[0] != home4[0]) begin
        near = near_x4;
      end else begin
        near = near_y4;
      end
      if (!found && home4 != 2'(t) && (home4 == 2'(SOURCE) || t > SOURCE) && near) begin
        found = 1'b1;
        dest = 3'(t);
      end
    end
  end

  assign route_valid = valid[4];
  assign route_slot = slot[4];

  always_ff @(posedge clk) begin
    route_dest <= dest;
  end

endmodule
