# Detailed placement and setup repair
source flow/stages/common.tcl
load_stage 6_global_place
set_dont_use $::env(FLOW_PLACE_DONT_USE)

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

save_stage 7_detail_place
source flow/stages/report_place.tcl
