# Abstract and timing view of a partition at one corner
# The constraints are read without drivers (timing_view), because
# write_timing_model would add the clock driver's delay to every arc.
set ::timing_view 1
source flow/stages/common.tcl
set stage $::env(FLOW_VIEW_STAGE)
if {$stage eq "11_finish"} {
  load_stage $stage 1 [list spef_parasitics $build/final.spef]
} else {
  load_stage $stage 1
}

set corner $::env(FLOW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
