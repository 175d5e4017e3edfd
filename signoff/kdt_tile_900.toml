include = "signoff/kdt_tile_900.limits.toml"
design = "designs/kdt_tile_900.json"

[files]
synth = "build/g900/kdt_tile/synth.v"
def = "build/g900/kdt_tile/final.def"
gds = "build/g900/kdt_tile/final.gds"

# Drop-in for the box-delete revision's tile of release 1.0
# Its cells are placed anew, so placement, which counts every start cell,
# does not apply. Macro places, taps and the grid are compared by the
# grade's frozen check.
[frozen]
start = "build/box/kdt_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kdt_tile.sdc"]
vars = { TIMING_MODE = "func", SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/kdt_tile.sdc"]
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

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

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
reason = "the tile has no reset synchronizer for scan_mode to bypass, and keeps the port so that every level has the same scan interface"

[[allow]]
what = "unread_input"
names = [
  "upd_data[100]", "upd_data[101]", "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]", "upd_data[106]", "upd_data[107]",
  "upd_data[108]", "upd_data[109]", "upd_data[110]", "upd_data[111]",
]
reason = "bits 111 to 100 of an update word are zero pad, which no revision reads"

[[allow]]
what = "unread_input"
names = [
  "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]",
  "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]",
]
reason = "the tile takes only tag and point from a header and finds the fifth distance again from the neighbor beats, which end at bit 84"

[[allow]]
what = "unread_input"
names = [
  "rt_data[60]", "rt_data[61]", "rt_data[62]", "rt_data[63]", "rt_data[64]", "rt_data[65]", "rt_data[66]", "rt_data[67]",
]
reason = "no beat from the rebuild carries payload above bit 59"

[[allow]]
what = "unread_input"
names = ["accept_slot[2]"]
reason = "the buffer entries 0 to 2 and SLOT_FOLLOW (7) differ in bits 1 and 0 alone, so the tile needs no bit 2 to tell them apart"
