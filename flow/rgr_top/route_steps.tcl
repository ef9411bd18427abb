# Top detailed routing on a routed database, one router pass at a time
#
# On a database that is already routed the router's full schedule starts again from
# its pass 0: its passes 0 to 2 check every window of the die and route only the
# nets without wires, which took 33, 36 and 19 minutes on the top on fourteen
# threads (runs/fifteenth-pass.rst), before its passes from 3 on repair the windows
# that hold violations. The route repair stage and each of the ECO's detailed routes
# run on such databases. Here the router is started in its single-pass mode
# (detailed_route -single_step_dr, which reads the database, finds pin access and
# assigns tracks, then waits), given one checking pass over every window, which
# routes the nets without wires and finds the violations, and then its own
# schedule from its pass 3 on, one pass at a time, until a pass leaves no
# violation or the schedule ends; drt::step_end then writes the routes into the
# database.

# The router's schedule from its pass 3 on, as the router sets it with its route
# shape cost of 8 and marker cost of 32: window size in gcells, window offset,
# maze passes, DRC cost, marker cost, fixed-shape cost, marker decay, and which
# nets a window takes up (DRC: nets in violations; NEARDRC: nets near them; ALL:
# every net in the window). Its checking pass is its pass 0 with the nets that
# have wires kept (INCR).
set route_step_check {7 0 3 8 0 8 0.95 INCR 1}
set route_step_schedule {
  {7  0  8   8  32  16 0.95 DRC}     {7 -1  8   8  32  16 0.95 DRC}
  {7 -2  8   8  32  16 0.95 DRC}     {7 -3  8   8  32  16 0.95 DRC}
  {7 -4  8   8  32  16 0.95 DRC}     {7 -5  8   8  32  16 0.95 DRC}
  {7 -6  8   8  32  16 0.95 DRC}     {7  0  8  16  32  24 0.95 DRC}
  {7 -1  8  16  32  24 0.95 DRC}     {7 -2  8  16  32  24 0.95 DRC}
  {7 -3  8  16  32  24 0.95 DRC}     {7 -4  8  16  32  24 0.95 DRC}
  {7 -5  8  16  32  32 0.95 DRC}     {7 -6  8  16  32  32 0.95 DRC}
  {7 -3  8   8  32  32 0.95 ALL}     {7  0  8  32  32  32 0.95 DRC}
  {7 -1  8  32  32  32 0.95 DRC}     {7 -2  8  32  32  80 0.95 DRC}
  {7 -3  8  32  32  80 0.95 DRC}     {7 -4  8  32  32  80 0.95 DRC}
  {7 -5  8   8  32  80 0.95 NEARDRC} {7 -6  8  32  32  80 0.95 DRC}
  {5 -2  8   8  32  80 0.95 ALL}     {7  0  8  64  64  80 0.95 DRC}
  {7 -1  8  64  64  80 0.95 DRC}     {7 -2  8  64  64  80 0.95 DRC}
  {7 -3  8  64  64  80 0.95 DRC}     {7 -4  8   8  32 400 0.95 NEARDRC}
  {7 -5  8  64  64 400 0.95 DRC}     {7 -6  8  64  64 400 0.95 DRC}
  {3 -1  8   8  32 400 0.95 ALL}     {7  0  8 128 128 400 0.95 DRC}
  {7 -1  8 128 128 400 0.95 DRC}     {7 -2  8 128 128 400 0.95 DRC}
  {7 -3  8   8  32 400 0.95 NEARDRC} {7 -4  8 128 128 400 0.95 DRC}
  {7 -5  8 128 128 400 0.95 DRC}     {7 -6  8 128 128 800 0.99 DRC}
  {3 -2  8   8  32 800 0.99 ALL}     {7  0 16 128 128 800 0.99 DRC}
  {7 -1 16 128 128 800 0.99 DRC}     {7 -2 16   8  32 800 0.99 NEARDRC}
  {7 -3 16 128 128 800 0.99 DRC}     {7 -4 16 128 128 800 0.99 DRC}
  {7 -5 16 128 128 800 0.99 DRC}     {7 -6 16 128 128 800 0.99 DRC}
  {3  0  8   8  32 800 0.99 ALL}     {7  0 32 256 256 800 0.999 DRC}
  {7 -1 32   8  32 800 0.999 NEARDRC} {7 -2 32 256 256 800 0.999 DRC}
  {7 -3 32 256 256 800 0.999 DRC}    {7 -4 32 256 256 800 0.999 DRC}
  {7 -5 32 256 256 800 0.999 DRC}    {7 -6 32 256 256 800 0.999 DRC}
  {3 -1  8   8  32 800 0.999 ALL}    {7  0 64   8  32 800 0.999 NEARDRC}
  {7 -1 64 512 512 800 0.999 DRC}    {7 -2 64 512 512 800 0.999 DRC}
  {7 -3 64 512 512 800 0.999 DRC}    {7 -4 64 512 512 800 0.999 DRC}
  {7 -5 64 512 512 800 0.999 DRC}    {7 -6 64 512 512 800 0.999 DRC}
}

# Take up the wires of nets that reach a pin in a window of the checking pass that
# may hold none of the pin's access points
# On a routed database the router finds a routed net's pins in a window from the
# ends of its wires and its vias that lie inside the window and on a pin, but
# takes the pin's access points only from inside the window, and stops with
# DRT-1231 where none is left. On the routed top, repair sessions stopped so on
# u_deliver4/g_line[0].stored[67]/SE, whose shape ran 5 nm across a line of the
# windows of pass 0 (seven gcells of 0.57 um from gcell 0), and on SI pins 2 nm and
# 8 nm across the lines of passes with shifted windows (runs/fifteenth-pass.rst). A
# probe of the stepped route on the partition stopped on the D pins of three SDFHx1
# cells whose M2 shapes ran 22 and 46 nm past a line, with their preferred access
# points on the other side (runs/sixteenth-pass.rst). The database keeps each pin's
# preferred access point, not all of them, so a net loses its wires where a line
# cuts one of its pins and a point of its wires on that pin lies in a window that
# the pin's preferred access points do not reach (a point on the line lies in both
# windows).
# Cell pins (master/pin) whose every cut instance loses its net's wires, for
# classes that stopped the router
set route_release_classes {}

proc route_release_sliver_nets {report} {
  global route_step_check route_release_classes
  lassign $route_step_check size offset
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    set list {}
    for {set i 1} {$i < [llength $lines]} {incr i} {
      if {($i - $offset) % $size == 0} { lappend list [lindex $lines $i] }
    }
    set cut($axis) $list
  }
  set decoder [odb::dbWireDecoder]
  set released 0
  set cut_pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # The net's pins that a line cuts: box, lines, preferred access points
    set pins {}
    set hit 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set lo_x [$box xMin]; set hi_x [$box xMax]; set lo_y [$box yMin]; set hi_y [$box yMax]
      set crossings {}
      foreach {axis lo hi} [list X $lo_x $hi_x Y $lo_y $hi_y] {
        foreach line $cut($axis) {
          if {$line < $lo} continue
          if {$line > $hi} break
          lappend crossings $axis $line
        }
      }
      if {![llength $crossings]} continue
      incr cut_pins
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {"[$master getName]/[[$iterm getMTerm] getName]" in $route_release_classes} { set hit 1; break }
      lappend pins [list $lo_x $lo_y $hi_x $hi_y $crossings [route_pref_access_points $iterm $inst $master]]
    }
    if {!$hit && [llength $pins]} {
      # The points of the net's wires: path starts, path points and vias
      set points {}
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          lappend points {*}[lrange [$decoder getPoint] 0 1]
        }
      }
      foreach pin $pins {
        lassign $pin lo_x lo_y hi_x hi_y crossings access
        foreach {x y} $points {
          if {$x < $lo_x || $x > $hi_x || $y < $lo_y || $y > $hi_y} continue
          if {![llength $access]} { set hit 1; break }
          foreach {axis line} $crossings {
            set v [expr {$axis eq "X" ? $x : $y}]
            # Windows of the point: below the line, above it, or both on it
            set need_below [expr {$v <= $line}]
            set need_above [expr {$v >= $line}]
            set has_below 0
            set has_above 0
            foreach {ax ay} $access {
              set a [expr {$axis eq "X" ? $ax : $ay}]
              if {$a <= $line} { set has_below 1 }
              if {$a >= $line} { set has_above 1 }
            }
            if {($need_below && !$has_below) || ($need_above && !$has_above)} { set hit 1; break }
          }
          if {$hit} break
        }
        if {$hit} break
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  report_line $report "route steps: $cut_pins pins cut by a window line of the checking pass; wires of $released nets that reach such a pin where its preferred access points do not taken up"
  return $released
}

# A pin's preferred access points on the die
proc route_pref_access_points {iterm inst master} {
  lassign [$inst getLocation] x0 y0
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] px py
    switch $orient {
      R0 { lappend points [expr {$x0 + $px}] [expr {$y0 + $py}] }
      MX { lappend points [expr {$x0 + $px}] [expr {$y0 + $h - $py}] }
      MY { lappend points [expr {$x0 + $w - $px}] [expr {$y0 + $py}] }
      R180 { lappend points [expr {$x0 + $w - $px}] [expr {$y0 + $h - $py}] }
      default { error "route steps: [$inst getName] has orientation $orient" }
    }
  }
  return $points
}

# Count the markers of a router report; a missing report is a failure, not a zero
proc route_report_markers {file} {
  if {![file exists $file]} { error "route steps: the router wrote no marker report $file" }
  set markers 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $channel
  return $markers
}

# Run the checking pass and the schedule's passes up to last_pass (the router's
# numbering, 3 to 64), writing the routes into the database; gives the markers
# left. Should the checking pass stop with DRT-1231, the named pin's net loses its
# wires too and the router starts again, up to route_step_retries times.
set route_step_retries 3
proc route_in_steps {drc_report last_pass report} {
  global route_step_check route_step_schedule route_step_retries route_release_classes
  set modes {DRC 0 ALL 1 NEARDRC 2 INCR 3}
  route_release_sliver_nets $report
  for {set attempt 0} {1} {incr attempt} {
    set start [clock seconds]
    detailed_route_full -single_step_dr -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
    lassign $route_step_check size offset maze drc marker fixed decay mode follow
    set ::route_step_output ""
    if {![catch {tee -variable ::route_step_output [list drt::step_dr $size $offset $maze $drc $marker $fixed $decay [dict get $modes $mode] $follow]} message]} break
    if {$attempt >= $route_step_retries || ![string match *DRT-1231* $message] ||
        ![regexp {DRT-1231\] Pin (\S+) does not have access point} $::route_step_output -> pin_name]} {
      error $message
    }
    # The router prints the name with its hierarchy and brackets escaped
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set term_name [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "route steps: DRT-1231 on $pin_name, whose cell is not found" }
    set net [[$inst findITerm $term_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend route_release_classes "[[$inst getMaster] getName]/$term_name"
    report_line $report "route steps: DRT-1231 on $pin_name; wires of [$net getName] and of every cut [lindex $route_release_classes end] pin taken up, start again"
    route_release_sliver_nets $report
  }
  set markers [detailed_route_num_drvs]
  report_line $report [format "route steps: checking pass %d violations, %.1f min" $markers [expr {([clock seconds] - $start) / 60.0}]]
  set pass 3
  foreach row $route_step_schedule {
    if {$markers == 0 || $pass > $last_pass} break
    set begin [clock seconds]
    lassign $row size offset maze drc marker fixed decay mode
    drt::step_dr $size $offset $maze $drc $marker $fixed $decay [dict get $modes $mode] 0
    set markers [detailed_route_num_drvs]
    report_line $report [format "route steps: pass %d (%s) %d violations, %.1f min" $pass $mode $markers [expr {([clock seconds] - $begin) / 60.0}]]
    incr pass
  }
  drt::step_end
  set counted [route_report_markers $drc_report]
  if {$counted != $markers} {
    error "route steps: the router counted $markers violations and its report $counted"
  }
  report_line $report [format "route steps: %d violations after pass %d, %.1f min in all" $markers [expr {$pass - 1}] [expr {([clock seconds] - $start) / 60.0}]]
  return $markers
}

# The stage's call of detailed_route runs the passes above: its -output_drc names
# the marker report and its -droute_end_iter the last pass (64 where not given)
if {![llength [info commands detailed_route_full]]} { rename detailed_route detailed_route_full }
proc detailed_route {args} {
  set drc_report ""
  set last_pass 64
  foreach {key value} $args {
    switch -- $key {
      -output_drc { set drc_report $value }
      -droute_end_iter { set last_pass $value }
      -drc_report_iter_step - -verbose {}
      default { error "route steps: detailed_route $key is not taken here" }
    }
  }
  if {$drc_report eq ""} { error "route steps: detailed_route needs -output_drc" }
  route_in_steps $drc_report $last_pass $::report
}
