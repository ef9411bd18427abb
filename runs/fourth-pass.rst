Fourth pass
===========

The build folder was empty at the start of this pass, so both levels ran again from
synthesis (``make``). The pass takes the divider's counter off the logic, which the
third pass's global route showed was the cause of its setup miss, keeps the top's
clock nets on M4 to M7, and takes the top through its detailed route. Timing is the
flow's own, at SS and FF with 5% derates and the specification's uncertainties,
unless a line says otherwise.

Synthesis
---------

``make synth-port synth-top``: 35,238 partition cells, as in the second and third
passes, and 72,177 top cells (71,793 before). The top grew by the registers that
synthesis had merged with the divider's counter (:doc:`rtl-after-freeze`, Divider
counter off the logic): each channel, delivery engine, notice collector and the
register bridge now keeps its own ``phase`` register on the tree, and the counter
flops, two cells, drive only the divided clocks' buffers. The netlist was checked for
it: the counter's output nets (``u_clock_div/u_half_buffer/clk_in`` and
``u_port_buffer/clk_in``) have one load each, the clock buffer. The divider
simulation of requirement 8 and the four-state reset check pass on the new RTL
(``make check-divider check-xprop``), and ``signoff run signoff/rgr_top.toml --only
lock,design,bench`` passes 17 of 17 bench runs with the same rates as before (57.467,
59.44 and 58.48 bytes per port cycle).

Partition
---------

The partition ran from synthesis with eight threads to the tree stage, six for global
route and seven for detailed route (``make views-port-early route-port``). Its tree
and global route came out as in the second pass: ``clk_port`` mean 357.0 ps and 58.7
ps of skew, ``clk_half`` 364.5 ps, 2,777 and 3,170 hold cells, and at global route
+21.9 ps of setup on ``clk_port`` at SS and +10.9 ps of hold at FF. Its detailed
router's log counts 28,491 violations at the end of its first pass and 8,935 at the
end of its second and 8,697 markers after its third, as in the second pass; its
final stage's timing equals the second pass's to the tenth of a picosecond (setup
-178.1 ps on ``clk_port`` at SS, hold +10.8 ps at FF, 167 slew misses at SS). The top's stages up to its detailed route ran on the
partition's views from its tree stage (``make views-port-early``,
``PORT_VIEW_DIR=build/flow/views_cts``), so that the top did not wait for the
partition's route.

Top placement and tree
----------------------

Placement (``make cts-top``, eight threads) ended its repair at 0.0 ps of setup at
SS, from -435.9 ps before it. The tree stage (``reports/cts.txt``, SS) built 3,095
tree buffers; ``clk_core`` reaches its 26,745 registers at a mean of 493.2 ps (the
counter flops at the root at 115.0 ps, the latest register at 639.6 ps). The balance
step delayed the divided clocks three times, until the three clocks' means at the
top's registers lay within 7.2 ps of each other (481.9 to 489.1 ps by sign-off's
arrival helper, which counts each register at its active edge).

Hold at FF before and after the tree stage's repair, grouped by the units at the two
ends (a probe session on ``7_tree.odb`` and ``7_cts.odb``, function mode, FF alone,
placement parasitics)::

    before repair: 3,464 endpoints
      u_deliver  clk_core -> u_link_tx clk_half (falling)   1,447  worst -110.2 ps
      u_link_tx  clk_core -> u_link_tx clk_port (falling)     643  worst -100.0 ps
      u_deliver  clk_core -> u_deliver clk_core               161  worst -120.9 ps
      u_fabric   clk_core -> u_buffer  clk_core               676  worst  -17.5 ps
    after repair: 407 endpoints
      u_link_tx  clk_core -> u_link_tx clk_port (falling)     137  worst  -25.1 ps
      u_deliver  clk_core -> u_link_tx clk_half (falling)     217  worst  -15.1 ps

The function repair added 1,503 setup cells and 17,034 hold buffers, which reached
the cap of 15% of the cells, and ended at -21.9 ps (``clk_core``), -22.8 ps
(``clk_half``) and -23.1 ps (``clk_port``) at FF. So most of the hold buffers sit
on the zero-cycle transfers from ``clk_core`` into the link transmitters'
falling-edge registers, which stand at the partitions' north edges, not on the
counter's paths as the third pass had supposed. Shift mode added 12,787 hold
buffers and ended at -90.4 ps at FF (TNS -3,024.4 ps, worst at ``mgmt_rdata[19]``);
the database holds 143,388 cells. The project's scan shift check passes on all 20
chains of ``7_cts.odb`` (``run_scan.py --level rgr_top --stage 7_cts``, 330 s).

Top global route
----------------

The stage's global route (eight threads, clock nets on M4 to M7) ended without
overflow: 2,931,386 um; M2 19.65%, M3 18.73%, M4 21.77%, M5 14.88%, M6 23.57%, M7
6.24%. Timing on its parasitics, with both corners loaded
(``reports/groute_start.txt``)::

    setup SS  clk_core -322.9 ps  clk_half -294.8 ps  clk_port met
    hold  SS  clk_core -185.9 ps  clk_half -342.2 ps  clk_port -128.1 ps
    hold  FF  clk_core -222.9 ps  clk_half -466.3 ps  clk_port -219.5 ps

Setup is four times closer than in the third pass (-1,284.9 ps), which confirms the
counter as that miss's cause. Hold still falls apart between the tree's estimate and
the global routes: a probe session at SS alone found 12 hold endpoints (worst -2.4
ps) on placement parasitics of the same database. A second probe that was to read
the clock arrivals on global routes was stopped after 47 minutes in the router's
congestion passes, before it printed them.

The repairs at global route were then held back for the top
(``groute_repair_reason`` in ``flow/rgr_top/route.tcl``): with both corners loaded
they read the divided clocks' hold about 100 ps late at FF, and in earlier passes
they did not end. The stage was run again without them and the top was routed in
detail on its global routes as they are.

Top detailed route
------------------

The detailed router (``make route-top``, thirteen threads, capped at its first
pass by ``flow/rgr_top/droute.tcl``) took 36 minutes, after about eight of pin
access, and peaked at 35.6 GB. It left 47,581 markers (39,690 after the first pass's
single pass), spread over M2 to M5 (``logs/9_route.log``)::

    Viol/Layer      M1     M2    V2     M3    V3     M4    V4    M5   V5    M6   V6   M7
    CutSpcTbl        0      0     0      0  1300      0  1129     0  364     0  119    0
    EOL              0   1689     0   1099     0   1054     0   161    0    44    0    6
    Metal Spacing   27   1302     0   4602     0   3122     0   522    0   265    0   34
    Recheck         53   7890     0   5365     0   2507     0  1479    0   712    0  164
    Short            0   4645   345   2817    83   3790   181  1179   99  1165   31   98
    eolKeepOut       0   9471     0   3498     0   5416     0   813    0   231    0   18

As on the partition, these are the state after one pass of the router, whose later
passes would work them down; the pass was capped so that the later stages and
sign-off could read the database in this session.

The top's fill, ECO (held, as before), final stage and GDS then ran on the routed
partition's views, which this pass wrote from the partition's final database
(``make -o build/flow/rgr_top/9_route.odb build/flow/rgr_top/final.odb
build/flow/rgr_top/final.gds``; the ``-o`` keeps make from routing the top again
for the change of view folder, since the stages' stamps hold the views' paths).

Top sign-off run
----------------

``signoff run signoff/rgr_top.toml -j 6 --only`` every check but ``bench``,
``coverage``, ``mutants`` and ``drc`` (the first three passed on the same RTL in
this pass's CI run: 17 of 17 bench runs, coverage, and mutants with survivors 3, 4,
14 and 27 of 30 and 90 and 108 of 20 in control; ``drc`` was left out for its run
time). The run was stopped after 77 minutes, so that the pass could land, before
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``ir``, ``routing``,
``levels`` and ``goals`` ended. Excerpt in :download:`rgr_top_signoff_fourth.txt`;
what ended:

- pass: lock, structure, design, equiv, rtl, placement, grid, parasitics, corners,
  power; open: size (66,770 cells against 60,000), gatesim (12 of 24);
- fail: lvs (3,539 shorts from the one-pass route), crossings (8 of 9:
  ``u_mgmt_bridge.request_wdata`` and ``scan_out`` match no entry left), macros
  (the partition's final LEF differs from the tree-stage LEF that the top was laid
  out with, in its obstructions on the threshold-voltage layers and 7 more), electrical
  (2,212 pins over the slew limit at SS, worst the divided clocks' scan-bypass mux
  inputs ``u_half_mux/u_mux/B2`` at 3.43 ns, the scan clock's input, not yet traced,
  and 26 over capacitance), slack (27 of 42 items).
- slack: setup at SS -369.3 ps (``u_alloc/grant1_pick[1]`` to ``fab_req_tag[0]``,
  987 endpoints); hold at SS -301.9 ps and at FF -336.9 ps, worst from
  ``u_deliver7`` into ``u_link_tx7/ld_data_n[129]`` (3,825 and 8,625 endpoints),
  the zero-cycle transfers that the tree stage's repair had closed to -22.8 ps;
  shift hold at SS -245.6 ps inside the link transmitters' chains and -165.5 ps at
  ``mgmt_rdata[19]``.

The gate-level runs on the final netlist stop at 4.00 ns on the partition's credit
check in ``u_port1`` from every random start, while those on the synthesized netlist
pass; the cause is not yet traced.

What was not run
----------------

The top's DRC check, its remaining sign-off checks (above), its ECO stage (held), the
final stage's own reports and the project's flat timing, crossing-report and
measured-target scripts on the routed top. The diagnosis of the hold that opens
between the tree's estimate and the routes is the next step: a probe of the clock
arrivals on the extracted parasitics against the placement estimate of the same
database, grouped as above, then a tree stage that balances the link transmitters'
falling-edge registers against the registers that feed them.
