# One partition alone with its own constraints: each port's worst slack and port delay
# The flat session takes a port's outside part as the delay that these constraints would need to give the flat slack.

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set netlist [expr {[info exists ::env(FLAT_NETLIST_$level)] && $::env(FLAT_NETLIST_$level) ne ""
                   ? $::env(FLAT_NETLIST_$level) : "build/signoff/$level/layout/final.v"}]
set spef [expr {[info exists ::env(FLAT_SPEF_$level)] && $::env(FLAT_SPEF_$level) ne ""
                ? $::env(FLAT_SPEF_$level) : "build/signoff/$level/parasitics/$::env(FLAT_CORNER).spef"}]

# Libraries, netlist and parasitics
sta::suppress_msg_id 1212
sta::suppress_msg_id 198
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design $level
if {!$estimate} {
  read_spef $spef
}

# Clock gates
# As in the flat session, the gates' SE pins are don't care before the shift
# mode holds scan_enable high, so that their registers keep the rising edge.
sta::suppress_msg_id 1521
set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

# Constraints, as the partition's own sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {!$estimate}]
read_sdc constraints/$level.$mode.sdc
if {!$estimate} {
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Reference register
# Input delays count from its late arrival for setup and its early arrival
# for hold. Before the tree they count from the ideal edge.
set reference [array get ::clock_arrival::chosen core_clk,*]
proc reference_arrival {side} {
  if {![llength $::reference]} {
    return 0.0
  }
  set found ""
  set paths [[lindex [[lindex $::reference 1] vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
      set time [$path arrival]
      set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "the reference register [lindex $::reference 0] has no clock arrival"
  }
  return $found
}

# Ports
# Port delay: the output delay, or the input's start less the reference's
# arrival, with -min delays as the constraints write them.
set table [open $out/alone_$level.tsv w]
puts $table "# port\tdirection\tside\tslack\tdelay\tendpoint"
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $table "$name\t$direction\tclock"
    continue
  }
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {![llength $ends]} {
      puts $table "$name\t$direction\t$side\tnone"
      continue
    }
    set end [lindex $ends 0]
    if {$direction eq "output"} {
      set delay [expr {$side eq "max" ? [$end margin] : -[$end margin]}]
    } else {
      set delay [expr {[[[$end path] start_path] arrival] - [reference_arrival $side]}]
    }
    puts $table [format "%s\t%s\t%s\t%.4e\t%.4e\t%s" $name $direction $side [$end slack] $delay \
      [get_full_name [get_property $end endpoint]]]
  }
}
puts $table "# end, reference [lindex $reference 0]"
close $table
