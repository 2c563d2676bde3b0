# Clock tree and timing repair with propagated clocks
set ::two_corners 1
source flow/stages/common.tcl
load_stage 7_detail_place
set_dont_use $::env(FLOW_PLACE_DONT_USE)
set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wires at about 51 ohm/um, where the tree's
# M5 has 19, which makes the builder buffer far too often.
set_wire_rc -clock -layer M5

# SRAM clocks
# The builder would put the SRAMs on a macro tree of their own and clock them
# well ahead of their registers, so they come off the tree now and join the
# register tree's nearest leaf afterwards.
set sram_clocks {}
foreach sram [instances_of fakeram_256x128] {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# The level's own clock structure (the top's trunk) sets clock_tree_args
set clock_tree_args {}
if {[file exists flow/levels/${level}_clock.tcl]} {
  source flow/levels/${level}_clock.tcl
}

set clock_buffers [lmap size {4 8 12} {expr {"BUFx${size}_ASAP7_75t_$vt_tag"}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt_tag -buf_list $clock_buffers \
  -sink_clustering_enable {*}$clock_tree_args

# Each SRAM joins the leaf buffer nearest its clock pin
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  $pin connect [[$nearest findITerm Y] getNet]
  puts "[[$pin getInst] getName]/clk on [[[$nearest findITerm Y] getNet] getName] ([format %.1f [expr {$best / 1000.0}]] um)"
}
repair_clock_nets
set_propagated_clock [all_clocks]
if {[info procs balance_clocks] ne ""} {
  balance_clocks
}
detailed_placement

# Port budgets follow the tree
# The constraints are read again, so that every port delay counts from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# A level that sets repair_on_platform_clock_wires has the repairs time the
# tree with the platform's clock wires again. M5's resistance suits the
# builder, but the slice's routed tree came out closer to the platform's: on
# its read link registers M5's wires read hold 9 ps better at FF than their
# extraction (run d7), and the later stages could no longer mend that within
# setup.
if {[info exists repair_on_platform_clock_wires] && $repair_on_platform_clock_wires} {
  source $platform/setRC.tcl
}
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
# Hold repair may stop at its buffer limit (RSZ-0060); what it leaves shows in
# the stage's reports, and the global route stage repairs again. A level that
# sets hold_after_route repairs hold only on its extracted parasitics.
if {!([info exists hold_after_route] && $hold_after_route)} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
    puts "WARNING: hold repair stopped: $message"
  }
}
detailed_placement
global_connect
check_placement -verbose

save_stage 8_cts

report_clock_skew > $build/reports/8_clock_skew.rpt
source flow/stages/report_timing.tcl
report_timing_stage 8_cts
