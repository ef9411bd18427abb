Second pass
===========

The build folder was empty at the start of this pass, so both levels ran again from
synthesis on the RTL with the checks' reset guard (:doc:`rtl-after-freeze`). The pass
takes the partition to the outline that its 58% target gives and works on the top's
clock tree and hold. Timing is the flow's own, at SS and FF with 5% derates and the
specification's uncertainties, unless a line says otherwise.

Synthesis
---------

``make synth-port synth-top``: 35,238 partition cells (35,308 in the first pass) and
71,793 top cells (71,867). No ``reset_seen`` flag reaches either netlist; the changed
source moves ABC's mapping, so every later stage ran again.

Partition at its derived outline
--------------------------------

The partition is 86.4 x 155.52 um (``flow/rgr_port/floorplan.tcl``), against
79.92 x 144.72 um in the first pass. Its core takes 50.1% after global placement and
58.4% after the tree stage's repairs (the project's target check on ``7_cts.odb``),
against the specification's 58%. The placed database, which CI checks, is now held to
the target less 8 points of growth from the tree, hold and repair cells
(``placement_growth``).

First placement, at density 0.66 (``make`` with ``THREADS=8``, 3.4 minutes to the
tree)::

    balanced clk_port  registers  9744 min_ps  321.3 mean_ps  347.0 max_ps  365.8 skew_ps  44.5
    balanced clk_half  registers  1564 min_ps  324.1 mean_ps  343.5 max_ps  373.2 skew_ps  49.1
    func hold_buffers 2654
    shift hold_buffers 3461

Global route with 15% of every layer kept free ended without overflow, at 40.6% of M2
and 62.4% of M3, with setup at SS +83.2 ps on ``clk_port`` and hold at FF +11.4 ps.
The detailed router's first pass then took 30 minutes on eight threads and left
34,663 violations, nearly all on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    761      0    315      0     32      0
    EOL                  0   1168      0    618      0    280      0     84      0      8
    Metal Spacing      372   1855      0   4180      0    614      0    220      0     16
    Recheck             18   2687      0   2183      0    581      0     91      0      6
    Short                0   2955    204   2857     52    551     27    277      7     24
    eolKeepOut           0   7224      0   2333      0   1553      0    465      0     45

so the count barely moved from the first pass's 41,107 at about 68%. The second pass
stood at 22,644 violations at 70% of its windows after about 40 minutes, a rate that
put the route's end hours away, and the run was stopped. The causes acted on: the
placer packed cells to 0.66 locally although the core is at about 58% after repair,
and the global route kept only 15% of M2 and M3 free, where the router's violations
lie. The partition was placed again at density 0.58 and routed globally with 40% of
M2 and 30% of M3 kept free; that trial global route (one session on ``7_cts.odb``)
ended without overflow at 48.7% of M2 and 68.0% of M3, with 2.5% more wire::

    15% everywhere:               M2 40.6%  M3 63.9%  M4 21.1%  M5 38.7%  M6  5.1%  488,607 um
    M2 40%, M3 30%, M4-M6 15/15/10: M2 48.7%  M3 68.0%  M4 28.7%  M5 48.1%  M6  7.5%  500,948 um

With those settings the stage's own global route and repair ended without overflow,
at +21.9 ps of setup on ``clk_port`` at SS and +10.9 ps of hold at FF. The router's
first pass then left 28,491 violations (30 minutes on eight threads), 18% fewer, and
its second stood at 22,059 at 40% of its windows. A trial global route with half of
every layer kept free, as the stock flow's default, had not removed its overflow after
29 extra passes and was stopped. The router's difficulty on M2 and M3 at this
density is therefore not cured by the global route's margins alone, and whether
this block routes clean at 58% on M2 to M6 is open.

For this pass the router is capped at three passes (``flow/rgr_port/droute.tcl``,
twelve threads), so that the later stages and sign-off can read the database, and the
ECO stage is held again while the route has violations.

The capped route took 1 h 53 min on twelve threads (24 GB at its peak). Its passes
left 28,491, 9,556 and 8,697 violations, the last spread over M2 to M5
(``reports/route.txt``, 8,697 markers)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    273      0    270      0     50      0
    EOL                  0    251      0    150      0    153      0     75      0     14
    Metal Spacing      148    326      0   1215      0    281      0    135      0     29
    Recheck              4    277      0    206      0     30      0      2      0      0
    Short                0    392     28    499     11    325      9    173     12     32
    eolKeepOut           0   1311      0    586      0    938      0    411      0     81

a fifth of the first pass's 41,107 after the router's first pass, but not a clean
route.

The routed partition holds 43,335 cells (cell area 7,473.4 um2, 58.3% of the core;
0.7% SLVT by cell count, ``reports/cells.final.txt``). Fill ran, the ECO stage passed the database on (held, as above), and
the final stage's timing on the extracted route (``reports/timing.final_*.txt``)::

    func SS  setup clk_half +275.4  clk_port -178.1 (TNS -298.2)  hold clk_half +86.9  clk_port +38.5
    func FF  setup clk_half +554.8  clk_port +122.9               hold clk_half +40.2  clk_port +10.8
    shift FF hold scan_clk -7.9 (TNS -261.4)
    max_slew_violations 167 at SS, 166 at FF

The setup miss is again on the stream inputs (``get_hdr[5]`` to ``head_index[5]``),
through their hold chains on a route that still has shorts and detours; setup on
``clk_port`` had been +21.9 ps at global route. The routed partition
(``runs/rgr_port_route.png``) shows the densest wiring in the south-west corner,
beside the stream pins, as in the first pass, and a second dense area west of the
centre in the upper half.

.. image:: rgr_port_route.png
   :width: 40%

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rgr_port.toml -j 12 --record`` ran in full on the final database
and GDS in 16 minutes and ended SIGNOFF FAIL with 19 checks passing (excerpt in
``runs/rgr_port_signoff_second.txt``; figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, placement, size, structure, grid, crossings, equiv, design, parasitics,
       corners, coverage, bench, exceptions, constrained, sdc, power, ir, mutants, rtl
     - pass
     -
   * - gatesim
     - 24 of 24 runs pass
     - the check failed only on the pending list's row for the first pass's 0 of 24,
       which no longer fails; the row was removed
   * - clocks
     - 11 of 13
     - clock slew at TT 85.6 ps against 60 ps on 32 register clock pins (worst
       ``head_addr[21]``), in both modes; new in this pass and listed as pending
   * - slack
     - 27 of 30, open
     - setup at SS in function -173.7 ps (4 endpoints, ``get_hdr[5]`` to
       ``head_index[5]``); hold in shift -7.9 ps at FF (124 endpoints) and -3.3 ps
       at TT (9 endpoints)
   * - electrical
     - 7 of 13, open
     - 167 pins over the 320 ps slew limit at SS, worst the scan enables of the
       window's grant clock gates at 480 ps (231 in the first pass)
   * - routing, drc, lvs
     - open
     - the capped route's violations: 4 of 33 routing items, 10 of 13 judged DRC
       rules on 36 of 144 windows, 351 shorts in the GDS (995 in the first pass)

With the pending list brought up to these figures, the same run without
``--record`` (``-j 12``, into ``build/signoff/port_check``) ended SIGNOFF OPEN: 21
checks pass, gate-level simulation and the record comparison among them, and routing,
DRC, LVS, slack, clocks and electrical are open, each under its row in
``signoff/pending``. The partition is therefore not signed off.

Own checks on this pass: the partition's scan shift at its final stage
(``make check-scan-port SCAN_STAGE=final``) PASS, both chains of 5,654 flops shifting
81 bits out after exactly their length.

The stream inputs' hold
~~~~~~~~~~~~~~~~~~~~~~~

The first pass's setup miss ran through 45 hold buffers on ``get_hdr[46]``. On this
pass's tree stage the input needs that delay by its budget: the stream inputs' minimum
delay of -360 ps counts from the registers' mean arrival, so at FF the data may change
at -178.5 ps while the clock reaches ``head_addr[22]`` at 204.0 ps, and that flop
needs 372 ps of path delay (slack -372.0 ps before repair, the same with the slow and
fast corners loaded together and with the fast corner alone). The
function repair then put 35 BUFx2 cells on the input, after which its worst
endpoint read +11.4 ps and ``u_intake/spare_addr[22]``, a second load of the same
input, +127.7 ps. The surplus comes from one chain serving loads with different
needs; the first pass's +511 ps at sign-off also carried the global route stage's
further buffers, which this pass did not trace.

Top
---

The die is 767.88 x 369.09 um for the larger partitions. The top was placed at
+2.3 ps on ``clk_core`` (25.1% utilization at placement) with the partition views of
the partition's tree stage (``make views-port-early``).

Clock tree
~~~~~~~~~~

Each change below was read off the tree stage's database with the fast corner alone
(FF, function) and then run; the figures are the tree report's means at SS.

- Only the divider's two counter flops now sit at the ``clk_core`` root. With the
  reference, sync, ``held`` and ``pause`` flops there too, ``held`` and ``pause``
  launched about 380 ps ahead of the 417 flops that they feed and failed hold by up to
  301 ps; on the tree they need no delay.
- The root path (the three clock muxes, the divided clocks' buffers, inverters and
  counter flops) is in SLVT: the root mux had taken 78 to 90 ps at SS as an RVT AO22x2,
  and the divided clocks' extra root delay is what ``clk_core`` is delayed by to
  balance them. With the two changes the ``clk_core`` mean fell from 603.8 to 516.8 ps.
- The counter's logic loads hang on a buffer of their own, off the net that the clock
  path holds from repair, so that hold repair reaches them; the mean is then 486.7 ps.
- Each SRAM's clock is tuned to the registers' mean less 30 ps: a late SRAM has its
  buffer fed from one tree level higher per round, an early one gets a delay buffer.
  The SRAMs' clock arrivals went from 445 to 702 ps (hung one level above the nearest
  leaf) to 442 to 467 ps against a target of 453 ps.

The tree's figures after these changes (``reports/cts.txt``, SS)::

    balanced clk_core  registers 26743 min_ps  115.7 mean_ps  486.7 max_ps  598.5
    Balance: clk_core, clk_half and clk_port means within 6 ps

The spread inside ``clk_core`` apart from the two root flops is about 130 ps, and the
mean is still far over the specification's 350 ps: the register tree carries eight
delay buffers (about 127 ps at SS) that the tree builder put there to balance it with
the clock gates' subtrees.

Hold after the tree
~~~~~~~~~~~~~~~~~~~

The repair used to run with the slow and fast corners loaded together. With both
loaded, the divided clocks take the slow corner's delay up to the divider at the fast
corner too: the tree stage's worst hold read -412.5 ps in such a session against
-321.7 ps with the fast corner alone, and the repair added 33,527 buffers in function
mode and still ended at -268.8 ps at FF. Hold is now repaired in a second session
with the fast corner alone (``hold_corners``), capped at 10% of the cells:

.. list-table::
   :header-rows: 1

   * - repair
     - function hold buffers
     - worst hold at FF (ps)
   * - both corners, cap 5% (not reached)
     - 33,527
     - -268.8 ``clk_core``, -181.2 ``clk_half``, -194.6 ``clk_port``
   * - fast corner alone, cap 5% (reached)
     - 5,648
     - -204.9 ``clk_core``, -91.1 ``clk_half``, -119.8 ``clk_port``
   * - fast corner alone, cap 10% (reached), counter loads buffered
     - 11,312
     - -52.6 ``clk_core``, -57.4 ``clk_half``, -97.6 ``clk_port``

What remains is mostly the notice lanes' zero-cycle paths from ``clk_core`` into the
falling-edge notice registers of ``clk_port`` (about 700 endpoints, up to -119.8 ps
before the last repair), whose registers are clocked up to 140 ps apart at the top.

Shift mode timed the functional D pins and the clock gates' ENA pins at the top, which
the partition's shift constraints already disable; the functional paths between the
``clk_mgmt`` and ``clk_core`` trees, which shift on one scan clock there, asked for up
to 250 ps of hold delay. With those checks disabled in ``rgr_top.shift.sdc`` (with its
reason) and the chains stitched again by clock arrival, shift hold at FF ended at
-124.7 ps after 11,892 buffers, the cap. Its worst endpoints are the register port's
32 ``mgmt_rdata`` outputs (-97.5 ps), which the ``clk_mgmt`` tree launches about
370 ps ahead of the scan clock's mean arrival, against which the shift constraints
count every output.

Rebuilt on the partition's final tree views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs above read partition views written from the partition's tree stage at
placement density 0.66. Once the partition was placed again at 0.58, the views were
written again (``make views-port-early``) and the top ran again from its floorplan
to the tree stage, with the SRAM delay buffers' nets named apart from the buffers
(Verilator refuses an instance and a net of one name, which stopped the scan check's
first attempt). Its tree stage (``reports/cts.txt``)::

    balanced clk_core  registers 26743 min_ps  115.7 mean_ps  486.2 max_ps  659.4
    func hold_buffers 11306
    hold clk_core  FF wns_ps    -32.7 tns_ps    -1035.0
    hold clk_half  FF wns_ps    -57.4 tns_ps    -2083.1
    hold clk_port  FF wns_ps    -97.4 tns_ps   -27127.6
    shift hold_buffers 11659
    hold scan_clk  FF wns_ps   -124.7 tns_ps    -3140.8

The scan shift check on that database (``make check-scan-top SCAN_STAGE=7_cts``)
FAILS: the 16 partition chains and the top's chains 17 and 18 shift their bits out
after exactly their length, but the top's chains 16 and 19, stitched again by clock
arrival in this pass, do not (35 of 83 and 40 of 81 bits wrong, from cycle 7,518 and
7,515). The trace finds 7,514 and 7,516 flops on them where the stitching step
reports 7,513 and 7,517, which suggests that one flop of chain 19 is reached from
chain 16; the cause was not found in this pass. The first pass's chains, stitched by place,
passed this check. The restitching at the top is therefore an open defect of this
pass's flow, listed in ``signoff/pending``.

Global route
~~~~~~~~~~~~

The top's global route on this tree (``make groute-top``, six threads) took 8 minutes
for pin access and was in its 15th extra congestion pass of 30 after about 35
minutes, each pass then taking several minutes, when it was stopped to give the
machine to the partition's route and to CI. The top has no global route, routed
database or sign-off run in this pass; its tree stage's database is the pass's last.
