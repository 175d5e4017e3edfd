# Shortwing-KDT top level, in ps and fF

# Mode
# Sign-off names the mode in TIMING_MODE. The flow leaves it unset and gets the functional clocks with the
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

# Clocks
if {$timing_mode eq "shift"} {
  set core_period 10000
  set fe_period 10000
} else {
  set core_period $grade_core_period
  set fe_period 2000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fe}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories come with a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# Test controls
if {$timing_mode eq "func"} {
  # Functional operation holds both scan controls low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "shift"} {
  # The tester shifts with scan_en high and the reset synchronizers bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock references
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fe_outside [at_mean_arrival clk_fe]

# Budgets
# While shifting, every port gets the tester's 4 ns.
if {$timing_mode eq "shift"} {
  set estimator_in 4000
  set estimator_out 4000
  set front_end_in 4000
  set front_end_out 4000
} else {
  set estimator_in $grade_estimator_in
  set estimator_out $grade_estimator_out
  set front_end_in $grade_front_end_in
  set front_end_out $grade_front_end_out
}

# Query port, clk_core
set_input_delay {*}$core_outside -max $estimator_in [get_ports {q_valid q_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {q_valid q_data[*]}]
set_output_delay {*}$core_outside -max $estimator_out [get_ports q_ready]
set_output_delay {*}$core_outside -min 0 [get_ports q_ready]

# Result port, clk_core
set_input_delay {*}$core_outside -max $estimator_in [get_ports r_ready]
set_input_delay {*}$core_outside -min 0 [get_ports r_ready]
set_output_delay {*}$core_outside -max $estimator_out [get_ports {r_valid r_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {r_valid r_data[*]}]

# Update port, clk_fe
set_input_delay {*}$fe_outside -max $front_end_in [get_ports {u_valid u_data[*]}]
set_input_delay {*}$fe_outside -min 0 [get_ports {u_valid u_data[*]}]
set_output_delay {*}$fe_outside -max $front_end_out [get_ports u_ready]
set_output_delay {*}$fe_outside -min 0 [get_ports u_ready]

# Scan ports
# The partitions' chains come first, then the top's own clk_core chains, and the last chain shifts the
# update path's clk_fe registers, so each port counts from its chain's clock. They take the estimator's
# budgets in functional mode.
set fe_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fe_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $estimator_in [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $estimator_out [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fe_outside -max $estimator_in [get_ports "scan_in\[$fe_chain\]"]
set_input_delay {*}$fe_outside -min 0 [get_ports "scan_in\[$fe_chain\]"]
set_output_delay {*}$fe_outside -max $estimator_out [get_ports "scan_out\[$fe_chain\]"]
set_output_delay {*}$fe_outside -min 0 [get_ports "scan_out\[$fe_chain\]"]

# Test controls in the flow
if {$timing_mode eq "flow"} {
  # The flow times scan_en and scan_mode against both clocks that they reach, so that their trees are
  # placed, buffered and repaired for hold like other inputs. Sign-off holds them constant instead.
  set_input_delay {*}$core_outside 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$fe_outside 0 -add_delay [get_ports {scan_en scan_mode}]

}

# Raw resets
# Both resets are asynchronous and reach only the reset synchronizers and their scan bypass. We bound them
# to one core period without clock latency and drop hold, which an asynchronous edge doesn't have.
set_max_delay $grade_crossing_max -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]

# Crossings between clk_fe and clk_core
# The update queue's Gray pointers cross through two-stage synchronizers. We bound every path between the
# clocks to one core period without clock latency, so that a pointer's bits reach the first stage within one
# capture edge of each other, and drop hold, which asynchronous clocks don't have.
set_max_delay $grade_crossing_max -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay $grade_crossing_max -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
