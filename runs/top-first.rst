First top placement
===================

The first top placement used the first top RTL (135,919 synthesized cells) and a
partition view from the depth-256 partition, which made the die 889.38 by 282.42 um.

::

    cells 165682
    utilization_pct 50.1
    setup clk_core  wns_ps  -1086.8 tns_ps -4956576.8
    setup clk_half  wns_ps    599.4 tns_ps        0.0
    setup clk_port  wns_ps    274.1 tns_ps        0.0
    [INFO GPL-0042] Number of overflowed tiles: 509445 (65.97%)

Two thirds of the routing tiles overflowed in the placer's estimate and ``clk_core``
missed by over a period. The cause was the top's size: 36,000 flops with an inverter
each, a 3:1 load multiplexer per staging bit in every delivery engine, a 4,096-flop
generation table with four read ports, and wide notice lanes that the partition never
read. The top RTL was reworked for area (see :doc:`synthesis`), the notice lanes were
narrowed to what the partition uses, and the partition was resized for a depth of 128.
