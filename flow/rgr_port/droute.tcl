# Partition detailed routing settings

# Route in one session on the router's own schedule, to its default last pass (64)
# The router counts its passes from zero; passes 0 to 2 rip up and route every net
# of each window across the die, and its later passes route again only the windows
# that hold violations, leaving as soon as a pass ends without one. A second
# session on the routed database (the route repair stage, tried in the eighth
# pass) spends its passes 0 to 2 checking every window again, 78 minutes on this
# partition with the count unchanged, so the partition no longer splits its route
# (records in runs/).

# Keep the router's database after each pass (route_snapshots/drt_iterN.odb)
set route_snapshots 1
