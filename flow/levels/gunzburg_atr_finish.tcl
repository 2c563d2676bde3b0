# Gunzburg-ATR top: setup swaps on the extracted route

# The ECO stage's last rounds repair setup on estimated parasitics and check
# it on each new extraction. In run t29 the paths from raster0_read_slice[1]
# to its read station's credit registers read -40.1, -37.6 and -37.5 ps at SS
# on the three extractions, while each round's repair found them met. The
# cells on failing paths step to faster threshold voltages here, on the
# extraction that the finish has just read, while every cell keeps its hold
# slack at the level's margin. A swap keeps the cell's layout, so no wire
# changes and the extraction still holds.
source flow/stages/vt_swaps.tcl
set eco_setup_margin 5
eco_by_threshold max
