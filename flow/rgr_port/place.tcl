# Partition placement settings

set place_density 0.66
set place_modes {-timing_driven -routability_driven}
set repair_setup_args {-repair_tns 100}

# Clock estimates before the tree: none, since ports count from the registers' mean
set clock_latency_estimate {}
set pin_latency_estimate {}

# Scan chains on scan_in[1:0] and scan_out[1:0]
set scan_chains {0 1}
