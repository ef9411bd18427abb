Twelfth pass
============

The pass laid the partition out again from synthesis on the RTL of commit 17050ef,
which ages a line that a cancellation sends back from its latest grant
(:doc:`rtl-after-freeze`), with three flow changes that came from reading the
eleventh pass's databases. It also took the top through its global route with its
setup repair on. The build folder and the machine were the eleventh pass's. Timing
is the flow's own at SS and FF with 5% derates and the specification's
uncertainties, unless a section says otherwise.

Changes
-------

Leaf cut (``flow/rgr_port/cts.tcl``, ``leaf_cut``). The eleventh pass's one clock
pin over the sign-off limit (``u_owned/owned[45]``, 96.2 ps at TT) was an outlying
flop that the median cut of its leaf had kept with the far half. A split now tries
every cut along x and along y and takes the one whose two groups spread least
(squared distances from their centres), so an outlier goes alone and an even spread
is still halved. A check of the procedure on four points in a square and a fifth
30 um away moved the fifth alone; six points in a row were cut three and three.

Slew repair in the ECO (``flow/scripts/eco.tcl``, ``eco_design_wire_rc``). On the
eleventh pass's databases, 20 of the 25 pins that sign-off found over 320 ps had
already read over it on the last ECO session's input (``wire10143/A`` at 385.1 ps
there and 386.6 ps in the final database; ``net9743``, 13 loads from a BUFx6f, at
375.7 and 366.0 ps). The resizer found those nets on the routed parasitics but spaced
its buffers by the kit's wire resistance and capacitance along each net's Steiner
tree, and judged most of them met: in a trial on that input it reported 141 nets over
the limit less the 35% margin and inserted 22 buffers. The routes detour: the net into
``wire10166/A`` spans 75 um and was routed 167 um long (2.9 um on M2, 39.0 on M3,
82.5 on M4, 10.2 on M5, 32.4 on M6), with 41.0 fF of wire. With twice the kit's
resistance and 1.4 times its capacitance the same trial inserted 139 buffers and
rebuilt every one of those nets. The partition's ECO now repairs slew with those
values and times with the kit's.

Shift hold in the last ECO session (``flow/rgr_port/eco.tcl``). The last session now
repairs shift hold with 5 ps of margin instead of 3. In this pass that session found
nothing to repair, so the change did not act.

Partition
---------

``make THREADS=8 ROUTE_THREADS=10 final-port gds-port views-port`` ran from
synthesis in 122 minutes (after a restart at the tree stage for the leaf cut).

.. list-table::
   :header-rows: 1

   * - stage
     - eleventh pass
     - twelfth pass
   * - synthesis
     - (tenth pass's netlist)
     - 38,498 cells, 5,784.8 um2
   * - tree, splits at 45 ps (placement estimate)
     - 270 splits, 2,209 buffers
     - 5 splits (1 leaf still over), 1,908 buffers
   * - tree, ``clk_port`` after balancing (SS)
     - 329.3 to 417.0 ps, 87.7 ps skew
     - 342.5 to 406.8 ps, 64.2 ps skew
   * - global route, setup SS / hold FF (``clk_port``)
     - +68.9 / +11.0 ps
     - +29.7 / +12.0 ps, no overflow
   * - detailed route
     - 12,030 to 0 after pass 6, about 33 min on 8 threads
     - 15,324 to 0 after pass 6, 22 min on 10 threads
   * - ECO func session
     - 12 leaf splits, 667 slew cells, 14 hold; 121 slew pins after its route
     - 0 leaf splits, 78 slew pins at its start, 609 slew cells, 1 hold; 0 slew pins
       after its route
   * - ECO shift session
     - 125 slew and 930 hold cells; hold -1.6 ps at SS, -0.4 at FF, 20 slew pins
     - 75 slew and 505 hold cells; hold +11.8 ps at SS, +1.1 at FF, 0 slew pins
   * - ECO last session
     - 22 slew and 118 hold cells; shift hold -0.6 ps at FF, 25 slew pins
     - nothing failed, database passed on
   * - final, setup SS / hold FF (``clk_port``), shift hold FF
     - +81.5 / +8.0 / -0.6 ps
     - +64.6 / +10.3 / +1.1 ps
   * - final cells, area, utilization, SLVT
     - 43,917, 7,663.4 um2, 59.8%, 1.0%
     - 43,852, 7,356.5 um2, 57.4%, 0.9%

The final stage's reports (``reports/timing.final_*.txt``) show no slew or
capacitance violation in either mode at SS, TT or FF, and no unconstrained endpoint.
The ECO's func session split no leaf: after the detailed route no register clock pin
read over 60 ps at SS. ``clk_port`` at the final stage reads 356.1 to 438.6 ps at SS
(82.5 ps) and 257.3 to 322.2 ps at TT (64.9 ps); ``clk_half`` 361.3 to 398.9 ps at
SS.

The routed picture is ``rgr_port_route_twelfth.png``.

Sign-off of the partition
-------------------------

A first ``signoff run signoff/rgr_port.toml`` on the final database failed
``clocks``, ``electrical`` and ``slack`` only with "nothing fails under the pending
row ...: remove the row", since signoff/pending still held the eleventh pass's rows.
With those rows gone (commit 7d03063) the run was made again in full from a checkout
of that commit (``-j 10 --record``, 22 minutes) and ends **SIGNOFF PASS** with 26
checks passing (excerpt in ``rgr_port_signoff_twelfth.txt``; figures in
``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - item
     - eleventh pass
     - twelfth pass
   * - setup, func, SS
     - +86.7 ps
     - +189.8 ps (``get_hdr[124]`` to ``u_intake/head_bad``)
   * - hold, func, FF
     - met
     - +10.3 ps
   * - hold, shift, FF
     - -0.58 ps on 2 endpoints
     - +1.1 ps (``u_link_rx/beat_data[5]`` to a window entry's SI)
   * - register clock slew, TT (limit 60 ps)
     - 96.2 ps on 1 pin
     - 36.7 ps, 0 of 11,339 pins over
   * - slew, SS (limit 320 ps)
     - 25 pins over, worst 386.6 ps
     - 0 pins over, worst 237.1 ps at FF (a window entry's SE pin)
   * - routing, drc, lvs
     - pass
     - pass (0 of 43,902 nets open, 0 violations; the deck on 36 of 144 windows)

The ``bench`` check noted that the twelve runs took 47 s in all on the loaded machine
(three layout runs beside it), over the 40 s that the command asks for; it passed.
The partition's mutants check passed with survivors in the tracker's new age queues
(``reissue_age``), listed in :doc:`mutants`.

The project's scan shift simulation on the final database
(``make -o build/flow/rgr_port/final.odb check-scan-port SCAN_STAGE=final``):
both chains pass ("chain 0: pass, 82 bits out after exactly 5669 shifts, inverted";
"chain 1: pass, 81 bits out after exactly 5670 shifts, true"; "scan check: PASS (2
chains of rgr_port)").

Top
---

``make PORT_VIEW_DIR=build/flow/views_tenth groute-top THREADS=4`` ran the top's
global route stage alone on the tenth pass's final partition views, since the top's
netlist came out of synthesis the same and its tree stage's inputs had not changed
(31 minutes). The stage now times the slow corner alone (``groute_corners``) with its
setup repair on, and its incremental route after a repair keeps congestion as the
first route does (``flow/scripts/groute.tcl``, ``flow/rgr_top/route.tcl``).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first route
     - no overflow (0 / 0 / 0), 2,997,921 um
   * - setup at SS before repair
     - ``clk_core`` -284.1 ps (TNS -37.9 ns), ``clk_half`` -117.3 ps (TNS -0.48 ns)
   * - slew and capacitance repair
     - 704 slew and 54 capacitance violations, 1,445 buffers in 669 nets, 51 cells
       resized
   * - setup repair (``-repair_tns 0``)
     - 35 buffers, 543 cells resized (493 to a faster flavor), 4 cloned, 5 buffers
       removed
   * - setup at SS after repair
     - ``clk_core`` -40.2 ps (TNS -0.35 ns, 21 endpoints, worst at
       ``fab_req_valid``), ``clk_half`` and ``clk_port`` met
   * - incremental route
     - finished with congestion (GRT-0115); its overflow was not reported

Hold was not repaired at that stage (it times SS alone); the tree stage had left
hold at FF at +6.5 ps on ``clk_core`` and -136.3 ps in shift.

The top was then built again with ``make groute-top THREADS=5`` on this pass's final
partition views, which ran its stages from the floorplan (the views are an input of
each). Its tree stage built the trees and repaired hold at FF alone with 14,377
buffers in function mode and 11,440 in shift mode, leaving hold at +4.3 ps on
``clk_core`` and -131.0 ps in shift (``reports/cts.txt``).
Its global route then ran as on the tenth pass's views (the whole ``make`` took 148
minutes on five threads):

.. list-table::
   :header-rows: 1

   * - step
     - tenth pass's views
     - this pass's views
   * - first route
     - no overflow
     - no overflow (0 / 0 / 0)
   * - setup at SS before repair, ``clk_core`` / ``clk_half``
     - -284.1 / -117.3 ps
     - -244.0 ps (TNS -26.3 ns) / -114.9 ps
   * - slew and capacitance repair
     - 1,445 buffers in 669 nets
     - 739 slew and 62 capacitance violations, 1,562 buffers in 705 nets, 56 resized
   * - setup repair
     - 35 buffers, 543 resized
     - 22 buffers, 353 resized (303 to a faster flavor), 6 buffers removed
   * - setup at SS after repair, ``clk_core``
     - -40.2 ps, TNS -0.35 ns, 21 endpoints
     - -57.3 ps, TNS -0.69 ns, 61 endpoints, worst at ``fab_req_valid``
   * - incremental route
     - finished with congestion (GRT-0115)
     - finished with congestion (GRT-0115)

``clk_half`` and ``clk_port`` meet setup after the repair on both, and hold at SS
stays positive (+0.6 ps on ``clk_core``).

The top's detailed route (28 to 36 GB in earlier passes) was not started. Its global
route after the repair still carries congestion and -57.3 ps of setup, and shift hold
stands at about -131 ps after the tree stage, so the route would not start from timing
nearly met; it would also not have fitted beside the partition's routes, nor ended
within the pass. The top keeps the sixth pass's sign-off figures, on the fifth pass's
routed database and the RTL before the tenth pass's mends.

Not run
-------

- The top's detailed route, ECO, final stage, GDS and sign-off on this RTL.
- ``make signoff-checks`` (it needs both levels' final databases).
