Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, the specification's uncertainties, scan flops and
clock gates in. Before the clock tree the clocks are ideal at the planned insertion
delays, hold is not meaningful and is given only for completeness, and overflow is the
global placer's routing estimate. After the tree, hold is at the fast corner (FF) and
overflow is the global router's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - cells
     - area (um)
     - util
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
   * - :doc:`port-w256`
     - ``rgr_port``, W = 256
     - placed
     - 53,332
     - 101.52 x 183.06
     - 58.0%
     - +30.3 (``clk_port``)
     - 0
     - -346.0
     - 10 tiles at global placement
     - not routed
   * - :doc:`port-w128`
     - ``rgr_port``, W = 128
     - placed
     - 35,049
     - 79.92 x 144.72
     - 58.9%
     - +55.4 (``clk_port``)
     - 0
     - -346.4
     - 0
     - not routed
   * - :doc:`top-first`
     - ``rgr_top``, first RTL
     - placed
     - 165,682
     - 889.38 x 282.42
     - 50.1%
     - -1,086.8 (``clk_core``)
     - -4,956.6
     - +12.7
     - 66% of tiles
     - not routed
   * - :doc:`top-second`
     - ``rgr_top``, area rework
     - placed
     - 93,455
     - 716.04 x 244.08
     - 53.4%
     - -527.4 (``clk_core``), -304.8 (``clk_half``)
     - -403.8, -47.6
     - +13.0
     - 56% of tiles
     - not routed

   * - :doc:`port-route`
     - ``rgr_port``, W = 128
     - tree and global route; detailed route unfinished
     - 44,773
     - 79.92 x 144.72
     - about 64%
     - +4.2 (``clk_port``)
     - 0
     - +10.4 (FF)
     - 0 (global route)
     - 42,084 after the first pass
   * - :doc:`top-route`
     - ``rgr_top``, timing RTL, 244 um die
     - placed
     - not recorded
     - 716.04 x 244.08
     - 54.0%
     - -61.2 (``clk_core``), -87.7 (``clk_half``)
     - not recorded
     - not meaningful
     - 55.9% of tiles; trial global route over 20,000 gcells
     - not routed
   * - :doc:`top-route`
     - ``rgr_top``, timing RTL, 298 um die
     - placed, tree
     - 89,409
     - 716.04 x 298.08
     - 36.1%
     - -102.3 (``clk_core``), -96.4 (``clk_half``)
     - -2,763.6, -4,578.2
     - -7.1
     - 32.9% of tiles; trial global route 3,466 gcells after 10 passes
     - not routed

   * - :doc:`top-route`
     - ``rgr_top``, timing RTL, 298 um die
     - tree and repair
     - not recorded
     - 716.04 x 298.08
     - not recorded
     - -290.9 (``clk_core``), -279.8 (``clk_half``)
     - not recorded
     - -322.6 (FF), 4,440 endpoints
     - trial global route 7,027 gcells
     - not routed
   * - :doc:`top-third`
     - ``rgr_top``, second timing RTL, 244 um die
     - placed
     - 94,581
     - 716.04 x 244.08
     - 54.4%
     - -63.6 (``clk_core``), met (``clk_half``)
     - -256.0
     - not meaningful
     - not recorded
     - not routed
   * - :doc:`top-third`
     - ``rgr_top``, second timing RTL, paired banks
     - placed outside the flow
     - 90,121
     - 716.04 x 271.08
     - 43.4%
     - -20.6 (``clk_core``), met (``clk_half``)
     - -56.0
     - not meaningful
     - not recorded
     - not routed
   * - :doc:`top-fourth`
     - ``rgr_top``, two bank tiers, 348 um die
     - placed
     - 89,759
     - 716.04 x 348.30
     - 28.0%
     - -9.6 (``clk_core``), met (``clk_half``)
     - -0.0096
     - not meaningful
     - trial global route 82 gcells after 10 passes
     - not routed
   * - :doc:`top-fourth`
     - ``rgr_top``, two bank tiers, 358 um die
     - placed
     - 90,112
     - 716.04 x 358.29
     - 26.8%
     - -0.8 (``clk_core``), met (``clk_half``)
     - -0.0008
     - not meaningful
     - trial global route 0 after 12 passes
     - not routed
   * - :doc:`top-fourth`
     - ``rgr_top``, two bank tiers, 358 um die
     - tree and repair
     - 121,358
     - 716.04 x 358.29
     - not recorded
     - -267.3 (``clk_core``)
     - -8.073
     - -242.2 (FF, ``clk_half``), -154.5 (``clk_core``)
     - see :doc:`first-pass`
     - see :doc:`first-pass`
   * - :doc:`first-pass`
     - ``rgr_port``, W = 128
     - routed, one router pass, final
     - 43,201
     - 79.92 x 144.72
     - 67.6%
     - -216.8 (``clk_port``)
     - -0.594
     - +33.0 (FF, function); -11.1 (FF, shift)
     - 0 at global route
     - 41,107 after the router's first pass
   * - :doc:`first-pass`
     - ``rgr_top``, two bank tiers, 358 um die
     - global route, hold repair held
     - not recorded
     - 716.04 x 358.29
     - not recorded
     - -332.4 (``clk_core``)
     - -12.905
     - -476.0 (FF, ``clk_half``)
     - 0 after 14 passes
     - not routed
   * - :doc:`first-pass`
     - ``rgr_top``, two bank tiers, 358 um die
     - routed, one router pass, final
     - 105,273
     - 716.04 x 358.29
     - 28.0%
     - -307.4 (``clk_core``)
     - -22.632
     - -264.7 (FF, ``clk_half``); -429.2 (FF, shift)
     - 0 at global route
     - 39,690 after the router's first pass

   * - :doc:`second-pass`
     - ``rgr_port``, derived outline, density 0.66
     - tree and global route; first router pass
     - 45,449 after the tree stage
     - 86.4 x 155.52
     - 58.4% after the tree stage
     - +83.2 (``clk_port``, global route)
     - 0
     - +11.4 (FF)
     - 0 (global route, 15% kept free)
     - 34,663 after the router's first pass
   * - :doc:`second-pass`
     - ``rgr_port``, derived outline, density 0.58
     - tree and global route, 40% of M2 and 30% of M3 kept free
     - 45,323 after the tree stage
     - 86.4 x 155.52
     - 58.3% after the tree stage
     - +21.9 (``clk_port``, global route)
     - 0
     - +10.9 (FF)
     - 0 (global route)
     - 28,491 after the router's first pass
   * - :doc:`second-pass`
     - ``rgr_port``, derived outline, density 0.58
     - routed, three router passes, final
     - 43,335
     - 86.4 x 155.52
     - 58.3%
     - -178.1 (``clk_port``)
     - -0.298
     - +10.8 (FF, function); -7.9 (FF, shift)
     - 0 at global route
     - 8,697 after the router's third pass
   * - :doc:`second-pass`
     - ``rgr_top``, 767.88 um die, tree reworked
     - tree and hold repair at FF alone
     - 136,297
     - 767.88 x 369.09
     - not recorded
     - not recorded at SS (+3.3 at FF, ``clk_core``)
     - not recorded
     - -97.6 (FF, ``clk_port``); -124.7 (FF, shift)
     - not routed
     - not routed
   * - :doc:`third-pass`
     - ``rgr_top``, on the routed partition's views
     - tree, hold repair at FF alone, global route (repair stopped)
     - 140,879
     - 767.88 x 369.09
     - not recorded
     - -1,284.9 (``clk_core``, global route)
     - not recorded
     - -45.5 (FF, after the tree); -422.1 (FF, global route)
     - 0 at global route
     - not routed
   * - :doc:`fourth-pass`
     - ``rgr_top``, divider counter off the logic, clock nets on M4 to M7
     - routed, one router pass, final and GDS
     - 143,388
     - 767.88 x 369.09
     - not recorded
     - -322.9 (``clk_core``, global route, both corners loaded)
     - -43.975
     - -21.9 (FF, after the tree); -466.3 (FF, global route, ``clk_half``)
     - 0 at global route
     - 47,581 after the router's first pass
   * - :doc:`fifth-pass`
     - ``rgr_top``, on the partition's final views, clock nets routed first
     - routed, one router pass, final and GDS
     - 141,183 after the tree
     - 767.88 x 369.09
     - not recorded
     - -471.3 (``clk_core``, routed, flow's extraction, SS alone)
     - -48.616
     - -12.7 (FF, after the tree); -35.4 (FF, routed, flow's extraction, FF alone)
     - 0 at global route
     - 72,805 in the router's table after its first pass
   * - :doc:`sixth-pass`
     - ``rgr_top``, the fifth pass's routed top in sign-off; ECO repair session
     - sign-off (all but routing and drc); ECO repair and global route at SS
     - 123,547 without taps and fillers (``check-measured``)
     - 767.88 x 369.09
     - 26.9% (``check-measured``)
     - -471.3 (``clk_core``, sign-off, SS); -181.3 after the ECO's repair, on its estimate
     - -52.35 (sign-off, 674 endpoints)
     - -35.4 (FF, sign-off, 1,251 endpoints)
     - 0 at global route (fifth pass)
     - sign-off drc not run (memory); 34 clock nets without wires
   * - :doc:`seventh-pass`
     - ``rgr_top`` on the partition's tree-stage views, rebuilt from synthesis
     - global route (clock nets first), detailed route not run
     - 142,283 after the tree
     - 767.88 x 369.09
     - 
     - -474.6 (``clk_core``, global route, both corners loaded)
     - -24.47 (``clk_core``)
     - -140.4 (``clk_half``, FF with both corners loaded); -5.2 after the tree (FF alone)
     - 0 at global route
     - not routed; decap fill 470,132 cells against 4,009,699 fillers
   * - :doc:`eighth-pass`
     - ``rgr_port``, rebuilt from synthesis
     - detailed route (router passes 0 and 1), route repair (check passes 0 to 2)
     - 
     - 86.4 x 155.52
     - 
     - +21.9 (``clk_port``, global route)
     - 0.0
     - +10.9 (``clk_port``, FF, global route)
     - 0 at global route
     - 9,556 in the router's table after pass 1; 9,794 in the repair stage's check
   * - :doc:`ninth-pass`
     - ``rgr_port``, clock nets on M4 to M6, delay cells for hold
     - routed (router's own schedule), ECO, final and GDS
     - 41,030
     - 86.4 x 155.52
     - 56.7%
     - +76.4 (``clk_port``, final, flow's extraction)
     - 0.0
     - +7.1 (``clk_port``, FF, final); +1.8 (shift, FF)
     - 0 at global route
     - 0 in the router's table after pass 6 (9.5 minutes on 14 threads)
   * - :doc:`tenth-pass`
     - ``rgr_port``, mended RTL, clock leaves split
     - routed (router's own schedule), ECO, final and GDS
     - 43,028
     - 86.4 x 155.52
     - 58.9%
     - +50.1 (``clk_port``, final, flow's extraction); +50.0 in sign-off
     - 0.0
     - +9.7 (``clk_port``, FF, final); +0.5 (shift, FF); +0.5 in sign-off
     - 0 at global route
     - 0 in the router's table after pass 6 (20.1 minutes on 12 threads)
   * - :doc:`eleventh-pass`
     - ``rgr_port``, buffers at their sinks' centre, ECO leaf split, three ECO sessions
     - routed (router's own schedule), ECO, final and GDS
     - 43,917
     - 86.4 x 155.52
     - 59.8%
     - +81.5 (``clk_port``, final, flow's extraction); +86.7 in sign-off
     - 0.0
     - +8.0 (``clk_port``, FF, final); -0.6 (shift, FF); -0.58 in sign-off
     - 0 at global route
     - 0 in the router's table after pass 6 (about 33 minutes on 8 threads)
   * - :doc:`twelfth-pass`
     - ``rgr_port``, age mend, least-spread leaf cut, slew repair for detoured routes
     - routed (router's own schedule), ECO, final, GDS and sign-off (SIGNOFF PASS)
     - 43,852
     - 86.4 x 155.52
     - 57.4%
     - +64.6 (``clk_port``, final, flow's extraction); +189.8 in sign-off
     - 0.0
     - +10.3 (``clk_port``, FF, final); +1.1 (shift, FF); the same in sign-off
     - 0 at global route
     - 0 in the router's table after pass 6 (22 minutes on 10 threads)
   * - :doc:`twelfth-pass`
     - ``rgr_top``, global route with setup repair at SS alone, tenth pass's views
     - global route
     - 122,185 (the legalizer's count)
     - 767.88 x 369.09
     - not reported
     - -40.2 (``clk_core``, SS, global route estimate)
     - -0.35
     - not repaired at this stage
     - 0 in the first route; congestion after the repair's incremental route
     - not routed
   * - :doc:`twelfth-pass`
     - ``rgr_top``, the same on this pass's partition views, from the floorplan
     - global route
     - not counted
     - 767.88 x 369.09
     - not reported
     - -57.3 (``clk_core``, SS, global route estimate)
     - -0.69
     - +4.3 (``clk_core``, FF) and -131.0 (shift) after the tree stage
     - 0 in the first route; congestion after the repair's incremental route
     - not routed
   * - :doc:`thirteenth-pass`
     - ``rgr_port``, the twelfth pass's inputs built again on a new machine
     - routed, ECO, final, GDS and sign-off (SIGNOFF PASS)
     - 43,852
     - 86.4 x 155.52
     - 57.4%
     - +64.6 (``clk_port``, final, flow's extraction); +189.8 in sign-off
     - 0.0
     - +10.3 (``clk_port``, FF, final); +1.1 (shift, FF); the same in sign-off
     - 0 at global route
     - 0 in the router's table after pass 6 (10 threads)
   * - :doc:`thirteenth-pass`
     - ``rgr_top``, from synthesis on the thirteenth pass's partition views
     - global route
     - 122,634 (the legalizer's count)
     - 767.88 x 369.09
     - not reported
     - -55.9 (``clk_core``, SS, global route estimate)
     - -1.14
     - +4.3 (``clk_core``, FF) and -131.0 (shift) after the tree stage
     - 0 in the first route; congestion after the repair's incremental route
     - see the record
   * - :doc:`fourteenth-pass`
     - ``rgr_port``, the thirteenth pass's inputs built again on a new machine
     - routed, ECO, final, GDS and sign-off (SIGNOFF PASS, 27 checks)
     - 43,852
     - 86.4 x 155.52
     - 57.4%
     - +189.8 to registers and +59.7 to outputs (``fq_valid``), function mode at SS,
       in sign-off
     - 0.0
     - +10.3 (function) and +1.1 (shift) at FF in sign-off
     - 0 at global route
     - 0 in the router's table after pass 6 (10 threads)
   * - :doc:`fourteenth-pass`
     - ``rgr_top``, 66.1 um strip, tiers halo to halo, density 0.45
     - detailed route, stopped at the start of its pass 6
     - 126,850 (the legalizer's count at global route)
     - 767.88 x 395.82
     - not reported
     - -42.5 (``clk_core``, SS, global route estimate)
     - -0.53
     - -28.1 (``clk_core``), -39.6 (``clk_half``), +9.1 (shift), FF, after the tree stage
     - 0 in the first route; congestion after the repair's incremental route
     - 71,670, 17,326, 13,611, 2,483, 1,378 and 977 in the router's table after
       passes 0 to 5
   * - :doc:`fifteenth-pass`
     - ``rgr_top``, the fourteenth pass's route continued
     - route repair on the route stage's database (after the router's pass 5),
       stopped at the start of its pass 4
     - as in the fourteenth pass
     - 767.88 x 395.82
     - not reported
     - not read
     - not read
     - not read
     - as in the fourteenth pass
     - 52,290, 6,641 and 4,840 in the router's table after the repair's passes 0 to
       2 and 1,430 after its pass 3, with the wires of 19,839 nets taken up first
   * - :doc:`sixteenth-pass`
     - ``rgr_port``, built again on a new machine
     - routed, ECO, final, GDS (sign-off not run again)
     - as in the fourteenth pass
     - 86.4 x 155.52
     - 57.4%
     - not read
     - not read
     - not read
     - 0 at global route
     - 0 in the router's table after pass 6 (10 threads); final picture byte for byte
       the twelfth pass's
   * - :doc:`sixteenth-pass`
     - ``rgr_top``, built again on a new machine, same inputs as the fourteenth pass
     - route stage to the router's pass 6; route repair, one router pass at a time,
       stopped at the start of its pass 3
     - not counted
     - 767.88 x 395.82
     - not reported
     - -75.2 (``clk_core``, SS, global route estimate)
     - -0.88
     - -28.1 (``clk_core``), -39.6 (``clk_half``), +9.1 (shift), FF, after the tree stage
     - 0 in the first route; congestion after the repair's incremental route
     - 71,947, 17,524, 14,061, 2,474, 1,351, 878 and 656 in the router's table after
       passes 0 to 6; 33,545 after the repair's checking pass, with the wires of 8,921
       nets taken up first

Cells after the tree stage count every instance, taps included; the final rows count
cells without taps and fillers (``reports/cells.final.txt``).

The RTL timing revision that followed the second top placement failed the testbench
and was not kept; its record is :doc:`top-timing-attempt`.

The choice of upright banks rests on :doc:`bank-pin-access`.

Synthesis counts and the choice of ``WINDOW_DEPTH`` are in :doc:`synthesis`.

``signoff.csv`` holds the main figures of the last sign-off run of each level that was
given ``--record``; ``signoff run`` writes it, and its ``record`` check compares later
runs with it. It holds the partition's figures of the first full pass.
