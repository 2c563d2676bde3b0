# Gunzburg-ATR top settings

# Floorplan
# West to east: the top's own region with the register file, slices 0 and 1
# (R0), the crossbar, slices 2 and 3 (mirrored, so that their link edge faces
# the crossbar), with plain channels between them. A band of the top's own rows
# runs along the south edge (raster stations, repeaters, clock branches), and a
# narrow one along the north edge for the engine port buffers.
set core_margin 2.16
set macro_halo 1.08
set routing_layers {M2 M7}
set slice_west 40.0
set channel 10.044
set south_band_rows 40
# The north band is wide enough for the engine ports' jog from the top's pins
# to a slice's: engine 2's span ends 18 um short of slice 2's export pins, and
# 12 rows overflowed there at the first global route.
set north_band_rows 30

set slice [[ord::get_db] findMaster ring_slice]
set crossbar [[ord::get_db] findMaster raster_crossbar]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {double([$slice getWidth]) / $micron}]
set slice_height [expr {double([$slice getHeight]) / $micron}]
set crossbar_width [expr {double([$crossbar getWidth]) / $micron}]
set core_rows [expr {$south_band_rows + $north_band_rows + int(ceil($slice_height / 0.27))}]
set core_width [expr {$slice_west - $core_margin + 4 * $slice_width + $crossbar_width + 4 * $channel}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]

# Netlist
set remove_synthesis_buffers 1

# Placement
set place_density 0.50

# Clock tree and routing
# The clock distribution (trunk, branches, risers and their feeds) is routed on
# the two upper layers, the local trees on the signal layers.
set clock_routing_layers {M6 M7}

# Hold is repaired with some margin, since flat timing reads a few ps worse
# than the level alone.
set hold_margin 10

# The top's clock branches run hundreds of microns, and the placement estimate
# reads them differently from the global routes that the balance measured:
# on the clock tree of run t9 the raster 2 station's gated registers came
# 272 ps after the registers' mean at FF, and hold repair on that estimate
# stopped at its buffer limit at both the clock tree (4,138 buffers) and the
# global route stage (5,279 more). Hold is repaired once, on the extracted
# parasitics of the ECO stage.
set hold_after_route 1
