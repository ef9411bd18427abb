# Partition detailed routing settings

# Stop the route after the router's pass 4, its second marker-repair pass
# The router counts its passes from zero; passes 0 to 2 rip up and route every net
# of each window across the die, and its later passes route again only the windows
# that hold violations, leaving as soon as a pass ends without one. A second
# session on the routed database (the route repair stage, tried in the eighth
# pass) spends its passes 0 to 2 checking every window again, 78 minutes on this
# partition with the count unchanged, so the partition routes in one session. In
# the ninth pass's first route on this outline, passes 0, 1 and 2 took 24, 41 and
# 33 minutes on twelve threads and left 23,225, 5,178 and 4,311 violations; the
# cap bounds the stage to about two hours, and whatever the last pass leaves is
# listed in signoff/pending (records in runs/).
set route_end_iteration 4

# Keep the router's database after each pass (route_snapshots/drt_iterN.odb)
set route_snapshots 1
