# kdt_top layout settings

# Outline: four tiles and three channels across, 9,544 sites by 1,193 rows
# for exactly 1.6 to 1, which leaves room down for the tiles, a channel
# and the band
set die_area {0 0 515.376 322.11}
set core_area {2.16 2.16 513.216 319.95}

set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5

set macro_halo 2.0
# The tiles snap onto the site grid when placed, so the channels are set
# a little under 12 um to stay within it.
set channel_width 11.88
set tap_distance 25

set place_density 0.55

set scan_chains {clk_core 8 clk_fe 1}
set scan_chain_limit 600
