# Partition detailed routing settings

# Stop the detailed router after its third pass
# The router counts its passes from zero. On this outline, placed at density 0.58
# and routed globally with 40% of M2 and 30% of M3 kept free, its first pass took
# 30 minutes on eight threads and left 28,491 violations, nearly all on M2 and M3,
# and the second stood at 22,059 at 40% of its windows; at that rate the route ends
# hours later. Three passes give a database that the later stages and sign-off can
# read within a working session; the count they leave is recorded in runs/.
set route_end_iteration 2
