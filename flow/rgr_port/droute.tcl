# Partition detailed routing settings

# Stop the route stage after the router's pass 1; the route repair stage
# (flow/rgr_port/repair.tcl) continues the router's schedule from its pass 3
# The router counts its passes from zero; passes 0 to 2 rip up and route every net
# of each window across the die, and its later passes route again only the nets
# in windows that hold violations. On this outline passes 0 and 1 took 31 and
# about 70 minutes on eleven threads and left 28,491 and about 9,500 violations;
# in the seventh pass pass 2 took the count from 9,556 only to 8,697, in about an
# hour. On a routed database the router's passes 0 to 2 only route what is
# missing and check every window, so the repair stage's session goes from that
# check straight into the marker-repair passes (records in runs/).
set route_end_iteration 1

# Keep the router's database after each pass (route_snapshots/drt_iterN.odb)
set route_snapshots 1
