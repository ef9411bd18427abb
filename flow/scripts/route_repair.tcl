# Route repair: the detailed router's marker-repair passes on the routed database
#
# The router's first three passes (0 to 2) rip up and route every net of each
# window across the whole die; its later passes route again only the windows that
# hold violations. A level that caps its route stage after the full passes
# (route_end_iteration in flow/LEVEL/droute.tcl) may continue here into the
# repair passes up to repair_end_iteration (flow/LEVEL/repair.tcl). On a database
# that is already routed the router keeps the routes: its passes 0 to 2 route only
# what is missing and check every window, which gives the markers that the repair
# passes then work on. A level without repair_end_iteration passes the database on.

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/snapshots.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/route.tcl
if {[file exists $flow_dir/$level/droute.tcl]} { source $flow_dir/$level/droute.tcl }
if {[file exists $flow_dir/$level/repair.tcl]} { source $flow_dir/$level/repair.tcl }
set report repair.txt
file delete $level_dir/reports/$report $level_dir/reports/repair_drc.rpt

if {![info exists repair_end_iteration]} {
  report_line $report "route repair not set for $level; the routed database is passed on"
  file copy -force $level_dir/9_route.odb $level_dir/9_repair.odb
  # Date the copy now, since a copy keeps its source's time
  file mtime $level_dir/9_repair.odb [clock seconds]
  exit
}

read_db $level_dir/9_route.odb
set_routing_layers -signal [join $route_layers -] -clock [join [expr {[info exists clock_route_layers] ? $clock_route_layers : $route_layers}] -]
keep_router_snapshots repair_snapshots
detailed_route -output_drc $level_dir/reports/repair_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $repair_end_iteration

# Count the router's markers; a missing report is a failure, not a zero
if {![file exists $level_dir/reports/repair_drc.rpt]} {
  error "route repair: the router wrote no marker report"
}
set markers 0
set channel [open $level_dir/reports/repair_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type*" $line]} { incr markers }
}
close $channel
report_line $report "drc_markers $markers after pass $repair_end_iteration"

save_stage $level_dir/9_repair.odb
