# Top routing settings

# Keep a share of each layer's tracks free for detailed routing
# M2 carries the cells' own wiring. With only 15% of M3 and 10% of M4 kept free
# the global route ended without overflow, but the detailed router's markers
# lay on M2 to M4 where the guides filled 85 to 90% of the M4 tracks.
set layer_adjustments {M2 0.45 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.05}

# ASAP7 has no antenna rules
set antenna_iterations 0

# Bound the routers' run time
# At this size each congestion pass of the global router takes about a minute and
# each pass of the detailed router much longer, so the passes are capped, and a
# database that still has overflow or violations is written and reported. A trial
# on the placed top came down to 202 overflowing tracks after ten passes.
set route_congestion_iterations 30
set route_allow_congestion 1
set route_end_iteration 6

# Repair setup at global route at the slow corner alone
# With both corners loaded the divided clocks take the slow corner's delay up to
# the divider at the fast corner too, and hold reads about 100 ps worse than with
# the fast corner alone. This stage therefore times SS alone and leaves hold to the
# tree stage, which repairs it at FF alone (flow/rgr_top/cts.tcl), and to the ECO.
# Its incremental route keeps what congestion the repair leaves, as the first route
# does: without that it stopped (GRT-0116) after a repair that had taken setup at
# SS from -284.1 ps to -40.2 ps.
set groute_corners {SS}
set groute_hold_reason "this stage times the slow corner alone; hold is repaired at the tree stage with the fast corner alone and in the ECO"

# Route the clock nets globally on their own, and keep those routes
# The global router gives clock nets no priority. In the fourth pass the top's
# routed clock nets came out 89,013 um long against 58,948 um of their pins'
# half-perimeters, some four times their span, detoured by the signals around the
# banks and along the partitions' north edges (flow/probes/clock_wires.py), and
# their registers' arrivals at FF grew by up to 356 ps over the placement
# estimate that the tree was balanced and hold repaired on: hold at FF fell from
# -23.1 ps after the tree stage to -336.9 ps. The router routes a chosen set of
# nets, but its incremental pass cannot take the signal nets around routes made
# that way (it stops with a segmentation fault), so the stage routes the clock
# nets alone, then every net, and gives the clock nets back their own routes;
# the detailed router then takes the signal nets around them.
set clock_route_first 1

# Replace each listed net's guides above M1 with boxes around its segments in a
# file of write_global_route_segments, as the global router draws its own: each
# segment covers its gcells, half a gcell round its ends, on each layer it
# touches. The M1 guides at the pins stay.
proc clock_guides_from_segments {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set xs [[$block getGCellGrid] getGridX]
  set half [expr {([lindex $xs 1] - [lindex $xs 0]) / 2}]
  set die [$block getDieArea]
  set net ""
  set nets 0
  set guides 0
  set fin [open $file]
  while {[gets $fin line] >= 0} {
    if {$line in {( )} || $line eq ""} continue
    if {[llength $line] == 1} {
      set net [$block findNet $line]
      if {$net eq "NULL" || $net eq ""} { error "clock_guides_from_segments: no net $line" }
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "M1"} { odb::dbGuide_destroy $guide }
      }
      incr nets
      continue
    }
    lassign $line x0 y0 l0 x1 y1 l1
    set box [odb::Rect]
    $box init [expr {max([$die xMin], min($x0, $x1) - $half)}] [expr {max([$die yMin], min($y0, $y1) - $half)}] \
      [expr {min([$die xMax], max($x0, $x1) + $half)}] [expr {min([$die yMax], max($y0, $y1) + $half)}]
    foreach name [lsort -unique [list $l0 $l1]] {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer $box 0
      incr guides
    }
  }
  close $fin
  puts "Global route: $guides guides written for $nets clock nets"
}

if {$clock_route_first && ![llength [info commands global_route_together]]} {
  rename global_route global_route_together
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      return [global_route_together {*}$args]
    }
    set block [ord::get_db_block]
    set clock_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
    }
    set folder $::level_dir/groute_clock_first
    file mkdir $folder
    # The clock nets alone, passed as database objects: set_nets_to_route looks
    # names up as patterns and misses escaped hierarchical names
    foreach net $clock_nets { grt::add_net_to_route $net }
    puts "Global route: [llength $clock_nets] clock nets alone"
    global_route_together {*}[lsearch -all -inline -not -exact $args -verbose]
    write_global_route_segments $folder/clock.segments
    # Then every other net, with the arguments given
    # In the fifth pass 34 nets that the tree stage left as signal nets (the
    # SRAMs' clock taps and delay chains, and the nets into the partitions' clock
    # pins) became clock nets during the first pass, so they were on neither list:
    # they had no guides, the detailed router left them open, and sign-off's lvs
    # found them. Every net that the first pass did not take is routed here.
    set first [dict create]
    foreach net $clock_nets { dict set first $net 1 }
    set others 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [dict exists $first $net]} continue
      grt::add_net_to_route $net
      incr others
    }
    puts "Global route: every other net ($others nets)"
    global_route_together {*}$args
    write_global_route_segments $folder/all.segments
    # Each clock net's routes from the first pass replace its routes from the second
    set clocks [dict create]
    set name ""
    set fin [open $folder/clock.segments]
    while {[gets $fin line] >= 0} {
      if {[llength $line] == 1 && $line ni {( )}} { set name $line }
      dict lappend clocks $name $line
    }
    close $fin
    set fin [open $folder/all.segments]
    set fout [open $folder/merged.segments w]
    set skip 0
    set replaced 0
    while {[gets $fin line] >= 0} {
      if {[llength $line] == 1 && $line ni {( )}} {
        set skip [dict exists $clocks $line]
        if {$skip} { puts $fout [join [dict get $clocks $line] "\n"]; incr replaced }
      }
      if {!$skip} { puts $fout $line }
    }
    close $fin
    close $fout
    puts "Global route: $replaced of [dict size $clocks] clock nets take their own routes"
    # The merged routes serve the parasitic estimate; the detailed router reads
    # the guides from the database, which reading routes does not rewrite
    read_global_route_segments $folder/merged.segments
    clock_guides_from_segments $folder/clock.segments
    # Every net with two pins or more has guides, or the detailed router leaves it open
    set unguided [nets_without_guides]
    if {[llength $unguided]} {
      error "global route: [llength $unguided] nets have no guides, [join [lmap net [lrange $unguided 0 4] {$net getName}] {, }]"
    }
  }
}

# Nets with two pins or more and no guides, supplies aside
proc nets_without_guides {} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { lappend unguided $net }
  }
  return $unguided
}

# Fill the empty rows with decap cells before the detailed route
# The top is about a quarter used, and in the fifth pass its empty rows took
# 4,011,318 fillers of one and two sites, 97% of the 4,152,501 instances that
# sign-off reads before its layout checks; its process held 19 to 34 GB on them.
# The kit's decap cells are up to 22 sites wide, so the same rows take far fewer
# instances, and they add decoupling between the rails. They carry M1 shapes of
# their own, so they go in before the detailed route, which then routes around
# them (flow/scripts/fillers.tcl, fill_before_route).
set decap_fill 1
