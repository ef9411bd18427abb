# Partition ECO settings

# Hold the timing ECO back
# The routed database still carries the detailed router's violations (its passes
# are capped in droute.tcl), and each ECO round would meet them again in a
# detailed-route pass of half an hour or more.
set eco_hold_reason "the capped routing passes left DRC violations, which an ECO's reroute would meet again"
