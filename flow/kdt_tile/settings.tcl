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
