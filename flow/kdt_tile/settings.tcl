# kdt_tile layout settings

# Outline from the synthesis with the finished-search buffer: about 5,750 um2
# of placed cells and taps, grown by 8% for box delete, with 8,790 um2 of
# SRAMs at 52% of the core. The SRAM columns fix the height, so the core is
# 2,380 sites by 838 rows inside a 1.08 um margin.
set die_area {0 0 130.68 228.42}
set core_area {1.08 1.08 129.6 227.34}

set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

set macro_halo 2.0
set tap_distance 25

set place_density 0.62

set scan_chains {clk_core 18}
set scan_chain_limit 600
