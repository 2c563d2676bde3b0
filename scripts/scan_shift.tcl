# Verilog netlist of a stitched database, with an optional mutation
foreach lef $::env(SCAN_SHIFT_LEFS) {
  read_lef $lef
}
read_db $::env(SCAN_SHIFT_DB)

if {[info exists ::env(SCAN_SHIFT_MUTATION)]} {
  source $::env(SCAN_SHIFT_MUTATION)
}

write_verilog $::env(SCAN_SHIFT_NETLIST)
