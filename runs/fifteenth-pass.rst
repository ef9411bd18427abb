Fifteenth pass
==============

The pass continues the top's detailed route of :doc:`fourteenth-pass` on the same
machine, whose build folder was kept: the RTL, the partition, the top's floorplan and
every stage up to the global route are that pass's, byte for byte. Timing is not read
in this pass. Counts are the router's own tables (``logs/9_route.log``,
``logs/9_repair.log``).

The route stage's database
--------------------------

The router cannot resume a session that was stopped, and the fourteenth pass's route
was stopped at the start of its pass 6. Its session kept the router's database after
each pass (``route_snapshots/drt_iterN.odb``, which the router writes after its own
post-processing of the pass). The route stage now stops after the router's pass 5
(``route_end_iteration 6`` in ``flow/rgr_top/droute.tcl``), and the route repair stage
continues on its database (``repair_end_iteration 64`` in ``flow/rgr_top/repair.tcl``).

For this pass the stage's database ``9_route.odb`` is the fourteenth pass's
``route_snapshots/drt_iter5.odb`` (977 violations after pass 5), copied into place
after ``make`` had stamped the stage's new inputs; the stage itself was not run again.
That the stage as now set writes the same database rests on the router repeating
itself at a fixed thread count (14 here), which the fourteenth pass saw at placement
and at the tree stage, and was not checked for the detailed route.

Route repair, first session: DRT-1231 in pass 0
-----------------------------------------------

On a routed database the router's passes 0 to 2 route only the nets that have no
wires and check every window; its passes from 3 on route again the windows that hold
violations. The first repair session (14 threads) took 4 min 35 s for pin access (the
same counts as the route stage's: 503 patterns, 84,499 groups, no pin without an
access point) and 1 min 15 s for track assignment, and its pass 0 counted 83, 794,
986, 1,085, 1,474, 1,583 and 1,941 violations at 10% to 70% of its windows (27
minutes, 40.8 GB). It then stopped with ``DRT-1231 Pin
u_deliver4/g_line[0].stored[67]$_DFF_P_/SE does not have access point``.

Every net had its wires (a probe of the database counted no signal net of two pins or
more without one). The router's source, read for this, builds a window's pins from
the pin shapes that touch the window and takes their access points only from inside
it, and stops with DRT-1231 where none is left. The pin's shape runs from x 502.735
to 503.774 um, and the windows of pass 0 (seven gcells of 0.57 um, from gcell 0) meet
at x 502.740 um: the window on the left held 5 nm of the pin and none of its access
points. In the route stage no net has wires at the start, the router places a net's
pins by their access points, and no such stop came.

Route repair, second session: passes 0 and 1, and DRT-1231 in pass 2
---------------------------------------------------------------------

The repair stage now takes up, before the router starts, the wires of every net with
a pin that reaches less than 20 nm into a window of pass 0 (a probe of the database
counted 8,090 such pins; 7,621 nets), and, should the router still stop with
DRT-1231, the wires of the named pin's net, and runs it again (at most three times).

.. list-table::
   :header-rows: 1

   * - router pass
     - violations
     - time (14 threads)
   * - 0 (7,621 nets routed again)
     - 26,521 (shorts M2 3,671, M3 3,209, M4 2,445; end-of-line keep-out M2 2,773)
     - 35 min, peak 42.3 GB
   * - 1
     - 4,175 (M1 spacing 431, M2 spacing 926, shorts M2 465)
     - 33 min, peak 43.5 GB
   * - 2
     - stopped 10% in: DRT-1231 on ``u_link_tx7/u_notice/fill_lane_data[1]$_DFF_P_/SI``
     - 3 min
   * - 0, again (the pin's net taken up)
     - 7,614
     - 28 min
   * - 1, again
     - 7,560
     - 27 min, peak 44.0 GB
   * - 2, again
     - stopped 10% in: DRT-1231 on ``u_deliver7/g_line[0].stored[780]$_DFF_P_/SI``
     - 4 min

The router writes its pass's database into the session's memory as it keeps each
snapshot, so the run after the first stop started from pass 1's routes, every net
with its wires, and its passes 0 to 2 could only check them; that is why its counts
stood still. The run after the second stop was stopped by hand 10% into its pass 0,
at 09:56 UTC, since a third start from pass 0 would not have left time for the
passes that repair.

Both pins of pass 2 lie on the lines of that pass's windows, which start five gcells
before pass 0's: the first pin runs from x 691.283 to 691.412 um across the line of
gcell 1213 at 691.410 um (2 nm past it), the second from 551.639 to 551.768 um across
gcell 968 at 551.760 um (8 nm). Pass 1's windows start two gcells before pass 0's.

Of the 4,175 violations after pass 1, 431 were spacing on M1 between the supply rails
and the clock nets' shapes at the cells' clock pins (430 of them name a clock net,
``clknet_*`` or a clock gate's ``lane_clock``), 18 nm from the rail, in the clock nets
whose wires the stage had taken up; the route stage had 44 M1 spacing violations
after its pass 0 and none after its pass 3. Whether the repair passes clear them was
not seen, since no session reached pass 3.

Route repair, third session
---------------------------

The stage now takes up the wires of the nets with a pin under 20 nm into a window of
any of the three passes (windows from gcells 0, -2 and -5): 19,839 nets.
Its session started at 09:57 UTC on 14 threads:

.. list-table::
   :header-rows: 1

   * - router pass
     - violations
     - time (14 threads)
   * - 0 (19,839 nets routed again)
     - 52,290 (shorts M2 7,135, M3 6,580, M4 5,104; end-of-line keep-out M2 5,683)
     - 33 min, peak 41.6 GB
   * - 1
     - 6,641 (M2 end-of-line keep-out 886, M2 spacing 850, shorts M2 797)
     - 36 min, peak 43.0 GB
   * - 2
     - 4,840 (M2 spacing 802, shorts M2 592, M2 end-of-line keep-out 579, M1 spacing
       348)
     - 19 min
   * - 3 (windows with violations)
     - 1,430 (shorts M2 261, M4 105, M3 87; end-of-line keep-out M2 207, M4 137,
       M3 114; M1 spacing 8)
     - 19 min

No pass stopped with DRT-1231, where the last session had stopped twice in pass 2 at
10% of its windows. The 348 M1 spacing violations are of the kind described above
(supply rails against the clock nets' shapes at clock pins), and passes 0 to 2, which
route only the nets without wires, left them as they were.

Pass 3 took the M1 spacing from 348 to 8 and the count to about where the
fourteenth pass's route stood after its pass 4 (1,378). The session was stopped at
11:50 UTC, 10% into its pass 4, for the end of the session's time; the stage wrote no
``9_repair.odb``, and the router's databases after its passes 0 to 3 stay in the
build folder (``repair_snapshots``).

Not run
-------

- The top's route repair to its end, its ECO, final stage, GDS and sign-off, and so
  no picture of a routed top on the current RTL (the last is the fifth pass's).
- ``make signoff-checks`` (it needs both levels' final databases).
- CI after 4f46d28 (the fourteenth pass's last CI run); the commits since change the
  top's route, repair and ECO settings, records and docs.
- Whether the route stage, run again with ``route_end_iteration 6``, writes the same
  database as the fourteenth pass's snapshot after pass 5.

What the next pass can take from this one
-----------------------------------------

- The top's route repair as now set runs its passes 0 to 2 in about 90 minutes on 14
  threads without a DRT-1231 stop; on this machine the build folder holds the route
  stage's database, and the route and repair snapshots.
- The ECO's detailed routes run on routed databases as the repair does, so their
  passes 0 to 2 check every window of the die (about 20 to 35 minutes each here) and
  can meet DRT-1231 in the same way; the ECO's own answer to DRT-1231 takes up every
  wire of the top (``flow/rgr_top/eco.tcl``), which at this size is a route from the
  start. The top's ECO has three such routes. Not tried: taking up the sliver nets'
  wires before each ECO route as the repair does, and making the ECO's three repairs
  on one database before a single detailed route.
