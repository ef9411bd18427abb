Thirteenth pass
===============

The pass ran on a new machine with an empty build folder, so both levels were built
again from the committed files: the partition from synthesis to sign-off, and the top
from synthesis on the partition's new views. The RTL is that of commit 17050ef, which
ages a line that a cancellation sends back from its latest grant
(:doc:`rtl-after-freeze`). Timing is the flow's own at SS and FF with 5% derates and
the specification's uncertainties, unless a section says otherwise.

Partition
---------

``make THREADS=8 ROUTE_THREADS=10 final-port gds-port views-port`` ran from synthesis
at commit 1d44262 in 64 minutes (12:45 to 13:49 UTC, nothing else of size on the
machine), and its figures came out the same as the twelfth pass's at every stage that
reports one:

- synthesis: 38,498 cells, 5,784.8 um2;
- global route: setup at SS +29.7 ps and hold at FF +12.0 ps on ``clk_port``;
- detailed route: 15,324, 2,865, 1,941, 70, 10, 10 and 0 violations after passes 0
  to 6;
- ECO function session: 78 slew pins at its start, 609 slew cells, 1 hold cell, no
  leaf split, 0 slew pins after its route; shift session: 75 slew and 505 hold cells,
  hold +11.8 ps at SS and +1.1 ps at FF; last session: nothing failed.

One ``make`` quirk showed: the views were written twice, since the views' stamp lists
the final parasitics by a wildcard that make expands when it reads the makefile, so
the first ``make`` stamped the views without ``final.spef`` (not yet written) and the
next one, which built the top, found the stamp changed and wrote the views again
(same inputs, about 6 minutes).

``signoff run signoff/rgr_port.toml -j 6 --record --out build/signoff/port`` on that
final database (21 minutes, beside the top's stages) ends **SIGNOFF PASS** with 26
checks passing, and wrote the same 17 figures to ``signoff.csv`` as the twelfth pass
(excerpt in ``rgr_port_signoff_thirteenth.txt``): setup at SS +189.8 ps in function
mode, hold at FF +10.3 ps and +1.1 ps in shift mode, clock slew 36.7 ps at TT, no pin
over the slew limit, 0 of 43,902 nets open and 0 routing violations. Its mutants check
passed with the same survivors as the twelfth pass, among them the tracker's age
queues (:doc:`mutants`).

The project's scan shift simulation on that final database
(``make -o build/flow/rgr_port/final.odb check-scan-port SCAN_STAGE=final``, 60 s):
"chain 0: pass, 82 bits out after exactly 5669 shifts, inverted"; "chain 1: pass, 81
bits out after exactly 5670 shifts, true"; "scan check: PASS (2 chains of rgr_port)".

Top
---

``make THREADS=8 ROUTE_THREADS=14 route-top`` built the top from synthesis on those
views. Synthesis, floorplan, placement and the tree stage came out as in the twelfth
pass: the tree stage's hold repair at FF alone added 14,377 buffers in function mode
and 11,440 in shift mode and left hold at +4.3 ps on ``clk_core`` and -131.0 ps in
shift (``reports/cts.txt``). The global route stage (13:53 to 15:25 UTC from the
floorplan, the global route itself 34 minutes on eight threads against five in the
twelfth pass, so its figures differ a little):

.. list-table::
   :header-rows: 1

   * - step
     - twelfth pass (five threads)
     - thirteenth pass (eight threads)
   * - first route
     - no overflow (0 / 0 / 0)
     - no overflow (0 / 0 / 0), 2,932,215 um, 2,839 clock nets on their own routes
   * - setup at SS before repair, ``clk_core`` / ``clk_half``
     - -244.0 ps (TNS -26.3 ns) / -114.9 ps
     - -261.0 ps (TNS -21.1 ns) / -61.8 ps
   * - slew and capacitance repair
     - 739 slew and 62 capacitance violations, 1,562 buffers in 705 nets
     - 654 slew and 54 capacitance violations, 1,393 buffers in 630 nets, 50 resized
   * - setup repair
     - 22 buffers, 353 resized, 6 removed
     - 26 buffers, 277 resized (223 to a faster flavor), 5 removed
   * - setup at SS after repair, ``clk_core``
     - -57.3 ps, TNS -0.69 ns, 61 endpoints
     - -55.9 ps, TNS -1.14 ns, worst at ``fab_req_valid``
   * - hold at SS after repair
     - positive
     - -0.6 ps on ``clk_port`` (one endpoint), +4.1 ps on ``clk_core``
   * - incremental route
     - finished with congestion (GRT-0115)
     - finished with congestion (GRT-0115)
