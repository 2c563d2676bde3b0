# Raster crossbar: repairs on the routed database

# Repairs without a route
# A route after the repairs would take every net again and last as long as
# the first, so the crossbar's cells only change threshold voltage. Setup
# takes the faster flavours of the cells on its failing paths. Hold takes the
# slower flavours of the cells on each failing path, from its launching
# register on, where the setup slack at the cell's pins allows it.
proc eco_flavour {inst} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return {}
  }
  return [list $stem $flavour]
}
proc eco_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc eco_hold_slack {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
proc eco_hold_by_threshold {} {
  set swapped 0
  foreach pass {1 2 3} {
    # A swap makes the paths found before it stale, so each failing path's
    # endpoint and cells are read out first
    set failing {}
    foreach end [find_timing_paths -path_delay min -slack_max [expr {$::hold_margin - 1e-3}] \
      -group_path_count 10000 -endpoint_path_count 1] {
      set cells {}
      foreach point [lrange [get_property $end points] 0 end-1] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        lappend cells [$iterm getInst]
      }
      lappend failing [get_full_name [get_property $end endpoint]] $cells
    }
    if {![llength $failing]} break
    foreach {endpoint cells} $failing {
      foreach inst $cells {
        set slack [eco_hold_slack $endpoint]
        if {$slack >= $::hold_margin} break
        lassign [eco_flavour $inst] stem flavour
        if {$stem eq "" || [$inst isDoNotTouch]} continue
        foreach slower [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end] {
          set kept [[$inst getMaster] getName]
          replace_cell [$inst getName] $stem$slower
          set after [eco_hold_slack $endpoint]
          if {$after > $slack && [eco_setup_slack $inst] >= $::eco_setup_margin} {
            set slack $after
            incr swapped
          } else {
            replace_cell [$inst getName] $kept
            break
          }
        }
      }
    }
  }
  puts "ECO: $swapped cells take a slower threshold voltage for hold"
}
# A swap marks the cell's nets for the global router, which must be set up
# for it, or the swap stops the session. The timer's figures drift from the
# extraction as cells are swapped (a trial on the slice read setup -1,081.9
# ps in the session and -6.5 ps on the same database loaded again), so the
# extraction is read again after the hold swaps, and setup is repaired once
# more on it.
proc eco_without_route {} {
  set clock_layers $::routing_layers
  if {[info exists ::clock_routing_layers]} {
    set clock_layers $::clock_routing_layers
  }
  set_routing_layers -signal [join $::routing_layers -] -clock [join $clock_layers -]
  global_route -start_incremental
  set setup_options {-sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering
    -skip_buffer_removal -skip_last_gasp}
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 {*}$setup_options
  eco_hold_by_threshold
  eco_parasitics
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 {*}$setup_options
  eco_parasitics
  global_route -end_incremental
}

# Margins
# Setup is repaired and kept to 5 ps; hold takes the level's margin.
set eco_setup_margin 5
