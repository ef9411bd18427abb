Sixteenth pass
==============

The machine was replaced after the fifteenth pass and its build folder was empty, so
the pass builds both levels again from synthesis at the commits of the fifteenth pass,
and changes how the top's route repair and ECO routes run the router. Counts are the
router's own tables and the flow's reports on this machine.

Partition, built again
----------------------

``make THREADS=8 ROUTE_THREADS=10 final-port gds-port views-port`` ran from synthesis
(22:10 to 23:24 UTC) and came out as in the twelfth to fourteenth passes: 15,324,
2,865, 1,941, 70, 10, 10 and 0 violations after the router's passes 0 to 6 (15
minutes on ten threads), and a final picture (``reports/final.png``) byte for byte
``rgr_port_route_twelfth.png``. Its sign-off was not run again in this pass; the
fourteenth pass's run on the same layout ended SIGNOFF PASS.

The top's synthesis ran beside it (22:10 to 22:11).

The router one pass at a time
-----------------------------

On a routed database the router's full schedule starts again from its pass 0, and
its passes 0 to 2 check every window of the die and route only the nets without
wires: on the top they took 33, 36 and 19 minutes (:doc:`fifteenth-pass`), in the
route repair stage and again in each of the ECO's three detailed routes. The router
also has a single-pass mode (``detailed_route -single_step_dr``, then ``drt::step_dr``
with one pass's settings, then ``drt::step_end``), which the version here runs with
its own pass counter and its own choice of worker windows. The top's repair and ECO
routes now use it (``flow/rgr_top/route_steps.tcl``): one checking pass over every
window, with the nets that have wires kept (the router's pass 0 in its incremental
form), and then the router's own schedule from its pass 3 on, one pass at a time,
until a pass leaves no violation.

A checking pass stops with DRT-1231 where a window holds part of a routed net's pin
and none of its access points. In the router's source, read for this, a routed net's
pins in a window come from the ends of its wires and its vias that lie on a pin
inside the window, and the pin's access points only from inside the window. Probes on
the partition's route (its router snapshots after passes 0 and 3, on four threads and
for the last probe five, run beside the top's stages):

.. list-table::
   :header-rows: 1

   * - nets whose wires were taken up first
     - result
   * - 2,341: a pin under 20 nm into a window (the fifteenth pass's rule, for the
       checking pass's windows alone), on the snapshot after pass 0
     - DRT-1231 on the D pins of three SDFHx1 cells (``u_window/g_entry[81]``,
       ``u_link_rx/beat_data[417]`` and ``[409]``), whose M2 shapes run 22 and 46 nm
       past a window line, their preferred access points on the other side; each
       stop cost a new pin access and the pass so far; stopped by hand after the
       third
   * - 4,520: as above, or the side without the preferred access point under 60 nm,
       on the snapshot after pass 0
     - no stop; checking pass 14,491 violations (11.8 minutes), then 3,893 after
       the schedule's pass 3 (12.8 minutes); stopped by hand
   * - 4,520, same rule, on the snapshot after pass 3 (70 violations)
     - no stop; checking pass 14,042 violations (11.2 minutes); stopped by hand
   * - 2,785: a point of the net's wires lies on a pin that a window line cuts, in a
       window that the pin's preferred access points do not reach, on the snapshot
       after pass 3
     - no stop; checking pass 11,429 violations (9.5 minutes), then 4,341, 165, 4
       and 0 after the schedule's passes 3 to 6; **0 violations after 25.3 minutes**
       in all, pin access included, and the database written

The stage now uses the last rule, and on a DRT-1231 stop takes up the wires of every
cut pin of the named cell pin's kind and starts again. The database keeps only each
pin's preferred access point, so the rule is an approximation of the router's own
test. The partition's database that the last probe wrote was not checked apart from
the router's own count, and a DRT-1231 stop in one of the schedule's passes (not the
checking pass) still ends the stage.

The taking up is what costs: on the partition's route with 70 violations, 2,785 nets
routed again in the checking pass gave 11,429 violations, which the schedule's
passes then took to 0 in 16 minutes.

Top, built again
----------------

``make THREADS=8 ROUTE_THREADS=14 build/flow/rgr_top/9_route.odb`` ran the top from
its floorplan on the new partition views (23:24 UTC). Global placement reported
12.88% of tiles overflowing, as in the fourteenth pass; the tree stage gave
``clk_core`` a mean insertion of 543.8 ps (skew 515.5 ps) and added 17,631 hold
buffers in function mode and 10,325 in shift mode (10,324 in the fourteenth pass),
leaving hold at FF -28.1 ps on ``clk_core``, -39.6 ps on ``clk_half``, -32.8 ps on
``clk_port`` and +9.1 ps in shift, as in the fourteenth pass. From there the build
differs from the fourteenth pass's. The global route stage (``reports/groute.txt``):

- first route: 10 extra congestion passes, 6 min 16 s, 2,798,686 um (fourteenth
  pass: 11, 8 min 44 s, 2,803,577 um);
- setup at SS before repair: -199.2 ps on ``clk_core`` (TNS -31.4 ns), -36.6 ps on
  ``clk_half`` (fourteenth pass: -269.3 ps and -18.8 ps);
- repair: 624 cells (fourteenth pass: 644 buffers and 7);
- after repair at SS: setup -75.2 ps on ``clk_core`` (TNS -0.88 ns), ``clk_half`` and
  ``clk_port`` met; hold -19.8 ps on ``clk_half``, -17.7 ps on ``clk_port``, +10.2 ps
  on ``clk_core`` (fourteenth pass: setup -42.5 ps, hold -30.2 ps and -25.5 ps);
- the incremental route ended with congestion (GRT-0115), as before.

The route stage (router's pass 0 from 00:08 UTC, 14 threads, nothing else running):

.. list-table::
   :header-rows: 1

   * - router pass
     - fourteenth pass
     - this pass
     - time, memory (this pass)
   * - 0 (every window)
     - 71,670
     - 71,947 (end-of-line keep-out M2 9,852, M4 6,336; shorts M2 5,734, M4 5,559,
       M6 3,736)
     - 32 minutes, peak 39.7 GB
   * - 1 (every window, shifted)
     - 17,326
     - 17,524 (keep-out M4 2,819, M2 2,219; M3 spacing 1,926; shorts M4 1,430, M2
       1,165)
     - 46 minutes, peak 42.6 GB
   * - 2 (every window, shifted again)
     - 13,611
     - 14,061
     - 35 minutes
   * - 3 (windows with violations)
     - 2,483
     - 2,474 (shorts M2 354, M4 259; keep-out M4 399, M2 312)
     - 24 minutes
   * - 4
     - 1,378
     - 1,351
     - 11 minutes
   * - 5
     - 977
     - 878 (shorts M2 177, M4 70; keep-out M2 165, M4 110)
     - 8 minutes
   * - 6
     - not reached
     - **656** (shorts M2 142, M4 52, M3 31; keep-out M2 144, M4 79; M2 spacing 41)
     - 7 minutes

The stage took 2 h 43 min in the router (00:02 to 02:49 UTC, pin access and track
assignment included) and wrote ``9_route.odb`` with 656 violations
(``reports/route.txt``). The router runs its passes 0 to ``-droute_end_iter``, so
``route_end_iteration 6`` stops the stage after pass 6, not after pass 5 as the
fifteenth pass's record and the settings' comment had it (the fourteenth pass's
session had been stopped in pass 6 by hand). The comment in
``flow/rgr_top/droute.tcl`` now says so; that edit changed no setting, and the
stage's stamp was brought up to date by ``make build/flow/rgr_top/route.stamp`` and
the database's date after it, so that the repair stage could start from this route
without running it again.

With the stage's release rule, the route after pass 2 (``route_snapshots/drt_iter2.odb``)
has 34,290 pins cut by a line of the checking pass's windows, and 8,899 nets would
lose their wires (a count on the snapshot, one thread, 10 s).

Route repair on the top
-----------------------

``make THREADS=8 ROUTE_THREADS=14 build/flow/rgr_top/9_repair.odb`` started at 02:50
UTC on the route stage's database, with nothing else running
(``reports/repair.txt``, ``logs/9_repair.log``):

- 34,290 pins cut by a line of the checking pass's windows; the wires of 8,921 nets
  taken up (the fifteenth pass's rule for all three of the router's first windows
  had taken 19,839);
- pin access, track assignment and the checking pass without a DRT-1231 stop; the
  checking pass took 38 minutes (peak 42.7 GB) and left **33,545** violations:
  shorts M2 4,918, M3 4,301, M4 2,085; end-of-line keep-out M2 3,474, M3 2,260, M4
  1,731; M2 spacing 1,733, M3 1,491; and 453 M1 spacing, the kind between the supply
  rails and clock nets' shapes at clock pins that the fifteenth pass saw when clock
  nets were routed again;
- stopped by hand at 03:37 UTC, at the start of the schedule's pass 3, for the end of
  the session's time; no ``9_repair.odb`` was written.

On the partition the same rule and schedule took a checking pass's 11,429 violations
to 0 in four passes. Whether the top's 33,545 come down as fast was not seen. The
fifteenth pass's repair, with 19,839 nets taken up and the router's full schedule,
had left 52,290, 6,641, 4,840 and 1,430 after its passes 0 to 3, in about two hours.

Not run
-------

- The top's route repair past its checking pass, its ECO (whose three detailed routes
  now run the same way), final stage, GDS and sign-off, so no picture of a routed top
  on the current RTL (the last is the fifth pass's, ``rgr_top_route_fifth.png``).
- ``make signoff-checks`` (it needs both levels' final databases).
- The partition's sign-off on this machine's build (the layout is byte for byte the
  fourteenth pass's by its final picture, whose sign-off ended SIGNOFF PASS).
- A check of the partition database that the last probe of the stepped route wrote,
  beyond the router's own count.
- CI: the commits since 4f46d28 change the top's route, repair and ECO settings and
  the records; ``make ci`` was not run in this pass.

What the next pass can take from this one
-----------------------------------------

- If the machine is kept, the build folder holds the top's route stage database
  (656 violations after pass 6) with its stamp current, and the repair stage can run
  from it: about 45 minutes to the end of its checking pass on fourteen threads, then
  the schedule's passes.
- On a new machine the partition takes about 75 minutes and the top to its route
  stage's end about 3 h 25 min (23:24 to 02:49 UTC here, 2 h 43 min of it in the
  router), which leaves a session of eight hours little time for the repair, the ECO
  and sign-off.
- The release rule takes up 8,921 nets on the top, and the checking pass routes them
  again among fixed wires, which took the count from 656 to 33,545 (on the partition
  from 70 to 11,429 with 2,785 nets). A rule closer
  to the router's own (only wire ends and vias that touch a pin, rather than every
  point of the net's wires) would take up fewer.
