# Ring slice: routing blockages along the SRAM pin edges

# SRAM pins reached along M4
# Each SRAM pin is a 24 nm square on the macro's edge, inside its M4
# obstruction, and the pins stand 288 nm apart. Vias and M2 line ends that the
# router drops right at that edge break spacing to the macro (M2) or reach
# into it (M4 patches of vias onto the pins), which left one to three
# violations at bank 2 after each route so far. M2, M3 and M5 are therefore
# blocked over each pin column and 0.2 um beyond it into the channel, along
# the macro's whole height, so that every pin is reached along M4 from the
# channel and vias and M2 ends stay that far from the macro. The ECO stage
# takes the blockages off after its route.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round(0.2 * $micron)}]
set margin [expr {round(0.04 * $micron)}]
set blocked_layers [lmap name {M2 M3 M5} {[ord::get_db_tech] findLayer $name}]
foreach sram [instances_of fakeram_256x128] {
  set xs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend xs [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set macro [$sram getBBox]
  if {$left == [$macro xMin]} {
    set left [expr {$left - $strip}]
    set right [expr {$right + $margin}]
  } else {
    set left [expr {$left - $margin}]
    set right [expr {$right + $strip}]
  }
  foreach layer $blocked_layers {
    odb::dbObstruction_create $block $layer $left [expr {[$macro yMin] - $strip}] \
      $right [expr {[$macro yMax] + $strip}]
  }
}
