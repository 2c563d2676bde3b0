# A register clocked late through eight buffers, for the clock checks' own tests
# At the top it is the AXI read data register of bit 0, a port register fed
# from core_clk counters. In a partition it is the first scan flop by name.
set block [ord::get_db_block]
if {$level eq "gunzburg_atr"} {
  set cell [get_cells -of_objects [get_fanin -to [get_ports {s_axi_rdata[0]}] -startpoints_only -flat]]
  set register [sta::sta_to_db_inst $cell]
  set name [get_full_name $cell]
} else {
  set name [lindex [lsort [lmap inst [instances_of SDF*] {$inst getName}]] 0]
  set register [$block findInst $name]
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "info  mutation: $name clocked through eight buffers"
