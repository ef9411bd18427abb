Partition at a window depth of 128
==================================

With ``WINDOW_DEPTH`` = 128 the partition was first placed on the old 101.52 by 183.06
um die, where it filled 36.8%. The die was then sized from the placed cell area to
79.92 by 144.72 um for 58% utilization, which also sets the top's partition row.

::

    cells 35049
    cell_area_um2 6472.7
    scan_flops 11308 plain_flops 0
    flavor_L 34763 99.2%
    flavor_SL 0 0.0%
    utilization_pct 58.9
    setup clk_half  wns_ps    632.1 tns_ps        0.0
    setup clk_port  wns_ps     55.4 tns_ps        0.0
    [INFO GPL-0042] Number of overflowed tiles: 0 (0.00%)

Setup is met at SS with 55 ps on ``clk_port``, the global placement shows no routing
overflow, and no SLVT cell is used. Hold waits for the clock tree. The picture is
``rgr_port_place.png``.
