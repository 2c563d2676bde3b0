# Checks at the power grid: via stacks from every rail to the M5 straps
# A rail that pdngen leaves without stacks still passes check_power_grid,
# because its cells reach the grid along the rail. So every M1 rail must have
# a full stack (V1 to V4) at least once for each spacing of its net's M5
# straps, counted from both rail ends too.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

foreach net_name {VDD VSS} {
  set rails {}
  set strap_xs {}
  array unset rail_vias
  array unset stack_tops
  array unset centres
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$bottom eq "M1"} {
          lappend rail_vias($y) [list [$box xMin] [$box xMax]]
        } elseif {$bottom eq "M4"} {
          lappend stack_tops($y) $x
        } else {
          set centres($bottom,$y,$x) 1
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
        lappend strap_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![llength $rails] || ![llength $strap_xs]} {
    lappend failures "$net_name has no M1 rails or no M5 straps"
    continue
  }

  # Largest spacing between neighbouring strap positions of the net
  set strap_xs [lsort -integer -unique $strap_xs]
  set spacing 0
  foreach left [lrange $strap_xs 0 end-1] right [lrange $strap_xs 1 end] {
    set spacing [expr {max($spacing, $right - $left)}]
  }

  foreach rail $rails {
    lassign $rail rail_start rail_end y
    set stacks {}
    foreach x [expr {[info exists stack_tops($y)] ? $stack_tops($y) : {}}] {
      if {$x <= $rail_start || $x >= $rail_end} continue
      if {![info exists centres(M3,$y,$x)] || ![info exists centres(M2,$y,$x)]} continue
      foreach span [expr {[info exists rail_vias($y)] ? $rail_vias($y) : {}}] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          lappend stacks $x
          break
        }
      }
    }

    set previous $rail_start
    foreach x [concat [lsort -integer $stacks] $rail_end] {
      if {$x - $previous > $spacing} {
        lappend failures [format "%s rail at y %.3f um (x %.2f to %.2f): no via stack to M5 between x %.2f and %.2f um" \
          $net_name [expr {double($y) / $micron}] [expr {double($rail_start) / $micron}] \
          [expr {double($rail_end) / $micron}] [expr {double($previous) / $micron}] [expr {double($x) / $micron}]]
      }
      set previous $x
    }
  }
  puts [format "%s: %d rails checked against a strap spacing of %.2f um" $net_name [llength $rails] [expr {double($spacing) / $micron}]]
}

foreach failure [lrange $failures 0 19] {
  puts "FLOW CHECK FAILED: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow checks failed"
}
puts "Flow checks passed: via stacks on every rail"
