# Threshold-voltage mix of a level, on any stage's database
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "FAIL  no database $database"
  exit 1
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $database
if {[info exists ::env(CHECK_MUTATION)]} {
  source $::env(CHECK_MUTATION)
}
puts "info  $::env(FLOW_LEVEL) from $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"

# Cells that count
# Every standard cell of the level's own netlist, flops, clock buffers and tie
# cells included. Taps, fillers and decaps (LEF class WELLTAP, SPACER or
# ENDCAP) are physical only, and SRAMs and partitions are not standard cells.
set counts [dict create SL 0 L 0 R 0]
set physical 0
set blocks 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "info  $cells cells counted, $physical taps, fillers and decaps and $blocks macros left out"
foreach vt {SL L R} {
  puts [format "info  %sVT %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]
}

# SLVT share, at most 32% of the cells at each level (the specification's targets)
set failures 0
proc report {passed message} {
  puts "[expr {$passed ? {pass} : {FAIL}}]  $message"
  incr ::failures [expr {!$passed}]
}
report [expr {![llength $unknown]}] "every cell of a known threshold voltage ([llength $unknown] not: [lrange [lsort -unique $unknown] 0 4])"
report [expr {$cells > 0}] "standard cells found"
set share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
report [expr {$cells > 0 && $share <= 32.0}] [format "SLVT %.1f%% of the cells (%d of %d, at most 32%%)" $share [dict get $counts SL] $cells]

puts "$failures failed"
if {$failures} {
  exit 1
}
