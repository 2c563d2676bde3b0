# Fill, final database, netlist, DEF and extracted parasitics
# Only plain fillers go in after routing: they carry nothing but the rails,
# where decap cells could break spacing to the wires already there.
set ::two_corners 1
source flow/stages/common.tcl
extract_stage $build/10_eco.odb $build/final.spef
load_stage 10_eco 1 [list spef_parasitics $build/final.spef]

level_hook finish

# Each threshold flavour needs its own fillers next to its cells
set fillers {}
foreach flavour [string map {VT {}} $::env(FLOW_VT)] {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Fillers carry no signal wires, so the extraction above holds for them
save_stage 11_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

spef_parasitics $build/final.spef
source flow/stages/report_timing.tcl
report_timing_stage 11_finish
