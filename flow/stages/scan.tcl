# Netlist and scan flop swap
source flow/stages/common.tcl

read_verilog $build/1_synth.v
link_design $level
read_constraints constraints/$level.func.sdc

# Synthesis buffers go where the level allows, and placement buffers those
# nets again where they need it
if {$remove_synthesis_buffers} {
  remove_buffers {*}[lmap inst [instances_of BUF*] {$inst getName}]
}

# Tie cells of constant outputs
# Synthesis drives every constant output through a buffer of its own from one
# tie cell, and without the buffers those outputs become one net, which the
# level above sees as shorted pins. Each such output gets a tie cell of its own.
set block [ord::get_db_block]
foreach tie [concat [instances_of TIELO*] [instances_of TIEHI*]] {
  set output [lindex [lmap iterm [$tie getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set pin [[$output getMTerm] getName]
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    $bterm disconnect
    set own [odb::dbInst_create $block [$tie getMaster] "constant_[string map {\[ _ \] {}} $name]"]
    set own_net [odb::dbNet_create $block $name]
    if {$own_net eq "NULL"} {
      set own_net [odb::dbNet_create $block "[$own getName]_net"]
    }
    [$own findITerm $pin] connect $own_net
    $bterm connect $own_net
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Scan flop swap
# Each DFFHQNxN becomes SDFHxN of the same threshold voltage. Both store D and
# drive QN, so the logic keeps its polarity and only SE and SI are new. A flop
# with Q (DFFHQx4, barred in synthesis) gets SDFHx4 and an inverter on QN.
# SE and SI stay open until the chains are stitched after global placement.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge inverted drive vt]} {
    if {[regexp {^DFF|^DHL|^DLL} $master]} {
      error "[$inst getName]: $master has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin for $master"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect [dict get $pins CLK]
  [$flop findITerm D] connect [dict get $pins D]
  if {$inverted eq "N"} {
    if {[dict exists $pins QN]} {
      [$flop findITerm QN] connect [dict get $pins QN]
    }
  } elseif {[dict exists $pins Q]} {
    set inverted_q [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_q
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverted_q
    [$inverter findITerm Y] connect [dict get $pins Q]
  }
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

set plain [llength [instances_of DFF*]]
if {$plain} {
  error "$plain flops left without scan"
}

save_stage 2_scan
