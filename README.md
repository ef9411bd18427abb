# Merganser-RGR

Merganser-RGR is the remote-get responder of an AI training accelerator's Ethernet
scale-out endpoint. It answers get requests for eight 100 GbE ports: each get asks for
one 128-byte line, which the block fetches over a 1,024-bit memory-fabric port, keeps
in a 64 KB replay buffer and returns as two 512-bit response beats. A get sent again is
replayed from the buffer, or fetched again if its slot has been reused. Eight hardened
port partitions (`rgr_port`) sit in a row under a top (`rgr_top`) with ten SRAMs, in
ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).

![Top placement](runs/rgr_top_place.png)

![Top routed, fifth pass](runs/rgr_top_route_fifth.png)

**Status: not signed off.** The first full pass ([first-pass](runs/first-pass.rst))
took both levels to routed databases and GDS with one pass of the detailed router
each; the partition's full `signoff` run passed 20 checks, and the top's runs stopped
before they ended, so the top has no complete sign-off report. The second pass
([second-pass](runs/second-pass.rst)) rebuilt both levels from synthesis with the RTL
checks' reset guard, put the partition on the outline that its 58% target gives
(86.4 x 155.52 um, 58.3% after its tree stage) and reworked the top's clock tree and
hold repair (the three clocks' means within 6 ps at 486.7 ps, SRAMs at 442 to 467 ps,
hold at FF after the tree -97.6 ps against -268.8 ps before). The partition's
detailed router still leaves tens of thousands of violations on M2 and M3 at this
density, so its route is capped at three passes in this pass (8,697 violations left).
The partition's full `signoff` run on that route passes 19 checks, gate-level
simulation among them (24 of 24 runs, 0 of 24 in the first pass); it fails clock
slew at TT (32 pins) and leaves routing, DRC, LVS, slack (-173.7 ps of setup on the
stream inputs) and slew open ([rgr_port_signoff_second](runs/rgr_port_signoff_second.txt));
run again with those misses listed, it ends SIGNOFF OPEN with 21 checks passing.
The third pass ([third-pass](runs/third-pass.rst)) mended the top's restitch, whose chains now pass the project's scan shift check on all 20 chains after the tree stage, and found at the top's global route that setup and hold fall apart (-1,284.9 ps setup, -422.1 ps hold) as the trees grow on real layers and the divider counter's hold chains lengthen; the top is still not routed.
The fourth pass ([fourth-pass](runs/fourth-pass.rst)) rebuilt both levels from synthesis, took the divider's counter off the logic (an RTL change with its reason in [rtl-after-freeze](runs/rtl-after-freeze.rst)), which brought the top's setup at global route from -1,284.9 ps to -322.9 ps, and routed the top for the first time since the first pass: one pass of the detailed router (47,581 markers), fill, final stage and GDS, on the routed partition's views. Its sign-off run, with the testbench, coverage, mutants and DRC left out (the first three passed on the same RTL in this pass's CI run), is summarized in the record; the top's hold at FF still falls apart between the tree's estimate and the routes (-466.3 ps at global route), and the partition, rebuilt the same, stays SIGNOFF OPEN with 21 checks passing. The fifth pass ([fifth-pass](runs/fifth-pass.rst)) found why: the top's clock nets, routed among the signal nets with no priority, came out 1.5 times their pins' span and up to four times on single nets, detoured around the banks and along the partitions' north edges, so registers' clock arrivals grew by up to 356 ps over the estimate that the tree was balanced on; routed alone, the same nets follow the estimate within -22 to +43 ps. The top's global route now routes the clock nets on their own first and keeps their routes and guides (`flow/rgr_top/route.tcl`), and the top was laid out again on the partition's final views: routed with one pass of the detailed router, its clock nets came out 79,259 um long against 89,013 um in the fourth pass, and its hold at FF on the flow's own extraction reads -35.4 ps on 1,127 endpoints, against -336.9 ps on 8,625 in the fourth pass's sign-off; setup at SS reads -471.3 ps (a clock gate's enable behind unrepaired slew), and the ECO stage that would repair slew and the last hold misses is still held. The fourth pass's routed top went through sign-off again, meant in full; the sign-off process itself outgrew the machine's 47 GB in `drc` and in `routing` on that one-pass route and was stopped, so those two checks have no result, and the checks that ran are summarized in the record with the project's own scripts. The open items are in `signoff/pending` and in the
table below.

The sixth pass ([sixth-pass](runs/sixth-pass.rst)) took the fifth pass's routed top
through sign-off with every check but `routing` and `drc` (run `top6`, with the
testbench, coverage, mutants and size in a run of their own on the same RTL; excerpt
in [rgr_top_signoff_sixth](runs/rgr_top_signoff_sixth.txt)). Hold at FF in sign-off
is -35.4 ps on 1,251 endpoints (-336.9 ps on 8,625 in the fourth pass); gate-level
simulation and the macros check now pass; setup at SS stays at -471.3 ps behind
2,546 slew misses, static drop is 3.1% against the top's 2% share, and `lvs` and
`parasitics` found 34 clock nets with no wires (the SRAMs' clock taps and the nets
into the partitions' clock pins), which the clock-first global route had left
without guides. The global route stage now routes them and stops on any net left
without guides; it has not been run again. The top's ECO stage now runs: its
repair session (slew and setup at SS) ends at -181.3 ps on its own estimate with 918
buffers and 1,142 resized cells, and its detailed route, now a session of its own
after it outgrew the machine beside the repair's timing data, did not run to the
end before the machine it ran on was shut down (six of the sign-off run's checks had
not reported either), so the committed flow's `make` would build a top that has not been signed
off. The sign-off process's memory at the top comes mostly from the 4.0 million
filler cells of the top's empty rows, which it reads with every other instance.

The seventh pass ([seventh-pass](runs/seventh-pass.rst)) started on a new machine
with an empty build folder and rebuilt both levels from synthesis with `make`; the
partition came out as in the fourth pass, figure for figure, and the top was laid
out on the partition's tree-stage views. Its global route left no net without
guides. The top now fills its empty rows with decap cells before the detailed
route, to cut the instances that sign-off reads (on this pass's top 470,132 cells
against 4,009,699 plain fillers, not yet routed); the metadata macros and the banks have a denser
grid for the static drop (in OpenROAD's own analysis of the placed top the worst
drop fell from 11.85 mV at a metadata macro to 6.06 mV at a bank, where sign-off
read 21.8 mV on the old grid); and the tree stage now brings each partition's two
clock pins within 8 ps of each other, which stood up to 88 ps apart (20 buffers,
and 13,590 hold buffers after it against 16,778 without, in a run of the tree stage
on the early views). The ECO stage
and sign-off were not run in this pass, so the sixth pass's sign-off figures stand.

The eighth pass ([eighth-pass](runs/eighth-pass.rst)) rebuilt both levels from
synthesis on another new machine (the partition to its global route in 13 minutes,
figure for figure as before) and worked on the partition's detailed route, whose
stage had always stopped after the router's full rip-up passes: passes 0 and 1 took
30 and 47 minutes on eleven threads and left 28,491 and 9,556 violations. The route
stage now stops after pass 1, and a route repair stage continues the router's own
schedule on the routed database to its pass 64; its first three passes, which on a routed
database only check every window, took 78 minutes together and left the count at
9,794, so the continuation saves no time as built, and its first marker pass had
taken the count to 6,117 at 90% of its windows after 70 minutes when this record was
written. The top's route stage,
started beside it on four threads, held about 27 GB at 10% of its first pass and was
stopped: the two levels' detailed routes do not fit the machine together. No
sign-off run was made in this pass, so the sixth pass's sign-off figures stand.

The ninth pass ([ninth-pass](runs/ninth-pass.rst)) found the cause of the
partition's slow route in the router's markers and the tree stage's cell density:
the tree builder had put 1,081 BUFx16f at the roots and inner levels of its trees,
given 560 clock nets double spacing, and routed the clock nets on M2 to M6 among the
signals, and the hold repair had never used a delay cell (it takes buffers of the
least leaky flavor alone, and the list named LVT delay cells only). With BUFx8 for
the trees, RVT delay cells for hold, the clock gates' area at 70% in global
placement, no clock non-default rule and the clock nets on M4 to M6, the
partition's detailed route ends without violations after the router's pass 6 in
9.5 minutes on fourteen threads (the router's passes 0 to 2 had taken 98 minutes
and left 4,311). The ECO stage, held since the first full pass, now runs: it frees
scan_en, which case analysis hid from the resizer, for its slew repair, and routes
every net again after a repair. The partition's full `signoff` run on its final
database ends **SIGNOFF OPEN** with 25 checks passing (routing, drc on the deck's
36 sampled windows of 144, lvs, slack, electrical, gatesim, ir and the rest) and one open: clock slew at TT on 6 of 11,308
register clock pins, 73.0 ps against 60 ps
([rgr_port_signoff_ninth](runs/rgr_port_signoff_ninth.txt)). The top was not
routed in this pass: its detailed route, started beside the partition's sign-off,
was stopped for memory at 30% of its first pass (19,292 violations by then), and
its hold buffers (26,674, all BUFx2 of RVT) crowd bands of 81 to 91% density. The
RVT delay cells halved them at the top too, but cost up to 150 ps each at SS on
paths that the top's hold repair, run with the fast corner alone, cannot see (setup
at SS at global route -689.8 ps), so the top keeps its buffers; its sign-off figures
are still the sixth pass's.

The tenth pass ([tenth-pass](runs/tenth-pass.rst)) mended four RTL defects that new
testbench checks show (the fabric request and the register acknowledgement now fall
with their resets, a `rst_n` pulse of one `clk_core` cycle resets the partitions, and a
requeued replay that was fetched again is not fetched a third time), split the
partition's slowest clock leaves at its tree stage, and laid the partition out again
from synthesis on a new machine. Its full `signoff` run ends **SIGNOFF FAIL** with 24
checks passing and two failing
([rgr_port_signoff_tenth](runs/rgr_port_signoff_tenth.txt)): clock slew at TT on 20 of
11,312 register clock pins (90.0 ps against 60 ps, on a leaf that one split left 53 um
tall) and slew on 14 scan-enable pins of the window's clock gates (328.6 ps against
320 ps). The top was taken through its global route on the partition's tree-stage
views and not routed; its sign-off figures are still the sixth pass's.

The eleventh pass ([eleventh-pass](runs/eleventh-pass.rst)) laid the partition out
again from its tree stage with each split clock leaf's buffers at the centre of their
sinks, a second split of the worst leaves in the ECO on the routed extraction, a 35%
slew margin and a third, last ECO session. Its full `signoff` run ends **SIGNOFF
FAIL** with 23 checks passing
([rgr_port_signoff_eleventh](runs/rgr_port_signoff_eleventh.txt)): shift hold at FF
-0.58 ps on 2 of 11,312 endpoints (`slack`), 1 register clock pin at 96.2 ps at TT
against 60 ps (`clocks`, 20 pins in the tenth pass) and 25 pins over the 320 ps slew
limit (`electrical`); each ECO session routes every net again and each route leaves
new slew misses. The last ECO session, the final stage, the GDS and the views of that
layout were run by hand with the recipe's commands, since `make` would have run the
whole ECO again for a script change that its first two sessions do not use. The top
was taken through its global route on the tenth pass's final partition views (setup
at SS -266.1 ps with both corners loaded and no repair); in a trial of that stage with
the slow corner alone and its repair on, setup came to -40.2 ps before the
incremental route after the repair stopped with congestion. The top's sign-off
figures are still the sixth pass's.

**RTL freeze** is declared with the first full pass: the RTL of commit 27d93d9 placed
within 1 ps of `clk_core` at the top and with positive slack in the partition, and
the RTL changes since, each with its reason from a report or a failing test, are
recorded in [rtl-after-freeze](runs/rtl-after-freeze.rst): the RTL checks wait until
the reset has acted once, the divider's counter drives the clocks alone, and the
tenth pass mends four defects that the testbench now shows (the fabric request and
register acknowledgement fall with their resets, a short `rst_n` pulse resets the
partitions, and a requeued replay that was fetched again is not fetched a third
time). The open items that may give another are the top's size and the throughput
goals. The die outline that the utilization targets give is derived in
[outline](runs/outline.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| Clock, top | 941.18 ps at SS, within 5% at placement | placed at -0.8 ps on `clk_core`, `clk_half` and `clk_port` met; after the tree -267.3 ps; routed -307.4 ps on `clk_core` at SS (flow's timing), `clk_half` and `clk_port` met | [top-fourth](runs/top-fourth.rst), [first-pass](runs/first-pass.rst) |
| Clock, partition | 3,764.7 ps and 1,882.4 ps at SS | eleventh pass, routed without violations, in sign-off: setup met in every mode and corner (+86.7 ps), hold -0.58 ps in shift at FF on 2 endpoints (`slack` 29 of 30 items); flow's final reports: +81.5 ps on `clk_port` at SS, hold +8.0 ps at FF, -0.6 ps in shift; tenth pass in sign-off: setup +50.0 ps, hold +0.5 ps | [eleventh-pass](runs/eleventh-pass.rst), [tenth-pass](runs/tenth-pass.rst) |
| Throughput | 64 bytes per port cycle, every port | floors that each of 48 seeds met with at least 0.5 to spare, each port's returns in request order and the earliest due first: 54.5 sustained (latency drawn per request, 20 to 350 core cycles, 480 port cycles from 201 after the release); after `rsp_ready` held at 0 on every port for 100 port cycles from 100 after the release, 57.0 at 90 to 110 core cycles over 200 port cycles from 31 after the stall, 45.5 at 20 to 350 from 1 after it; after an out-of-phase `div_sync` right after that window, 56.5 and 47.5 under the same conditions; 64.00 on every port at one constant latency for all ports; the `workload` run fails with `+seed=29` in its constant-latency part (61.4 to 62.4 on every port) | bench `workload`, `rephase`, `make rate-seeds`, [throughput-floors](runs/throughput-floors.rst) |
| Eviction to replay state | 16 core cycles at most | held by RTL assertions in all twelve bench runs; 15 at worst across a re-phase in the pipeline model | bench, [models](doc/models.rst) |
| Coverage | 90% of lines and branches | top 98.3% and 97.5%, partition 98.0% and 97.0% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 18 of 20, partition 26 of 30 and 15 of 20 | [mutants](runs/mutants.rst) |
| Partition size | about 27,000 cells | 35,238 synthesized (`WINDOW_DEPTH` = 128, second pass) | [synthesis](runs/synthesis.rst), [second-pass](runs/second-pass.rst) |
| Top size | 40,000 cells planned, bar 60,000 | 72,177 synthesized and 66,770 routed, buffers and ties aside (fourth pass) | [synthesis](runs/synthesis.rst), [fourth-pass](runs/fourth-pass.rst) |
| Partition utilization | 58% | 59.8% routed on 86.4 x 155.52 um (eleventh pass, 43,917 cells); 58.9% in the tenth pass (43,028 cells); 56.7% in the ninth pass (41,030 cells); 58.3% in the second pass (43,335 cells); 67.6% routed on 79.92 x 144.72 um in the first pass | [second-pass](runs/second-pass.rst), [first-pass](runs/first-pass.rst) |
| Top utilization | 52% | 25.1% placed on 767.88 x 369.09 um (second pass); 28.0% routed on 716.04 x 358.29 um in the first pass | [second-pass](runs/second-pass.rst), [first-pass](runs/first-pass.rst) |
| Outline | about 3:1, long edge south | 767.88 x 369.09 um, 2.1:1 (second pass, for the partitions at their derived outline); the targets give about 766 x 255 um | [outline](runs/outline.rst), [second-pass](runs/second-pass.rst) |
| Channels between partitions | at most 12 um | 4 um | flow settings |
| SLVT share | at most 28% at each level | 1.0% partition (routed, eleventh pass), 4.4% top (routed, first pass), by cell count | `reports/cells.final.txt` |
| Routing layers | M1-M6 partition, M1-M7 top | partition routed within its layers without violations, clock nets on M4 to M6 (ninth and tenth passes; sign-off `routing` and `drc` pass); in the second and fourth passes three router passes left 8,697; top routed with one pass in the first pass (39,690 left) the fourth (47,581 left, clock nets on M4-M7) and the fifth (72,805 in the router's own table against 68,889 in the fourth pass's, clock nets routed first); global routes without overflow | [fifth-pass](runs/fifth-pass.rst), [fourth-pass](runs/fourth-pass.rst), [second-pass](runs/second-pass.rst), [first-pass](runs/first-pass.rst) |
| Insertion delay and skew | 350/420/710 ps, 80/100 ps | eleventh pass, after the tree at SS: partition `clk_port` 329.3 to 417.0 ps (87.7 ps), mean 367.3 ps, `clk_half` 346.9 to 412.1 ps after balancing; tenth pass, after the tree at SS: partition `clk_port` 331.4 to 408.4 ps (77.0 ps), mean 370.7 ps, `clk_half` 347.3 to 411.4 ps (64.1 ps), mean 375.5 ps; ninth pass, after the tree at SS: partition flops 351.1 to 417.4 ps (66.3 ps across all), means 382.4 ps (`clk_port`) and 386.2 ps (`clk_half`); second pass: partition `clk_port` 357.0 ps mean, 58.7 ps skew, `clk_half` 364.5 ps; top `clk_core` 486.7 ps mean and about 130 ps spread apart from the divider's two root flops, the three clocks' means within 6 ps, SRAMs 442 to 467 ps | [second-pass](runs/second-pass.rst) |
| Hold at FF | no violation | fifth pass's routed top in sign-off (sixth pass, run `top6`): -35.4 ps on 1,251 endpoints, -31.6 ps in shift; flat across the hierarchy -49.5 ps inside `u_port7` (`clk_port`, 2,430 endpoints, not traced); fifth pass, top routed with its clock nets first (flow's extraction, FF alone): -35.4 ps on 1,127 endpoints, -149.2 ps in shift; fourth pass's routed top in sign-off -336.9 ps on 8,625; fourth pass, top after the tree at FF alone: -23.1 ps (`clk_port`) after 17,034 buffers, -90.4 ps in shift after 12,787; at the top's global route -466.3 ps (`clk_half`, both corners loaded); partition met after the tree in both modes (second pass); top after the tree, repaired at FF alone: -97.6 ps (`clk_port`) after 11,312 buffers and -124.7 ps in shift (second pass); on the first pass's routed top -264.7 ps and -429.2 ps in shift | [fifth-pass](runs/fifth-pass.rst), [fourth-pass](runs/fourth-pass.rst), [second-pass](runs/second-pass.rst), [first-pass](runs/first-pass.rst) |
| Static IR drop | 1% partition, 2% top | top: 3.12% on VDD and 3.06% on VSS in sign-off, at the metadata macro `u_alloc/u_meta_g1` (fifth pass's routed top, sixth pass, run `top6`); the grid at the SRAMs reworked in the seventh pass and not yet signed off (OpenROAD's analysis of the placed top, SRAM power as specified: 11.85 mV worst on the old grid, 6.06 mV on the new, an estimate); partition: sign-off's `ir` check passes (static, ideal supplies over its M6 pins); the shares by the project's script not yet run on the routed levels | [first-pass](runs/first-pass.rst) |

## What you need

The project builds with the tools installed on the development machine and nothing
else: `signoff` (the sign-off command, which judges every check), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and Debian's `rumur` for the protocol models. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

## How to use it

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs: reference-model tests, `signoff` on the lock, design, bench, mutants and coverage, the partition through global placement with its constraint, macro, supply and target checks, and `signoff --early` on the placed partition and the synthesized top; `.ci/run` installs what it needs and calls this |
| `make place-port`, `make place-top` | each level from synthesis through placement, with reports and a picture under `build/flow/LEVEL/` |
| `make cts-port`, `groute-port`, `route-port`, `final-port`, `gds-port` | the partition's stages after placement, each from the database of the one before (the same targets exist for the top); `route-port` runs the detailed route and then the route repair stage, which continues the router into its marker-repair passes where a level sets `repair_end_iteration` (no level does now) and otherwise passes the database on |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the project's own sign-off scripts; it takes hours and runs outside CI |
| `make signoff-checks` | the project's own scripts: paths between the clocks (requirement 7), flat timing across the hierarchy, the measured targets, the scan shift simulation of every chain, the divided-clock simulation and the four-state reset check; `make signoff-faults` shows each failing on a bad input |
| `make check-divider`, `make check-xprop` | the divided-clock simulation of requirement 8, and the four-state check that no control output is unknown after reset (each has a `-fault` target) |
| `make check-targets` | holds the placed partition to its floorplan and scan targets |
| `make rate-seeds` | the `workload` and `rephase` runs over 48 seeds of each throughput case, with the lowest, median and highest rate of each (outside CI) |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/rgr_top.toml --only bench` | the twelve testbench runs |

The top's `signoff` run holds 19 to 34 GB in its own process (it reads every
instance of the layout, 4.15 million with the fillers), with sta and drop sessions
of 5 to 12 GB beside it; its process grew to 42.5 GB in `routing` and 45.9 GB in
`drc` (fourth pass's route), where a 47 GB machine's out-of-memory killer stopped
it: run nothing else with it (`make signoff` runs the steps one after another), and
leave `routing` and `drc` to a run of their own. Its other checks, with `-j 2`, had run 6,200 s by the
time `ir` and `macros` reported, with six checks still running (sixth pass).

`ECO_HOLD="reason"` holds a level's timing ECO back for one build: the stage passes
the filled database on and writes the reason into its report (`reports/eco.func.txt`);
the setting is an input of the stage, so a build without it runs the ECO again.

Set `THREADS` to pin the thread count of a flow run (default 4) and `ROUTE_THREADS`
for detailed routing (default 6). `PORT_VIEW_DIR` gives the top's stages a fixed set of
partition views in place of the routed partition's, and `make views-port-early`
writes the partition's views from its tree stage into `build/flow/views_cts`, so that
the top can take its tree and routing before the partition is routed
(`PORT_VIEW_DIR=build/flow/views_cts`). `build/` is a scratch folder; link it
elsewhere if you like, and never commit it.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rgr_pkg.sv` holds the widths |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the Python reference model of one port, the Murphi models, and the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `flow/probes/` | diagnostic probes that the records cite: clock arrivals and hold groups against the placement estimate, and clock nets' routed lengths |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the open items |
| `doc/` | the specification, the interface, the timing derivation, the design review and the models |
| `runs/` | the run table, a record of each run that decided something, and the layout pictures |
