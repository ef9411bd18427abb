# Global placement and scan stitching

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/place.tcl
open_stage $level_dir/4_scan.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]

# Place with the timing and routing estimates
global_placement -density $place_density {*}$place_modes -pad_left 1 -pad_right 1

# Stitch the chains by place
source $flow_dir/scripts/scan_stitch.tcl

# Connect the supplies of the buffers that timing-driven placement added
global_connect

save_stage $level_dir/5_gplace.odb
