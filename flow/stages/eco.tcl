# Timing and slew ECO on the routed database
# The routed design is extracted, repaired with those parasitics, and only
# the nets whose pins changed or moved are routed again.
set ::two_corners 1
source flow/stages/common.tcl
load_stage 10_detail_route 1
set_dont_use $::env(FLOW_PLACE_DONT_USE)
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco_before.spef
read_spef -corner slow $build/10_eco_before.spef
read_spef -corner fast $build/10_eco_before.spef
source flow/stages/report_timing.tcl
report_timing_stage 10_eco_before

# Where each instance stood, to find what the repairs moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set layers [join $routing_layers -]
set_routing_layers -signal $layers -clock $layers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Every net on an instance that is new, resized or moved loses its wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

save_stage 10_eco
