# Raster crossbar: repairs on the routed database

# Repairs without a route
# A route after the repairs would take every net again and last as long as
# the first, so the crossbar's cells only change threshold voltage
# (flow/stages/vt_swaps.tcl).
source flow/stages/vt_swaps.tcl

# Margins
# Setup is repaired and kept to 5 ps; hold takes the level's margin.
set eco_setup_margin 5
