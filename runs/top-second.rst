Second top placement
====================

The second placement used the reworked top RTL (65,914 cells from the flow's synthesis)
and the 79.92 by 144.72 um partition, on a 716.04 by 244.08 um die (2.9 to 1). The
banks stand upright in one row, four on each side of the spine, which is the plan's
fallback to rotated banks.

::

    cells 93455
    utilization_pct 53.4
    setup clk_core  wns_ps   -527.4 tns_ps  -403831.0
    setup clk_half  wns_ps   -304.8 tns_ps   -47579.2
    setup clk_port  wns_ps      0.0 tns_ps        0.0
    [INFO GPL-0042] Number of overflowed tiles: 299283 (55.67%)

The worst ``clk_core`` paths start at the core reset synchronizer, cross the die on the
reset net and then pass about 25 levels of allocator logic into the fabric request
address (``u_alloc/grant1_addr``). The worst ``clk_half`` paths run from a delivery
engine's beat select through about 300 um of wire into the link transmitter's
falling-edge flops at the partition edge, with no register between them since the
area rework. The next RTL revision registers the reset per block, splits the
allocator's arbitration from its address selection with a stage for requests that
cross the die, and puts a beat register back between the staging select and the link
flops.
