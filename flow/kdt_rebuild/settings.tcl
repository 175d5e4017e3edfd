# kdt_rebuild layout settings

# Outline from the first synthesis: 1,800 um2 of placed cells with
# 5,620 um2 of SRAMs at 54% of the core, 3,570 sites by 264 rows inside a
# 1.08 um margin
set die_area {0 0 194.94 73.44}
set core_area {1.08 1.08 193.86 72.36}

set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M4

set macro_halo 2.0
set tap_distance 25

set place_density 0.65

set scan_chains {clk_core 6}
set scan_chain_limit 600

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 25
set clock_cluster_size 24

# repair
set slew_margin 10
set cap_margin 10

# Hold gets 10 ps in hand, since hold inside a partition reads a few ps
# worse in flat timing than alone.
set setup_margin 10
set hold_margin 10

# routing
set route_adjustments {M2 0.3 M3 0.2 M4 0.1}
set routed_repair 1

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
