Third pass
==========

This pass takes the top from its placement to a routed database, GDS and a full
sign-off run, on the timing views of the routed partition. The partition is the
second pass's routed database, unchanged (:doc:`second-pass`). Timing is the flow's
own, at SS and FF with 5% derates and the specification's uncertainties, unless a
line says otherwise.

Partition views
---------------

The routed partition's views were written one corner per session from its final
database and parasitics (``make views-port``, 1 minute each): the abstract LEF and a
Liberty model at SS, FF and TT. The top's floorplan and every later stage then ran
again on them (``make cts-top``, twelve threads from the tree stage on).

Top scan chains
---------------

The second pass's top failed the project's scan shift check on chains 16 and 19.
Three faults were found in the restitch after the tree
(``flow/scripts/scan_restitch.tcl``), and one in the check's own cell models:

.. list-table::
   :header-rows: 1

   * - fault
     - effect
     - change
   * - A scan output port without an output buffer is moved to the chain's new last
       flop, and its old net, which now carries a hop inside the chain, kept the
       port's name.
     - ``write_verilog`` writes that net as the port bit, so the netlist shorts two
       drivers and ten flops of chain 19 ran as a ring in simulation.
     - The old net is renamed (``scan_out_19_hop``).
   * - Each chain's lockup latch stayed where the placement's stitch had put it, on
       that stitch's clock leaf, up to 570 um from its new neighbours.
     - Repair upsized two latches (DLLx2, DLLx3) and buffered their wires.
     - The latch moves beside its new first falling-edge flop, onto that flop's leaf.
   * - A divider counter flop's output is the divided clock's path, which the flow
       holds from repair; the restitch hung the next scan input or the scan output on
       it.
     - Shift hold at ``scan_out[19]`` missed by 136.8 ps at FF with no repair
       possible on that net.
     - The chain continues from the counter's logic buffer.
   * - The scan models gave the lockup latch's output delay to DLLx1 alone.
     - The upsized latches passed the value of the same edge, one bit short.
     - Every latch and clock-gate size takes the smallest size's model
       (``tests/scan/scan_models.v``).

With the models mended, chain 16 of the second pass's database passes and chain 19
still fails on the short. On this pass's tree stage and again after its hold repair,
``run_scan.py --level rgr_top`` passes on all 20 chains (16 partition chains of 5,654
flops, top chains of 7,513 to 7,516 with 809 or 810 falling-edge flops after each
lockup latch).

Top tree and hold
-----------------

The tree stage ran on the routed partition's views with the restitch changes
(``reports/cts.txt``, SS): ``clk_core`` mean 512.9 ps (the divider's two counter
flops at the root at 116.1 ps, the latest register at 647.8 ps), ``clk_half`` and
``clk_port`` at the top's 16 registers 481.1 ps, ``clk_mgmt`` 129.2 ps. Hold is
repaired at FF alone, now with a cap of 15% of the cells (10% before):

.. list-table::
   :header-rows: 1

   * - mode
     - hold buffers
     - hold at FF after repair
   * - function, cap 10% (first run of this pass)
     - 11,348 (cap reached)
     - ``clk_core`` -90.1, ``clk_half`` -56.8, ``clk_port`` -107.0 ps
   * - function, cap 15%
     - 17,020 (cap reached)
     - ``clk_core`` -45.5, ``clk_half`` -5.7, ``clk_port`` -34.5 ps; setup at FF -14.6 ps
   * - shift
     - 10,393
     - met, +5.5 ps

The function misses left are the notice lanes of the end partitions' link
transmitters into ``clk_port`` inside the partitions. The database after the tree
stage holds 140,879 cells. A trial shift constraint with a least output delay of
-400 ps on the register port's outputs was withdrawn: in sign-off's terms it asks
for 400 ps more hold there, not less, and the repair had padded those outputs from
-607.5 ps.

Global route
------------

The stage's global route (twelve threads) took 40 minutes and 19 congestion passes
and ended without overflow (M2 20.4%, M3 19.7%, M4 22.3%, M5 16.1%, M6 24.4%, M7
6.9%; 3,027,596 um). Timing on its parasitics, before repair
(``reports/groute_start.txt``)::

    setup SS  clk_core -1284.9 ps  clk_half -714.9 ps  clk_port -208.8 ps
    hold  FF  clk_core  -422.1 ps  clk_half -565.8 ps  clk_port -306.2 ps

against a few ps after the tree on placement estimates. The repair that follows in
the stage was stopped, and the top was not routed in detail in this pass. Two
trial sessions on ``7_cts.odb`` with three congestion passes each (seven threads
each) read the cause:

.. list-table::
   :header-rows: 1

   * - clock layers at global route
     - ``clk_core`` mean
     - ``clk_half`` mean
     - ``clk_port`` mean
     - worst setup at SS
   * - placement estimate (M5 for clocks)
     - 507.3 ps
     - 498.5 ps
     - 504.0 ps
     -
   * - M2 to M7 (the stage's setting)
     - 645.6 ps
     - 666.7 ps
     - 597.1 ps
     - -1,103.0 ps
   * - M4 to M7
     - 610.5 ps
     - 577.4 ps
     - 572.1 ps
     - -1,118.5 ps

The trees grow by 70 to 170 ps once their wires are on real layers, and the
clocks drift apart by up to 70 ps, so the hold repair of the tree stage no longer
fits. Keeping the clock nets on M4 to M7 removes about half of that drift but not
the setup miss. The worst setup path starts at a divider counter flop at the
``clk_core`` root and runs through its logic buffer and about 25 BUFx2 hold
buffers (over 800 ps) to ``u_link_tx7/u_notice/phase[1]``: hold repair padded the
counter's loads for the 400 ps by which the root flop leads the tree's registers.
The next pass is to clock the counter's logic loads from the tree (a retimed copy
of the count, or the counter's next-state flops moved off the root), to route the
clock nets on M4 to M7 with the tree estimated on those layers, and to judge the
top's timing at global route before the detailed route.

What was not run
----------------

The top's detailed route, fill, final stage, GDS and its full sign-off run, and the
project's flat timing, crossings and measured-target scripts on a routed top. The
partition was not changed in this pass; its sign-off state is the second pass's.
