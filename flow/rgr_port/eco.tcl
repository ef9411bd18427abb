# Partition ECO settings

# The stage runs with the defaults: it passes the routed database on unchanged
# when nothing fails at any loaded corner, and otherwise repairs and routes the
# changes again. Up to the ninth pass it was held, since the capped routes still
# carried the router's violations; with the clock nets on M4 to M6 the route
# ends clean in about a quarter of an hour, so an ECO's reroute costs little.

# Repair the scan enable's slew with scan_en free, with 35% of slew margin, and
# again after the hold repair
# Both modes hold scan_en by case analysis, so the resizer left its nets alone:
# after the ninth pass's clean route, 125 pins read over the 320 ps limit at SS,
# every one a scan enable (SE) pin of a clock gate or a flop, up to 442 ps, and the
# stage's repair_design added no buffer for them. In a trial on that database,
# repair_design with scan_en free and no margin left 63 of them, and with 20% of
# margin none (147 buffers); with scan_en held again no pin stayed over the limit.
# In the tenth pass, at 20% in both sessions, the func session took the routed
# partition from 552 slew pins to 57 and the shift session to 14, every one an SE
# pin of a window address gate on one net of 47 loads (67 fF, 36 fF of it wire)
# from a BUFx16f whose own input read 320.9 ps: the reroute after each repair made
# the buffered nets about 28% slower than the repair's estimate.
set eco_free_ports {scan_en}
set eco_design_args {-slew_margin 35}

# Space the slew repair's buffers for routes twice their straight length
# The resizer finds slew misses on the routed parasitics but spaces its buffers by
# the kit's wire resistance and capacitance along a net's Steiner tree, and judged
# most of them met: on the eleventh pass's second ECO session it found 141 nets
# over the limit less the margin and inserted 22 buffers, and 20 of the 25 pins
# that sign-off then found over 320 ps had read over it on that session's input
# too (wire10143/A at 385 ps before and 387 ps after). Their routes detour: the
# net into wire10166/A spans 75 um and was routed 167 um long, with 41 fF of wire.
# With twice the kit's resistance and 1.4 times its capacitance the same repair
# inserted 139 buffers and rebuilt every one of those nets.
set eco_design_wire_rc {6.46302E-02 2.42652E-01}
set eco_design_after_hold 1

# Route every net again from its guides after the repair
# With the scan-enable buffers (185 in function mode) the router stopped in its
# pass 2 on a pin of an untouched flop without an access point (DRT-1231,
# u_window/g_entry[28].entry_address[8] SI), with 239 violations left; the whole
# route takes about ten minutes on fourteen threads.
set eco_reroute_all 1

# Split again, on the routed parasitics, the clock leaves whose register clock
# pins read over this slew (ps at SS), in the func session
# Sign-off limits clock slew at the registers to 60 ps at TT, about 72 ps at SS.
# The tree stage splits on the placement estimate, which reads some leaves at
# half their routed slew (the window's gated leaves, in the clock gates' crowded
# area) and others 10 to 30 ps low; on the tenth pass's partition the global
# route's estimate stood within 0.90 to 1.07 of the routed slew for 80% of the
# 1,333 leaves, and the routed slew is what this stage reads. On this pass's
# global route (TT) two leaves read 76.5 and 63.6 ps and two more 57.7 and 57.0 ps;
# 60 ps at SS is about 50 ps at TT.
set eco_leaf_split_slew 60
proc eco_before_repair {} {
  global block eco_leaf_split_slew report mode
  if {$mode ne "func"} return
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} continue
    lassign [leaf_net_slew $net] worst sinks
    if {$worst <= $eco_leaf_split_slew || [llength $sinks] < 2} continue
    # As the tree stage does (flow/rgr_port/cts.tcl)
    incr split
    split_leaf_net $net $sinks eco_split$split
    report_line $report [format "eco leaf split %s at %.1f ps, %d sinks" [$net getName] $worst [llength $sinks]]
  }
  report_line $report "eco leaf splits $split"
}

# The last session routes every net again, as the others do
# With only the changed nets and those of cells within 2 um of a changed cell
# routed again (eco_reroute_radius 2; 13,878 of the partition's 43,000 nets in the
# eleventh pass), the router stopped in its pass 2 on two pins of untouched flops
# without an access point (DRT-1231: an SI and an SE pin), so the radius stays an
# option of the stage that the partition does not use.

# Repair shift-mode hold with 5 ps of margin in the last session
# The other stages repair shift hold with 3 ps (flow/rgr_port/cts.tcl). The eleventh
# pass's last session did so too, and its route left two scan-in endpoints at
# -0.58 ps at FF in sign-off (u_window/g_entry[56].entry_slot[7] SI). Shift setup
# has over 3.6 ns of slack.
if {[info exists ::env(FLOW_ECO_LAST)]} { set shift_hold_margin 5 }
