# Power grid
# A partition has M1/M2 rails and M5 straps, which are its power pins. The top
# adds an M8/M9 mesh that reaches its own M5 straps and, by via stacks, the
# partitions' M5 straps.
source flow/stages/common.tcl
load_stage 4_tapcell
set partitions [concat [instances_of ring_slice] [instances_of raster_crossbar]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5 straps
# A partition's supply pins are its M5 straps, the top's its M9 straps (where
# the bumps land).
if {[llength $partitions]} {
  define_pdn_grid -name core -pins M9
} else {
  define_pdn_grid -name core -pins M5
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs: their M4 rails join the M5 straps that pass over them
if {[llength [instances_of fakeram_256x128]]} {
  define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Top mesh
# Each rail's bumps are 50 um apart and the two rails 25 um apart, so the
# straps repeat at an eighth of that and a 16 um bump lands on two or three
# M9 straps of its net. At a quarter of it (12.5 um) the partitions' VSS pins
# dropped 2.7%. The spacing is what the pitch leaves, since pdngen wants a
# pitch of at least twice width and spacing. M8 to M9 vias need the wider cut
# pitch.
if {[llength $partitions]} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.0

  # The M5 to M8 stacks get one cut per M6 and M7 pad, the pads 120 nm apart.
  # An array as tall as the M8 strap makes an M6 pad wider than the deck's
  # 640 nm (M6.W.2), and its V6 cuts stood 34 nm apart against 45
  # (V6.S.1-2-3). With M6 split alone, each V7 array sat on one M7 strip that
  # ended flush with its first and last cut (V7.M7.EN.1, run t23). pdngen
  # lengthens each M7 pad to 70 nm for M7's minimum area, so at a 96 nm pitch
  # they stood 26 nm apart against 40 (M7.S.2, run t24); 120 nm leaves 50.
  set stack_cuts {M6 0.12 M7 0.12}
  add_pdn_connect -grid core -layers {M5 M8} -split_cuts $stack_cuts
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # pdngen keeps every shape off a partition's obstruction grown by this halo.
  # At the rows' own halo the outermost rail of a band lost its stacks to M5
  # wherever the abstract's obstruction comes within 0.1 um of the partition's
  # edge, so the grid's halo is half the rows'.
  define_pdn_grid -name partitions -macro -cells {ring_slice raster_crossbar} \
    -halo [lrepeat 4 [expr {$macro_halo / 2}]]
  add_pdn_connect -grid partitions -layers {M5 M8} -split_cuts $stack_cuts
}

level_hook pdn
pdngen

save_stage 5_pdn
source flow/stages/grid_checks.tcl
