# Ring slice: routing blockages along the SRAM pin edges

# SRAM pins reached along M4
# Each SRAM pin is a 24 nm square on the macro's edge, inside its M4
# obstruction, and the pins stand 288 nm apart. Vias and M2 line ends that the
# router drops right at that edge break spacing to the macro (M2) or reach
# into it (M4 patches of vias onto the pins), which left one to three
# violations at bank 2 after each route so far. M2, M3 and M5 are therefore
# blocked over each pin column and 0.2 um beyond it into the channel, along
# the macro's height, so that every pin is reached along M4 from the channel
# and vias and M2 ends stay that far from the macro. The ECO stage takes the
# blockages off after its route.
#
# The column blockages end at the macro's north and south edges. In run d7
# they reached 0.2 um past them, so a net that came down into the channel
# there had to pass west of them, over the macro's corner, and turn east on
# the M4 tracks just above its edge. Those tracks lie within the 72 nm that
# M4 must keep from a wide shape such as the macro's obstruction, and the
# ECO's route left a short and a spacing violation there. They are now
# blocked along each macro's north edge. The router keeps the same 72 nm from
# such a blockage, so none lies along the south edge, where the lowest pins
# stand 48 nm above the macro's edge (run d8's first detailed route kept one
# violation at each bank's rd_out[0] there).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round(0.2 * $micron)}]
set margin [expr {round(0.04 * $micron)}]
set blocked_layers [lmap name {M2 M3 M5} {[ord::get_db_tech] findLayer $name}]
set edge_layer [[ord::get_db_tech] findLayer M4]
set edge [expr {round(0.048 * $micron)}]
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
    odb::dbObstruction_create $block $layer $left [$macro yMin] $right [$macro yMax]
  }
  set west [expr {min($left, [$macro xMin])}]
  set east [expr {max($right, [$macro xMax])}]
  odb::dbObstruction_create $block $edge_layer $west [$macro yMax] $east [expr {[$macro yMax] + $edge}]
}
