# Top clock tree settings

# Build the trees from SLVT buffers
# The trunks cross a die of about 700 um and the gated staging lines add a
# clock gate and three levels below it, so the faster flavor is worth its few
# thousand cells against the SLVT budget. Repeaters stand every 100 um instead
# of the tree builder's shorter default.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_args {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 100 -repair_clock_nets}

# Balance clk_core, clk_half and clk_port at the top's registers (ps)
# The tree stage's own loop can only delay a whole clock at its source, and the
# source of clk_core also clocks the divider, so the top balances in
# after_clock_tree and leaves that loop nothing to do.
set balanced_clocks {}
set top_balanced_clocks {clk_core clk_half clk_port}
set balance_buffer BUFx2_ASAP7_75t_SL
set balance_tolerance 16

# Clock-path cells of the divider, moved to the clk_core root after the tree
# is built. The tree builder places the clock muxes at their sinks' centre.
set divider_cells {
  u_clock_div/u_half_count/u_flop u_clock_div/u_half_buffer/u_buffer
  u_clock_div/u_port_count/u_flop u_clock_div/u_port_buffer/u_buffer
}
set divider_inverter INVx4_ASAP7_75t_SL
set counter_logic_buffer BUFx2_ASAP7_75t_SL
set input_clock_buffer BUFx16f_ASAP7_75t_SL

# The divider's counter flops run at the clk_core root
# They launch the divided clocks, so their clock is the divided clocks' root. The
# other divider flops (reference, sync_seen, held and pause) stay on the tree:
# at the root, held and pause launched about 380 ps ahead of the 417 flops that
# they feed, which failed hold by up to 301 ps at FF on the tree stage's database
# and asked for more hold buffers than the repair's cap allows. The counter flops
# drive the clock path and the scan chain alone; the count's copy on the tree
# feeds the logic (rgr_clock_div).
set divider_flops {
  u_clock_div/u_half_count/u_flop u_clock_div/u_port_count/u_flop
}
set core_root_cell u_clock_div/u_core_mux/u_mux

# Cells on every clock's root path, in the fast flavor
# The root mux (AO22x2, RVT) took 78 to 90 ps at SS and the counter flops' clock to
# output 111 ps, ahead of every top and partition flop, and the divided clocks'
# extra root delay is what clk_core is later delayed by to balance them.
set root_path_masters {
  u_clock_div/u_core_mux/u_mux AO22x2_ASAP7_75t_SL
  u_clock_div/u_half_mux/u_mux AO22x2_ASAP7_75t_SL
  u_clock_div/u_port_mux/u_mux AO22x2_ASAP7_75t_SL
  u_clock_div/u_half_buffer/u_buffer BUFx4_ASAP7_75t_SL
  u_clock_div/u_port_buffer/u_buffer BUFx4_ASAP7_75t_SL
  u_clock_div/u_half_count/u_flop SDFHx2_ASAP7_75t_SL
  u_clock_div/u_port_count/u_flop SDFHx2_ASAP7_75t_SL
}

# Tree levels between an SRAM's clock pin and the registers' leaf buffers
# One level up was meant to clock each SRAM a buffer ahead of its flops for its
# 50 ps input hold; with the nearest leaf often 40 um away the SRAMs still
# arrive later than the flops around them.
set sram_clock_level 1
# Each SRAM gets its own buffer beside that leaf
# A bank's clock pin sits at the top of its spine-side edge, 50 to 136 um from the
# nearest leaf, and five banks hung straight on one leaf net made its flops
# 400 ps late.
set sram_clock_buffer BUFx16f_ASAP7_75t_SL

# Then each SRAM's clock is tuned to the registers' mean arrival less a lead
# Hung one level above the nearest leaf, the tree stage's SRAMs arrived from 445
# to 702 ps at SS against the registers' mean of 517 ps, since a bank's pin stands
# up to 136 um from that leaf. A late SRAM has its buffer moved one tree level up
# at a time; an early one gets delay buffers ahead of its pin. The lead gives the
# SRAMs' 50 ps input hold from the registers that write them.
set sram_clock_lead 30
set sram_clock_tolerance 12
set sram_delay_buffer BUFx4_ASAP7_75t_SL

# Partition clock pins, hung on the divided clocks' trees after they are built
# The partitions' views carry their own tree's insertion delay, which the tree
# builder would balance against the top's flops by delaying those. Each pin
# gets its own buffer, one level above the leaves next to it.
set partition_clock_pins {clk_half clk_port}
set partition_clock_level 1
set partition_clock_buffer BUFx16f_ASAP7_75t_SL

# Then each partition's clk_half and clk_port pins are brought within this many
# ps of each other
# The partition times its crossings between clk_half and clk_port as if both pins
# saw their edges at the same time, and holds them with about 10 ps to spare at FF
# on its own. Hung on two different trees, the pins of one partition can arrive
# tens of ps apart: flat timing across the hierarchy on the fifth pass's routed
# top read hold at FF of -49.5 ps on 2,430 clk_port endpoints inside the
# partitions, which the partition's timing view cannot show. On a tree stage's
# database with the partition's early views the pairs stood 0.7 to 62.2 ps apart
# at SS (placement estimate; u_port1 worst). A delay buffer goes ahead of the
# earlier pin until the two meet. One buffer moves a pin by about 15 ps, so a
# tolerance under half of that has the tuning add buffers to each pin in turn, as
# a trial at 6 ps did on u_port2.
set partition_clock_tolerance 8
set partition_delay_buffer BUFx2_ASAP7_75t_SL

# Repair setup with the slow and fast corners loaded together, and hold with the
# fast corner alone
# With both loaded, the divided clocks took the slow corner's delay up to the
# divider at the fast corner too, about 100 ps late: the tree stage's worst hold
# read -412.5 ps in such a session against -321.7 ps with the fast corner alone,
# and the repair added 33,527 buffers in function mode.
set repair_corners {SS FF}
set hold_corners {FF}
set hold_margin 10

# Stitch the top's chains again after the tree, latest-clocked flops first, in
# bins of this many ps, as the partition does; stitched by place, shift hold
# still missed by 466.5 ps at SS after 7,268 hold buffers, when the repair
# stopped at its cap.
set scan_order_bin 10

# Cap the hold buffers at 15% of the cells
# At a cap of 5% the function repair stopped after 5,648 buffers with hold at FF
# still -204.9 ps on clk_core and -119.8 ps on the notice lanes into clk_port's
# falling-edge registers (about 700 endpoints). At 10% it stopped at the cap
# after 11,348 buffers on the routed partition's views, with the notice lanes
# into the end partitions still at -107.0 ps.
set repair_hold_args {-max_buffer_percent 15}

# Keep the buffers placed when the cap is reached, where repair_timing stops
# with RSZ-0060
if {![llength [info commands repair_timing_uncapped]]} {
  rename repair_timing repair_timing_uncapped
  proc repair_timing {args} {
    if {[catch {repair_timing_uncapped {*}$args} message]} {
      if {![string match *RSZ-0060* $message]} { error $message }
      puts "Hold repair stopped at its buffer cap"
    }
  }
}
# Allow the kit's LVT delay cells for hold alone, not the RVT ones
# Hold repair takes its buffers from the least leaky flavor alone (RVT here), so
# the LVT delay cells are never used and every hold buffer is a BUFx2 of RVT (26,674
# at global route in the ninth pass, 20 to 290 in each of the densest 10 um bins).
# With the RVT delay cells allowed, as in the partition, the tree stage took 7,485
# and 7,582 hold cells against 13,595 and 13,079, but the top repairs hold with the
# fast corner alone, which does not see setup at SS: the delay cells went onto
# paths with little setup margin there, and setup at SS at global route fell to
# -645.7 ps (clk_core) and -689.8 ps (clk_half), against -271.6 and -81.3 ps with
# buffers; the worst path, u_deliver0/head[0] into a bank's command flop (-662.2 ps
# with SS alone loaded), passed six HB4 cells of 98 to 150 ps each at SS.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Find an instance by its name in the netlist
proc top_instance {name} {
  return [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
}

proc before_clock_tree {} {
  global block sram_masters sram_clock_pins divider_cells divider_flops core_root_cell

  # Drop the placement's latency estimates, which the built tree replaces
  unset_clock_latency -source [all_clocks]
  foreach {pattern latency} $::pin_latency_estimate {
    unset_clock_latency [get_pins $pattern]
  }

  # Detach the SRAMs' clock pins
  # The tree builder would put them on a macro tree of their own, clocked well
  # before the flops; they are hung on the register tree afterwards.
  set sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
  puts "Detached [llength $sram_clock_pins] SRAM clock pins"

  # Detach the partitions' clock pins
  set ::partition_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} continue
    foreach pin $::partition_clock_pins {
      set iterm [$inst findITerm $pin]
      lappend ::partition_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $::partition_pins] partition clock pins"

  # Put the root path's cells in the fast flavor
  foreach {name master} $::root_path_masters {
    [top_instance $name] swapMaster [[ord::get_db] findMaster $master]
  }

  # Take the divider flops out of the clk_core tree, to clock them at its root
  foreach name $divider_flops {
    [[top_instance $name] findITerm CLK] disconnect
  }
}

# Output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Buffers of the ungated tree below a net, each with its parent net
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        # Skip the tree builder's dummy loads, whose outputs are open
        set output [output_net $inst]
        if {$output eq "NULL"} continue
        lappend found [list $inst $net]
        lappend next $output
      }
    }
    set nets $next
  }
  return $found
}

# Mean arrival of each balanced clock at the top's registers
proc clock_means {} {
  global top_balanced_clocks
  estimate_parasitics -placement
  set means {}
  foreach clock $top_balanced_clocks {
    dict set means $clock [mean_clock_arrival $clock]
  }
  return $means
}

# Connect clock pins to the tree below a root net, each near its own pin
# Each pin takes the parent net of its nearest leaf buffer, going up as many
# levels as asked for, through a buffer of its own where one is named.
proc hang_on_tree {iterms root_net level buffer} {
  set pairs [tree_buffers $root_net]
  set parents [dict create]
  foreach pair $pairs {
    lassign $pair inst net
    dict set parents $inst $net
  }
  set leaves {}
  foreach pair $pairs {
    lassign $pair inst net
    set leaf 1
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $parents [$iterm getInst]]} { set leaf 0 }
    }
    if {$leaf} { lappend leaves $inst }
  }
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set net [output_net $nearest]
    set driver $nearest
    for {set step 0} {$step < $level && [dict exists $parents $driver]} {incr step} {
      set net [dict get $parents $driver]
      set upper [$net getFirstOutput]
      if {$upper eq "NULL" || ![dict exists $parents [$upper getInst]]} break
      set driver [$upper getInst]
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$buffer eq ""} {
      $iterm connect $net
    } else {
      set block [$net getBlock]
      set base [string map {\\ {} / _ [ _ ] _} $name]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${base}_buffer]
      set output [odb::dbNet_create $block ${base}_net]
      # Stand beside the leaf, so that the buffer and not the tree drives the long wire
      lassign [$nearest getLocation] leaf_x leaf_y
      $inst setLocation $leaf_x [expr {$leaf_y + 270}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $iterm connect $output
    }
    puts [format "Clocked %s from %s, %.1f um from the nearest leaf buffer" $name [$net getName] [expr {$best / 1000.0}]]
  }
}

proc after_clock_tree {} {
  global block sram_clock_pins sram_clock_level divider_flops core_root_cell
  global balance_buffer balance_tolerance partition_pins partition_clock_level partition_clock_buffer
  global root_buffer sram_clock_buffer

  # Buffer clk_core at its pin, since the root mux stands at the tree's centre
  set pin_box [[$block findBTerm clk_core] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set pin_y [expr {[$pin_box yMin] / 1000.0 - 2.0}]
  insert_buffer -net clk_core -buffer_cell $::input_clock_buffer -location [list $pin_x $pin_y] \
    -buffer_name clk_core_input -net_name clk_core_buffered

  # Clock the divider flops from the root net, next to the root mux
  set root [top_instance $core_root_cell]
  set root_net [output_net $root]
  foreach name $divider_flops {
    [[top_instance $name] findITerm CLK] connect $root_net
  }
  set moved [lmap name $::divider_cells {top_instance $name}]
  # Keep the repairs off the divided clocks' path from the counter to its buffer
  # Hold buffers placed on that path once delayed clk_half by about 700 ps. An
  # inverter that synthesis may put between a counter flop and its clock buffer
  # moves with them and is sized up, since it drives the divided clock.
  foreach name {u_clock_div/u_half_buffer/u_buffer u_clock_div/u_port_buffer/u_buffer} {
    set buffer [top_instance $name]
    set input [[$buffer findITerm A] getNet]
    set counter_net $input
    set driver [[$input getFirstOutput] getInst]
    if {[string match INV* [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $::divider_inverter]
      lappend moved $driver
      $driver setDoNotTouch 1
      set counter_net [[$driver findITerm A] getNet]
    }
    # Any logic load of the counter hangs on a buffer of its own, off the held
    # net, and the scan chain continues from that buffer. The counter's copy on
    # the tree feeds the logic (rgr_clock_div), so the buffer normally carries
    # the scan chain alone.
    set counter [[$counter_net getFirstOutput] getInst]
    set logic_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::counter_logic_buffer] [$counter getName]_logic_buffer]
    set logic_net [odb::dbNet_create $block [$counter getName]_logic]
    foreach iterm [$counter_net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer || [$iterm getInst] eq $driver} continue
      $iterm disconnect
      $iterm connect $logic_net
    }
    [$logic_buffer findITerm A] connect $counter_net
    [$logic_buffer findITerm Y] connect $logic_net
    $logic_buffer setPlacementStatus PLACED
    lappend moved $logic_buffer
    foreach object [list $counter_net $input] {
      $object setDoNotTouch 1
    }
  }
  lassign [$root getLocation] x y
  set offset 1000
  foreach inst $moved {
    $inst setLocation [expr {$x + $offset}] [expr {$y + 270}]
    incr offset 1000
  }

  # Drive the root net from a strong buffer beside the root mux
  # The mux alone gave the divider flops and the tree a 164 ps slew, which
  # slowed the divided clocks by about 80 ps and clk_core, balanced to them,
  # by as much again.
  insert_buffer -net [$root_net getName] -buffer_cell $::input_clock_buffer \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 0.54}]] \
    -buffer_name clk_core_root_buffer -net_name clk_core_root
  # Find the buffer by its name's stem, since insert_buffer appends a number
  foreach inst [$block getInsts] {
    if {[string match clk_core_root_buffer* [$inst getName]]} { set root_buffer $inst }
  }
  set root_net [output_net $root_buffer]

  # Hang the SRAMs on the register tree and the partitions on the divided trees
  hang_on_tree $sram_clock_pins $root_net $sram_clock_level $sram_clock_buffer
  foreach clock {clk_half clk_port} {
    set iterms [lmap pair $partition_pins {expr {[lindex $pair 1] eq $clock ? [lindex $pair 0] : [continue]}}]
    hang_on_tree $iterms [$block findNet $clock] $partition_clock_level $partition_clock_buffer
  }

  # Balance the clocks at the top's registers
  # An early clk_core tree is delayed between the root net and the tree, below
  # the divider flops; an early divided clock is delayed at its generated source.
  set_propagated_clock [all_clocks]
  set root_pin [get_pins [$root_buffer getName]/Y]
  set divider_pins [lmap name $divider_flops {string cat $name /CLK}]
  for {set step 0} {$step < 40} {incr step} {
    set ranked [lsort -real -stride 2 -index 1 [clock_means]]
    lassign $ranked early_clock early
    set late [lindex $ranked end]
    puts [format "Balance: %s at %.1f ps, latest at %.1f ps" $early_clock $early $late]
    if {$late - $early <= $balance_tolerance} break
    if {$early_clock eq "clk_core"} {
      set loads {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == input"] {
        if {[get_full_name $pin] ni $divider_pins} { lappend loads $pin }
      }
      insert_buffer -load_pins $loads -buffer_cell $balance_buffer \
        -buffer_name clk_core_balance_$step -net_name clk_core_balance_$step
    } else {
      set source [lindex [get_property [get_clocks $early_clock] sources] 0]
      insert_buffer -net [get_nets -of_objects $source] -buffer_cell $balance_buffer \
        -buffer_name ${early_clock}_balance_$step -net_name ${early_clock}_balance_$step
    }
  }

  tune_sram_clocks
  tune_partition_clocks
}

# Clock arrival at a pin, rising edge, in ps at the session's corner
proc pin_arrival {pin} {
  # Arrivals are read from the search, which a worst-slack query brings up to date
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[lindex [dict get $times clk_core] 1] * 1e12}]
}

# Move each SRAM's clock toward the registers' mean arrival less the lead
proc tune_sram_clocks {} {
  global block sram_clock_pins sram_clock_lead sram_clock_tolerance sram_delay_buffer
  set target [expr {[dict get [clock_means] clk_core] - $sram_clock_lead}]
  set pending {}
  set iterms {}
  foreach iterm $sram_clock_pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pending $pin
    dict set iterms $pin $iterm
  }
  for {set round 0} {$round < 16 && [llength $pending]} {incr round} {
    # Read every arrival before this round's edits, which leave the parasitics
    # stale until the next estimate
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $pending { dict set arrivals $pin [pin_arrival $pin] }
    set next {}
    foreach pin $pending {
      set arrival [dict get $arrivals $pin]
      set iterm [dict get $iterms $pin]
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {$arrival > $target + $sram_clock_tolerance} {
        # Late: feed the SRAM's first buffer from one tree level higher
        set first $driver
        while {[string match *sram_delay* [$first getName]]} {
          set first [[[[$first findITerm A] getNet] getFirstOutput] getInst]
        }
        set tap_net [[$first findITerm A] getNet]
        set tap_driver [[$tap_net getFirstOutput] getInst]
        set upper_net [[$tap_driver findITerm A] getNet]
        if {![string match BUF* [[$tap_driver getMaster] getName]] || [string match clk_core_* [$tap_driver getName]]} {
          puts [format "SRAM clock %s: %.1f ps, target %.1f ps, no higher tap" $pin $arrival $target]
          continue
        }
        [$first findITerm A] disconnect
        [$first findITerm A] connect $upper_net
        puts [format "SRAM clock %s: %.1f ps, target %.1f ps, tap moved up to %s" $pin $arrival $target [$upper_net getName]]
        lappend next $pin
      } elseif {$arrival < $target - $sram_clock_tolerance} {
        # Early: add a delay buffer beside the SRAM's pin, in odb, since the
        # parasitics stay stale until the round's end
        set base [string map {\\ {} / _ [ _ ] _} $pin]
        set net [$iterm getNet]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $sram_delay_buffer] ${base}_sram_delay_$round]
        # The net's name differs from the buffer's, which Verilator requires
        set output [odb::dbNet_create $block ${base}_sram_delay_net_$round]
        lassign [$iterm getAvgXY] found x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $iterm disconnect
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $iterm connect $output
        puts [format "SRAM clock %s: %.1f ps, target %.1f ps, delay buffer added" $pin $arrival $target]
        lappend next $pin
      } else {
        puts [format "SRAM clock %s: %.1f ps, target %.1f ps, tuned" $pin $arrival $target]
      }
    }
    set pending $next
  }
  estimate_parasitics -placement
  foreach iterm $sram_clock_pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "SRAM clock %s: final %.1f ps, target %.1f ps" $pin [pin_arrival $pin] $target]
  }
}

# Arrival of one clock's rising edge at a pin, in ps at the session's corner
proc clock_pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock]} { error "tune: no $clock arrival at $pin" }
  return [expr {[lindex [dict get $times $clock] 1] * 1e12}]
}

# Delay the earlier of each partition's two clock pins until they meet
proc tune_partition_clocks {} {
  global block partition_clock_tolerance partition_delay_buffer
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rgr_port"} { lappend pending $inst }
  }
  if {![llength $pending]} { error "tune: no partition found" }
  set added 0
  for {set round 0} {$round < 12 && [llength $pending]} {incr round} {
    # Read every arrival before this round's edits, which leave the parasitics
    # stale until the next estimate
    estimate_parasitics -placement
    set arrivals {}
    foreach inst $pending {
      set name [$inst getName]
      dict set arrivals $name [list [clock_pin_arrival $name/clk_half clk_half] [clock_pin_arrival $name/clk_port clk_port]]
    }
    set next {}
    foreach inst $pending {
      set name [$inst getName]
      lassign [dict get $arrivals $name] half port
      if {abs($half - $port) <= $partition_clock_tolerance} {
        puts [format "Partition clocks %s: clk_half %.1f ps, clk_port %.1f ps, tuned" $name $half $port]
        continue
      }
      # Delay the earlier pin by a buffer beside it, in odb, since the
      # parasitics stay stale until the round's end; the tree stage legalizes it
      set pin [expr {$half < $port ? "clk_half" : "clk_port"}]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_delay_buffer] ${name}_${pin}_delay_$round]
      # The net's name differs from the buffer's, which Verilator requires
      set output [odb::dbNet_create $block ${name}_${pin}_delay_net_$round]
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      incr added
      puts [format "Partition clocks %s: clk_half %.1f ps, clk_port %.1f ps, delay buffer added at %s" $name $half $port $pin]
      lappend next $inst
    }
    set pending $next
  }
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgr_port"} continue
    set name [$inst getName]
    puts [format "Partition clocks %s: final clk_half %.1f ps, clk_port %.1f ps" $name \
      [clock_pin_arrival $name/clk_half clk_half] [clock_pin_arrival $name/clk_port clk_port]]
  }
  puts "Partition clock delay buffers: $added"
}
