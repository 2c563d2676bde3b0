# Ring slice: scan chain ends at the ports

# Chain end latches
# A chain leaves through a lockup latch that opens at the falling edge, so of
# the 537 ps that the scan_out budget leaves after the mean's rising edge,
# 82 are left for the latch and the port buffer, and the 5% derates take
# about 28 of those at SS. Each chain's last latch therefore hangs on the
# input of the nearest leaf of the ungated tree, one buffer (about 30 ps at
# SS) ahead of the mean, even where its chain's last flops sit behind a clock
# gate, whose branch runs later. Its hold is not at stake, since it launches
# at the falling edge and its chain's last flop is clocked after it.
source flow/stages/scan_out_clock.tcl

# SRAM clocks on buffers of their own
# The clock tree stage hangs each SRAM on its nearest leaf, and banks 0 and 1
# share one far from both: its edge reached 66 ps at TT (at most 60) and it
# clocked its two flops 36 ps late, on the worst setup path, and in b8, where
# the ECO stage no longer added these buffers, the leaf's flops read 147 ps
# at TT. Each SRAM gets a buffer of its own fed from the net above its leaf,
# which clocks it a little earlier.
proc clock_buffer_of_its_own {pin master name} {
  set block [ord::get_db_block]
  set leaf [lindex [lmap iterm [[$pin getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  return [list $pin $leaf $buffer $net]
}

proc balance_clocks {} {
  foreach sram [instances_of fakeram_256x128] {
    regexp {\d+} [$sram getName] bank
    clock_buffer_of_its_own [$sram findITerm clk] BUFx8_ASAP7_75t_$::vt_tag sram_clk_$bank
  }
  scan_out_latches_on_leaves A

  # Scan entry paths
  # Hold repair on estimated parasitics put two hold buffers on each scan_in
  # path, 58 ps at SS against a setup window of about 60 (run d6's global
  # route), so the paths' nets and buffers stay as they are until the ECO stage
  # balances them on extracted parasitics.
  foreach port [port_names scan_in*] {
    foreach object [lrange [scan_entry_path $port] 0 end-1] {
      $object setDoNotTouch 1
    }
  }

  read_link_clocks
}

# Read link registers
# The registers behind read_* keep 162 ps of the cycle for setup and get a
# -min budget of 0, and the 5% derates take about 29 ps at SS and 18 at FF
# of that window. Their leaves sit at the end of long tree wires, so in run d7
# they were clocked 12 ps after the mean at FF but 6 ps before it at SS. A hold
# buffer costs about twice at SS what it gains at FF, so no buffer fitted
# (hold -13.9 ps at FF in sign-off s8). Each group of them under one branch
# therefore takes a clock buffer of its own fed from the net above their
# leaves' driver, one level up the tree. That clocks them about 30 ps earlier
# at SS and 20 at FF, where a clock shift costs only about 1.5 times at SS
# what it gains at FF.
proc read_link_registers {} {
  set registers {}
  foreach port [port_names read_*] {
    if {[[[ord::get_db_block] findBTerm $port] getIoType] ne "INPUT"} continue
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "D"} continue
      dict set registers [[$pin getInst] getName] [$pin getInst]
    }
  }
  return [dict values $registers]
}

proc clock_driver {net} {
  lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0
}

proc read_link_clocks {} {
  set block [ord::get_db_block]
  set groups {}
  foreach register [read_link_registers] {
    set leaf [clock_driver [[$register findITerm CLK] getNet]]
    set branch [clock_driver [[$leaf findITerm A] getNet]]
    if {![string match BUF* [[$leaf getMaster] getName]] || ![string match BUF* [[$branch getMaster] getName]]} {
      error "[$register getName]: its clock comes through [$leaf getName] and [$branch getName], not two buffers"
    }
    dict lappend groups [[$branch findITerm A] getNet] $register
  }
  set index 0
  dict for {source registers} $groups {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::vt_tag] read_link_clk_$index]
    set net [odb::dbNet_create $block clknet_read_link_$index]
    $net setSigType CLOCK
    set xs [lmap register $registers {lindex [$register getLocation] 0}]
    set ys [lmap register $registers {lindex [$register getLocation] 1}]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach register $registers {
      set pin [$register findITerm CLK]
      set leaf [clock_driver [$pin getNet]]
      $pin disconnect
      $pin connect $net
      # A leaf left without sinks goes
      set leaf_net [[$leaf findITerm Y] getNet]
      if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
      }
    }
    puts "read link: [llength $registers] registers on read_link_clk_$index, fed from [$source getName]"
    incr index
  }
}
