# Saved route
# The crossbar's route takes about five hours to its last few violations
# (runs xr and xt: 4 left from the 17th pass), so it is saved after every 16
# passes, which a session can reach, and can go on in a later run. The router
# writes its violation report at each save.
set route_chunk_passes 16
