// Total order of points: split axis first, then the next two axes in rotation
module kdt_tile_order
  import kdt_pkg::*;
(
  input  logic [POINT_W-1:0] point,
  input  logic [POINT_W-1:0] node_point,
  input  logic [1:0]         axis,
  output logic               goes_right,
  output logic               equal
);

  logic [2:0] less;
  logic [2:0] same;

  // per-axis signed compares
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      less[k] = $signed(point[k*COORD_W +: COORD_W]) < $signed(node_point[k*COORD_W +: COORD_W]);
      same[k] = point[k*COORD_W +: COORD_W] == node_point[k*COORD_W +: COORD_W];
    end
  end

  // rotate from the split axis
  logic [2:0] less_rotated;
  logic [1:0] same_rotated;

  always_comb begin
    case (axis)
      2'd1: begin
        less_rotated = {less[0], less[2], less[1]};
        same_rotated = {same[2], same[1]};
      end
      2'd2: begin
        less_rotated = {less[1], less[0], less[2]};
        same_rotated = {same[0], same[2]};
      end
      default: begin
        less_rotated = less;
        same_rotated = same[1:0];
      end
    endcase
  end

  // lexicographic compare, equal goes right
  logic precedes;

  assign precedes = less_rotated[0]
                | (same_rotated[0] & less_rotated[1])
                | (same_rotated[0] & same_rotated[1] & less_rotated[2]);
  assign goes_right = !precedes;
  assign equal = &same;

endmodule
