# Partition route repair settings

# Continue the route into the router's marker-repair passes, to its default last
# pass (64); the router stops as soon as a pass leaves no violation
# The repair session counts its passes from zero again: its passes 0 to 2 check
# the routed database and route only what is missing, and its passes from 3 on
# follow the router's own schedule for windows with violations.
set repair_end_iteration 64
