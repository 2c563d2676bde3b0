# Raster crossbar: metal edit of run xv's detailed route
# The crossbar's ECO stage sourced this for run xw (commit 9bf980c). Its points
# exist only in xv's route, so no stage sources it since the crossbar was laid
# out again, and the edit stays here as it ran.

# Metal edits
# Run xv's detailed route ended after its 20 passes with one short on M2:
# net8616 came down to pin A1 of _69507_ through an M2 landing on the track
# of a response entry's gated clock (x 29.659 to 29.741 um, y 36.909 um). The
# landing moves one track down, and its M3 drop one track east, so that the
# M4 run ends there too; the router's check is clean around it and found
# corner spacing or shorts at the other places tried. The points exist only
# in xv's route: on another route the edit stops the stage.
proc eco_metal_edits {} {
  wire_move_points net8616 [dict create \
    "29673 36780" "29709 36780" "29673 36909" "29709 36873" "29727 36909" "29727 36873"]
  return [list {28500 35500 31000 38000}]
}
