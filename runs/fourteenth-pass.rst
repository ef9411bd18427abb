Fourteenth pass
===============

The pass changes the top's floorplan, placement density and global-route supply in
the places where the thirteenth pass's detailed route left its markers
(:doc:`thirteenth-pass`), and judges each change at placement and global route before
the detailed route. The RTL and the partition are those of the thirteenth pass. Timing
is the flow's own at SS and FF with 5% derates and the specification's uncertainties.

The rounds below ran on a machine that was replaced before the pass ended; their logs
and databases went with it, and the figures are those that the runs printed and that
were read off them at the time. The round that the flow now holds was built again on
the new machine (see the last sections).

Where the top's cells crowd
---------------------------

A probe read the thirteenth pass's tree-stage database (``7_cts.odb``) and its global
route database in 10 um bins. The top's own standard cells cover only about 22,172
um2, some 15% of the core outside the partitions and SRAMs, yet the bins in the strip
under the lower banks and in the spine were filled to 0.8 to 0.92 of their area, with
11 to 16 signal pins a square um: at the global route 207, 140 and 29 bins stood above
0.6, 0.7 and 0.8 of their area (at most 0.92), and 234 bins held more than 10 signal
pins a square um, 111 more than 13 (at most 16.1). These are the bins where the
detailed router left most of its markers. The placement density of 0.62 lets the
placer pack the cells that gather at the partitions' and banks' pins that tightly,
however much open core there is.

Round 1: a taller strip and a lower density
-------------------------------------------

Changes: strip between the partition row and the lower banks 40 um (was 30), the gap
between the bank tiers about 30 um, die 767.88 x 395.82 um (was 369.09 um tall),
placement density 0.45 (was 0.62), layer adjustments unchanged.

- global placement: overflow estimate 14.7% of tiles; after placement setup at SS
  -90.9 ps;
- 10 um bins after the tree stage: 47, 3 and 0 above 0.6, 0.7 and 0.8 of their area
  (at most 0.73), signal pins at most 13.0 a square um;
- tree: ``clk_core`` mean insertion 527.7 ps (471.9 ps in the thirteenth pass); hold
  repair 17,610 buffers in function mode and 10,830 in shift mode, hold at FF -39.2 ps
  on ``clk_core`` after it;
- first global route: no overflow after 15 extra congestion passes, 18 min 19 s,
  2,986,280 um; setup at SS -306.3 ps (TNS -31.9 ns) before repair and -93.7 ps (TNS
  -4.95 ns, 206 endpoints) after it, hold at SS -6.1 ps on ``clk_port``; the
  incremental route ended with congestion (GRT-0115);
- detailed route on 12 threads: **97,881** violations after pass 0 (135,385 in the
  thirteenth pass) in 40 minutes, peak memory 39.4 GB; the largest groups were M2
  end-of-line keep-out 13,170, shorts on M2 8,469, M4 9,274 and M3 5,211, and M4
  end-of-line keep-out 9,679. It was stopped 10% into pass 1.

A probe of the global route guides (0.57 um gcells) showed where the supply ran out:
in the strip the guides used 85 to 89% of the M4 tracks and 59 to 70% of M6, while
the gap between the bank tiers used only 4 to 6% of its tracks; M6 over the banks 47%,
the west flank 9%, the fabric entry 66% on M3. The gap between the tiers carried
almost nothing, and the strip carried the partitions' top-side buses.

A trial of the same tree-stage database with larger layer adjustments (M2 0.5, M3
0.35, M4 0.25, M5 0.15, M6 0.1, M7 0.1) reached only 24 congestion passes of its first
global route in about 70 minutes and was stopped by the machine's memory guard.

Round 2: tiers halo to halo, the strip takes the height
--------------------------------------------------------

Changes against round 1: the lower bank tier stands at y 222.72 um and the upper at
y 310.704 um, halo to halo, and the strip is 66.1 um tall; die, density as round 1;
layer adjustments M2 0.45, M3 0.25, M4 0.2, M5 0.15, M6 0.1, M7 0.05 (was M2 0.4, M3
0.15, M4 0.1, M5 0.1, M6 0.05, M7 0.05), so that the global route reports a shortage
on M3 and M4 before the detailed router meets it.

- global placement: overflow estimate 12.88% of tiles; after placement setup at SS
  -59.7 ps on 6 endpoints (``fab_req_valid``);
- tree: ``clk_core`` mean insertion 543.7 ps, skew 515.5 ps; hold repair 17,631
  buffers in function mode and 10,324 in shift mode; hold at FF after it -28.1 ps on
  ``clk_core``, -39.6 ps on ``clk_half`` (TNS -10.6 ns), -32.8 ps on ``clk_port``,
  +9.1 ps in shift mode;
- first global route: **no overflow after 12 congestion passes, 8 min 45 s**,
  2,807,065 um; the guides' share of each layer's wire: M2 19.9%, M3 17.6%, M4 23.5%,
  M5 10.8%, M6 22.2%, M7 2.5%.

A trial from the same tree-stage database with the old adjustments routed without
overflow after 7 congestion passes in 3 min 15 s (2,705,503 um), so the larger
adjustments cost 5 minutes and 4% of wire and left the route without overflow.

The repair after that route and the detailed route of round 2 were not reached before
the machine was replaced.

Partition, built again
----------------------

The new machine's build folder was empty. ``make THREADS=8 ROUTE_THREADS=10 final-port
gds-port views-port`` ran from synthesis at commit 7210b2e (00:15 to 01:41 UTC, with a
CI run of four threads beside it) and came out as in the twelfth and thirteenth passes:
38,498 cells after synthesis, 15,324, 2,865, 1,941, 70, 10, 10 and 0 violations after
the router's passes 0 to 6, and a final picture (``reports/final.png``) byte for byte
``rgr_port_route_twelfth.png``.

``signoff run signoff/rgr_port.toml -j 6 --out build/signoff/port`` on that final
database (01:54 to 02:18 UTC, beside the top's tree stage) ends **SIGNOFF PASS** with 27
checks passing (excerpt in ``rgr_port_signoff_fourteenth.txt``); its mutants check,
which the thirteenth pass's run did not include in its count, passed with the
survivors that :doc:`mutants` lists. Its record check compared the figures with
``signoff.csv`` and passed. Its slack items are the thirteenth pass's: setup at SS in
function mode +189.8 ps to registers and +59.7 ps to the output ``fq_valid`` (the
figure ``setup_slack_ns``), hold at FF +10.3 ps in function mode and +1.1 ps in shift
mode (``hold_slack_ns``).

The project's scan shift simulation on that final database (``make -o
build/flow/rgr_port/final.odb check-scan-port SCAN_STAGE=final``, 63 s): "chain 0:
pass, 82 bits out after exactly 5669 shifts, inverted"; "chain 1: pass, 81 bits out
after exactly 5670 shifts, true"; "scan check: PASS (2 chains of rgr_port)".

CI
--

``.ci/run`` in a fresh clone at commit 4f46d28 with an empty ``HOME`` (``make ci
THREADS=4``, 00:16 to about 01:50 UTC, beside the partition's build) ran to its end with
no failing step: the model's 43 tests, the top's lock, design, bench (17 of 17),
mutants and coverage, the partition through global placement with its checks, and both
``--early`` runs.

Top, built again on round 2
---------------------------

``make THREADS=8 ROUTE_THREADS=14 groute-top`` ran the top from its floorplan on the new
partition views (01:51 to 02:37 UTC). Global placement (12.88% of tiles) and the tree
stage (``clk_core`` mean 543.7 ps, 17,631 and 10,324 hold buffers, hold at FF -28.1 ps
on ``clk_core``, -39.6 ps on ``clk_half``, -32.8 ps on ``clk_port``, +9.1 ps in shift)
repeated round 2's figures exactly. The global route stage (``reports/groute.txt``):

- first route: no overflow after 11 extra congestion passes, 8 min 44 s, 2,803,577 um
  (M2 19.88%, M3 17.56%, M4 23.48%, M5 10.85%, M6 22.20%, M7 2.40%);
- setup at SS before repair: -269.3 ps on ``clk_core`` (TNS -27.0 ns), -18.8 ps on
  ``clk_half``;
- slew and capacitance repair: 644 buffers in 330 nets; setup repair: 7 buffers, 1
  removed;
- after repair at SS: setup -42.5 ps on ``clk_core`` (TNS -0.53 ns), ``clk_half`` and
  ``clk_port`` met; hold -30.2 ps on ``clk_half`` (TNS -0.92 ns), -25.5 ps on
  ``clk_port``, +4.6 ps on ``clk_core``;
- the incremental route ended with congestion (GRT-0115), as in the thirteenth pass.

Since the ECO's later sessions repair hold at FF alone, and sign-off judges hold at
every corner, the ECO's function session (``flow/rgr_top/eco.tcl``) now repairs hold at
SS after its setup repair.

Detailed route of the top
-------------------------

``make THREADS=8 ROUTE_THREADS=14 route-top`` started at 02:38 UTC with nothing else
running: the decap fill and pin access, then the router on its own schedule on 14
threads. Its own counts (``logs/9_route.log``):

.. list-table::
   :header-rows: 1

   * - router pass
     - round 1 (previous machine)
     - thirteenth pass
     - this pass
     - time, memory (this pass)
   * - 0 (every window)
     - 97,881
     - 135,385
     - **71,670** (M2 end-of-line keep-out 9,930, M4 keep-out 6,165, shorts M2 5,651,
       M4 5,532, M6 3,534, M3 2,709)
     - 36 minutes, peak 39.5 GB
   * - 1 (every window, shifted)
     - stopped
     - 72,557
     - **17,326** (M4 keep-out 2,825, M2 keep-out 2,347, M3 spacing 1,998, M4 shorts
       1,392, M3 keep-out 1,215, M2 shorts 1,067)
     - 57 minutes, peak 43.8 GB
   * - 2 (every window, shifted again)
     -
     - stopped 10% into it
     - 13,611
     - 42 minutes
   * - 3 (windows with violations)
     -
     -
     - 2,483 (shorts M2 344, M4 225, M3 147; end-of-line keep-out M4 375, M2 346)
     - 28 minutes
   * - 4 (windows with violations)
     -
     -
     - 1,378 (shorts M2 244, M4 118, M3 80; end-of-line keep-out M4 205, M2 189,
       M3 104)
     - 12 minutes
   * - 5 (windows with violations)
     -
     -
     - **977** (shorts M2 194, M4 77, M3 54; end-of-line keep-out M4 121, M2 117, M3
       83)
     - 11 minutes

Pass 1 took the count down by a factor of four (in the partition's own route, which
ends clean, by a factor of five), where the thirteenth pass's pass 1 had left it
almost where its pass 0 had put it; pass 2 gained little, and pass 3, the first that
routes again only the windows that hold violations, took it down by a factor of five
again.

Where the markers are after pass 1. ``flow/probes/marker_map.py`` on the router's
report after pass 1 (``reports/route_drc.rpt-1.rpt``, 17,326 markers) over the
floorplan's blocks (``rgr_top_route_markers_fourteenth.png``: partitions in blue,
SRAMs in green, full red at 105 markers a 5 um bin or more): 17,096 lie in the open
core, 221 in the channels between the partitions, 8 over the partitions and 1 over a
bank. The strip is no longer crowded as a whole; the markers now gather right above
the partitions' north edges, where their top-side pins come out: 10,064 lie within
23.4 um of those edges (y 156.6 to 180 um), 5,278 in the rest of the strip and 1,757
among the banks and over the spine. The densest bins are over partitions 2 and 3
(x 250 to 275 um, 164 to 211 markers a bin; 2,839 markers in x 225 to 310 um of that
band) and over partitions 4 and 5 (x 470 to 490 um, 141 to 189; 1,770 in x 440 to
500 um), and at the fabric entry under the spine (x 380 um; 4,752 markers in the
column between partitions 3 and 4).

Where the markers are after pass 4 (``reports/route_drc.rpt-4.rpt``, 1,378 markers;
``rgr_top_route_markers_fourteenth_pass4.png``, full red at 106 a bin): 1,372 lie in
the open core, and they are now in two small places. About 520 lie in the four bins
at x 250 to 270 um, y 160 to 165 um, right above the north-east corner of partition 2
(its east edge is at x 269.1 um), 212 in the densest bin alone; about 290 lie at x 465
to 485 um, y 170 to 180 um, above the east half of partition 4; the fabric entry
keeps some 120 (x 380 to 410 um). The nets that the markers of pass 2 named in those
places are mostly the buffers' nets of the repairs (``netNNNNN``) and synthesized
nets, with the partitions' ``ld_data``, ``fq_addr`` and ``rg_wdata`` and the supply
rails next; this reading suggests that repair and hold buffers crowd at the
partitions' top-side pins there, which has not been checked against the placement.

Stopped
-------

The route was stopped at 05:50 UTC, at the start of its pass 6, for the end of the
session's time, and its stage wrote no ``9_route.odb``; the router's databases after each pass stay in the build
folder (``route_snapshots``), which the machine does not keep. At the rate of passes 3
to 5 the router's later passes were converging, so the next pass of the top runs the
same inputs again (they repeat exactly at a fixed thread count, as this pass's
placement and tree showed) and lets the route run to its end, then the ECO, final
stage, GDS and sign-off. Ways to thin the two remaining places, for a later pass and
not tried: a partial placement blockage over the first few microns above the
partitions' north edges, or the partitions' top-side pins spread over more of their
north edges.

Not run
-------

- The top's detailed route to its end, its ECO, final stage, GDS and sign-off.
- ``make signoff-checks`` (it needs both levels' final databases).
- CI after the commits that followed 4f46d28; they change records, the README, the
  partition's views stamp and the top's ECO settings.
