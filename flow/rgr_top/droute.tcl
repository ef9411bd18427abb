# Top detailed routing settings

# Route in one session on the router's own schedule, to its default last pass (64)
# The router counts its passes from zero; passes 0 to 2 rip up and route every net
# of each window across the die, and its later passes route again only the windows
# that hold violations, leaving as soon as a pass ends without one. Earlier passes
# of the top stopped after pass 0 (33 minutes on 13 threads, 72,805 violations,
# peak 36.2 GB), which left a database that no later stage could clean; the top now
# takes the partition's schedule.
unset -nocomplain route_end_iteration

# Keep the router's database after each pass (route_snapshots/drt_iterN.odb)
set route_snapshots 1
