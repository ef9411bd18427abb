# Top routing settings

# Keep a share of each layer's tracks free for detailed routing
# M2 carries the cells' own wiring; above it the long buses between the spine
# and the flanks need most of the tracks.
set layer_adjustments {M2 0.4 M3 0.15 M4 0.1 M5 0.1 M6 0.05 M7 0.05}

# ASAP7 has no antenna rules
set antenna_iterations 0

# Bound the routers' run time
# At this size each congestion pass of the global router takes about a minute and
# each pass of the detailed router much longer, so the passes are capped, and a
# database that still has overflow or violations is written and reported. A trial
# on the placed top came down to 202 overflowing tracks after ten passes.
set route_congestion_iterations 30
set route_allow_congestion 1
set route_end_iteration 6

# Hold the hold repair back at global route
# This stage repairs with the slow and fast corners loaded together, where the
# divided clocks take the slow corner's delay up to the divider at the fast corner
# too and hold reads about 100 ps worse than with the fast corner alone; the tree
# stage repairs hold with the fast corner alone (flow/rgr_top/cts.tcl). In the
# first full pass the repair here also ran for over 75 minutes without ending.
set groute_hold_reason "hold is repaired at the tree stage with the fast corner alone; with both corners loaded here the divided clocks read about 100 ps late at the fast corner"

# Hold every repair at global route back
# With the divider's counter off the logic, the fourth pass's global route read
# setup at SS of -322.9 ps (clk_core) and -294.8 ps (clk_half) and hold at FF of
# -222.9 to -466.3 ps, with both corners loaded, where the divided clocks read
# about 100 ps late at FF. Hold repair here ran for over 75 minutes without ending
# in the first full pass, and the third pass's repair was stopped unfinished. The
# routed database is judged on extracted parasitics one corner at a time instead.
set groute_repair_reason "with both corners loaded the divided clocks read about 100 ps late at FF, and the repairs here did not end in earlier passes; the routed database is judged on extracted parasitics one corner at a time"
