# Global route and repair on its parasitics

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts.tcl
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
# A level may time and repair this stage at fewer corners (groute_corners)
set corners [expr {[info exists groute_corners] ? $groute_corners : $repair_corners}]
open_stage_corners $level_dir/7_cts.odb $corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report groute.txt
file delete $level_dir/reports/$report $level_dir/reports/groute_start.txt

# Set the layers and the share of each layer's tracks kept free for detailed routing
# A level may keep its clock nets on a band of upper layers (clock_route_layers)
set_routing_layers -signal [join $route_layers -] -clock [join [expr {[info exists clock_route_layers] ? $clock_route_layers : $route_layers}] -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, stopping on overflow
pin_access
# A level may cap the congestion passes and keep a route that still overflows
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 50}]
set congestion [expr {[info exists route_allow_congestion] && $route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations $iterations {*}$congestion -congestion_report_file $level_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack groute_start.txt $corners

# Repair slew and capacitance, then timing, and route the changed nets again
proc reroute_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$::congestion -congestion_report_file $::level_dir/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}
# A level may hold every repair back, saying why in groute_repair_reason
if {[info exists groute_repair_reason]} {
  report_line $report "repair held: $groute_repair_reason"
} else {
  set cells [llength [$block getInsts]]
  repair_design
  reroute_changes
  repair_timing -setup {*}$repair_setup_args
  # A level may hold hold repair back, saying why in groute_hold_reason
  if {[info exists groute_hold_reason]} {
    report_line $report "hold repair held: $groute_hold_reason"
  } else {
    repair_hold
  }
  reroute_changes
  report_line $report "repair_cells [expr {[llength [$block getInsts]] - $cells}]"
}

check_placement -verbose
global_connect
report_slack $report $corners

save_stage $level_dir/8_groute.odb
