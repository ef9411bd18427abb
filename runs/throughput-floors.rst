Throughput floors
=================

The interface's Throughput table had given each rate as the lowest of eight seeds,
which a reader takes as a floor, and many seeds measure less. The bench's ``workload``
and ``rephase`` runs were run for seeds 1 to 48 of each case (``make rate-seeds``,
which runs ``tests/rates/rate_seeds.py`` on the bench that ``signoff`` builds) on the
RTL of commit 17050ef. The same 144 runs on the RTL of commit e90b318, before the
tracker's age mend, printed the same figures run for run.

.. list-table::
   :header-rows: 1

   * - case (fabric latency in core cycles)
     - lowest (seed)
     - median
     - highest
     - former figure
     - seeds below it
     - floor
   * - sustained load, 20 to 350
     - 55.52 (15)
     - 56.71
     - 58.02
     - 56.5
     - 13
     - 54.5
   * - stall, 90 to 110
     - 57.56 (19)
     - 58.92
     - 60.12
     - 58.5
     - 11
     - 57.0
   * - stall, 20 to 350
     - 46.96 (40)
     - 51.86
     - 55.72
     - 48.0
     - 1
     - 45.5
   * - re-phase, 90 to 110
     - 57.52 (21)
     - 58.68
     - 59.84
     - 57.5
     - 0
     - 56.5
   * - re-phase, 20 to 350
     - 48.52 (37)
     - 51.78
     - 56.48
     - 49.5
     - 3
     - 47.5

Each floor lies at least 0.5 bytes per port cycle below the lowest seed, rounded down
to a half. The interface's Throughput table, the README's targets and signoff/pending
now give these floors. Each seed stalls the ports once, 100 port cycles after the
``rst_n`` release, and pulses ``div_sync`` once, right after the stall's window, and
measures the sustained rate over one window from 201 port cycles after the release.
Other times in a sustained load were not measured by the bench.

Miss found
----------

The ``workload`` run fails with ``+seed=29`` on both RTLs, in its constant-latency part
after the measured window, where each port gets a latency of its own (60 to 340 core
cycles) and must return 64 bytes per port cycle::

    BENCH FAIL [4848.47 ns] bench pc 1286: port 0 returned 62.08 bytes per port cycle at a constant latency of 60 core cycles
    BENCH FAIL [4848.47 ns] bench pc 1286: port 1 returned 61.44 bytes per port cycle at a constant latency of 100 core cycles

Every port read 61.44 to 62.40 there. Its sustained figure (56.15) is in the table
above. The check stays as it is, and the miss is listed in the README. The
specification (Rates) says that a port that falls behind into the
banks stays there while the load lasts, which fits a port still reading from the banks
after the drawn latencies end, but that was not traced.
