# Cell count of a mapped netlist, by kind and threshold voltage
set netlist [lindex $argv 0]
set file [open $netlist]
set text [read $file]
close $file

set counts [dict create]
foreach {match master} [regexp -all -inline -line {^\s+([A-Za-z_][\w$]*)\s+(?:\S+\s+\(|#\()$} $text] {
  dict incr counts $master
}

set kinds {all 0 standard 0 logic 0 flop 0 clock_gate 0 buffer 0 tie 0 macro 0 SL 0 L 0 R 0}
dict for {master count} $counts {
  dict incr kinds all $count
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    dict incr kinds macro $count
    continue
  }
  dict incr kinds standard $count
  dict incr kinds $vt $count
  if {[regexp {^(BUF|INV|HB)} $master]} {
    dict incr kinds buffer $count
  } elseif {[regexp {^TIE} $master]} {
    dict incr kinds tie $count
  } else {
    dict incr kinds logic $count
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL)} $master]} { dict incr kinds flop $count }
  if {[regexp {^ICG} $master]} { dict incr kinds clock_gate $count }
}

set standard [dict get $kinds standard]
puts "netlist      $netlist"
puts "all cells    [dict get $kinds all] (standard cells and macros)"
puts "standard     $standard"
puts "logic        [dict get $kinds logic] (standard less buffers, inverters and ties)"
puts "flops        [dict get $kinds flop]"
puts "clock gates  [dict get $kinds clock_gate]"
puts "buffers      [dict get $kinds buffer]"
puts "macros       [dict get $kinds macro]"
foreach vt {SL L R} {
  set share [expr {$standard ? 100.0 * [dict get $kinds $vt] / $standard : 0.0}]
  puts [format "%-12s %d (%.1f%% of standard cells)" ${vt}VT [dict get $kinds $vt] $share]
}
dict for {master count} $counts {
  if {![regexp {_ASAP7_75t_} $master]} { puts "macro        $master $count" }
}
