# Partition floorplan settings

# The outline that the 58% target gives (runs/outline.rst): the first full pass
# routed 79.92 x 144.72 um at about 68% after its hold repair and left about 41,000
# violations after the router's first pass
set die_width 86.4
set die_height 155.52
set core_margin 1.08
set macro_halo 2
set route_layers {M2 M6}
# Clock nets on M4 to M6, off the pin-access layers
# In the ninth pass's first route, clock nets took 40% of the net references of the
# router's markers in the window's clock-gate area after pass 1, mostly M2 and M3
# spacing and end-of-line faults beside the gated trees' roots.
set clock_route_layers {M4 M6}
set pin_layers {M3 M5}

# Targets held by the target checks
set utilization_target 58.0
set utilization_tolerance 6.0
# A database from before the tree stage lacks the tree, hold and repair cells,
# which took this outline from 50.1% after global placement to 58.4% after the
# tree stage's repairs; such a database is held to the target less this growth.
set placement_growth 8.0
set pin_sides {
  get_* south rsp_* south ack_* south
  fq_* north dq_* north nt_* north ld_* north lc_* north rg_* north
  rst_n north clk_* north scan_* north
}
set clock_pins {clk_half clk_port}
set clock_pin_window 10.0
set plain_flops_allowed 0
set scan_chains 2
set first_chain_index 0
