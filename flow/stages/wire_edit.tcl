# Metal edits on a routed database
# A net's wire is decoded into its operations (paths, points, vias, patches,
# pins) and encoded again, with points moved where an edit says. Patches
# (RECT) keep their offsets from the point before them, which the decoder
# gives only through the wire's raw data. The round trip without a move must
# give the wire back unchanged (wire_round_trip).

proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while 1 {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list PATH [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list RULE [$decoder getRule]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list POINT $id {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list POINT_EXT $id {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list TECH_VIA $id [$decoder getTechVia]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list VIA $id [$decoder getVia]]
      } $odb::dbWireDecoder_RECT {
        lappend ops [list RECT [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } $odb::dbWireDecoder_ITERM {
        lappend ops [list ITERM [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list BTERM [$decoder getBTerm]]
      } default {
        error "wire_ops: operation $op of [[$wire getNet] getName] is not handled"
      }
  }
  return $ops
}

# A path with a rule is started once its RULE operation is read
proc wire_flush_path {encoder pending_name rule} {
  upvar $pending_name pending
  if {![llength $pending]} return
  lassign $pending kind a b c
  switch $kind {
    PATH - JUNCTION {
      if {$rule ne ""} { $encoder newPath $a $b $rule } else { $encoder newPath $a $b }
    }
    SHORT {
      if {$rule ne ""} { $encoder newPathShort $a $b $c $rule } else { $encoder newPathShort $a $b $c }
    }
  }
  set pending {}
}

# moves: a dict from "x y" to "x' y'"
proc wire_encode {wire ops {moves {}}} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set pending {}
  foreach op $ops {
    set kind [lindex $op 0]
    switch $kind {
      PATH {
        wire_flush_path $encoder pending ""
        set pending $op
      }
      JUNCTION {
        wire_flush_path $encoder pending ""
        set pending [list JUNCTION [dict get $ids [lindex $op 1]] [lindex $op 2]]
      }
      SHORT {
        wire_flush_path $encoder pending ""
        set pending [list SHORT [dict get $ids [lindex $op 1]] [lindex $op 2] [lindex $op 3]]
      }
      RULE {
        wire_flush_path $encoder pending [lindex $op 1]
      }
      POINT - POINT_EXT {
        wire_flush_path $encoder pending ""
        lassign $op - id x y ext
        if {[dict exists $moves "$x $y"]} {
          lassign [dict get $moves "$x $y"] x y
        }
        if {$kind eq "POINT"} {
          dict set ids $id [$encoder addPoint $x $y]
        } else {
          dict set ids $id [$encoder addPoint $x $y $ext]
        }
      }
      TECH_VIA {
        wire_flush_path $encoder pending ""
        dict set ids [lindex $op 1] [$encoder addTechVia [lindex $op 2]]
      }
      VIA {
        wire_flush_path $encoder pending ""
        dict set ids [lindex $op 1] [$encoder addVia [lindex $op 2]]
      }
      RECT {
        wire_flush_path $encoder pending ""
        $encoder addRect {*}[lrange $op 1 4]
      }
      ITERM {
        wire_flush_path $encoder pending ""
        $encoder addITerm [lindex $op 1]
      }
      BTERM {
        wire_flush_path $encoder pending ""
        $encoder addBTerm [lindex $op 1]
      }
    }
  }
  wire_flush_path $encoder pending ""
  $encoder end
}

proc wire_raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# Decodes and encodes a net's wire without a move, and says whether the raw
# data came back unchanged
proc wire_round_trip {net} {
  set wire [$net getWire]
  set before [wire_raw $wire]
  wire_encode $wire [wire_ops $wire]
  return [expr {[wire_raw $wire] eq $before}]
}

# Moves points of a net's wire. Every point to move must be on the wire, so
# that an edit written for one route does not pass silently on another.
proc wire_move_points {net_name moves} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "wire_move_points: $net_name has no wire"
  }
  set wire [$net getWire]
  set ops [wire_ops $wire]
  set found {}
  foreach op $ops {
    if {[lindex $op 0] in {POINT POINT_EXT}} {
      set key "[lindex $op 2] [lindex $op 3]"
      if {[dict exists $moves $key]} {
        dict set found $key 1
      }
    }
  }
  dict for {key to} $moves {
    if {![dict exists $found $key]} {
      error "wire_move_points: $net_name has no point at $key"
    }
  }
  wire_encode $wire $ops $moves
}
