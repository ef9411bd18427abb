# Top route repair settings

# Continue the route into the router's marker-repair passes, to its default last
# pass (64); the router stops as soon as a pass leaves no violation
# The repair session counts its passes from zero again: its passes 0 to 2 check
# the routed database and route only what is missing, and its passes from 3 on
# follow the router's own schedule for windows with violations.
set repair_end_iteration 64

# Take up the wires of nets whose pins reach into a window of the first three passes
# by a sliver
# On the routed top a repair session on the route stage's database stopped 27
# minutes in, at 65% of its pass 0, with DRT-1231 on
# u_deliver4/g_line[0].stored[67]/SE, whose net had its wires. On a routed database
# the router's passes 0 to 2 route only the nets without wires, and there it takes
# a routed net's pins from the pin shapes that touch a window, but their access
# points only from inside it: this pin's shape runs from x 502.735 to 503.774 um,
# the windows of seven 0.57 um gcells meet at x 502.740 um, and its access points
# lie to the right of that line, so the window on the left held 5 nm of the pin and
# none of its access points. The route stage, where no net has wires at the start,
# met no such stop. With the nets of such pins taken up at the lines of pass 0's
# windows (7,621 nets), the next session stopped in pass 2, whose windows are
# shifted by five gcells, on u_link_tx7/u_notice/fill_lane_data[1]/SI (2 nm past
# the line at gcell 1213) and, after its wires were taken up and the route run
# again, on u_deliver7/g_line[0].stored[780]/SI (8 nm past gcell 968). So the nets
# with a pin that reaches less than repair_sliver_nm into a window of any of the
# three passes, whose windows start at gcells 0, -2 and -5 (repair_window_offsets),
# lose their wires here and are routed again in pass 0.
set repair_sliver_nm 20
set repair_window_gcells 7
set repair_window_offsets {0 -2 -5}

proc repair_release_sliver_nets {} {
  global repair_sliver_nm repair_window_gcells repair_window_offsets report
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set reach [expr {round($repair_sliver_nm * [$block getDbUnitsPerMicron] / 1000.0)}]
  set bounds {}
  foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    set list {}
    for {set i 1} {$i < [llength $lines]} {incr i} {
      foreach offset $repair_window_offsets {
        if {($i - $offset) % $repair_window_gcells == 0} { lappend list [lindex $lines $i]; break }
      }
    }
    lappend bounds $list
  }
  lassign $bounds xs ys
  set released 0
  set pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach {lo hi lines} [list [$box xMin] [$box xMax] $xs [$box yMin] [$box yMax] $ys] {
        foreach line $lines {
          if {$line < $lo} continue
          if {$line > $hi} break
          if {$line - $lo < $reach || $hi - $line < $reach} { set hit 1; incr pins; break }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  report_line $report "repair released the wires of $released nets with a pin under $repair_sliver_nm nm into a window of the first three passes"
}

# Should the router still stop with DRT-1231, take up the wires of the named pin's
# net as well and run again, up to repair_retries times
set repair_retries 3
if {![llength [info commands detailed_route_once]]} {
  rename detailed_route detailed_route_once
  proc detailed_route {args} {
    global report repair_retries
    repair_release_sliver_nets
    for {set attempt 0} {1} {incr attempt} {
      set ::repair_route_output ""
      if {![catch {tee -variable ::repair_route_output [concat detailed_route_once $args]} message]} return
      if {$attempt >= $repair_retries || ![string match *DRT-1231* $message] ||
          ![regexp {DRT-1231\] Pin (\S+) does not have access point} $::repair_route_output -> pin_name]} {
        error $message
      }
      # The router prints the name with its hierarchy and brackets escaped
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set term_name [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} { error "route repair: DRT-1231 on $pin_name, whose cell is not found" }
      set net [[$inst findITerm $term_name] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      report_line $report "route repair: DRT-1231 on $pin_name; wires of [$net getName] taken up, route again"
    }
  }
}
