# Post-tree repair in one mode

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts.tcl
set mode $::env(FLOW_MODE)
if {$mode eq "shift" && [info exists shift_hold_margin]} { set hold_margin $shift_hold_margin }

# Where the level names hold_corners, hold is repaired in a second session with
# only those corners loaded: with several corners in one session, a divided clock
# takes the slow corner's latency up to its divider at the fast corner too, and the
# repair then mends hold misses that a session of one corner does not see.
set phase [expr {[info exists ::env(FLOW_PHASE)] ? $::env(FLOW_PHASE) : "setup"}]
set split_hold [info exists hold_corners]
set corners [expr {$phase eq "hold" ? $hold_corners : $repair_corners}]

# Count port budgets from the built tree
# The constraints take their reference registers from the propagated clocks once
# the tree is marked as built.
set ::clock_tree_built 1
open_stage_corners $level_dir/$::env(FLOW_FROM).odb $corners $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
# A level may keep its clock nets on a band of upper layers (clock_route_layers)
set_routing_layers -signal [join $route_layers -] -clock [join [expr {[info exists clock_route_layers] ? $clock_route_layers : $route_layers}] -]
estimate_parasitics -placement
set block [ord::get_db_block]
set report cts.txt
if {$phase ne "hold"} { file delete $level_dir/reports/cts_start.$mode.txt }
report_slack cts_start.$mode.txt $corners

# Repair setup, then hold at every corner without breaking setup
# Shift mode adds hold buffers on the scan paths alone, since the functional
# paths' checks are disabled there.
if {$phase ne "hold"} {
  set cells [llength [$block getInsts]]
  repair_design
  repair_timing -setup {*}$repair_setup_args
  count_added $report $cells "$mode setup_cells"
}
if {$phase eq "hold" || !$split_hold} {
  set cells [llength [$block getInsts]]
  repair_hold
  count_added $report $cells "$mode hold_buffers"
}

# Hand the database to the hold session
if {$phase ne "hold" && $split_hold} {
  save_stage $level_dir/$::env(FLOW_TO).odb
  set ::env(FLOW_PHASE) hold
  set ::env(FLOW_FROM) $::env(FLOW_TO)
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(FLOW_THREADS) -exit [info script] >@ stdout 2>@ stderr
  exit
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report slack per clock and corner
estimate_parasitics -placement
report_slack $report $corners
report_line $report "$mode cells [llength [$block getInsts]]"

save_stage $level_dir/$::env(FLOW_TO).odb
