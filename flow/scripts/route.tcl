# Detailed route

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/snapshots.tcl
source $flow_dir/scripts/fillers.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/route.tcl
if {[file exists $flow_dir/$level/droute.tcl]} { source $flow_dir/$level/droute.tcl }
read_db $level_dir/8_groute.odb
set report route.txt
file delete $level_dir/reports/$report

# Route within the level's layers
# A level may keep its clock nets on a band of upper layers (clock_route_layers)
set_routing_layers -signal [join $route_layers -] -clock [join [expr {[info exists clock_route_layers] ? $clock_route_layers : $route_layers}] -]
# A level may cap the router's passes
set passes [expr {[info exists route_end_iteration] ? [list -droute_end_iter $route_end_iteration] : {}}]
# A level may fill its rows with decap cells first (decap_fill)
fill_before_route $report
# A level may keep the router's database after each pass (route_snapshots)
set report_step [keep_router_snapshots route_snapshots]
detailed_route -output_drc $level_dir/reports/route_drc.rpt -drc_report_iter_step $report_step -verbose 1 {*}$passes

# Repair antennas where the kit has rules, routing the repairs again
for {set round 0} {$round < $antenna_iterations} {incr round} {
  if {![repair_antennas]} break
  detailed_route -output_drc $level_dir/reports/route_drc.rpt -verbose 1
}
check_antennas

# Count the router's markers
set markers 0
if {[file exists $level_dir/reports/route_drc.rpt]} {
  set channel [open $level_dir/reports/route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $channel
}
report_line $report "drc_markers $markers"

save_stage $level_dir/9_route.odb
