# Partition detailed routing settings

# Route in one session on the router's own schedule, to its default last pass (64)
# The router counts its passes from zero; passes 0 to 2 rip up and route every net
# of each window across the die, and its later passes route again only the windows
# that hold violations, leaving as soon as a pass ends without one. With the clock
# nets on M4 to M6 (floorplan.tcl) the router's passes 0 to 4 took 11 minutes on
# fourteen threads and left 15,445, 2,671, 2,019, 70 and 7 violations, where the
# same partition with its clock nets among the signals took 98 minutes for passes
# 0 to 2 and left 4,311 after pass 2 (records in runs/).

# Keep the router's database after each pass (route_snapshots/drt_iterN.odb)
set route_snapshots 1
