# Layout settings shared by every level; a level's own settings.tcl follows
# and overrides

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 25
set clock_cluster_size 24

# repair
set slew_margin 10
set cap_margin 10

# Hold gets 10 ps in hand, since hold inside a partition reads a few ps
# worse in flat timing than alone, and the top's partition views leave out
# those few ps at their pins.
set setup_margin 10
set hold_margin 10

# routing
set route_adjustments {M2 0.3 M3 0.2 M4 0.1}
set routed_repair 1

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
