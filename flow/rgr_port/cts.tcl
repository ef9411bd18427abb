# Partition clock tree settings

# Build both trees from LVT buffers, the flops' flavor
# Roots and inner levels take BUFx8. With BUFx16f there (the tree builder's
# default for inner levels is the root buffer), the 128 window entries' grant
# gates, about 17 registers each, got three BUFx16f apiece; the tree put 1,081
# BUFx16f in the partition, about 300 of them beside the clock gates, which sit
# together at about (20-40, 100-130) um, and took that area from about 58% before
# the tree to 92-104% in 5 um bins. The router's pass 1 left about 4,000 of its
# 9,556 violations there.
# No non-default rule on the clock nets (-apply_ndr none): the builder gave its
# double spacing to 560 nets, the roots of every gated tree among them; 272 of
# them have their driver in the window's clock-gate area (256 are the grant gates'
# roots), and where clock nets made 40% of the nets named by the router's
# markers after pass 1, with the smaller buffers.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx8_ASAP7_75t_L
set cts_args {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -tree_buf BUFx8_ASAP7_75t_L -apply_ndr none -repair_clock_nets}

# Balance clk_half to clk_port at their registers' mean arrival (ps)
# Paths between the two clocks then carry no built-in hold offset.
set balanced_clocks {clk_half clk_port}
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10

# Repair setup and hold with the slow and fast corners loaded together
set repair_corners {SS FF}
set hold_margin 10
set repair_hold_args {}

# Shift hops are short local wires between neighbouring flops, whose estimate
# differs little from extraction, so shift mode repairs with a 3 ps margin. At 10 ps
# nearly every hop of the 11,308 would need a buffer, and repair stops at its
# buffer limit (RSZ-0060).
set shift_hold_margin 3

# Allow the kit's delay cells for hold alone
# The stream inputs need about 370 ps of delay at FF each, which takes about
# ten delay cells or 25 buffers. Hold repair takes its buffers from the least
# leaky flavor alone (RVT here), so the LVT delay cells were never used: up to
# the eighth pass every one of the 5,949 hold buffers was a BUFx2 of RVT, 1,300 of
# them in the 400 um2 beside the stream pins at 86-99% density. With the RVT delay
# cells allowed, function mode takes 852 hold cells where it took 2,766, at the
# same slack after the tree.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Stitch the chains again after the tree, latest-clocked flops first, in bins of
# this many ps, so that shift hops need few hold buffers
set scan_order_bin 10

# A level may also define the procedures before_clock_tree and after_clock_tree,
# which the tree stage calls around clock_tree_synthesis.

# Split the leaf nets whose register clock pins see more than this slew (ps at SS,
# placement estimate), in as many rounds as set here
# Sign-off limits clock slew at the registers to 60 ps at TT, which the tree builder
# does not know. A larger driver takes off only 5 to 8 ps, since the wire dominates,
# so the far half of such a leaf's sinks moves to a copy of its buffer on the same
# parent net, which keeps the level and the insertion delay, and each of the two
# buffers then stands at the centre of its own sinks. The tenth pass cut each leaf
# once at 45 ps and left the original buffer where the tree builder put it: on its
# routed partition two such leaves, 10 sinks each over 21-23 x 53-59 um with the
# buffer at one end, read 62.3 and 61.4 ps at TT on the placement estimate and 90.0
# and 82.8 ps routed, the 20 pins that sign-off failed. Over that partition's 1,333
# leaf nets the routed slew was 1.09 times the estimate at the median and 1.25 at
# the ninetieth percentile (flow extraction, TT). Six rounds at 42 ps on this RTL's
# tree made it worse: 371, 655, 1,211, 1,135 and 95 nets over from round to round
# and 5,406 tree buffers, skew 125 ps on clk_port and 174.5 ps on clk_half, since
# every copy loads the same parent net and the leaves' slew then comes from their
# buffers' input; a half of 10 sinks read 49.0 ps in each of three rounds. So the
# partition splits once.
set leaf_split_slew 45
set leaf_split_rounds 1

# Worst register clock slew of a leaf net, and its input pins
proc leaf_net_slew {net} {
  set sinks {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} continue
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return [list $worst $sinks]
}

# Mean location of a list of {iterm x y} points
proc points_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Cut a leaf's sinks ({object x y} each) in two, along x or y, where the two
# groups' spread (squared distances from their centres) is least, so that an
# outlying sink goes alone instead of with the far half. Returns {kept moved}.
proc leaf_cut {points} {
  set count [llength $points]
  set best {}
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $points]
    # prefix sums of x, y and their squares
    set sums [list {0 0 0 0}]
    foreach point $sorted {
      lassign [lindex $sums end] sx sy sxx syy
      set x [expr {double([lindex $point 1])}]
      set y [expr {double([lindex $point 2])}]
      lappend sums [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sxx + $x * $x}] [expr {$syy + $y * $y}]]
    }
    lassign [lindex $sums end] tx ty txx tyy
    for {set cut 1} {$cut < $count} {incr cut} {
      lassign [lindex $sums $cut] sx sy sxx syy
      set rest [expr {$count - $cut}]
      set spread [expr {($sxx - $sx * $sx / $cut) + ($syy - $sy * $sy / $cut) \
        + ($txx - $sxx - ($tx - $sx) ** 2 / $rest) + ($tyy - $syy - ($ty - $sy) ** 2 / $rest)}]
      if {![llength $best] || $spread < [lindex $best 0]} {
        set best [list $spread [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
      }
    }
  }
  return [lrange $best 1 2]
}

# Split one leaf net: the sinks that leaf_cut moves go to a copy of its buffer on
# the same parent net, and each of the two buffers stands at the centre of its own
# sinks (legalization follows); suffix names the copy and its net. Returns the
# number of sinks moved.
proc split_leaf_net {net sinks suffix} {
  global block
  set points [lmap iterm $sinks {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
  lassign [leaf_cut $points] kept moved

  set driver [[$net getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_$suffix"]
  set output [odb::dbNet_create $block "[$net getName]_$suffix"]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach point $moved {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $output
  }
  $copy setLocation {*}[points_centre $moved]
  $copy setPlacementStatus PLACED
  $driver setLocation {*}[points_centre $kept]
  $driver setPlacementStatus PLACED
  return [llength $moved]
}

proc after_clock_tree {} {
  global block leaf_split_slew leaf_split_rounds
  set_propagated_clock [all_clocks]
  set total 0
  for {set round 1} {$round <= $leaf_split_rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [$block getNets] {
      if {![string match clknet* [$net getName]]} continue
      lassign [leaf_net_slew $net] worst sinks
      if {$worst > $leaf_split_slew && [llength $sinks] >= 2} { lappend over [list $net $worst $sinks] }
    }
    report_line cts.txt "leaf_split round $round over [llength $over]"
    if {![llength $over]} break
    foreach item $over {
      lassign $item net worst sinks
      incr total
      set moved [split_leaf_net $net $sinks split$total]
      puts [format "Leaf split: %s at %.1f ps, %d of %d sinks moved" [$net getName] $worst $moved [llength $sinks]]
    }
  }
  estimate_parasitics -placement
  set left 0
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} continue
    if {[lindex [leaf_net_slew $net] 0] > $leaf_split_slew} { incr left }
  }
  report_line cts.txt "leaf_split splits $total rounds [expr {min($round, $leaf_split_rounds)}] still_over $left"
}
