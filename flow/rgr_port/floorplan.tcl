# Partition floorplan settings

set die_width 79.92
set die_height 144.72
set core_margin 1.08
set macro_halo 2
set route_layers {M2 M6}
set pin_layers {M3 M5}

# Targets held by the target checks
set utilization_target 58.0
set utilization_tolerance 6.0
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
