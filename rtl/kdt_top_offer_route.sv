// Destination of the search that one tile offers, three cycles behind the offer. From the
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
  input  logic              scan_en,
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
  // Two bits above the sum, so fifth - 1 less four square parts never wraps.
  localparam int MARGIN_W = SUM_W + 2;
  localparam int SPLIT = 4;
  localparam logic [2:0] DEST_RESULT = 3'd4;

  logic [COORD_W-1:0]  x;
  logic [COORD_W-1:0]  y;
  logic [DIST_W-1:0]   fifth;
  logic [1:0]          home;

  logic [1:0]          valid;
  logic [2:0]          stage_load;
  logic [2:0]          stage_clk;
  logic [SLOT_W-1:0]   slot1;
  logic [SLOT_W-1:0]   slot2;
  logic [1:0]          home1;
  logic [1:0]          home2;
  logic [1:0]          home3;
  logic                fifth_far1;
  logic                fifth_far2;
  logic [SUM_W-1:0]    fifth_low1;
  logic [SUM_W-1:0]    fifth_low2;

  logic [GAP_W-1:0]    offset_x1;
  logic [GAP_W-1:0]    offset_y1;
  logic [SQUARE_W-1:0] low_x2;
  logic [SQUARE_W-1:0] high_x2;
  logic [SQUARE_W-1:0] low_y2;
  logic [SQUARE_W-1:0] high_y2;

  logic [1:0][MARGIN_W-1:0] rows_x;
  logic [1:0][MARGIN_W-1:0] rows_y;
  logic [1:0][MARGIN_W-1:0] rows_xy_low;
  logic [1:0][MARGIN_W-1:0] rows_xy;
  logic                near_x3;
  logic                near_y3;
  logic                near_xy3;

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

  // One row of full adders. The carry row's bit 0 is free and adds carry_in.
  function automatic logic [1:0][MARGIN_W-1:0] compress(input logic [MARGIN_W-1:0] a,
                                                       input logic [MARGIN_W-1:0] b,
                                                       input logic [MARGIN_W-1:0] c,
                                                       input logic carry_in);
    logic [MARGIN_W:0] carry;
    carry = {(a & b) | (a & c) | (b & c), carry_in};
    return {carry[MARGIN_W-1:0], a ^ b ^ c};
  endfunction

  // Top bit of the sum of two rows. We take the carry into it from a tree of generate and
  // propagate pairs, because synthesis tends to build a compare as a ripple chain, which is
  // too slow behind the adder rows.
  function automatic logic sum_negative(input logic [1:0][MARGIN_W-1:0] rows);
    logic [MARGIN_W-1:0] carry_gen;
    logic [MARGIN_W-1:0] carry_prop;
    carry_gen = {rows[0][MARGIN_W-2:0] & rows[1][MARGIN_W-2:0], 1'b0};
    carry_prop = {rows[0][MARGIN_W-2:0] ^ rows[1][MARGIN_W-2:0], 1'b0};
    for (int span = 1; span < MARGIN_W; span = span * 2) begin
      for (int i = 2 * span - 1; i < MARGIN_W; i = i + 2 * span) begin
        carry_gen[i] = carry_gen[i] | (carry_prop[i] & carry_gen[i - span]);
        carry_prop[i] = carry_prop[i] & carry_prop[i - span];
      end
    end
    return rows[0][MARGIN_W-1] ^ rows[1][MARGIN_W-1] ^ carry_gen[MARGIN_W-1];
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
      route_valid <= 1'b0;
    end else begin
      valid <= {valid[0], offer_valid};
      route_valid <= valid[1];
    end
  end

  // Offers are rare, so each stage is clocked only when it takes one.
  assign stage_load = {valid, offer_valid};

  for (genvar k = 0; k < 3; k++) begin : g_stage_gate
    kdt_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[k]),
      .test_en   (scan_en),
      .gated_clk (stage_clk[k])
    );
  end

  // Cell distances stay below 2^30, so only the low 30 bits of the fifth distance matter
  // once we know whether the rest is zero.
  always_ff @(posedge stage_clk[0]) begin
    slot1 <= offer_slot;
    home1 <= home;
    fifth_far1 <= (fifth[DIST_W-1:SUM_W] != '0);
    fifth_low1 <= fifth[SUM_W-1:0];
    offset_x1 <= cell_offset(x, cell_size);
    offset_y1 <= cell_offset(y, cell_size);
  end

  // stage 2: each square in two parts of about equal size, the four longest rows in one
  always_ff @(posedge stage_clk[1]) begin
    slot2 <= slot1;
    home2 <= home1;
    fifth_far2 <= fifth_far1;
    fifth_low2 <= fifth_low1;
    low_x2 <= square_part(offset_x1, 0, SPLIT, 1'b0);
    high_x2 <= square_part(offset_x1, SPLIT, GAP_W, 1'b1);
    low_y2 <= square_part(offset_y1, 0, SPLIT, 1'b0);
    high_y2 <= square_part(offset_y1, SPLIT, GAP_W, 1'b1);
  end

  // stage 3: compares
  //
  // Each compare adds the fifth distance, the inverted square parts and one for each part
  // but the last, which makes fifth - parts - 1. It is negative exactly when the distance is
  // not below the fifth distance. The parts are never added up on their own, and the diagonal
  // starts from the rows of x.
  assign rows_x = compress(MARGIN_W'(fifth_low2), ~MARGIN_W'(low_x2), ~MARGIN_W'(high_x2), 1'b1);
  assign rows_y = compress(MARGIN_W'(fifth_low2), ~MARGIN_W'(low_y2), ~MARGIN_W'(high_y2), 1'b1);
  assign rows_xy_low = compress(rows_x[0], rows_x[1], ~MARGIN_W'(low_y2), 1'b1);
  assign rows_xy = compress(rows_xy_low[0], rows_xy_low[1], ~MARGIN_W'(high_y2), 1'b1);

  always_ff @(posedge stage_clk[2]) begin
    route_slot <= slot2;
    home3 <= home2;
    near_x3 <= fifth_far2 || !sum_negative(rows_x);
    near_y3 <= fifth_far2 || !sum_negative(rows_y);
    near_xy3 <= fifth_far2 || !sum_negative(rows_xy);
  end

  // first candidate
  always_comb begin
    logic       found;
    logic       near;
    route_dest = DEST_RESULT;
    found = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (t[0] != home3[0] && t[1] != home3[1]) begin
        near = near_xy3;
      end else if (t[0] != home3[0]) begin
        near = near_x3;
      end else begin
        near = near_y3;
      end
      if (!found && home3 != 2'(t) && (home3 == 2'(SOURCE) || t > SOURCE) && near) begin
        found = 1'b1;
        route_dest = 3'(t);
      end
    end
  end

endmodule
