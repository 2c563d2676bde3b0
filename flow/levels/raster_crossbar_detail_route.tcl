# Route bound
# The crossbar's route reaches its last few violations after about 17 passes
# and then stays there for hours (runs xr and xt: 4 from the 17th pass to the
# 24th, 1 after 45). It stops after 20 passes, so that the level reaches its
# finish and views within a session, and what is left is repaired on the
# routed database.
set route_iterations 20
