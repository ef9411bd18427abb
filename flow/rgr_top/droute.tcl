# Top detailed routing settings

# Stop the route stage after the router's pass 5; the route repair stage
# (flow/rgr_top/repair.tcl) continues on the routed database
# The router counts its passes from zero; passes 0 to 2 rip up and route every net
# of each window across the die, and its later passes route again only the windows
# that hold violations. On the current floorplan passes 0 to 5 took 36, 57, 42, 28,
# 12 and 11 minutes on fourteen threads (peak 43.8 GB in pass 1) and left 71,670,
# 17,326, 13,611, 2,483, 1,378 and 977 violations (runs/fourteenth-pass.rst). The
# router cannot resume a session, so the stage writes its database after pass 5,
# which a later stage can start from when the session that continues it is cut off.
set route_end_iteration 6

# Keep the router's database after each pass (route_snapshots/drt_iterN.odb)
set route_snapshots 1
