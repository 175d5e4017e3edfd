// Home tile of a point: parity of its x and y cells
module kdt_top_home_tile
  import kdt_pkg::*;
(
  input  logic [2*COORD_W-1:0] plane,
  input  logic [3:0]           cell_size,
  output logic [1:0]           tile
);

  logic [COORD_W-1:0] x;
  logic [COORD_W-1:0] y;

  assign x = plane[COORD_W-1:0];
  assign y = plane[2*COORD_W-1:COORD_W];
  assign tile = {y[cell_size], x[cell_size]};

endmodule
