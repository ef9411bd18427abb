Throughput floors
=================

The first section is the run over 2,000 seeds of each case that the current floors
rest on; the sections after it are the earlier run over 48 seeds.

2,000 seeds of each case
------------------------

A floor that lies 0.5 below the lowest of 48 seeds is a sample minimum, and over more
seeds single measurements fall below it. The bench's ``workload`` and ``rephase`` runs
were run for seeds 1 to 2,000 of each case (``tests/rates/rate_seeds.py --seeds 2000
--jobs 4`` on the bench that ``signoff run signoff/rgr_top.toml --only
lock,design,bench`` built at commit 746fe66, the RTL and testbench of the thirteenth
pass; 6,000 runs in 26 minutes)::

    case                        runs   lowest  seed     0.5%   median  highest
    sustained load, 20 to 350   2000    54.20   503    54.80    56.82    58.93
    stall, 90 to 110            2000    56.48  1971    57.56    59.00    60.72
    stall, 20 to 350            2000    43.72  1047    44.84    51.88    58.48
    re-phase, 90 to 110         2000    56.84  1197    57.24    58.60    60.52
    re-phase, 20 to 350         2000    43.40  1477    46.28    52.20    57.76
    rates: 46 of 6000 runs did not pass

The column ``0.5%`` is the rate that 0.5% of the runs fall below (nearest rank). The
new floors lie well under the lowest run of each case, further where the window spreads
more:

.. list-table::
   :header-rows: 1

   * - case (fabric latency in core cycles)
     - floor before
     - lowest run
     - floor now
     - spare to the lowest run
   * - sustained load, 20 to 350
     - 54.5
     - 54.20
     - 53.5
     - 0.70
   * - stall, 90 to 110
     - 57.0
     - 56.48
     - 55.5
     - 0.98
   * - stall, 20 to 350
     - 45.5
     - 43.72
     - 40.0
     - 3.72
   * - re-phase, 90 to 110
     - 56.5
     - 56.84
     - 55.5
     - 1.34
   * - re-phase, 20 to 350
     - 47.5
     - 43.40
     - 41.0
     - 2.40

In four of the five cases the lowest run lies below the former floor; how many runs
do was not counted, since the script prints no count below a given value. The floors
are for the rate averaged over the eight ports; the bench measures no single port's
rate in these windows. The interface's Throughput table, the specification's Rates
section, the README and signoff/pending give the new floors.

Failed runs. Of the 6,000 runs 46 did not pass, and their figures count above, since
each failure came after the measured windows:

- 45 ``workload`` seeds (29 among them, as in the 48-seed run) fail in the run's
  constant-latency part, where each port has a latency of its own and must return 64
  bytes per port cycle: 340 such failures in all, the lowest port at 56.32 (every
  failing seed was run again alone and printed only this kind of failure);
- ``rephase +lat_min=20 +lat_max=350 +rate_delay=0 +seed=661`` fails in its
  fill-burst part, after both measured windows (54.60 after the re-phase)::

      BENCH FAIL [3866.91 ns] bench pc 1024: port 0 took 281 new gets, expected 284

  that is, in the step that brings every port to the same next PSN with the fabric at
  40 core cycles, port 0 took three gets fewer than the bench waited for within 200
  port cycles; at the end of the run every port had taken 300 new gets. Whether the
  bench's count or the port is at fault was not traced.

Both are listed in the README.

48 seeds of each case
---------------------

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

Each floor lay at least 0.5 bytes per port cycle below the lowest seed, rounded down
to a half, and the interface's Throughput table, the README's targets and
signoff/pending gave these floors until the run over 2,000 seeds below replaced them. Each seed stalls the ports once, 100 port cycles after the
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
