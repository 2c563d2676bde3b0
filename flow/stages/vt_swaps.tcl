# Threshold voltage swaps on a routed database
# A level's ECO hook sources this file for repairs that keep every wire: its
# cells only change threshold voltage, which keeps their layout. Setup takes
# the faster flavours of the cells on its failing paths. Hold takes the
# slower flavours of the cells on each failing path, from its launching
# register on, where the setup slack at the cell's pins allows it. The hook
# sets hold_margin and eco_setup_margin.
proc eco_flavour {inst} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return {}
  }
  return [list $stem $flavour]
}
# The worst slack at a cell's signal pins (property slack_max or slack_min)
proc eco_pin_slack {inst property} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} continue
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc eco_slack {endpoint delay} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $delay] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# The swaps go through the database alone (swapMaster), which keeps every
# wire and which the timer follows. The resizer's own swaps (replace_cell and
# repair_timing) need an incremental global route, and took the wires of the
# swapped cells' nets: run xv lost those of 239 nets so, and a trial without
# the global route's end still changed 45.
proc eco_swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
# Cells on a clock net keep their flavour, so that the tree stays balanced
proc eco_swappable {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Each failing path's endpoint and the cells that drive along it, read out
# before any swap makes the paths stale
proc eco_failing {delay margin} {
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -slack_max [expr {$margin - 1e-3}] \
    -group_path_count 10000 -endpoint_path_count 1] {
    set cells {}
    foreach point [lrange [get_property $end points] 0 end-1] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      lappend cells [$iterm getInst]
    }
    lappend failing [get_full_name [get_property $end endpoint]] $cells
  }
  return $failing
}

# Setup (delay max): each cell on a failing path steps to a faster flavour
# (R, L, SL) while that raises the path's slack and leaves the cell's hold
# slack at the level's margin, or where it already was below it. Hold (delay
# min): the cells on each failing path, from its launching register on, step
# to slower flavours where the setup slack at the cell's pins allows it.
proc eco_by_threshold {delay} {
  if {$delay eq "max"} {
    set margin $::eco_setup_margin
    set order {R L SL}
  } else {
    set margin $::hold_margin
    set order {SL L R}
  }
  set swapped 0
  foreach pass {1 2 3} {
    set failing [eco_failing $delay $margin]
    if {![llength $failing]} break
    foreach {endpoint cells} $failing {
      foreach inst $cells {
        set slack [eco_slack $endpoint $delay]
        if {$slack >= $margin} break
        lassign [eco_flavour $inst] stem flavour
        if {$stem eq "" || ![eco_swappable $inst]} continue
        if {$delay eq "max"} {
          set floor [expr {min($::hold_margin, [eco_pin_slack $inst slack_min])}]
        } else {
          set floor $::eco_setup_margin
        }
        foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
          set kept [[$inst getMaster] getName]
          eco_swap $inst $stem$next
          set after [eco_slack $endpoint $delay]
          set guard [expr {$delay eq "max" ? [eco_pin_slack $inst slack_min] : [eco_pin_slack $inst slack_max]}]
          if {$after > $slack && $guard >= $floor} {
            set slack $after
            incr swapped
          } else {
            eco_swap $inst $kept
            break
          }
        }
      }
    }
  }
  if {$delay eq "max"} {
    puts [format "ECO: %d cells take a faster threshold voltage for setup, worst setup %.1f ps" \
      $swapped [sta::worst_slack -max]]
  } else {
    puts [format "ECO: %d cells take a slower threshold voltage for hold, worst hold %.1f ps" \
      $swapped [sta::worst_slack -min]]
  }
}
proc eco_setup_by_threshold {} {
  eco_by_threshold max
}
proc eco_hold_by_threshold {} {
  eco_by_threshold min
}

# Slew: the driver of each load over the slew limit steps to faster flavours
# while its hold slack stays at the level's margin, or where it already was
# below it. In runs xv and b5 the worst misses were hold and route buffers
# that drive long routes (hold2758, a BUFx2 of flavour R, took a load of the
# slice to 615 ps at SS against 320).
proc eco_slew_by_threshold {} {
  set swapped 0
  dict for {name inst} [slew_drivers [slew_violators]] {
    lassign [eco_flavour $inst] stem flavour
    if {$stem eq "" || ![eco_swappable $inst]} continue
    set floor [expr {min($::hold_margin, [eco_pin_slack $inst slack_min])}]
    foreach next [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
      set kept [[$inst getMaster] getName]
      eco_swap $inst $stem$next
      if {[eco_pin_slack $inst slack_min] >= $floor} {
        incr swapped
      } else {
        eco_swap $inst $kept
        break
      }
    }
  }
  puts [format "ECO: %d drivers take a faster threshold voltage for slew, %d loads over the limit" \
    $swapped [dict size [slew_violators]]]
}

# The extraction is read again after the hold swaps and setup is repaired
# once more on it, since the timer's figures drift from the extraction as
# cells are swapped (a trial on the slice read setup -1,081.9 ps in the
# session and -6.5 ps on the same database loaded again).
proc eco_without_route {} {
  eco_setup_by_threshold
  eco_hold_by_threshold
  eco_slew_by_threshold
  eco_parasitics
  eco_setup_by_threshold
  eco_parasitics
}
