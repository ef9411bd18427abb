# Placement checks for CI

source $::env(FLOW_DIR)/scripts/common.tcl
set stage $::env(FLOW_STAGE)
open_stage $level_dir/$stage.odb func
set block [ord::get_db_block]
set report ci_checks.txt
file delete $level_dir/reports/$report
set failures 0

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set lines [sta::redirect_string_end]
set unconstrained [llength [lsearch -all -glob [split $lines "\n"] "  *"]]
report_line $report "unconstrained_endpoints $unconstrained"
if {$unconstrained} {
  puts $lines
  incr failures
}

# Check macros: inside the core, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr illegal
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "macro $name is off the manufacturing grid"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is not fixed"
    incr illegal
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      puts "macros [$first getName] and [$second getName] overlap"
      incr illegal
    }
  }
}
report_line $report "macros [llength $macros] illegal $illegal"
if {$illegal} { incr failures }

# Check that every supply pin is on its net and that the grid holds together
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr floating
    }
  }
}
report_line $report "unconnected_supply_pins $floating"
if {$floating} { incr failures }
# Cells are not legalized after global placement, so only the grid itself is checked there
set grid_args [expr {$stage eq "5_gplace" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    report_line $report "grid $net fails: $message"
    incr failures
  } else {
    report_line $report "grid $net connected"
  }
}

report_line $report "failures $failures"
if {$failures} { exit 1 }
