# Timing ECO on the routed database, in one mode: detailed route of the repair
# The repair session (flow/scripts/eco.tcl) writes the repaired database with its
# global routes as FLOW_TO.groute.odb; where it passed the database on unchanged,
# there is no such file and this session has nothing to do.

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/fillers.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts.tcl
source $flow_dir/$level/route.tcl
if {[file exists $flow_dir/$level/droute.tcl]} { source $flow_dir/$level/droute.tcl }
if {[file exists $flow_dir/$level/eco.tcl]} { source $flow_dir/$level/eco.tcl }
if {![info exists eco_corners]} { set eco_corners $repair_corners }
set mode $::env(FLOW_MODE)
set to $level_dir/$::env(FLOW_TO)
set session [expr {[info exists ::env(FLOW_ECO_LAST)] ? "${mode}_last" : $mode}]
set report eco.$session.txt

if {![file exists $to.groute.odb]} {
  report_line $report "eco route: nothing to route"
  exit
}
read_db $to.groute.odb

# Give guides to any net that has none, routing those nets alone, and stop if one
# is still without: the detailed router leaves such a net open
# The fifth pass's global route left 34 clock nets of the top without guides (see
# flow/rgr_top/route.tcl), and the ECO's incremental global route keeps them so.
set_routing_layers -signal [join $route_layers -] -clock [join [expr {[info exists clock_route_layers] ? $clock_route_layers : $route_layers}] -]
proc unguided_nets {} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { lappend unguided $net }
  }
  return $unguided
}
set unguided [unguided_nets]
report_line $report "eco route: nets without guides [llength $unguided]"
if {[llength $unguided]} {
  foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  foreach net $unguided { grt::add_net_to_route $net }
  # The level's wrapper of the global router routes clock nets first; these nets
  # go to the router itself
  if {[llength [info commands global_route_together]]} { global_route_together } else { global_route }
  set unguided [unguided_nets]
  if {[llength $unguided]} { error "eco route: [llength $unguided] nets still have no guides" }
}

# Route within the level's layers, with the level's cap on the router's passes
set passes [expr {[info exists route_end_iteration] ? [list -droute_end_iter $route_end_iteration] : {}}]
# The repair session took the fillers out; a level that fills with decap cells
# puts them back before the detailed route
fill_before_route $report
detailed_route -output_drc $level_dir/reports/eco_drc.$session.rpt -verbose 1 {*}$passes

# Count the router's markers
set markers 0
if {[file exists $level_dir/reports/eco_drc.$session.rpt]} {
  set channel [open $level_dir/reports/eco_drc.$session.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $channel
}
report_line $report "eco_drc_markers $markers"

# Fill again and connect the new cells' supplies
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage $to.odb

# Extract, then time the result at the corners that the repair loaded
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $to.spef
set ::clock_tree_built 1
read_scene_libs $eco_corners
read_stage_sdc $mode
set_kit_rc
set_propagated_clock [all_clocks]
foreach corner $eco_corners {
  read_spef -corner $corner $to.spef
}
report_slack $report $eco_corners
report_line $report [format "end slew_violations %d capacitance_violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
