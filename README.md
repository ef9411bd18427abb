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

![Partition routed, twelfth and thirteenth passes](runs/rgr_port_route_twelfth.png)

**Status: not signed off.** The partition's sign-off run passes; the top has not been routed to the end on the current RTL, and the project's own sign-off scripts (`make signoff-checks`) have not run on the current layouts.

The partition (`rgr_port`) is built by `make` from synthesis to GDS on the current
RTL: its detailed route ends without violations, and three ECO sessions on the routed
database repair slew, setup and hold in function and shift mode. Built again from
synthesis on new machines in the thirteenth, fourteenth and sixteenth passes, it came
out the same at every stage as in the twelfth (its final picture byte for byte), and its full
`signoff` run in the fourteenth pass ends **SIGNOFF PASS** with 27 checks passing,
mutants among them ([fourteenth-pass](runs/fourteenth-pass.rst), excerpt in
[rgr_port_signoff_fourteenth](runs/rgr_port_signoff_fourteenth.txt)), and both scan
chains pass the project's shift simulation on its final database.

The top (`rgr_top`) has not been routed to the end on the current RTL and flow. Its
floorplan gives the strip between the partitions and the lower banks 66.1 um, with the
bank tiers halo to halo, and its placement density is 0.45. Built again from
synthesis in the sixteenth pass, its global route on the current partition views
ends without overflow in its first route, and its setup repair at SS alone leaves
-75.2 ps on `clk_core` (TNS -0.88 ns) and meets `clk_half` and `clk_port`, with
congestion left after the repair's incremental route; hold is repaired at the tree
stage with the fast corner alone and is left to the ECO (-19.8 ps on `clk_half` at SS
after the global route stage). Its route stage runs the router's own schedule to its
pass 6 (14 threads, up to 42.6 GB, 2 h 43 min) and left 71,947, 17,524, 14,061,
2,474, 1,351, 878 and 656 violations after passes 0 to 6 (`flow/rgr_top/droute.tcl`). The route repair stage continues on that database, and
it and the ECO's detailed routes run the router one pass at a time: a checking pass
over every window, after the wires of nets that reach a pin cut by a window line away
from its preferred access points are taken up, and then the router's own schedule
from its pass 3 on (`flow/rgr_top/route_steps.tcl`); on the partition's route after
its pass 3 this ran without a DRT-1231 stop and ended with 0 violations in 25 minutes
on five threads. On the top (sixteenth pass) the repair stage took up the wires of 8,921
nets, and its checking pass ran without a DRT-1231 stop in 38 minutes on fourteen
threads and left 33,545 violations; it was stopped at the start of the schedule's
pass 3 for the end of the session's time, so no routed top exists on the current RTL
([sixteenth-pass](runs/sixteenth-pass.rst), [fifteenth-pass](runs/fifteenth-pass.rst),
[fourteenth-pass](runs/fourteenth-pass.rst), maps of the fourteenth pass's markers in
[rgr_top_route_markers_fourteenth](runs/rgr_top_route_markers_fourteenth.png) and
[rgr_top_route_markers_fourteenth_pass4](runs/rgr_top_route_markers_fourteenth_pass4.png)).

The last top laid out to GDS is the fifth pass's, at commit 5e9c215 (one pass of the
detailed router), on RTL from before the mends of commits 48c4bd9, 3e206e2 and
17050ef, so it still holds the five defects that they mend: an `rst_n` pulse of a few
core cycles resets the top but not the partitions; `fab_req_valid` is still 1 at the
first `clk_core` edge after `rst_n` falls, and `mgmt_ack` at the first `clk_mgmt`
edge after `rst_mgmt_n` falls; and a replay fetched again, or a new line fetched
again by the age rule, is fetched a third time after a cancellation sends it back.
Its sign-off figures are the sixth pass's: setup at SS -471.3 ps behind 2,546 slew
misses, hold at FF -35.4 ps on 1,251 endpoints, static drop 3.1% against 2%, and
`routing` and `drc` not run, since the sign-off process outgrew the machine in them
([sixth-pass](runs/sixth-pass.rst)). The open items are listed in
`signoff/pending` and in the table below, and the records of every pass are indexed in
[runs](runs/index.rst).

**RTL freeze** is declared with the first full pass: the RTL of commit 27d93d9 placed
within 1 ps of `clk_core` at the top and with positive slack in the partition. The RTL
changes since, each with its reason from a report or a failing test, are recorded in
[rtl-after-freeze](runs/rtl-after-freeze.rst): the RTL checks wait until the reset has
acted once, the divider's counter drives the clocks alone, the fabric request and the
register acknowledgement fall with their resets, a short `rst_n` pulse resets the
partitions, and a line that a cancellation sends back keeps the slot, generation and
age of its latest grant. The open items that may give another are the top's size and
the throughput goals. The die outline that the utilization targets give is derived in
[outline](runs/outline.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| Clock, top | 941.18 ps at SS, within 5% at placement | placed at -0.8 ps on `clk_core`, `clk_half` and `clk_port` met (first pass); placed at -59.7 ps on `clk_core`, 6 endpoints (fourteenth pass, density 0.45); at global route with setup repair at SS alone -75.2 ps on `clk_core` (TNS -0.88 ns), `clk_half` and `clk_port` met (sixteenth pass, floorplan with the 66.1 um strip; -42.5 ps in the fourteenth pass's build of the same inputs, -55.9 ps in the thirteenth); routed -307.4 ps on `clk_core` at SS (flow's timing, first pass) | [sixteenth-pass](runs/sixteenth-pass.rst), [fourteenth-pass](runs/fourteenth-pass.rst), [thirteenth-pass](runs/thirteenth-pass.rst), [twelfth-pass](runs/twelfth-pass.rst), [top-fourth](runs/top-fourth.rst), [first-pass](runs/first-pass.rst) |
| Clock, partition | 3,764.7 ps and 1,882.4 ps at SS | twelfth pass, in sign-off (SIGNOFF PASS): setup +189.8 ps at SS in function mode, hold +10.3 ps at FF, +1.1 ps in shift at FF; flow's final reports: +64.6 ps on `clk_port` at SS, hold +10.3 ps at FF | [twelfth-pass](runs/twelfth-pass.rst) |
| Throughput | 64 bytes per port cycle, every port | floors for the average over the eight ports, which each of 2,000 seeds of each case met with at least 0.7 to spare, each port's returns in request order and the earliest due first: 53.5 sustained (latency drawn per request, 20 to 350 core cycles, 480 port cycles from 201 after the release); after `rsp_ready` held at 0 on every port for 100 port cycles from 100 after the release, 55.5 at 90 to 110 core cycles over 200 port cycles from 31 after the stall, 40.0 at 20 to 350 from 1 after it; after an out-of-phase `div_sync` right after that window, 55.5 and 41.0 under the same conditions; 64.00 on every port at one constant latency for all ports; the `workload` run fails in its constant-latency part in 45 of those 2,000 seeds (one port or more at 56.3 to 63.4), and the `rephase` run at 20 to 350 with `+rate_delay=0` fails with `+seed=661` after its measured windows (port 0 took 281 of 284 new gets within 200 port cycles in the fill-burst part; not traced) | bench `workload`, `rephase`, `make rate-seeds`, [throughput-floors](runs/throughput-floors.rst) |
| Eviction to replay state | 16 core cycles at most | held by RTL assertions in all twelve bench runs; 15 at worst across a re-phase in the pipeline model | bench, [models](doc/models.rst) |
| Coverage | 90% of lines and branches | top 98.4% and 97.9%, partition 98.2% and 97.9% (twelfth pass) | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20 (thirteenth pass, after the age-rule cases), partition 28 of 30 and 16 of 20 (fourteenth pass, after the case of three replays sent back at once); two survivors in the partition's reissue-age queue listed as misses, one of them (105) unreachable by a reading of the RTL | [mutants](runs/mutants.rst) |
| Partition size | about 27,000 cells | 38,498 synthesized and 43,852 routed, taps and fillers aside (twelfth pass, `WINDOW_DEPTH` = 128) | [synthesis](runs/synthesis.rst), [twelfth-pass](runs/twelfth-pass.rst) |
| Top size | 40,000 cells planned, bar 60,000 | 72,177 synthesized and 66,770 routed, buffers and ties aside (fourth pass) | [synthesis](runs/synthesis.rst), [fourth-pass](runs/fourth-pass.rst) |
| Partition utilization | 58% | 57.4% routed on 86.4 x 155.52 um (twelfth pass, 43,852 cells) | [twelfth-pass](runs/twelfth-pass.rst), [second-pass](runs/second-pass.rst) |
| Top utilization | 52% | 25.1% placed on 767.88 x 369.09 um (second pass); 28.0% routed on 716.04 x 358.29 um in the first pass | [second-pass](runs/second-pass.rst), [first-pass](runs/first-pass.rst) |
| Outline | about 3:1, long edge south | 767.88 x 395.82 um, 1.94:1 (fourteenth pass, with a 66.1 um strip between the partitions and the lower banks for routing); 767.88 x 369.09 um, 2.1:1, from the second to the thirteenth pass; the targets give about 766 x 255 um | [fourteenth-pass](runs/fourteenth-pass.rst), [outline](runs/outline.rst), [second-pass](runs/second-pass.rst) |
| Channels between partitions | at most 12 um | 4 um | flow settings |
| SLVT share | at most 28% at each level | 0.9% partition (routed, twelfth pass), 4.4% top (routed, first pass), by cell count | `reports/cells.final.txt` |
| Routing layers | M1-M6 partition, M1-M7 top | partition routed within its layers without violations, clock nets on M4 to M6 (ninth to twelfth passes, and built again in the thirteenth, fourteenth and sixteenth; sign-off `routing` and `drc` pass); top on the current RTL: its route stage left 71,947, 17,524, 14,061, 2,474, 1,351, 878 and 656 violations after the router's passes 0 to 6 (sixteenth pass; 71,670 to 977 after passes 0 to 5 in the fourteenth), and its route repair stage, now one router pass at a time, took up the wires of 8,921 nets and left 33,545 after its checking pass, then was stopped at the start of its pass 3 for lack of time; the last top routed to GDS, the fifth pass's, had 72,805 in the router's table after one pass; global routes without overflow | [sixteenth-pass](runs/sixteenth-pass.rst), [fifteenth-pass](runs/fifteenth-pass.rst), [fourteenth-pass](runs/fourteenth-pass.rst), [fifth-pass](runs/fifth-pass.rst) |
| Insertion delay and skew | 350/420/710 ps, 80/100 ps | partition, twelfth pass, final stage at SS: `clk_port` 356.1 to 438.6 ps (82.5 ps), mean 391.9 ps, `clk_half` 361.3 to 398.9 ps (37.5 ps), mean 391.3 ps; skew at the port registers in sign-off 46.2 ps (`clk_port`) and 29.9 ps (`clk_half`); top, second pass: `clk_core` 486.7 ps mean and about 130 ps spread apart from the divider's two root flops, the three clocks' means within 6 ps, SRAMs 442 to 467 ps | [twelfth-pass](runs/twelfth-pass.rst), [second-pass](runs/second-pass.rst) |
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
| `make cts-port`, `groute-port`, `route-port`, `final-port`, `gds-port` | the partition's stages after placement, each from the database of the one before (the same targets exist for the top); `route-port` runs the detailed route and then the route repair stage, which continues the router into its marker-repair passes where a level sets `repair_end_iteration` (the top does: its route stage stops after the router's pass 5, and the repair stage routes on from that database; `flow/rgr_top/droute.tcl`, `flow/rgr_top/repair.tcl`) and otherwise passes the database on; the top's repair stage and its ECO routes run the router one pass at a time, a checking pass over every window and then the router's schedule from its pass 3 on (`flow/rgr_top/route_steps.tcl`) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the project's own sign-off scripts; it takes hours and runs outside CI |
| `make signoff-checks` | the project's own scripts: paths between the clocks (requirement 7), flat timing across the hierarchy, the measured targets, the scan shift simulation of every chain, the divided-clock simulation and the four-state reset check; `make signoff-faults` shows each failing on a bad input |
| `make check-divider`, `make check-xprop` | the divided-clock simulation of requirement 8, and the four-state check that no control output is unknown after reset (each has a `-fault` target) |
| `make check-targets` | holds the placed partition to its floorplan and scan targets |
| `make rate-seeds` | the `workload` and `rephase` runs over 2,000 seeds of each throughput case (`RATE_SEEDS`), with the lowest rate, the rate that 0.5% of the runs fall below, the median and the highest of each (outside CI) |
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
