# Saved route
# The crossbar's route takes about five hours to its last few violations
# (run xr), so it is saved after 24 passes and can go on in a later run.
set route_chunk_passes 24
