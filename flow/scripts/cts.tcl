# Clock tree

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts.tcl

# Build the tree with one corner loaded
# With several corners, the tree builder finds no physical master for its dummy loads (CTS-0118).
open_stage $level_dir/6_place.odb
set_dont_use $dont_use_cells
# A level may keep its clock nets on a band of upper layers (clock_route_layers)
set_routing_layers -signal [join $route_layers -] -clock [join [expr {[info exists clock_route_layers] ? $clock_route_layers : $route_layers}] -]
set block [ord::get_db_block]
set report cts.txt
file delete $level_dir/reports/$report

# Run the level's preparation, such as detaching macro clock pins
if {[llength [info procs before_clock_tree]]} { before_clock_tree }

# Build the trees
set cells [llength [$block getInsts]]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_args
if {[llength [info procs after_clock_tree]]} { after_clock_tree }
count_added $report $cells tree_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $report tree

# Delay the earlier clocks at their roots until the balanced clocks' mean arrivals meet
# Each step inserts one buffer between the clock source and its tree, so that every
# register of that clock moves by the same amount.
proc clock_root_net {clock} {
  global block
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} { return [[$bterm getNet] getName] }
  return [[[$block findITerm $source] getNet] getName]
}
set cells [llength [$block getInsts]]
for {set step 0} {[llength $balanced_clocks] > 1 && $step < 40} {incr step} {
  set arrivals {}
  foreach clock $balanced_clocks {
    lappend arrivals [list $clock [mean_clock_arrival $clock]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] early_clock early
  set late [lindex $arrivals end 1]
  puts [format "Balance: %s at %.1f ps, latest at %.1f ps" $early_clock $early $late]
  if {$late - $early <= $balance_tolerance} break
  set net [clock_root_net $early_clock]
  insert_buffer -net $net -buffer_cell $balance_buffer \
    -buffer_name ${early_clock}_balance_$step -net_name ${early_clock}_balance_$step
  estimate_parasitics -placement
}
count_added $report $cells balance_buffers
report_clock_tree $report balanced

# Stitch the chains again by clock arrival, where the level sets a bin width
if {[info exists scan_order_bin]} {
  source $flow_dir/scripts/scan_restitch.tcl
  estimate_parasitics -placement
}

# Legalize the tree and the balance buffers
detailed_placement
check_placement -verbose
global_connect

save_stage $level_dir/7_tree.odb
