# Checks at global placement: constraints, macros and supplies
set block [ord::get_db_block]
set failures {}

# Constraints
# read_constraints has already refused a query that matches nothing.
# check_setup writes its findings only through a redirect.
check_setup -verbose > $build/reports/check_setup.rpt
if {[file size $build/reports/check_setup.rpt]} {
  set channel [open $build/reports/check_setup.rpt]
  foreach line [lrange [split [read $channel] \n] 0 9] {
    lappend failures "check_setup: $line"
  }
  close $channel
}

# The shift mode's constraints are read last, for their queries only
if {[catch {read_constraints constraints/$level.shift.sdc} message]} {
  lappend failures $message
}

# Outputs: never two on one net
# The level above names every output pin apart, so two outputs on one net
# are a short in its LVS.
foreach net [$block getNets] {
  set outputs [lmap bterm [$net getBTerms] {
    expr {[$bterm getIoType] eq "OUTPUT" ? [$bterm getName] : [continue]}}]
  if {[llength $outputs] > 1} {
    lappend failures "outputs [join $outputs {, }] share net [$net getName]"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, no overlaps
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# The grid check needs the cells on their rows, so the cells are legalized in
# this session only, after the stage's database has been saved.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/${net}_grid.rpt} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FLOW CHECK FAILED: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow checks failed"
}
puts "Flow checks passed: constraints, macros, supplies"
