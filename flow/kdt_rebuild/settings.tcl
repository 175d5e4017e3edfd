# kdt_rebuild layout settings

# Outline from the first routed rebuild: 1,870 um2 of cells and taps with
# 5,620 um2 of SRAMs at 53% of the core, 3,672 sites by 264 rows inside a
# 1.08 um margin
set die_area {0 0 200.448 73.44}
set core_area {1.08 1.08 199.368 72.36}

set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M4

set macro_halo 2.0
set tap_distance 25

set place_density 0.65

set scan_chains {clk_core 6}
set scan_chain_limit 600
