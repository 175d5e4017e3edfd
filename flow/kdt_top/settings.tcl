# kdt_top layout settings

# Outline: four tiles and three channels across, 10,340 sites by 1,287 rows
# for 1.6 to 1, which leaves room down for the tiles, a channel and the band
set die_area {0 0 562.68 351.81}
set core_area {2.16 2.16 560.52 349.65}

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

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 25
set clock_cluster_size 24

# repair
set slew_margin 10
set cap_margin 10

# Hold gets 10 ps in hand, since the partitions' views leave out the
# few ps that flat timing finds at their pins.
set setup_margin 10
set hold_margin 10

# Repair would otherwise buffer every net into or over a partition
# against crosstalk, which no limit asks for. At the top that is some
# 7,000 buffers, and the channel under the tiles overflows.
set noise_cures 0

# routing
# The links from the tiles run in the channel under them and over the
# band, where every track counts, so global routing keeps the full
# capacity.
set route_adjustments {}
set routed_repair 1

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
