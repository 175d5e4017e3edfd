# Rebuild partition, in ps and fF

# Mode
# Sign-off names the mode in TIMING_MODE. The flow leaves it unset and gets the functional clock with the
# scan controls free, so that shift paths are placed and hold-repaired with the rest.
set timing_mode flow
if {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}

# Speed grade
# The core period and the budgets come from the grade's file beside this one: grade_800.tcl (release 1.0)
# unless SPEED_GRADE names another.
set speed_grade 800
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
set grade_file [file join [file dirname [file normalize [info script]]] grade_$speed_grade.tcl]
if {![file exists $grade_file]} {
  # A copy of this file in another folder, such as the one that a partition's timing views are written
  # from, reads the project's grade file.
  set grade_file [file join constraints grade_$speed_grade.tcl]
}
source $grade_file

# Clock
if {$timing_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $grade_core_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories come with a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
if {$timing_mode eq "func"} {
  # Functional operation holds both scan controls low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "shift"} {
  # The tester shifts with scan_en and scan_mode high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Budgets
# Every link is registered on both sides, and the top gets the grade's share of the period at each pin.
# While shifting, every port gets the tester's 4 ns.
if {$timing_mode eq "shift"} {
  set link_in 4000
  set link_out 4000
} else {
  set link_in $grade_link
  set link_out $grade_link
}

# Reset from the top's pipeline
set_input_delay {*}$outside -max $link_in [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Rebuild link
set_input_delay {*}$outside -max $link_in [get_ports {tr_valid tr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tr_valid tr_data[*]}]
set_output_delay {*}$outside -max $link_out [get_ports {rt_valid rt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rt_valid rt_data[*]}]

# Scan ports
set_input_delay {*}$outside -max $link_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $link_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Test controls in the flow
if {$timing_mode eq "flow"} {
  set_input_delay {*}$outside -max $link_in [get_ports {scan_en scan_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
}
