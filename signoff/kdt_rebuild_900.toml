include = "signoff/kdt_rebuild_900.limits.toml"
design = "designs/kdt_rebuild_900.json"

[files]
synth = "build/g900/kdt_rebuild/synth.v"
def = "build/g900/kdt_rebuild/final.def"
gds = "build/g900/kdt_rebuild/final.gds"

# Drop-in for the rebuild partition of release 1.0, which both revisions share
# Its cells are placed anew, so placement, which counts every start cell,
# does not apply. Macro places, taps and the grid are compared by the
# grade's frozen check.
[frozen]
start = "build/kdt_rebuild/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kdt_rebuild.sdc"]
vars = { TIMING_MODE = "func", SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/kdt_rebuild.sdc"]
vars = { TIMING_MODE = "shift", SPEED_GRADE = "900" }

# Port budgets, 0.667 ns of the 1.111 ns period on each side of a link
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Memories
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and scan_out is tied low in the RTL"

# Unused inputs
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the rebuild partition has no reset synchronizer for scan_mode to bypass, and keeps the port so that every level has the same scan interface"

[[allow]]
what = "unread_input"
names = [
  "tr_data[48]", "tr_data[49]", "tr_data[50]", "tr_data[51]", "tr_data[52]", "tr_data[53]", "tr_data[54]", "tr_data[55]",
  "tr_data[56]", "tr_data[57]", "tr_data[58]", "tr_data[59]", "tr_data[60]", "tr_data[61]", "tr_data[62]", "tr_data[63]",
  "tr_data[64]", "tr_data[65]", "tr_data[66]", "tr_data[67]",
]
reason = "beats to the rebuild carry a point or a count in bits 47 to 0, and no type uses bits 67 to 48"
