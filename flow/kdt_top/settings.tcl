# kdt_top layout settings

# Outline: four tiles and three channels across, 10,622 sites by 1,321 rows
# for 1.6 to 1, which leaves room down for the tiles, a channel and the band.
# The tiles go down on the 48 nm track grid, which moves each one up to
# 47 nm east, so the row has two sites to spare.
set die_area {0 0 577.908 360.99}
set core_area {2.16 2.16 575.748 358.83}

set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5

set macro_halo 2.0
# The tiles snap onto the site grid when placed, so the channels are set
# a little under 12 um to stay within it.
set channel_width 11.88
set tap_distance 25

set place_density 0.55

set scan_chains {clk_core 16 clk_fe 1}
set scan_chain_limit 600

# Repair would otherwise buffer every net into or over a partition
# against crosstalk, which no limit asks for. At the top that is some
# 7,000 buffers, and the channel under the tiles overflows.
set noise_cures 0

# The links from the tiles run in the channel under them and over the
# band, where every track counts, so global routing keeps the full
# capacity.
set route_adjustments {}
