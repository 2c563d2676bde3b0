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

# Leaves whose way up to the clk port is buffers only
proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set net [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $net eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] {
      set flop [string match SDF* [[[$iterm getInst] getMaster] getName]]
      expr {$flop && [[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
    if {![llength $sinks]} continue
    set gated 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$gated && $net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc balance_clocks {} {
  set leaves [ungated_leaves]
  foreach port [port_names scan_out*] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
      set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {![string match DLL* [[$driver getMaster] getName]]} {
      error "$port: driven by [$driver getName], not a lockup latch"
    }
    lassign [$driver getLocation] x y
    set nearest {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    set pin [$driver findITerm CLK]
    $pin disconnect
    $pin connect [[[lindex $nearest 1] findITerm A] getNet]
    puts "$port: [$driver getName] on [[$pin getNet] getName]"
  }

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
}
