# Top ECO settings

# One corner a session: slew, capacitance, setup and hold at SS in function mode,
# then hold at FF in shift mode, then hold at FF in function mode
# With the slow and fast corners loaded together the divided clocks read about
# 100 ps late at the fast corner (flow/rgr_top/cts.tcl), so a hold repair beside
# the slow corner adds buffers for misses that one-corner timing does not show.
# The stage's last session runs in shift mode as the make rule gives it; the top
# turns it to function mode here, before the stage reads the mode, so that hold at
# FF in function mode, which the tree stage repaired on the placement estimate, is
# mended on the routed wires. Its report is reports/eco.func_last.txt.
set eco_session [expr {[info exists ::env(FLOW_ECO_LAST)] ? "last" : $::env(FLOW_MODE)}]
if {$eco_session eq "last"} { set ::env(FLOW_MODE) func }
set eco_modes {func shift}
# The function session also repairs hold at SS: after the global route stage's
# setup repair, hold at SS read -30.2 ps on clk_half (TNS -0.92 ns) and -25.5 ps on
# clk_port (reports/groute.txt of the fourteenth pass), which sessions at FF alone
# do not see, and sign-off judges hold at every corner.
switch $eco_session {
  func { set eco_corners {SS}; set eco_hold 1 }
  default { set eco_corners {FF}; set eco_hold 1 }
}
# The ECO's detailed routes run on the router's own schedule, to its default last
# pass (64): the cap that stops the route stage after pass 6 (flow/rgr_top/droute.tcl)
# is for the route stage alone, whose database the route repair stage continues.
unset -nocomplain route_end_iteration
# Buffers that the tree stage added for hold are buffers to the setup repair, which
# would remove them where they slow a path: keep them.
set eco_setup_args {-repair_tns 100 -max_passes 4 -skip_buffer_removal}
# Repair hold with 5 ps to spare on the routed wires (10 ps at the tree stage, on
# the placement estimate)
set hold_margin 5

# Delay the output ports that hold repair leaves short, in shift mode
# In shift mode every output is timed against the scan clock's mean arrival at the
# registers (about 340 ps at FF), and mgmt_ack and mgmt_rdata come from clk_mgmt's
# registers, whose short tree clocks them about 90 ps after the scan clock's port.
# The tree stage's hold repair left 34 of them at -109 to -138 ps at FF after six
# buffers each (reports/cts.txt: -131.0 ps; the global route database read
# -137.5 ps on mgmt_rdata[28]), and scan_out[19], which a clk_mgmt register drives,
# at -112 ps. Each such port gets delay cells ahead of it, one at a time, until it
# meets hold with the margin. In function mode these ports are timed against
# clk_mgmt with 5 ns of output delay in a 10 ns period, and scan_out is not timed.
set port_pad_cell HB4xp67_ASAP7_75t_L
set port_pad_limit 8
proc pad_output_hold {} {
  global hold_margin port_pad_cell port_pad_limit report
  set block [ord::get_db_block]
  set padded 0
  set ports 0
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set cells 0
    while {1} {
      set paths [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} break
      set slack [get_property [lindex $paths 0] slack]
      if {$slack >= $hold_margin} break
      if {$cells >= $port_pad_limit} {
        error "eco: $name still misses hold by [format %.1f $slack] ps after $cells delay cells"
      }
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      # The cell goes beside the port's driver, which the ports' buffers keep at the edge
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "eco: $name has no driving cell" }
      set location [$driver getLocation]
      set micron [$block getDbUnitsPerMicron]
      incr padded
      insert_buffer -buffer_cell $port_pad_cell -net [$net getName] \
        -location [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]] \
        -buffer_name eco_port_hold_$padded -net_name eco_port_hold_net_$padded
      incr cells
    }
    if {$cells} {
      incr ports
      report_line $report [format "port hold %s %d delay cells, slack %.1f ps" $name $cells $slack]
    }
  }
  report_line $report "port hold padded $ports ports with $padded delay cells"
}
rename repair_hold repair_hold_cells
proc repair_hold {} {
  repair_hold_cells
  if {$::mode eq "shift"} { pad_output_hold }
}

# Route again only the nets on new, resized or moved cells, as a checking pass and
# then the router's own schedule from its pass 3 on, one pass at a time
# (flow/rgr_top/route_steps.tcl)
# The router's full schedule on the routed top would first check every window of
# the die three times (passes 0 to 2, 33 to 19 minutes each on fourteen threads),
# in each of the stage's three detailed routes. Its checking passes stop with
# DRT-1231 on pins that reach a window by a sliver (the sixth pass's first trial of
# routing only the changed nets stopped two minutes in, on pins of untouched line
# registers of u_deliver1 and u_deliver3 and a held entry of u_alloc); the stepped
# route takes up those nets' wires first.
source $flow_dir/$level/route_steps.tcl

# Give the clock nets back their own guides if the ECO's global route rewrote them
# The clock nets' guides come from the global route stage's clock-only routes
# (clock_route_first in flow/rgr_top/route.tcl); a net that the ECO touches and
# the detailed router routes again would otherwise follow the shared routes.
proc eco_after_global_route {} {
  set file $::level_dir/groute_clock_first/clock.segments
  if {![file exists $file]} { error "eco: $file is missing" }
  clock_guides_from_segments $file
}
