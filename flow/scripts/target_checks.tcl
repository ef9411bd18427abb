# Floorplan and scan target checks

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/$level/floorplan.tcl
set database $::env(FLOW_CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report target_checks.txt
file delete $level_dir/reports/$report
set failures 0

proc fail_check {message} {
  global failures
  puts "target check failed: $message"
  incr failures
}

puts "checks: $database"

# Check the routing layers against the level's limit
set top_layer [lindex $route_layers 1]
set limit_layer [dict get {rgr_port M6 rgr_top M7} $level]
report_line $report "route_layers $route_layers limit $limit_layer"
if {$top_layer ne $limit_layer} {
  fail_check "top routing layer $top_layer, limit $limit_layer"
}

# Check utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
# Before the tree stage, hold the level to its target less the growth that the
# tree, hold and repair cells bring
set stage_target $utilization_target
set stage [file rootname [file tail $database]]
if {$stage in {2_floorplan 3_pdn 4_scan 5_gplace 6_place} && [info exists placement_growth]} {
  set stage_target [expr {$utilization_target - $placement_growth}]
}
report_line $report [format "utilization_pct %.1f target %.1f stage_target %.1f" $utilization $utilization_target $stage_target]
if {abs($utilization - $stage_target) > $utilization_tolerance} {
  fail_check [format "utilization %.1f%% is more than %.1f points from %.1f%%" $utilization $utilization_tolerance $stage_target]
}

# Check pin sides: stream pins south, top-side pins north
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach pattern [dict keys $pin_sides] {
    if {[string match $pattern $name]} {
      set side [dict get $pin_sides $pattern]
      break
    }
  }
  if {$side eq ""} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set at [expr {$side eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$at} {
      incr wrong_side
      if {$wrong_side <= 5} {
        puts "pin $name is not on the $side edge"
      }
    }
  }
}
report_line $report "pins_off_side $wrong_side"
if {$wrong_side} {
  fail_check "$wrong_side pins off their edge"
}

# Check that the clock pins sit near the middle of the north edge
foreach name $clock_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_check "clock pin $name missing"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / [$tech getDbUnitsPerMicron]}]
  report_line $report [format "clock_pin %s offset_um %.1f" $name $offset]
  if {$offset > $clock_pin_window} {
    fail_check [format "clock pin %s is %.1f um from the middle of the edge" $name $offset]
  }
}

# Check the scan chains: every flop a scan flop, each chain from its scan_in to its scan_out
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    incr scan
  } elseif {[string match "DFF*" $master] && ![string match "DFFASR*" $master]} {
    incr plain
  }
}
report_line $report "scan_flops $scan plain_flops $plain"
if {$plain > $plain_flops_allowed} {
  fail_check "$plain flops are not scan flops"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first_chain [expr {$chain + $first_chain_index}]
  set in_net [[$block findBTerm "scan_in\[$first_chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$first_chain\]"] getNet]
  set drives_si 0
  if {$in_net ne "NULL"} {
    foreach iterm [$in_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set drives_si 1
      }
    }
  }
  set driven_by_flop 0
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
        set driven_by_flop 1
      }
    }
  }
  report_line $report "chain $first_chain scan_in_to_SI $drives_si scan_out_from_flop $driven_by_flop"
  if {!$drives_si || !$driven_by_flop} {
    fail_check "chain $first_chain is not stitched from scan_in to scan_out"
  }
}

report_line $report "failures $failures"
if {$failures} {
  exit 1
}
