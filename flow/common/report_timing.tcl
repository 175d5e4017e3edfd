# Timing and cell reports of a stage

proc report_stage_timing {stage} {
  set macros [get_cells -quiet -filter "is_memory || ref_name =~ fakeram*" *]
  set registers [all_registers]
  group_path -name input_to_register -from [all_inputs] -to $registers
  group_path -name register_to_output -from $registers -to [all_outputs]
  group_path -name input_to_output -from [all_inputs] -to [all_outputs]
  if {[llength $macros] > 0} {
    group_path -name macro_to_register -from $macros -to $registers
    group_path -name register_to_macro -from $registers -to $macros
  }
  group_path -name register_to_register -from $registers -to $registers

  set file $::out/${stage}_timing.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file

  # cells by kind and threshold
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set file [open $::out/${stage}_cells.rpt w]
  puts $file "cells $cells"
  puts $file "sequential $flops"
  puts $file "slvt $slvt ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
  close $file

  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts "timing $stage: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, $cells cells, $slvt SLVT"
}
