# Global placement, pin placement, scan stitching and electrical repair
source flow/stages/common.tcl
load_stage 5_pdn
set_dont_use $::env(FLOW_PLACE_DONT_USE)

# Pins follow the logic once it has a first placement
global_placement -skip_io -density $place_density
source flow/levels/${level}_pins.tcl
place_pins -hor_layers $pin_layers(horizontal) -ver_layers $pin_layers(vertical) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

set place_options [list -timing_driven -density $place_density]
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options
if {[file exists flow/levels/${level}_place.tcl]} {
  source flow/levels/${level}_place.tcl
}

source flow/stages/stitch.tcl

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_enable gets its
# buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$vt_tag
set scan_enable_net [[[ord::get_db_block] findBTerm scan_enable] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt_tag -net [get_nets [$scan_enable_net getName]] \
  -buffer_name scan_enable_buffer -net_name scan_enable_buffered

# repair_design passes over a net that carries a constant, so scan_enable's
# tree is repaired with its case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
global_connect

save_stage 6_global_place
source flow/stages/checks.tcl
