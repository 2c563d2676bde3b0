# A placed slice with one fault of each kind that the flow checks must stop on
source flow/stages/common.tcl
load_stage 6_global_place

# A constraint whose query matches nothing
if {[catch {read_constraints tests/cases/unmatched_query.sdc} message]} {
  puts "FLOW CHECK FAILED: $message"
}

# An unconstrained endpoint: a flop cut off its clock
set flop [lindex [instances_of SDFH*] 0]
[$flop findITerm CLK] disconnect

# An illegal macro: one SRAM moved onto its neighbour
set banks [lsort -dictionary [lmap inst [instances_of fakeram_256x128] {$inst getName}]]
set moved [[ord::get_db_block] findInst [lindex $banks 1]]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[[ord::get_db_block] findInst [lindex $banks 0]] getLocation]
$moved setPlacementStatus FIRM

# Two outputs on one net
set block [ord::get_db_block]
set joined [$block findBTerm {event_waves_released[1]}]
$joined disconnect
$joined connect [[$block findBTerm {event_waves_released[0]}] getNet]

# An unconnected supply
set cell [lindex [instances_of INVx*] 0]
[$cell findITerm VDD] disconnect

# A rail without its stacks: the V4 cuts over the first VSS rail removed
set rail_y {}
set cuts {}
foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {$rail_y eq "" && ![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
      set rail_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || ([$box yMin] + [$box yMax]) / 2 != $rail_y} continue
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] eq "M4"} {
      lappend cuts $box
    }
  }
}
foreach box $cuts {
  odb::dbSBox_destroy $box
}
catch {source flow/stages/grid_checks.tcl}

source flow/stages/checks.tcl
