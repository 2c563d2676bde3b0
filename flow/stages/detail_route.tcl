# Detailed routing on the global route's guides
source flow/stages/common.tcl
load_stage 9_global_route 1

lassign $routing_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

save_stage 10_detail_route
