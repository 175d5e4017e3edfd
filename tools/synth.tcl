# Synthesis of one level with gatesyn, driven by the variables of tools/flow.mk

set out $::env(SYNTH_OUT)
file mkdir $out $out/stages

set_thread_count $::env(SYNTH_THREADS)

# libraries: RVT first, so flops and clock buffers take RVT; macros last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their RTL names and polarity so that sign-off's RTL
# check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn takes an SDC line that fails as a warning only, so a level without its clocks stops here.
set clock_count [llength [all_clocks]]
if {$clock_count == 0} {
  error "synthesis: the SDC $::env(SYNTH_SDC) defined no clock"
}

# A speed grade's own synthesis settings, where its make names them
if {[info exists ::env(SYNTH_GRADE_TCL)] && $::env(SYNTH_GRADE_TCL) ne ""} {
  source $::env(SYNTH_GRADE_TCL)
}

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Reset synchronizers stay whole, so that their scan bypass remains one mux
# cell: folded into the registers behind it, the raw reset would reach their
# reset logic directly.
set reset_syncs [get_cells -quiet -hierarchical u_*reset*]
if {[llength $reset_syncs] > 0} {
  set_dont_touch $reset_syncs
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out/checks.rpt
report_design_area > $out/area.rpt

write_netlist $out/netlist.v
