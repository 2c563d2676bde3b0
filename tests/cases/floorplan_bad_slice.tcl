# A placed slice broken four ways, for the floorplan check's own test

# The west SRAM turned to face away from its channel
set banks [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set bank [[ord::get_db_block] findInst [lindex $banks 0]]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus LOCKED

# An export pin moved to the east edge
set pin [lindex [[[ord::get_db_block] findBTerm export_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [[ord::get_db_block] getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 48}] 20000 [$die xMax] 20024

# Chain 3 cut after its first flop, behind the port buffer
set net [[[ord::get_db_block] findBTerm {scan_in[3]}] getNet]
set input_buffer [[lindex [$net getITerms] 0] getInst]
foreach iterm [[[$input_buffer findITerm Y] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    [[$iterm getInst] findITerm QN] disconnect
  }
}

# One scan flop's enable taken off the scan_enable tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [odb::dbNet_create [ord::get_db_block] stray_scan_enable]
    break
  }
}
