# Stage wall times and peak memory of every level, as a table

# Markdown for the README, or rst for the runs table
set format [expr {$argc > 0 ? [lindex $argv 0] : "md"}]
set levels {ring_slice raster_crossbar gunzburg_atr}
set stages {1_synth 2_scan 3_floorplan 4_tapcell 5_pdn 6_global_place 7_detail_place 8_cts
  9_global_route 10_detail_route 10_eco 11_finish 12_views_slow 12_views_fast 12_views_typical 12_gds}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# One record: wall seconds, peak kB, threads, exit status, end time
proc time_file {path} {
  set text [read_file $path]
  foreach key {wall_s peak_kb threads exit} {
    if {![regexp -line "^$key (\\S+)\$" $text -> value($key)]} {
      error "$path: no $key line"
    }
  }
  return [list $value(wall_s) $value(peak_kb) $value(threads) $value(exit) [file mtime $path]]
}

# ORFS prints "Elapsed time: 1:18.00[h:]min:sec. ... Peak memory: 621136KB."
proc synth_log {path} {
  set text [read_file $path]
  if {![regexp {Elapsed time: ([0-9:.]+)\[h:\]min:sec.*Peak memory: ([0-9]+)KB} $text -> elapsed peak]} {
    error "$path: no elapsed time"
  }
  set seconds 0
  foreach part [split $elapsed :] {
    set seconds [expr {$seconds * 60 + [scan $part %f]}]
  }
  return [list $seconds $peak "" 0 [file mtime $path]]
}

# Stages write build/flow/LEVEL/logs/STAGE.time and the rebuild's sign-off runs
# build/signoff/LEVEL.time; synthesis is read from ORFS's own log.
proc record {level stage} {
  if {$stage eq "1_synth"} {
    set path build/flow/$level/orfs/logs/asap7/$level/base/1_2_yosys.log
    return [expr {[file exists $path] ? [synth_log $path] : ""}]
  }
  if {$stage eq "signoff"} {
    set path build/signoff/$level.time
  } else {
    set path build/flow/$level/logs/$stage.time
  }
  return [expr {[file exists $path] ? [time_file $path] : ""}]
}

proc cell {record} {
  if {$record eq ""} {
    return "not run"
  }
  lassign $record wall peak threads status
  set text [format "%.1f min, %.1f GB" [expr {$wall / 60.0}] [expr {$peak / 1048576.0}]]
  if {$threads ne ""} {
    append text " ($threads)"
  }
  if {$status != 0} {
    set text "failed: $text"
  }
  return $text
}

# Rows
set rows {}
foreach level $levels {
  set total($level) 0
  set ended($level) 0
}
foreach stage [concat $stages signoff] {
  set row [list [expr {$stage eq "signoff" ? "sign-off run" : $stage}]]
  foreach level $levels {
    set record [record $level $stage]
    lappend row [cell $record]
    if {$record ne "" && $stage ne "signoff"} {
      set total($level) [expr {$total($level) + [lindex $record 0]}]
      set ended($level) [expr {max([lindex $record 4], $ended($level))}]
    }
  }
  lappend rows $row
}
set row [list "flow, all stages"]
foreach level $levels {
  lappend row [expr {$ended($level) == 0 ? "not run" : [format "%.0f min" [expr {$total($level) / 60.0}]]}]
}
lappend rows $row
set row [list "flow ended"]
foreach level $levels {
  lappend row [expr {$ended($level) == 0 ? "not run" : [clock format $ended($level) -format "%Y-%m-%d %H:%M" -gmt 1]}]
}
lappend rows $row

# Table
set header [concat Stage $levels]
if {$format eq "rst"} {
  puts ".. list-table::\n   :header-rows: 1\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach value $row {
      puts [expr {$first ? "   * - $value" : "     - $value"}]
      set first 0
    }
  }
} else {
  puts "| [join $header { | }] |"
  puts "|[string repeat ---| [llength $header]]"
  foreach row $rows {
    puts "| [join $row { | }] |"
  }
}
puts "\nEach cell gives the wall time, the peak memory of the largest process and, in\
  parentheses, the threads given to the tool (a level setting such as route_threads can\
  raise them inside a stage). A stage that did not run again keeps an earlier run's figures."
