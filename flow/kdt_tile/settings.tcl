# kdt_tile layout settings

# Outline from the first synthesis: about 4,600 um2 of placed cells, grown
# by 8% for box delete, with 8,790 um2 of SRAMs at 52% of the core. The SRAM
# columns fix the height, so the core is 2,160 sites by 838 rows inside a
# 1.08 um margin.
set die_area {0 0 118.8 228.42}
set core_area {1.08 1.08 117.72 227.34}

set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

set macro_halo 2.0
set tap_distance 25

set place_density 0.62

set scan_chains {clk_core 12}
set scan_chain_limit 600
