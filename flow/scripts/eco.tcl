# Timing ECO on the routed database, in one mode: repair and global route

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/fillers.tcl
source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/place.tcl
source $flow_dir/$level/cts.tcl
source $flow_dir/$level/route.tcl
if {[file exists $flow_dir/$level/droute.tcl]} { source $flow_dir/$level/droute.tcl }
if {[file exists $flow_dir/$level/eco.tcl]} { source $flow_dir/$level/eco.tcl }
set mode $::env(FLOW_MODE)
if {$mode eq "shift" && [info exists shift_hold_margin]} { set hold_margin $shift_hold_margin }
set from $level_dir/$::env(FLOW_FROM)
set to $level_dir/$::env(FLOW_TO)
# A last session (FLOW_ECO_LAST) mends what the earlier ones left, under a report
# of its own
set session [expr {[info exists ::env(FLOW_ECO_LAST)] ? "${mode}_last" : $mode}]
set report eco.$session.txt
file delete $level_dir/reports/$report $level_dir/reports/eco_start.$session.txt $to.groute.odb

# Copy the database on unchanged where the level holds its ECO back
# The final stage's reports time it; loading the timing here first took the
# partition 13 minutes for a database that then passed on unchanged.
proc pass_on {from to} {
  file copy -force $from.odb $to.odb
  file copy -force $from.spef $to.spef
  # Date the copies now, since a copy keeps its source's time and make would
  # then take the stage for out of date
  foreach copy [list $to.odb $to.spef] { file mtime $copy [clock seconds] }
}
# ECO_HOLD on make's command line holds the stage back for one build, with its reason
if {[info exists ::env(FLOW_ECO_HOLD)] && [string trim $::env(FLOW_ECO_HOLD)] ne ""} {
  set eco_hold_reason "held for this build (ECO_HOLD): [string trim $::env(FLOW_ECO_HOLD)]"
}
if {[info exists eco_hold_reason]} {
  report_line $report "eco held: $eco_hold_reason"
  pass_on $from $to
  exit
}

# A level may load fewer corners than its repairs elsewhere (eco_corners), repair
# only some modes (eco_modes), leave hold repair out (eco_hold 0) and bound setup
# repair its own way (eco_setup_args); each such setting says why where it is set
if {![info exists eco_corners]} { set eco_corners $repair_corners }
if {![info exists eco_modes]} { set eco_modes {func shift} }
if {![info exists eco_hold]} { set eco_hold 1 }
if {![info exists eco_setup_args]} { set eco_setup_args $repair_setup_args }
if {$mode ni $eco_modes} {
  report_line $report "eco not run in mode $mode"
  pass_on $from $to
  exit
}

set ::clock_tree_built 1
open_stage_corners $from.odb $eco_corners $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
# A level may keep its clock nets on a band of upper layers (clock_route_layers)
set_routing_layers -signal [join $route_layers -] -clock [join [expr {[info exists clock_route_layers] ? $clock_route_layers : $route_layers}] -]
set block [ord::get_db_block]

# Time the routed wires with the parasitics extracted from the input database, at every corner
# The database is never written after an extraction in this session, which
# drops the router's patches.
foreach corner $eco_corners {
  read_spef -corner $corner $from.spef
}

# Count what sign-off would find: negative slack, and slew or capacitance over the limits
proc violations {label} {
  global report
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  report_line $report [format "%s setup_wns_ps %.1f hold_wns_ps %.1f slew_violations %d capacitance_violations %d" \
    $label $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}]
}
report_slack eco_start.$session.txt $eco_corners
set pending [violations start]

# Pass the database on unchanged when nothing fails
if {!$pending} {
  report_line $report "eco none"
  pass_on $from $to
  exit
}

# Note each cell's master and place, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair with the fillers out and the global routes open for changes
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]
# A level may free ports that its modes hold by case analysis for the slew and
# capacitance repair (eco_free_ports), and give that repair its own arguments
# (eco_design_args): the resizer leaves a net that case analysis holds constant
# alone, while sign-off counts the slew on its pins, such as a scan enable's. The
# ports take their values again before the timing repairs.
# A level may change the database ahead of the repairs (eco_before_repair)
if {[llength [info procs eco_before_repair]]} { eco_before_repair }
# A level may give the slew and capacitance repair its own signal wire resistance
# and capacitance per micron (eco_design_wire_rc), by which the resizer spaces its
# buffers; the kit's values serve the timing repairs.
proc repair_design_freed {label} {
  global eco_free_ports eco_design_args eco_design_wire_rc report cells_before
  set held {}
  if {[info exists eco_free_ports]} {
    foreach port $eco_free_ports {
      set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
      if {$value in {0 1}} {
        lappend held $port $value
        unset_case_analysis [get_ports $port]
      }
    }
    report_line $report "eco freed for repair_design: $held"
  }
  if {[info exists eco_design_wire_rc]} {
    lassign $eco_design_wire_rc resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
  repair_design {*}[expr {[info exists eco_design_args] ? $eco_design_args : {}}]
  if {[info exists eco_design_wire_rc]} { set_kit_rc }
  foreach {port value} $held { set_case_analysis $value [get_ports $port] }
  count_added $report $cells_before $label
}
repair_design_freed repair_design_added
repair_timing -setup {*}$eco_setup_args
count_added $report $cells_before "setup_repair_added"
if {$eco_hold} {
  repair_hold
  count_added $report $cells_before "hold_repair_added"
}
# A level may repair slew and capacitance once more after the hold repair
# (eco_design_after_hold), whose buffers load the nets again
if {[info exists eco_design_after_hold] && $eco_design_after_hold} {
  repair_design_freed repair_design_after_hold_added
}

# Legalize the new, resized and moved cells around the others, which stay locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Drop the wires of every net on a new, resized or moved cell, then route them again
set changed {}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
report_line $report "changed_nets [dict size $changed]"
# A level may route every net again from its guides (eco_reroute_all), where the
# changes leave pins of untouched cells without an access point
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
# Or it may route again, beside the changed nets, the nets of every cell within
# eco_reroute_radius um of a changed cell, whose pins the changes may crowd, and
# keep every other wire as it is
if {[info exists eco_reroute_radius] && !([info exists eco_reroute_all] && $eco_reroute_all)} {
  set reach [expr {round($eco_reroute_radius * [$block getDbUnitsPerMicron])}]
  # Bucket the changed cells' boxes in tiles of 10 um
  set tile [expr {10 * [$block getDbUnitsPerMicron]}]
  set buckets {}
  foreach box $changed_boxes {
    lassign $box x0 y0 x1 y1
    for {set tx [expr {($x0 - $reach) / $tile - 1}]} {$tx <= ($x1 + $reach) / $tile} {incr tx} {
      for {set ty [expr {($y0 - $reach) / $tile - 1}]} {$ty <= ($y1 + $reach) / $tile} {incr ty} {
        dict lappend buckets "$tx,$ty" $box
      }
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]"
    if {![dict exists $buckets $key]} continue
    set near 0
    foreach other [dict get $buckets $key] {
      lassign $other x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $changed [$net getName]]} { incr neighbours }
      dict set changed [$net getName] $net
    }
  }
  report_line $report "neighbour_nets $neighbours within $eco_reroute_radius um"
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
report_line $report "rerouted_nets [dict size $changed]"
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_eco.$session.rpt
# A level may mend the guides after the global route (eco_after_global_route)
if {[llength [info procs eco_after_global_route]]} { eco_after_global_route }

# Hand the database to the detailed route, which runs in a session of its own
# (flow/scripts/eco_route.tcl), so that this session's timing and routing data do
# not add to the router's memory: at the top, a detailed route in this session grew
# to 44.8 GB at 80% of its first pass (36.2 GB for the route stage alone) and was
# stopped short of the machine's 47 GB
save_stage $to.groute.odb
