Shortwing-KDT
=============

Shortwing-KDT is the k-d tree map engine of the lidar-inertial odometry SoC. It keeps a local
map of up to 3,072 points in four search tiles and answers five-nearest-neighbor queries at
800 MHz in ASAP7. Its documents are:

- Shortwing-KDT specification, the design with its floorplan, clocking
  and the derivation of its sizes and margins.
- Shortwing-KDT interface, everything seen at the ports and in the node
  store, written to verify from.
- Shortwing-KDT integration notes, for connecting the block in the chip.
- Shortwing-KDT design review, the plan review's findings, the later design
  changes and the runs that cover them.
