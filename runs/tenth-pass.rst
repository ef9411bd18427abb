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

On the final RTL and testbench, ``make ci THREADS=4`` passed: bench 17 of 17 items,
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

.. The final stage's figures and the sign-off run follow.
