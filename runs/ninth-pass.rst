Ninth pass
==========

The pass started on the eighth pass's machine with its build folder in place: the
partition routed through the router's pass 1 (``9_route.odb``, 9,556 violations in the
router's table) and the top through its global route on the partition's tree-stage
views. The eighth pass's route repair stage had been stopped in its pass 3, so there
was no repair database. Timing is the flow's own, at SS and FF with 5% derates and
the specification's uncertainties, unless a section says otherwise.

Where the partition's violations were
-------------------------------------

The router's marker report after pass 1 (``reports/route_drc.rpt``, 9,556 markers)
was binned by the lower-left corner of each marker in 10 um squares. Two areas held
about 6,000 of them; the rest of the partition held 20 to 60 per square::

    x (um)      0    10    20    30    40    50    60    70    80
    y 120      34    24   348   370    18    41    64    37    28
    y 110       8    14  1392  1175    62    72    66   131    34
    y 100      10    31   302   338    30    49    64    39    30
     ...
    y  10      63   692    12     2    25    15    25    11     0
    y   0      26   998   215    23    17    18    24     5     1

Cell density in 5 um bins (``6_place.odb`` against ``8_groute.odb``, taps and fillers
left out) showed that the placement was even, at 50 to 65% everywhere, and that the
tree stage made both hot spots:

- At about (20-40, 100-130) um the window's clock gates sit together (92 of the
  partition's 267 in 10 x 20 um). The tree builder took the root buffer, BUFx16f,
  for every gated tree's root and for its inner levels too (1,081 BUFx16f in the
  partition: 271 roots, 274 on level 1, 520 on level 2), so each window entry's grant
  gate, which clocks about 17 registers, got three BUFx16f. That area went from about
  58% before the tree to 92-104% after it.
- At about (0-25, 0-20) um, beside the stream pins, the stream inputs' hold chains
  stand: 1,300 of the partition's 5,949 hold buffers, every one of them a BUFx2 of
  RVT. That corner went from 28-49% before the tree to 86-99% after it. The
  partition's list of delay cells for hold named LVT cells only, and OpenROAD's hold
  repair takes its buffers from the least leaky flavor alone (``RepairHold``'s
  buffer filter, as published with its source), so no delay cell was ever used.

Trials at global route
----------------------

Four builds from the placed database (A, B) or from global placement (C, D) were
taken to global route side by side on seven threads each and compared by the same
density map. "Bins" are 5 um bins after the tree stage and both repairs.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - densest bin
     - bins over 80%
     - function hold cells
     - setup at SS, global route
   * - eighth pass
     - none
     - 104%
     - 37
     - 2,777
     - +21.9 ps
   * - A
     - BUFx8 as root and inner-level buffer (``-tree_buf``)
     - 102%
     - 17
     - 2,766
     - +8.3 ps
   * - B
     - A, and the RVT delay cells allowed for hold
     - 102%
     - 11
     - 852
     - +14.9 ps
   * - C
     - B, and 30 x 40 um about the clock gates at 60% in global placement
     - 93%
     - 10
     - 856
     - +5.8 ps
   * - D
     - B, and 40 x 50 um about the clock gates at 70%
     - 92%
     - 7
     - 853
     - +65.4 ps

B cleared the stream-pin corner (its bins fell to 40-90%), and D the clock gates'
area as well, with the best setup slack of the four. D was kept
(``flow/rgr_port/cts.tcl``, ``flow/rgr_port/place.tcl``) and built again in the
project's tree with the same figures to the digit (``reports/cts.txt`` and
``reports/groute.txt`` equal to D's). After the tree stage: 1,912 tree buffers and 7
balance buffers; ``clk_port`` registers from 351.1 to 417.4 ps and ``clk_half``
registers from 370.2 to 411.7 ps (66.3 ps across all the partition's flops, means
within 3.8 ps); 853 hold cells in function mode and 2,077 in shift, against 2,777 and
3,170; 42,272 cells against 45,323. At global route, with both corners loaded::

    setup SS   clk_port  +65.4   clk_half +254.5
    hold  FF   clk_port  +11.8   clk_half  +40.9

The first route on D
--------------------

``make route-port THREADS=7 ROUTE_THREADS=12`` from 03:31 UTC, with the route stage in
one session on the router's own schedule (``flow/rgr_port/droute.tcl``; the route
repair stage now passes the database on for the partition), beside the top's
rebuild on three threads (below)::

    pass   violations   elapsed   peak
    0        23,225     23.7 min  18.4 GB    (28,491 in the eighth pass)
    1         5,178     41.1 min  22.2 GB    ( 9,556)

After pass 1, by type and layer (the router's table)::

                     M1    M2   V2    M3   V3    M4   V4    M5   V5   M6
    CutSpcTbl         0     0    0     0  103     0   71     0    5    0
    EOL               0   219    0    74    0    38    0    13    0    0
    Metal Spacing   201   279    0   990    0   118    0    45    0    3
    Recheck          10   344    0   245    0    30    0     0    0    0
    Short             0   242    8   249    0    54    0    24    0    1
    eolKeepOut        0 1,239    0   307    0   191    0    75    0    0

and by 10 um square (``reports/route_drc.rpt-1.rpt``), the clock gates' area still
held 1,212 of the 5,178, though no 5 um bin there was over 92% full::

    x (um)      0    10    20    30    40    50    60    70    80
    y 110      68     4   339   400    17    75   117    72    40
    y 100      57    32   143   330     7    61    71    93    15

In that area (20-40, 100-120 um) the markers name clock nets 978 times against
1,183 for signal nets and 134 for the supplies; the most named clock nets are the
grant gates' roots (``clknet_0_u_window/g_entry[N].grant_clk``). The tree builder
had given 560 clock nets its non-default rule (double spacing), 272 of them driven
from the clock gates' area and 256 of them on the grant gates' trees, and the
partition's clock nets were routed on M2 to M6 with the signals. At global route M3
carried 66% of its free tracks and M5 44%, M6 2%.

Pass 2 of that route took 32.7 minutes and left 4,311 violations. The route was
stopped at the start of pass 3, and its snapshots after passes 0 to 2 were kept
outside the build folder, since the next settings target the clock nets.

Clock nets off the pin-access layers
------------------------------------

Three settings followed, each from the figures above (``flow/rgr_port/cts.tcl``,
``flow/rgr_port/floorplan.tcl``, ``flow/rgr_port/route.tcl``):

- the tree builder is given ``-apply_ndr none``, so that no clock net takes double
  spacing;
- the partition's clock nets are routed on M4 to M6 (``clock_route_layers``), as the
  top's are on M4 to M7, and reach their pins by via;
- 45% of M3 is kept free at global route (30% before) and 10% of M5 (15%).

The tree stage gave the same figures as D to the digit (the rule and the clock
layers change only the routes). At global route, without overflow::

    layer   demand D   demand now
    M2       111,340     98,898
    M3       281,473    221,036
    M4       108,954    126,638
    M5       168,699    211,483
    M6         5,537     13,304

    setup SS   clk_port  +61.8   clk_half +260.0
    hold  FF   clk_port  +10.0   clk_half  +40.8

The route stage was first capped after the router's pass 4
(``flow/rgr_port/droute.tcl``), since the first route's passes 0 to 2 had taken 98
minutes on twelve threads. ``make route-port THREADS=7 ROUTE_THREADS=14`` from 05:18
UTC then ran the whole capped route in 11 minutes::

    pass   violations   elapsed
    0        15,445      3.7 min
    1         2,671      3.5 min
    2         2,019      2.7 min
    3            70      0.9 min
    4             7      0.1 min

at a peak of 9.3 GB against 22.2 GB. With the clock nets off M2 and M3 the router's
passes were six to twelve times faster than before. The cap was taken off again
(the router's own schedule, to its default last pass of 64), and the route ran
again from its global route from 05:30: the same counts to pass 4, then 6 after
pass 5 and 0 after pass 6, in 9.5 minutes of detailed routing on fourteen threads
(peak 9.2 GB; ``reports/route.txt``: ``drc_markers 0``). It is the first route of
the partition without violations in the router's table.

Fill, ECO, final stage and GDS
------------------------------

``make final-port gds-port THREADS=8 ROUTE_THREADS=14`` ran fill, the ECO stage
(held since the first full pass, and no longer held; ``flow/rgr_port/eco.tcl``), the
final stage and its reports, and the GDS. The ECO found setup at +72.1 ps and hold at
+9.7 ps in function mode with 179 pins over the slew limit; it added 9 buffers for
slew and one hold buffer, and routed the 21 changed nets without violations. In shift
mode it added 493 hold buffers (hold at FF from -16.1 ps) and routed their 986 nets
without violations. The final reports, on the flow's own extraction, one corner a
session (``reports/timing.final_*.txt``; ps)::

                       setup SS   hold SS   hold TT   hold FF
    clk_port             +78.6     +24.7     +19.0      +7.9
    clk_half            +264.6     +84.2     +58.1     +38.9
    scan_clk (shift)   +3763.2     +11.4                +3.0

    slew pins over the limit: 125 at SS, 121 at TT, 126 at FF; capacitance 0

A first sign-off run on that database (``signoff run signoff/rgr_port.toml -j 8``)
ended SIGNOFF FAIL with 20 checks passing, and routing, drc, lvs and slack failing
only because ``signoff/pending`` still listed them: every item under those rows
passed (drc on the deck's 36 windows of 144, lvs by the command's trace of the GDS,
slack in every mode and corner, 30 of 31 items). Still open were clock slew at TT
(4 of 11,308 register clock pins at 70.5 ps against 60 ps) and slew (125 pins at
SS, every one a scan-enable pin of a clock gate or a flop, worst 442 ps), and the
``record`` check, whose recorded figures are the first full pass's. The project's
scan shift simulation passed on both of the partition's chains on the final
netlist (``make check-scan-port SCAN_STAGE=final``: 81 bits out after exactly 5,654
shifts on each).

The scan-enable pins are held by case analysis in both modes (scan_en at 0 in
function mode and 1 in shift), and the resizer leaves a net that case analysis
holds constant alone, while sign-off counts the slew on its pins: the ECO's
``repair_design`` added no buffer for them. A scratch session on the ECO's output
tried it with scan_en free: with no margin 63 pins stayed over; with 20 ps of slew
margin none did (147 buffers), and none was over with scan_en held again. The ECO
stage now frees the ports that a level lists in ``eco_free_ports`` for its
``repair_design`` and sets their values again before the timing repairs
(``flow/scripts/eco.tcl``); the partition lists scan_en, with a 20 ps slew margin
(``eco_design_args``).

The ECO again, with scan_en free
--------------------------------

``make final-port gds-port THREADS=8 ROUTE_THREADS=8`` ran the ECO again. In function
mode ``repair_design`` with scan_en free added 185 buffers, and the router then
stopped in its pass 2, with 239 violations left, on a pin of an untouched flop
without an access point (DRT-1231, ``u_window/g_entry[28].entry_address[8]`` SI), the
failure that the kit's notes describe for ECO routes on a routed block. The partition
now routes every net again from its guides after an ECO repair (``eco_reroute_all``
in ``flow/rgr_port/eco.tcl``), and the stages ran again with
``ROUTE_THREADS=14``:

.. list-table::
   :header-rows: 1

   * - mode
     - start
     - added
     - route
     - end
   * - function
     - setup +72.1 ps, hold +9.7 ps, 179 slew pins
     - 185 slew buffers, 1 hold buffer
     - all 40,529 nets; 15,853, 2,542, 2,089, 52, 2, 2 and 0 violations after passes 0 to 6
     - setup +72.3 ps, hold +8.3 ps, 14 slew pins
   * - shift
     - hold -17.3 ps, 14 slew pins
     - 30 slew buffers, 525 hold buffers
     - all 41,084 nets; 15,745 after pass 0, 0 at the end
     - hold at FF +1.8 ps, no slew pin

The final stage's reports (ps), with no pin over the slew or capacitance limits at
any corner::

                       setup SS   hold SS   hold TT   hold FF
    clk_port             +76.4     +21.2     +17.2      +7.1
    clk_half            +259.8     +83.9     +57.9     +38.8
    scan_clk (shift)   +3755.9      +9.8                +1.8

and ``reports/cells.final.txt``: 41,030 cells without taps and fillers, 7,261.0 um2
of cell area, 56.7% of the core (58% targeted, 6 points allowed), 11,308 scan flops
and no plain flop, 89.3% LVT, 10.0% RVT and 0.8% SLVT by count.

.. image:: rgr_port_route_ninth.png
   :width: 40%

The picture (``reports/final.png``, now ``runs/rgr_port_route_ninth.png``) shows the
densest wiring in the south-west corner beside the stream pins, as in every pass, and
two dense areas in the upper half, west of the centre and in the east.

Sign-off of the partition
-------------------------

The partition's views were written again from the final database, one corner a
session (``make views-port``), and ``signoff run signoff/rgr_port.toml -j 12 --record
--out build/signoff/port`` ran in full on the final database and GDS in about 15
minutes. It ended **SIGNOFF OPEN** with 25 checks passing and one open
(``runs/rgr_port_signoff_ninth.txt``; its figures are now the recorded ones in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, structure, grid, crossings, design, electrical,
       parasitics, corners, slack, equiv, lvs, coverage, bench, exceptions,
       constrained, sdc, gatesim, routing, drc, power, ir, mutants, rtl
     - pass; drc ran the deck on 36 of the die's 144 windows (the command's sample)
       and judged no marker there, with 15,285 markers in 13 rules that the command
       does not judge; lvs is the command's trace of the GDS's metal and vias to
       the cells' pins, since the kit has no LVS deck
   * - clocks
     - open, 11 of 13 items: clock slew at TT on 6 of 11,308 register clock pins, in
       both modes, worst 73.0 ps against 60 ps at ``u_link_rx/beat_data[674]``
   * - frozen, macros, antenna, rebuilt, levels, goals, faults, record
     - not applicable (record: the figures were written, not compared)

Sign-off's own figures: setup slack +56.2 ps and hold slack +1.8 ps at the worst
mode and corner, 24,233 timed endpoints, 7,261 um2 of cells, 392,580 um of wire and
2.46 mW. The worst clock-slew pin hangs on a leaf net of the tree builder,
``clknet_leaf_2`` of ``u_link_rx/g_beat[3].beat_clk``, whose 20 sinks span 94 um of
height (y from 59.7 to 153.6 um) from one BUFx8, although the builder's clusters are
meant to stay within 40 um; the ECO stage does not repair clock nets, so this stays
open (``signoff/pending``).

With every item of routing, drc, lvs, slack and electrical passing, their rows left
``signoff/pending``; the clocks row holds the figure above.

The project's own scripts on the partition
------------------------------------------

On the final partition, after its ECO:

- ``make check-scan-port SCAN_STAGE=final``: both chains pass, 81 bits out after
  exactly 5,654 shifts on each (also on the database before the second ECO);
- the report of requirement 7 for the partition (``tests/signoff/crossings.py
  --level rgr_port`` on sign-off's database and parasitics; the ``check-crossings``
  target also runs the top, which has no final database in this pass): 4 groups
  and 2,277 endpoints between ``clk_half`` and ``clk_port``, worst setup +256.8 ps
  at SS and worst hold +14.7 ps at FF (``clk_half`` rise to ``clk_port`` rise, the
  link receiver into the response builder), no unclassified path: PASS.

Flat timing across the hierarchy, the measured targets, the top's scan chains and
the divided-clock and four-state simulations need the top's final database and were
not run.

The top
-------

The top was rebuilt through its global route on the partition's tree-stage views
from D (``make views-port-early``, then ``make PORT_VIEW_DIR=build/flow/views_cts
groute-top THREADS=3``, beside the partition's first route): 3,143 tree buffers;
1,517 setup cells and 13,595 hold buffers in function mode and 13,079 hold buffers in
shift; a global route without overflow; and, with both corners loaded and the
repairs at global route held as before, setup at SS of -271.6 ps (``clk_core``) and
-81.3 ps (``clk_half``) against -319.4 and -181.9 ps in the eighth pass.

Its detailed route (``make PORT_VIEW_DIR=build/flow/views_cts route-top THREADS=2
ROUTE_THREADS=6``), started beside the partition's fill and ECO, placed 468,713 decap
and fill cells and held 28.3 GB at 30% of the router's pass 0, with 19,292 violations
by then; the memory watchdog stopped it when the partition's sign-off run started
beside it. A density map of the top's global-routed database (10 um bins, taps,
fillers, decaps and partitions left out) shows where a first pass may struggle: 124
bins over 70% and 15 over 85%, in bands at about y = 160 and 235 um, holding 20 to
290 hold buffers each; all 26,674 of the top's hold buffers are BUFx2 of RVT, since
the top's delay-cell list, like the partition's, named LVT cells only. The top now
allows the RVT delay cells as well (``flow/rgr_top/cts.tcl``).

``make groute-top THREADS=4`` then rebuilt the top from its floorplan on the
partition's final views (written again after the ECO). Its tree stage, with the
delay cells, took 7,485 hold cells in function mode and 7,582 in shift, against
13,595 and 13,079, and 128,619 cells against 140,298; hold at FF after it (fast
corner alone, placement estimate) reads -1.3 ps on ``clk_core``, +3.2 ps on
``clk_half`` and +4.9 ps on ``clk_port`` in function mode, and +9.6 ps in shift,
where the eighth pass's tree stage had left shift hold at -158.8 ps.

The global route then read setup at SS, with both corners loaded, of -645.7 ps on
``clk_core`` and -689.8 ps on ``clk_half`` (-271.6 and -81.3 ps on the tree-stage
views with buffers). A session with SS alone on the global routes found the worst
path, ``u_deliver0/head[0]`` into ``u_buffer/g_command[2].u_bank0/u_flop`` at
-662.2 ps, through six HB4 delay cells of 98 to 150 ps each at SS: the top repairs
hold with the fast corner alone (the divided clocks read about 100 ps late at FF
with both corners loaded), so the repair does not see what its delay cells cost at
SS. The top's delay-cell list is back to the LVT cells alone
(``flow/rgr_top/cts.tcl``, with this reason), and the top's detailed route, started
on this database alone on fourteen threads, was stopped in its pin access, since
the database no longer follows from the committed settings. The top's build folder
holds this database until the top is built again.

CI
--

``make ci THREADS=6`` passed at the end of the pass (reference-model tests; lock,
design, bench, mutants and coverage through ``signoff``; the partition's placement
and target checks, with the floorplan database failing them as it must; and
``signoff --early`` on the placed partition and the synthesized top).

What this pass did not run
--------------------------

- the top's detailed route, fill, ECO, final stage, GDS and sign-off on the
  partition's final views (the top's tree stage and global route on them ran once,
  with the delay cells that were then taken back);
- flat timing, the measured targets, the top's scan chains, the divided-clock
  simulation and the four-state check on final databases (``make signoff-checks``);
- a repair of the partition's six clock pins over the clock slew limit.
