# Top detailed routing settings

# Stop the route stage after the router's pass 6; the route repair stage
# (flow/rgr_top/repair.tcl) continues on the routed database
# The router counts its passes from zero and runs them up to route_end_iteration;
# passes 0 to 2 rip up and route every net of each window across the die, and its
# later passes route again only the windows that hold violations. On the current
# floorplan passes 0 to 6 took 32, 46, 35, 24, 11, 8 and 7 minutes on fourteen
# threads (peak 42.6 GB in pass 1) and left 71,947, 17,524, 14,061, 2,474, 1,351,
# 878 and 656 violations (runs/sixteenth-pass.rst). The router cannot resume a
# session, so the stage writes its database, which a later stage can start from
# when the session that continues it is cut off.
set route_end_iteration 6

# Keep the router's database after each pass (route_snapshots/drt_iterN.odb)
set route_snapshots 1
