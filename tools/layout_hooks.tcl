# laypnr's own commands and options for the layout stages from the clock
# tree on, called by the flow scripts in flow/common

proc hook_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc hook_extract {} {
  extract_parasitics -for_timing
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc hook_clock_tree_options {} {
  return [list -max_skew $::clock_max_skew]
}

proc hook_level_options {} {
  if {[info exists ::noise_cures]} {
    set_signoff_parts -noise_cures $::noise_cures
  }
}

proc hook_routed_repair {drc_report} {
  repair_routed_timing -rounds 3 -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -route_args [list -output_drc $drc_report]
}

# Where the route ends with markers, laypnr's finish_route mends them in
# place, which a second detailed route would not.
proc hook_finish_route {} {
  return [finish_route]
}
