# Placement repair and legalization

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/place.tcl
open_stage $level_dir/5_gplace.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
estimate_parasitics -placement

# Buffer the ports; scan controls sit under case analysis, so buffer_ports skips them
buffer_ports -inputs -outputs
foreach port {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net ne "NULL"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${port}_input_buffer -net_name ${port}_buffered
  }
}

# Repair slew, capacitance and fanout, then setup
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_design
repair_timing -setup {*}$repair_setup_args

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the port and repair buffers
global_connect

save_stage $level_dir/6_place.odb
