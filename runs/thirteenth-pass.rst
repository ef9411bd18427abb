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
at commit 1d44262 in 64 minutes (12:45 to 13:49 UTC, with one or two simulation jobs
beside it), and its figures came out the same as the twelfth pass's at every stage
that reports one:

- synthesis: 38,498 cells, 5,784.8 um2;
- global route: setup at SS +29.7 ps and hold at FF +12.0 ps on ``clk_port``;
- detailed route: 15,324, 2,865, 1,941, 70, 10, 10 and 0 violations after passes 0
  to 6;
- ECO function session: 78 slew pins at its start, 609 slew cells, 1 hold cell, no
  leaf split, 0 slew pins after its route; shift session: 75 slew and 505 hold cells,
  hold +11.8 ps at SS and +1.1 ps at FF; last session: nothing failed;
- the final stage's picture (``reports/final.png``) is byte for byte the twelfth
  pass's, ``rgr_port_route_twelfth.png``.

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

Detailed route of the top
-------------------------

The route stage started at 15:25 UTC on the router's own schedule (up to its pass 63)
on 14 threads, after the decap fill (467,637 fill cells, 396,802 of them decaps) and
pin access (about 8 minutes). Its own counts (``logs/9_route.log``):

.. list-table::
   :header-rows: 1

   * - router pass
     - violations after it
     - time
     - memory
   * - 0 (every window)
     - 135,385 (M2 to M4 mostly: 30,449 end-of-line keep-out, 22,853 shorts,
       15,655 spacing)
     - 57 minutes
     - 35.4 GB, peak 39.3 GB
   * - 1 (every window, shifted)
     - 72,557
     - 81 minutes
     - 36.6 GB, peak 43.2 GB

Where the markers are. ``flow/probes/marker_map.py`` maps the router's marker report
after pass 1 (``reports/route_drc.rpt-1.rpt``, 43,505 entries, since the report
merges what the router's table counts apart) over the floorplan, in 5 um bins
(``rgr_top_route_markers_thirteenth.png``: partitions in blue, SRAMs in green, full red
at 305 markers a bin or more). Almost all of them lie in the top's open core (41,933),
912 in the channels between the partitions and 645 over the banks' edges; the
partitions' own areas hold 7. Three places hold a third of them:

- the strip between the partition row and the lower banks, over partitions 2 and 3
  (x 220 to 310 um, y 157 to 187 um): 13,602 markers, mostly on M2 and M4, whose nets
  are led by the partitions' load data ``ld_data`` (1,225 markers), the supply rails,
  the register write data ``rg_wdata`` and the channel and notice buses of ports 2 and
  3; the densest bin (300, 165) holds 611;
- the spine between the two bank groups (x 375 to 415 um, y 190 to 270 um): 10,716
  markers, mostly on M3, led by the 1,024-bit load bus ``load_data`` (2,008) and the
  write data and read data of the banks next to the spine (``g0_q2``, ``g0_q0``,
  ``g1_q0``, ``g1_q2``);
- the lower left corner of bank ``g1_q0`` (x 455 to 470 um, y 175 to 195 um): 1,306,
  again ``ld_data`` and that bank's read data.

These are the places that the floorplan record of the top (:doc:`top-route`) found
over capacity at the global route before the band was made taller: the buses between
the spine, the banks next to it and the middle partitions. The global route now ends
without overflow there, but the detailed router cannot fit the same wires on the
tracks that the global route counted, at least within two full passes. The next steps
that this points to change the floorplan and the routing supply in those three
places, not the router's settings: fewer load-data wires per track there (each
partition's 256 ``ld_data`` pins sit with its other link and register inputs on the
east half of its north edge, ``flow/rgr_port/pins.tcl``, so the load data of
partitions 2 and 3 comes down into about 43 um of edge each), a taller strip under
the lower banks, and a global route that holds back more of M2 to M4 in those
regions so that it reports the shortage that the detailed router meets. None of them
has been tried.

The route was stopped at 17:56 UTC, 10% into pass 2 (72,491 violations by then), and
its stage wrote no ``9_route.odb``; the router's databases after passes 0 and 1 stay
in the build folder (``route_snapshots``). At the rate of its first two passes the
third would have ended near 19:15 UTC, and a route with some 70,000 violations after
its full passes does not point to a clean database within the router's repair passes;
the causes above call for floorplan changes, which rerun the top from its floorplan.

ECO settings of the top
-----------------------

``flow/rgr_top/eco.tcl`` now sets up three one-corner sessions (slew, capacitance and
setup at SS in function mode; hold at FF in shift mode; hold at FF in function mode),
pads the output ports that hold repair leaves short in shift mode with delay cells
(``pad_output_hold``), and routes again only the changed nets, taking up every signal
net's wires and routing once more where the router stops with DRT-1231. The padding
was tried in a scratch session on the twelfth pass's global route database (FF, shift
mode, placement estimate): 148 delay cells on the 34 ports that missed, which then
met hold by +5.3 to +34.9 ps. The stage itself has not run with these settings, since
no routed top exists, and the fall-back after DRT-1231 (a second detailed route in
the same session) is untried.

A trial of keeping more tracks free in those boxes
---------------------------------------------------

A global route stage was started again (``make THREADS=8 groute-top``, 17:58 UTC)
with the three boxes above given as region adjustments of the global router
(``set_global_routing_region_adjustment``, 60% of M2 and 50% of M3 to M5 kept free in
each box), applied in the level's wrapper of the first global route. The clock nets'
route was unchanged, but the route of every other net printed 171 warnings
``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65529`` (none in the stage's
earlier run), that is, edges with no capacity left that the adjustment reduced
below zero; the first and third boxes reach the partitions' and the bank's edges,
where the lower layers have no tracks. After 14 of its congestion passes (about 70
minutes from the stage's start, with CI beside it, against 34 minutes and 17 passes
for the whole first route without the boxes) it was stopped, since its capacities could not be trusted, and the setting
was taken back out of ``flow/rgr_top/route.tcl``. A second trial (19:06 UTC, nothing else running) kept the boxes clear of the
partitions and banks by 2 um or more (x 220 to 310 um by y 159 to 184 um; x 375 to 415
um by y 190 to 270 um; x 450 to 461 um by y 159 to 195 um) with the same shares. It
printed no GRT-0114 warning, so the underflow came from the boxes' overlap with the
blocks. Its first route was still in its congestion passes after 49 minutes (pass 13
of 30, where the route without the boxes had ended after 17 passes in 34 minutes in
all), and it was stopped at 19:55 UTC before it reported its overflow, so whether the
global route fits with those shares is not known. The setting is not in the flow.

CI
--

``.ci/run`` in a fresh clone at commit 0e23950 with an empty ``HOME`` (``make ci
THREADS=4``, 18:15 to 19:00 UTC, beside the trial above) ran to its end with no
failing step: the model's 43 tests, the top's lock, design, bench (17 of 17),
mutants and coverage, the partition through global placement with its checks and the
target checks' fault run, and both ``--early`` runs.

Not run
-------

- The top's detailed route to its end, its ECO, final stage, GDS and sign-off.
- ``make signoff-checks`` (it needs both levels' final databases).
