# Ring slice settings

# Floorplan
set start_utilization 0.52
set core_rows 428
set core_margin 2.16
set macro_halo 1.08
set routing_layers {M2 M5}

# Netlist
set remove_synthesis_buffers 1

# Scan
set scan_heads_at_pins 1

# From a scan_in port to its chain's first flop: the nets and cells on the
# way, the flop last
proc scan_entry_path {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set path {}
  while 1 {
    set load [lindex [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lappend path $net [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $path
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

# Placement
set place_density 0.55

# Clock tree and routing
# Hold is repaired with some margin, since flat timing reads a few ps worse
# than the level alone.
set hold_margin 10
set repair_on_platform_clock_wires 1
