Tenth pass
==========

The pass started on a new machine with an empty build folder. It mends four RTL
defects that new testbench checks show (:doc:`rtl-after-freeze`, last section),
splits the partition's slowest clock leaves, and lays out the partition again from
synthesis. Timing is the flow's own, at SS and FF with 5% derates and the
specification's uncertainties, unless a section says otherwise.

RTL and testbench
-----------------

The defects and their checks are listed in :doc:`rtl-after-freeze`. The first form of
the tracker's change went into a layout (commit 48c4bd9) before the testbench's new
``evictions`` scenario was merged. That scenario, and the same run with its
``div_sync`` pulses spaced to the interface's new rule, failed the bench's counter
check on it::

    port 4 REPLAYS 3, but 2 of its 83 replayed duplicates were sent without a fetch
    port 0 REPLAYS 7, but 6 of its 15 replayed duplicates were sent without a fetch

The tracker loaded a reissued replay with ``item_refetched`` clear, so its served
verdict counted it in ``REPLAYS`` as well as ``REFETCHES``. The reissue now loads the
flag from the reissue queue (commit 3e206e2); the ``evictions`` run passes at seeds 1
to 8, and that layout was stopped in its ECO stage and started again from synthesis.

On the final RTL and testbench, ``make ci THREADS=4`` passed, and again with
``THREADS=12`` at the end of the pass (17 minutes): bench 17 of 17 items,
coverage 98.4% of lines and 97.4% of branches, mutants 26 of 30 and 18 of 20 in
control (the same survivors as before), the partition's placement and target checks,
and ``signoff --early`` on the placed partition and the synthesized top.

Clock leaves of the partition
-----------------------------

Sign-off limits clock slew at the registers to 60 ps at TT, which the tree builder does
not know, and the ninth pass's routed partition read 73.0 ps on 6 pins of one leaf
whose 20 sinks spanned 94 um. A probe of the tree stage's database (placement
estimate, worst register clock pin of each leaf net, 1,069 leaf nets) found on the
first layout of this pass:

.. list-table::
   :header-rows: 1

   * - change on the worst leaves
     - worst at TT (ps)
     - worst at SS (ps)
   * - none
     - 53.0
     - 64.0
   * - driver BUFx8 to BUFx12
     - 48.0
     -
   * - driver to BUFx16f
     - 45.2
     -
   * - far half of the sinks on a copy of the leaf buffer
     - 35.8
     - 39.4

The wire dominates, so the tree stage now splits every leaf net whose register clock
pins read over 45 ps at SS after the tree: the far half of its sinks, cut at the
median across the net's longer side, moves to a copy of its buffer on the same parent
net, which keeps the level (``flow/rgr_port/cts.tcl``). The tree builder's result
changes much with small changes of the netlist: on the first layout the stage split 9
nets, on the second 270, whose worst was the 94 um leaf of the ninth pass again
(``clknet_leaf_2`` of ``u_link_rx/g_beat[3].beat_clk`` at 116.3 ps at SS).

Partition layout
----------------

``make groute-port THREADS=8`` and ``make final-port gds-port views-port THREADS=8
ROUTE_THREADS=12``, on the RTL of commit 3e206e2:

.. list-table::
   :header-rows: 1

   * - stage
     - first layout (48c4bd9, stopped)
     - second layout (3e206e2)
   * - tree
     - 1,934 tree buffers, 9 leaves split; ``clk_port`` 348.2 to 426.5 ps, mean 382.7
     - 2,209 tree buffers, 270 leaves split; ``clk_port`` 331.4 to 408.4 ps, mean
       370.7; ``clk_half`` 347.3 to 411.4 ps, mean 375.5
   * - tree-stage repairs
     - 847 hold cells (function), 2,086 (shift)
     - 857 hold cells (function), 3,974 (shift)
   * - global route
     - no overflow; setup at SS +68.2 ps, hold at FF +12.5 ps
     - no overflow; setup at SS +33.2 ps, hold at FF +11.9 ps
   * - detailed route
     - 15,817 to 0 violations after pass 7, 21.4 minutes
     - 17,805, 3,010, 2,438, 61, 8, 8 and 0 after passes 0 to 6, 20.1 minutes, 9.2 GB
   * - ECO, function
     - setup +67.1 ps, hold +4.3 ps, 319 slew pins; 198 slew and 202 hold cells
     - setup +40.5 ps, hold +3.9 ps, 552 slew pins; 268 slew and 276 hold cells;
       every net routed again, 0 violations after pass 8, 21.2 minutes
   * - ECO, shift
     - stopped
     - hold -20.8 ps, 57 slew pins; 41 slew and 906 hold cells

The final stage's reports, on the flow's own extraction, one corner a session
(``reports/timing.final_*.txt``; ps)::

                       setup SS   hold SS   hold TT   hold FF
    clk_port             +50.1     +12.7     +13.4      +9.7
    clk_half            +161.6     +82.0     +56.6     +37.9
    scan_clk (shift)   +3698.8      +2.7                +0.5

    slew pins over the limit: 14 at SS, 10 at TT, 13 at FF; capacitance 0

and ``reports/cells.final.txt``: 43,028 cells without taps and fillers, 7,556.8 um2,
58.9% of the core, 0.8% SLVT. The layout picture is
``runs/rgr_port_route_tenth.png``.

Partition sign-off
------------------

``signoff run signoff/rgr_port.toml -j 6 --record --out build/signoff/port`` (32
minutes, beside the top's stages) ended **SIGNOFF FAIL** with 24 checks passing and
two failing (excerpt in ``runs/rgr_port_signoff_tenth.txt``). The run was made with
the ninth pass's clock-slew row taken out of ``signoff/pending``, since the split was
meant to close it; both failures are listed there again with this pass's figures.

- ``clocks``: clock slew at TT 90.0 ps against 60 ps on 20 of 11,312 register clock
  pins, worst ``u_owned/owned[45]``. Its leaf, ``clknet_leaf_5_clk_port_regs``, was
  split once at the tree stage (75.6 ps at SS), and the 10 sinks left on the
  original BUFx8 still span 23 x 53 um with the buffer at their top end. The split
  cuts each net once, judges the slew before any split, and leaves the original
  buffer where the tree builder put it; splitting again until every leaf is under
  the threshold, with each buffer moved to the centre of its sinks, is the next
  change to try.
- ``electrical``: 14 scan-enable pins of the window's clock gates over the 320 ps
  limit, worst 328.6 ps at FF (``u_window/g_entry[68].u_address_gate/u_gate/SE``).
  The ECO's shift session repaired 56 such pins with 20% of margin and then placed
  865 hold buffers. A second slew repair after the hold repair, with 30% of margin,
  was started on a copy of the build folder and stopped in its first route, since
  its two ECO sessions and a sign-off run after them could not end within the pass;
  the flow does not carry it.

Every other check passed: slack in every mode and corner (setup +50.0 ps, hold
+0.5 ps; 30 of 30 items), routing, drc on the deck's 36 sampled windows of 144, lvs
(metal traced to the cells' pins, since the kit has no LVS deck), gate-level
simulation (24 of 24 runs), bench (16 of 16 items, with the new checks), coverage,
equivalence, crossings, ir, power and the rest. Sign-off's own figures: 24,241 timed
endpoints, 7,556.8 um2 of cells, 458,073 um of wire and 2.55 mW.

The project's own scripts on the partition's final database: ``make check-scan-port
SCAN_STAGE=final`` passed on both chains (81 bits out after exactly 5,656 shifts on
chain 1), and its fault run caught the cut chain; ``tests/signoff/crossings.py
--level rgr_port`` on sign-off's database and parasitics passed (4 groups, 2,277
endpoints, worst setup 173.7 ps and hold 25.7 ps, none unclassified). On the RTL,
``make check-divider``, ``check-xprop`` and their fault runs passed (the divider's
fault run now shortens a low phase of ``clk_port`` to one core cycle and is caught).

The top
-------

The top was taken through its global route on the mended RTL, on the partition's
tree-stage views (``make views-port-early``, then ``make
PORT_VIEW_DIR=build/flow/views_cts groute-top THREADS=6``, 102 minutes beside the
partition's route, ECO and sign-off), since the partition's final views came too late
in the pass for the top's stages and a detailed route after them:

- tree stage: 3,084 tree buffers; 1,398 setup cells and 15,252 hold buffers in
  function mode, 12,675 hold buffers in shift; hold at FF after it (fast corner alone,
  placement estimate) +4.0 ps on ``clk_core``, -0.1 ps on ``clk_half`` and +2.2 ps on
  ``clk_port``, and -136.6 ps in shift, where the eighth pass's tree stage had left
  -158.8 ps;
- global route: no overflow (M6 at 23.5% of its tracks, the busiest), 2,971,670 um
  of wire; with both corners loaded and the repairs held as before, setup at SS
  -222.0 ps on ``clk_core`` and -230.0 ps on ``clk_half`` (-271.6 and -81.3 ps in the
  ninth pass on that pass's tree-stage views).

What this pass did not run
--------------------------

- the top's detailed route, fill, ECO, final stage, GDS and sign-off, on this RTL or
  on the partition's final views, so the top's sign-off figures are still the sixth
  pass's;
- flat timing, the measured targets and the top's scan chains on final databases
  (``make signoff-checks``), and R9 to R11 on a routed top;
- the partition's two slew repairs named above.
