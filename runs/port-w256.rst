Partition at a window depth of 256
==================================

The first placement of ``rgr_port`` ran with ``WINDOW_DEPTH`` = 256 on a 101.52 by
183.06 um die, with scan flops swapped in and two chains stitched by location.

::

    cells 53332
    scan_flops 18819 plain_flops 0
    utilization_pct 58.0
    setup clk_half  wns_ps    640.6 tns_ps        0.0
    setup clk_port  wns_ps     30.3 tns_ps        0.0
    [INFO GPL-0042] Number of overflowed tiles: 10 (0.02%)

Setup met at SS with 30 ps to spare on ``clk_port``. The partition was twice the
requirements' estimate of 27,000 cells, and the first synthesis showed that 128 entries
give about 25,000 cells (see :doc:`synthesis`), so the depth was set to 128. Hold is
-346 ps because the stream inputs' minimum delay of -360 ps meets ideal clocks; it is
judged after the clock tree.
