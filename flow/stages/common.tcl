# Session setup shared by every stage

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_LEVEL_BUILD)
set platform $::env(FLOW_PLATFORM)
set vt_tag [string map {VT {}} [lindex $::env(FLOW_VT) 0]]
source $platform/liberty_suppressions.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
# From the clock tree on, a stage repairs setup at the slow corner and hold at
# both (two_corners).
if {[info exists ::two_corners] && $::two_corners} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}
source flow/levels/$level.tcl

# Queries in the constraints must match something
proc read_constraints {path} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::strict_@ {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach command $commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error "$path: $message"
  }
}

# From the clock tree on, the clocks are propagated and the port budgets count
# from the registers' mean clock arrival (at_mean_arrival in the constraints).
# It picks the reference register while the constraints are read, so the
# tree's wires must be timed by then. With no parasitics loaded, the top's pick
# sat 160 ps late of its extracted mean at SS (run t23) and the crossbar's
# 17 ps early, and every port path was repaired against that register. A
# set_load in the constraints is timed only once parasitics are read again, so
# they are read before and after. An empty script leaves the constraints to a
# later read_stage_constraints.
proc load_stage {name {clock_tree_built 0} {parasitics {estimate_parasitics -placement}}} {
  set ::clock_tree_built $clock_tree_built
  read_db $::build/$name.odb
  source $::platform/setRC.tcl
  if {!$clock_tree_built} {
    read_constraints constraints/$::level.func.sdc
  } elseif {$parasitics ne ""} {
    read_stage_constraints $parasitics
  }
}

proc read_stage_constraints {parasitics} {
  uplevel #0 $parasitics
  read_constraints constraints/$::level.func.sdc
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
}

proc spef_parasitics {spef} {
  estimate_parasitics -placement
  if {[info exists ::two_corners] && $::two_corners} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    read_spef $spef
  }
}

# Extraction in a session of its own
# Extraction rewrites the wires that it reads and drops the router's patches,
# which left an ECO's router with 248,536 violations. So it never runs on the
# database that a stage goes on with.
proc extract_stage {odb spef} {
  set script [open $::build/extract.tcl w]
  puts $script "source flow/stages/common.tcl
read_db $odb
source \$platform/setRC.tcl
extract_parasitics -ext_model_file \$platform/rcx_patterns.rules
write_spef $spef"
  close $script
  exec openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit $::build/extract.tcl \
    > $::build/logs/[file rootname [file tail $spef]]_extract.log 2>@1
}

# A level's own additions to a stage, where it has any
proc level_hook {name} {
  set path flow/levels/${::level}_$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_names {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# Share of each routing layer that the global router keeps free: 25% unless a
# level sets its own (layer_adjustments, layer and share in pairs)
proc set_layer_adjustments {} {
  set layers [join $::routing_layers -]
  set_global_routing_layer_adjustment $layers 0.25
  if {[info exists ::layer_adjustments]} {
    foreach {layer adjustment} $::layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}
