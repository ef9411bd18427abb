# Partition placement settings

# Spread the cells to about the core's utilization after the tree stage
# At 0.66 the first detailed-route pass on this outline left 34,663 violations,
# nearly all on M2 and M3, and the second was at 22,644 after 40 minutes.
set place_density 0.58
set place_modes {-timing_driven -routability_driven}

# Keep the bottom 30 um at three quarters of the placement density
# The stream inputs on the south edge carry a 360 ps hold budget, and their
# delay cells, about ten a bit, are placed beside them after the tree.
#
# Keep the window's clock-gate area, 40 x 50 um about (30, 115) um, at 70% of it
# The window entries' grant, address and data gates sit together there, and the
# tree puts its roots and first levels beside them. With a uniform placement the
# area went from about 58% before the tree to 92-102% in 5 um bins after it, and
# the router's pass 1 left about 4,000 of its 9,556 violations there. At 70% the
# densest 5 um bin after the tree stage is 92% and 7 bins exceed 80% (10 at 60%
# over 30 x 40 um, with 60 ps less setup slack at global route).
set density_regions [list 0 0 $die_width 30 75 10 90 50 140 70]
set repair_setup_args {-repair_tns 100}

# Clock estimates before the tree: none, since ports count from the registers' mean
set clock_latency_estimate {}
set pin_latency_estimate {}

# Scan chains on scan_in[1:0] and scan_out[1:0]
set scan_chains {0 1}
