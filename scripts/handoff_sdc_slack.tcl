# Worst setup and hold slack of a timed level and of each port, in ps

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

proc slack_figures {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set figures {}
  foreach side {max min} name {setup hold} {
    dict set figures $name [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    dict set figures input_$name [worst_slack $side -from $inputs]
    dict set figures output_$name [worst_slack $side -to $outputs]
  }
  # A case analysis on a scan control changes no slack, since the scan
  # flops' arcs carry no conditions, so the constants are compared too.
  foreach port [all_inputs -no_clocks] {
    dict set figures "constant [get_full_name $port]" [sta::pin_case_logic_value [sta::get_port_pin $port]]
    foreach side {max min} name {setup hold} {
      dict set figures "$name from [get_full_name $port]" [worst_slack $side -from $port]
    }
  }
  foreach port [all_outputs] {
    foreach side {max min} name {setup hold} {
      dict set figures "$name to [get_full_name $port]" [worst_slack $side -to $port]
    }
  }
  return $figures
}
