# kdt_tile layout settings

# Outline from the first routed tile: 6,160 um2 of cells and taps, grown by
# 8% for box delete to 6,650, with 8,790 um2 of SRAMs at 51.6% of the core.
# The SRAM columns fix the height, so the core is 2,450 sites by 838 rows
# inside a 1.08 um margin.
set die_area {0 0 134.46 228.42}
set core_area {1.08 1.08 133.38 227.34}

set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

set macro_halo 2.0
set tap_distance 25

set place_density 0.62

set scan_chains {clk_core 18}
set scan_chain_limit 600
