# Scan chains ordered by clock arrival

# Every shift hop from a flop to its neighbour is a hold check with almost no data
# delay, so a hop onto a later-clocked flop misses hold by the skew between the two.
# After the tree the chains are therefore stitched again from the latest-clocked
# flops to the earliest, in bins of scan_order_bin ps, and by place within a bin.
# Each hop then either stays inside one bin or moves to an earlier clock.

set block [ord::get_db_block]

# Mean clock arrival of every register, by instance name
set arrival {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set mean [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  dict set arrival [[$iterm getInst] getName] $mean
}

# Remove buffers whose output nets drive nothing, back to the first net that does
proc drop_dead_nets {nets} {
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} { lappend nets $input }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
}

# Release nets that the level holds from repair, such as the divider's clock path
# at the top, while their scan pins are rewired, and hold them again at the end
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}

# Free the scan inputs and the lockup latches' data inputs
set freed {}
set rising {}
set falling {}
set follower {}
set latches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match scan_lockup_* $name]} {
    set iterm [$inst findITerm D]
    lappend freed [$iterm getNet]
    $iterm disconnect
    dict set latches $name $inst
    continue
  }
  if {![string match SDF* $master]} continue
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend freed [$iterm getNet]
    $iterm disconnect
  }
  if {[string match *u_second $name]} {
    set first [$block findInst [regsub {u_second$} $name u_first]]
    if {$first ne "NULL" && [string match SDF* [[$first getMaster] getName]]} {
      dict set follower $first $inst
      continue
    }
  }
  if {![dict exists $arrival $name]} {
    puts "Error: scan flop $name has no clock arrival"
    exit 1
  }
  lassign [$inst getLocation] x y
  set entry [list $x $y [dict get $arrival $name] $inst]
  if {[string match SDFL* $master]} { lappend falling $entry } else { lappend rising $entry }
}

# Free the scan outputs: the port itself, or the input of its output buffer
set tails {}
foreach chain $scan_chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    lappend freed [$input getNet]
    $input disconnect
    dict set tails $chain $input
  } else {
    # Rename the port's old net, which now carries a hop inside the chain, since
    # write_verilog would write it as the port bit and short two drivers
    $port disconnect
    $net rename "scan_out_${chain}_hop"
    lappend freed $net
    dict set tails $chain $port
  }
}
drop_dead_nets $freed

# Order flops by arrival bin, latest first, then by place in alternating bands
proc arrival_order {entries bin} {
  if {![llength $entries]} { return {} }
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
  set band 4320
  set keyed {}
  foreach entry $entries {
    lassign $entry x y time inst
    set group [expr {int(($latest - $time) / $bin)}]
    set row [expr {int($y / $band)}]
    lappend keyed [list $group $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

proc split_runs {items count} {
  set runs {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    lappend runs [lrange $items [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  return $runs
}

proc stitch_flop {block member previous} {
  [$member findITerm SI] connect $previous
  set output [$member findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$member getName]_scan_out"]
    $output connect $net
  }

  # Take the chain on from the logic buffer of a flop whose output net is held
  # A divider counter's output is the divided clock's held path, where neither
  # the next scan input nor a hold buffer may hang.
  if {[lsearch -exact $::held_nets [$net getName]] < 0} { return $net }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set buffered [[$inst findITerm Y] getNet]
    if {$buffered ne "NULL" && [lsearch -exact $::held_nets [$buffered getName]] < 0} { return $buffered }
  }
  puts "Error: scan flop [$member getName] drives the held net [$net getName] with no buffer off it"
  exit 1
}

# Stitch each chain again, the lockup latch ahead of its falling-edge flops
set count [llength $scan_chains]
set rising_runs [split_runs [arrival_order $rising $scan_order_bin] $count]
set falling_runs [split_runs [arrival_order $falling $scan_order_bin] $count]
file delete $level_dir/reports/chains.txt
foreach chain $scan_chains falling_run $falling_runs rising_run $rising_runs {
  set half [expr {[llength $rising_run] / 2}]
  set order [lrange $rising_run 0 [expr {$half - 1}]]
  if {[llength $falling_run]} { lappend order latch {*}$falling_run }
  lappend order {*}[lrange $rising_run $half end]
  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  foreach inst $order {
    if {$inst eq "latch"} {
      # Move the latch beside its new first falling-edge flop, onto that flop's leaf
      set latch [dict get $latches scan_lockup_$chain]
      set first [lindex $falling_run 0]
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$first findITerm CLK] getNet]
      $latch setLocation {*}[$first getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      set previous [[$latch findITerm Q] getNet]
      continue
    }
    set previous [stitch_flop $block $inst $previous]
    incr length
    if {[dict exists $follower $inst]} {
      set previous [stitch_flop $block [dict get $follower $inst] $previous]
      incr length
    }
  }
  [dict get $tails $chain] connect $previous
  report_line chains.txt "chain $chain length $length falling [llength $falling_run] order arrival_bin_ps $scan_order_bin"
}

foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
