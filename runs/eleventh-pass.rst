Eleventh pass
=============

The pass went on from the tenth pass's build folder on the same machine, on the RTL of
commit 3e206e2. It took the partition's two failing sign-off items (clock slew at the
registers and scan-enable slew) back into the flow, laid the partition out again from
its tree stage, and took the top through its global route on the partition's final
views of the tenth pass. Timing is the flow's own, at SS and FF with 5% derates and the
specification's uncertainties, unless a section says otherwise.

Clock leaves of the partition
-----------------------------

A probe (an OpenROAD script outside the tree, not kept) of the tenth pass's routed
partition compared, for each of its 1,333 clock
leaf nets, the worst register clock slew at TT on three parasitics: the placement
estimate of its final placement, the global route's estimate (the routed database routed globally again) and
the flow's extraction of the detailed route. Routed over placement estimate was 1.09
at the median and 1.25 at the ninetieth percentile, and up to 2.07 on the window's
gated leaves in the clock gates' crowded area; routed over global route was 0.90 to
1.07 for 80% of the leaves. The two leaves that failed sign-off read:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks, span
     - placement (ps)
     - global route (ps)
     - routed (ps)
   * - ``clknet_leaf_5_clk_port_regs``
     - 10, 23 x 53 um, buffer at one end
     - 62.3
     - 78.4
     - 90.0
   * - ``clknet_leaf_2`` of ``u_link_rx/g_beat[5].beat_clk``
     - 10, 21 x 59 um
     - 61.4
     - 77.3
     - 82.8

Three changes were tried, two on the tree stage (``flow/rgr_port/cts.tcl``) and one
in the ECO:

- splitting in rounds until no leaf is over 42 ps at SS: the rounds found 371, 655,
  1,211, 1,135 and 95 leaves over, the tree grew to 5,406 buffers with 125 ps of skew
  on ``clk_port`` and 174.5 ps on ``clk_half``, and 3,386 leaves were still over,
  since every copy loads the same parent net and the leaves' slew then comes from
  their buffers' input (a half of 10 sinks read 49.0 ps in each of three rounds).
  Stopped at the tree stage; the stage splits once;
- the single split at 45 ps as in the tenth pass, with both buffers moved to the
  centre of their own sinks: 270 splits, 2,209 tree buffers as before, ``clk_port``
  329.3 to 417.0 ps (87.7 ps; 77.0 ps in the tenth pass) and ``clk_half`` 346.9 to
  412.1 ps after balancing. This is the stage as built;
- a split in the ECO's func session on the routed extraction
  (``flow/rgr_port/eco.tcl``, ``eco_before_repair``), of every leaf over 60 ps at SS
  (about 50 ps at TT), since the global route of this layout read two leaves at 76.5
  and 63.6 ps at TT and two more at 57.7 and 57.0 ps. It split 12 leaves, worst
  ``clknet_leaf_2`` of ``u_link_rx/g_beat[0].beat_clk`` at 73.2 ps.

Partition layout
----------------

``make final-port gds-port views-port FLOW_THREADS=8 ROUTE_THREADS=8`` from the tree
stage (commit 2693774 for the tree, 5807c08 for the ECO's first two sessions):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 2,209 tree buffers, 270 leaves split; 858 hold cells in function mode, 4,136 in
       shift
   * - global route
     - no overflow; setup at SS +68.9 ps (tenth pass +33.2), hold at FF +11.0 ps
   * - detailed route
     - 12,030, 2,252, 1,801, 49, 9, 9 and 0 violations after passes 0 to 6,
       about 33 minutes on 8 threads
   * - ECO, function
     - start: setup +73.1 ps, hold +4.8 ps, 518 slew pins; 12 leaf splits, 667 slew
       cells at 35% margin, 14 hold cells, none after hold; every net routed again,
       0 violations; end: setup +78.4 ps, hold +9.3 ps at FF, **121 slew pins**
   * - ECO, shift
     - start: hold -39.6 ps, 121 slew pins; 125 slew and 930 hold cells; every net
       routed again, 0 violations; end: hold -1.6 ps (SS), -0.4 ps (FF), **20 slew
       pins**

The final stage on that database (kept as the pass's first final reports) met function
mode at every corner: setup +83.7 ps on ``clk_port`` at SS, hold +6.3 ps at FF, but
shift hold read -0.4 ps at FF and 20 pins were over the slew limit at SS.

The worst of the 121 slew pins after the function session, 74 scan-enable (SE) pins
of the window's grant gates and their flops on one net of 77 fF (39.7 fF of wire) from
a BUFx16f, read 524 ps after the route; the repair before it works to 208 ps on its own
estimate (320 ps less 35%), which points to the route. Each session routed every net
again from its guides, so each route could move nets that its repair had left alone.

The ECO therefore gained a last session in shift mode (``flow/flow.mk``,
``FLOW_ECO_LAST``), which passes the database on when nothing fails. Its first form
routed again only the changed nets and those of cells within 2 um of a changed cell
(13,878 of about 43,000 nets) and stopped in the router's pass 2 on an SI and an SE pin
of untouched flops without an access point (DRT-1231). The partition's last session
now routes every net again, like the others (commit 7f79834):

- start: shift hold -1.6 ps, 20 slew pins; 22 slew and 118 hold cells, none after
  hold; every net routed again, 13,244, 2,635 ... 10, 10 and 0 violations, 0 in the
  router's table; end: shift hold +3.9 ps at SS and -0.6 ps at FF, **25 slew pins**.

The session was run by hand with the recipe's own commands (the shift session's
database renamed from ``11_eco`` to ``11_eco_shift``, as the recipe now names it), and
so were the final stage, its reports, the GDS and the views, since ``make`` would have
run the whole ECO again: its stamp takes in ``flow/scripts/eco.tcl``, which gained the
last session's report names and the reroute radius, neither of which the first two
sessions use. ``make`` on the committed files runs all three sessions.

Final reports (``reports/timing.final_*.txt``, flow's extraction, one corner a session;
ps)::

                       setup SS   hold SS   hold TT   hold FF
    clk_port             +81.5     +16.8     +16.5      +8.0
    clk_half            +109.1     +81.3     +56.1     +37.5
    scan_clk (shift)   +3655.5      +3.9                -0.6

    slew pins over the limit: 25 at SS, 11 at TT, 10 at FF; capacitance 0

and ``reports/cells.final.txt``: 43,917 cells without taps and fillers, 7,663.4 um2,
59.8% of the core, 1.0% SLVT. The layout picture is ``runs/rgr_port_route_eleventh.png``.

Partition sign-off
------------------

``signoff run signoff/rgr_port.toml -j 8 --record --out build/signoff/port`` (24
minutes) ended **SIGNOFF FAIL** with 23 checks passing (excerpt in
``runs/rgr_port_signoff_eleventh.txt``):

- ``slack`` fails: hold in shift mode at FF -0.58 ps on 2 of 11,312 endpoints (a scan
  hop in ``u_window``); setup +86.7 ps and every other of the 30 items pass;
- ``clocks`` stays open: 1 register clock pin over 60 ps at TT (20 in the tenth pass),
  ``u_owned/owned[45]`` at 96.2 ps. It is the one ``u_owned`` flop on a leaf of
  ``u_tracker`` flops, about 30 um from the other four; the median cut of the tree
  stage and again of the ECO kept it in the half whose buffer went to the half's
  centre, away from it;
- ``electrical`` stays open: 25 pins over 320 ps at SS (14 in the tenth pass), worst
  ``wire10143/A`` at 386.6 ps, inputs of the resizer's wire buffers, logic pins and
  six ``u_link_rx/beat_data`` D pins.

Every other check passed, ``routing``, ``drc`` (36 sampled windows), ``lvs`` (metal
traced to the cells' pins), ``gatesim`` (24 of 24), ``bench`` (16 of 16), ``ir``,
``power``, ``crossings`` and ``equiv`` among them. The three items are in
``signoff/pending`` with these figures. ``make -o build/flow/rgr_port/final.odb check-scan-port
SCAN_STAGE=final`` (``-o`` so that ``make`` took the final database as it stood)
passed on both chains: 81 bits out after exactly 5,656 shifts on each.

The top
-------

``make PORT_VIEW_DIR=build/flow/views_tenth groute-top FLOW_THREADS=6`` (the tenth
pass's final partition views, copied before the partition was built again; their LEF
differs from the tree-stage views only in the obstruction outlines) rebuilt the top from
its floorplan:

- tree stage: 3,093 tree buffers; 1,574 setup cells and 13,808 hold buffers in
  function mode, 11,345 in shift; hold at FF after it +6.5 ps on ``clk_core`` and
  -136.3 ps in shift;
- global route: no overflow; with both corners loaded and no repair (the stage holds
  it), setup at SS -266.1 ps on ``clk_core`` (TNS -49.2 ns) and -220.4 ps on
  ``clk_half``.

The worst paths at SS alone (a probe outside the tree; placement estimate on the
global route's database, 155
violating endpoints): ``u_deliver0`` ``head`` to ``load_index`` (-152.8 ps) through ten
hold buffers (about 310 ps at SS) and two unrepaired nets of 231 and 188 ps slew;
``fab_req_valid``, the buffer's command registers and the clock gates' enables in
``u_alloc`` and ``u_fabric``, whose inputs carry hold buffers that the tree stage's
hold repair, run at FF alone, placed on paths shared with setup. 54 of the worst 155
paths hold a hold buffer.

An experiment ran the same global route stage on a scratch copy of the flow with the slow
corner alone loaded and the stage's repair on (``repair_design``, then
``repair_timing -setup -repair_tns 0``), from the same tree-stage database:

- global route: no overflow, 41 minutes on 6 threads; setup at SS -284.1 ps on
  ``clk_core`` (TNS -37.9 ns) and -117.3 ps on ``clk_half`` with the slow corner alone
  (against -266.1 and -220.4 ps with both loaded, where the divided clocks mix the
  corners);
- ``repair_design``: 704 slew and 54 capacitance violations, 1,445 buffers in 669
  nets, 51 cells resized;
- ``repair_timing -setup``: 267 violating endpoints to 21, worst -40.2 ps
  (``fab_req_valid``), TNS -0.40 ns; 542 cells resized (492 by threshold voltage),
  35 buffers, 5 removed;
- the incremental global route after the repair then stopped with congestion
  (GRT-0116), so no database was written.

So the top's setup is within about 40 ps of its clock at global route once that stage
repairs at the slow corner alone; the incremental route after the repair needs the
congestion allowance that the stage's first route has. The committed flow still holds
that repair, and the top was not routed in detail in this pass.

CI
--

``make ci`` passed in fresh clones with empty build folders: ``THREADS=6`` at commit
7f79834 (about 32 minutes) and ``THREADS=12`` at commit 989253b, which shares the
leaf-split procedure between the tree stage and the ECO (about 27 minutes). CI
takes the partition only through global placement, so neither run exercises the
changed tree and ECO scripts.

What this pass did not run
--------------------------

- a fourth ECO round for the partition's 25 slew pins, 2 hold endpoints and one
  clock pin, and the ECO's reroute of changed nets alone past DRT-1231;
- the top's repair at global route in the committed flow, its detailed route, ECO,
  final stage, GDS and sign-off, on this RTL or on this pass's partition views; the
  top's sign-off figures are still the sixth pass's;
- flat timing, the measured targets and the top's scan chains on final databases
  (``make signoff-checks``).
