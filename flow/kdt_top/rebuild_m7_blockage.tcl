# Top floorplan: M7 blocked over the rebuild partition above the straps that end at its edge
#
# The band's M7 straps stop 72 nm short of the rebuild partition's south edge, where the
# partition's own blockage of M1 to M6 ends. A net that crosses the partition on a track above
# such a strap has no room to leave M7 at that edge. Global routing sees those tracks as free
# all the way over the partition and short only in the last gcell, and it left one such gcell
# over capacity. We block the strap's width over the partition, so that the crossing nets are
# spread over the free tracks from the start. Only this partition is crossed by top-level nets.
# A blockage keeps the wide-metal spacing to the partition's own straps, which the final
# check counts as shorts or spacing faults otherwise.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set strap_reach [ord::microns_to_dbu 0.2]

set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kdt_rebuild"} {
    continue
  }
  set edge [$inst getBBox]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set gap [expr {[$edge yMin] - $y1}]
    if {$x0 < [$edge xMin] || $x1 > [$edge xMax] || $gap < 0 || $gap > $strap_reach} {
      continue
    }
    foreach other $straps {
      lassign $other left bottom right top
      set spacing [$m7 getSpacing [expr {max($right - $left, $x1 - $x0)}]]
      if {$top <= [$edge yMin] || $bottom >= [$edge yMax]} {
        continue
      }
      if {$right + $spacing <= $x0 || $left - $spacing >= $x1} {
        continue
      }
      if {$left > $x0} {
        set x1 [expr {min($x1, $left - $spacing)}]
      } else {
        set x0 [expr {max($x0, $right + $spacing)}]
      }
    }
    if {$x1 > $x0} {
      odb::dbObstruction_create $block $m7 $x0 [$edge yMin] $x1 [$edge yMax]
      incr blocked
    }
  }
}
if {$blocked == 0} {
  error "floorplan: no M7 strap ends under the rebuild partition"
}
puts "floorplan: $blocked M7 strap widths blocked over the rebuild partition"
