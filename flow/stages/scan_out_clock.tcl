# Chain end latches on the ungated clock tree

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

# Each chain's last lockup latch, which drives its scan_out port through
# buffers only, moves to the nearest ungated leaf: onto the leaf's input net
# (terminal A), one buffer ahead of the leaf's flops, or onto its output net
# (terminal Y), beside them.
proc scan_out_latches_on_leaves {terminal} {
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
    $pin connect [[[lindex $nearest 1] findITerm $terminal] getNet]
    puts "$port: [$driver getName] on [[$pin getNet] getName]"
  }
}
