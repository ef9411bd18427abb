# Top placement settings

# The top's own cells cover about 15% of the core outside the partitions and
# macros, so the density sets how tightly the placer packs them where they
# gather: at 0.62 the tree stage's 10 um bins in the strip under the lower banks
# and in the spine reached 0.8 to 0.9 of their area with 11 to 16 signal pins a
# square um, where the long buses also pass and the detailed router left most
# of its markers
set place_density 0.45
# Timing-driven global placement stopped in the timer's required-time update
# (RequiredCmp::requiredsSave assertion) on this level, so timing is repaired
# after placement instead.
set place_modes {-routability_driven}
# Bound setup repair: the worst top paths are RTL structure that sizing cannot close
set repair_setup_args {-repair_tns 0 -max_iterations 500}

# Clock estimates before the tree (ps): the plan's insertion delays, with the
# partitions' registers 360 ps behind the top's
set clock_latency_estimate {clk_core 350 clk_half 350 clk_port 350}
set pin_latency_estimate {u_port*/clk_port 360 u_port*/clk_half 360}

# The top's own chains on scan_in[19:16] and scan_out[19:16]
set scan_chains {16 17 18 19}
