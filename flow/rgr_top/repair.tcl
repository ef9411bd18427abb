# Top route repair settings

# Continue the route into the router's marker-repair passes, to its default last
# pass (64); the repair stops as soon as a pass leaves no violation
set repair_end_iteration 64

# Run the repair as a checking pass and then the router's own schedule from its
# pass 3 on, one pass at a time (flow/rgr_top/route_steps.tcl)
# A repair session on the router's full schedule starts again from its pass 0, and
# its passes 0 to 2 only check the routed database and route what is missing: on
# the route stage's database with the wires of 19,839 sliver-pin nets taken up,
# they took 33, 36 and 19 minutes on fourteen threads and left 52,290, 6,641 and
# 4,840 violations, before its pass 3 took them to 1,430 (runs/fifteenth-pass.rst).
source $flow_dir/$level/route_steps.tcl
