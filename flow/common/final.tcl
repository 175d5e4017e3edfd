# Final checks and reports on extracted wires

source flow/common/corners.tcl
source flow/common/report_timing.tcl
load_stage 9_fill
read_stage_constraints 1 hook_extract

report_stage_timing final
report_corner_timing final
report_clock_skew -digits 1 > $out/final_skew.rpt
report_clock_skew -hold -digits 1 >> $out/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt

check_placement -verbose
check_antennas -report_file $out/final_antennas.rpt
drt::check_drc -output_file $out/final_drc.rpt

# scan_en tree: buffers and inverters behind the port, its deepest level
# and its widest fanout
set block [ord::get_db_block]
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set depth 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net tier
  set depth [expr {max($depth, $tier)}]
  set widest [expr {max($widest, [llength [$net getITerms]] - ($tier > 0))}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr buffers
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$tier + 1}]]
        }
      }
    }
  }
}
puts "final $level scan_en tree: $buffers buffers, $depth levels, fanout at most $widest"

set violations 0
if {[file exists $out/final_drc.rpt]} {
  set file [open $out/final_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match {*violation type*} $line]} {
      incr violations
    }
  }
  close $file
}
set core [$block getCoreArea]
puts [format "final %s: router violations %d, die %.1f x %.1f um" $level $violations \
  [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
report_design_area

save_stage final
