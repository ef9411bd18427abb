RTL timing revision after the second top placement (not kept)
==============================================================

The revision answered the two path families of :doc:`top-second`: registered copies of
the core reset for each block and port, the allocator's arbitration split from its
address selection with a register at the partition edge for each port's requests, and
a 256-bit beat register per port between the staging select and the link flops. An STA
of its synthesized netlist with ideal clocks and no wires put every path under 700 ps
of logic (worst +224 ps, in the fabric request queue).

It failed the testbench and was not kept:

::

    fail run/test=replay,seed=2: PSN 204 was sent with PSN 139's line
    fail run/test=rst_n: EVICTIONS 64 after 576 grants, but 65 grants went to slots
         written since rst_n
    figures: bench_rsp_bytes_per_port_cycle=49.32 bench_rate_after_stall=51.04

The first fault came from a delivery engine that no longer compared its bank read
against a grant of the same slot in the same cycle; the second was not found in the
time given. The rate fell because the beat register and the request stage lengthen the
link-credit and request loops, and the synthesized top grew to 71,564 cells. The design
stays at the second placement's RTL, and its timing misses stay open. The next
revision needs the same three changes with the same-cycle grant comparison kept, more
link credits to cover the longer loop, and a registered read request in the bank
scheduler, whose paths from the grant bus are the next worst (-419 ps).
