include = "signoff/kdt_top.limits.toml"
design = "designs/kdt_top.json"

[files]
synth = "build/kdt_top/synth.v"
def = "build/kdt_top/final.def"
gds = "build/kdt_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kdt_top.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kdt_top.sdc"]
vars = { TIMING_MODE = "shift" }

# Scan ports take the estimator's budgets in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Hardened partitions
[[macro]]
name = "kdt_tile"
lef = "build/kdt_tile/abstract/kdt_tile.lef"
gds = "build/kdt_tile/final.gds"
lib = { slow = "build/kdt_tile/abstract/kdt_tile_SS.lib", typical = "build/kdt_tile/abstract/kdt_tile_TT.lib", fast = "build/kdt_tile/abstract/kdt_tile_FF.lib" }

[[macro]]
name = "kdt_rebuild"
lef = "build/kdt_rebuild/abstract/kdt_rebuild.lef"
gds = "build/kdt_rebuild/final.gds"
lib = { slow = "build/kdt_rebuild/abstract/kdt_rebuild_SS.lib", typical = "build/kdt_rebuild/abstract/kdt_rebuild_TT.lib", fast = "build/kdt_rebuild/abstract/kdt_rebuild_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement, and their scan_out bits are tied low in the RTL"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "outside resets, asserted at once and released by a three-stage synchronizer in each clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_update_fifo.write_gray", "u_update_fifo.read_gray"]
reason = "Gray-coded update queue pointers, two stages into the other clock"
