# Crossbar global route guides by net group and layer
# Usage: openroad -exit scripts/crossbar_wire.tcl with WIRE_DB set to a
# crossbar database that holds global route guides, or to a placed one with
# WIRE_PLACED=1. Combinational nets join
# the group of the first registers they reach, register outputs the group of
# the register. Lengths are guide lengths between gcell centres.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A placed database (WIRE_PLACED=1) gives the pin spreads alone
set placed_only [expr {[info exists ::env(WIRE_PLACED)] && $::env(WIRE_PLACED)}]
if {!$placed_only && ![llength [lsearch -all -inline -not [lmap net [$block getNets] {llength [$net getGuides]}] 0]]} {
  error "$::env(WIRE_DB) holds no global route guides"
}

proc register_group {name} {
  foreach {pattern group} {
    {u_response_router.g_input*} arrival
    {u_response_router.g_port*.u_buffer.g_entry*.u_data*} entry_data
    {u_response_router.g_port*.u_buffer.g_entry*.u_reservation*} entry_reservation
    {u_response_router.g_port*.u_buffer.*} send
    {u_response_router*} response_control
    {u_read_router*} read_queues
    {u_retire_router*} retire_queues
    {scan_lockup*} scan
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$inst getMaster] getName]]
}

# Group of every instance
set instance_group [dict create]
foreach inst [$block getInsts] {
  if {[sequential $inst]} {
    dict set instance_group [$inst getId] [register_group [$inst getName]]
  }
}
proc logic_group {inst depth} {
  global instance_group
  set id [$inst getId]
  if {[dict exists $instance_group $id]} {
    return [dict get $instance_group $id]
  }
  dict set instance_group $id other
  if {$depth > 10} {
    return other
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        dict incr votes [logic_group [$load getInst] [expr {$depth + 1}]]
      }
    }
    if {[llength [$net getBTerms]]} {
      dict incr votes output_ports
    }
  }
  set best other
  set most 0
  dict for {group count} $votes {
    if {$count > $most} {
      set best $group
      set most $count
    }
  }
  dict set instance_group $id $best
  return $best
}

# Guide length and pin spread of every signal net
proc total_of {key default} {
  global totals
  return [expr {[dict exists $totals $key] ? [dict get $totals $key] : $default}]
}
set layers {M2 M3 M4 M5}
set totals [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  # A net is a scan chain's only where every load is a scan input: a flop's
  # output that also feeds logic counts with that logic.
  set driver {}
  set scan_input 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      set scan_input 1
    } else {
      incr other_loads
    }
  }
  set scan_input [expr {$scan_input && !$other_loads && ![llength [$net getBTerms]]}]
  if {[$net getSigType] eq "CLOCK" || [string match *gated_clk* $name] || [string match clknet* $name]} {
    set group clock
  } elseif {[string match scan_enable* $name]} {
    set group scan_enable
  } elseif {$scan_input} {
    set group scan_chains
  } elseif {$driver eq ""} {
    set group input_ports
  } elseif {[sequential [$driver getInst]]} {
    set group [register_group [[$driver getInst] getName]]
  } else {
    set group [logic_group [$driver getInst] 0]
  }

  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  dict incr totals "$group nets"
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    dict set totals "$group x" [expr {[total_of "$group x" 0.0] + double([lindex $xs end] - [lindex $xs 0]) / $dbu}]
    dict set totals "$group y" [expr {[total_of "$group y" 0.0] + double([lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {double(abs([$box dx] - [$box dy])) / $dbu}]
    set key "$group [[$guide getLayer] getName]"
    dict set totals $key [expr {[total_of $key 0.0] + $length}]
  }
}

# Table, largest group first
set rows {}
foreach key [dict keys $totals {* nets}] {
  set group [lindex $key 0]
  set row [list $group [dict get $totals $key] [total_of "$group x" 0.0] [total_of "$group y" 0.0]]
  set sum 0.0
  foreach layer $layers {
    set length [total_of "$group $layer" 0.0]
    lappend row $length
    set sum [expr {$sum + $length}]
  }
  lappend rows [linsert $row end $sum]
}
puts [format "%-18s %7s %11s %11s %9s %9s %9s %9s %9s" group nets x_spread y_spread {*}$layers total]
set all [lrepeat 5 0.0]
foreach row [lsort -real -decreasing -index end $rows] {
  puts [format "%-18s %7d %11.0f %11.0f %9.0f %9.0f %9.0f %9.0f %9.0f" {*}$row]
  set all [lmap sum $all length [lrange $row 4 end] {expr {$sum + $length}}]
}
puts [format "%-18s %7s %11s %11s %9.0f %9.0f %9.0f %9.0f %9.0f" all {} {} {} {*}$all]
