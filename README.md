# Merganser-RGR

Merganser-RGR is the remote-get responder of an AI training accelerator's Ethernet
scale-out endpoint. It answers get requests for eight 100 GbE ports: each get asks for
one 128-byte line, which the block fetches over a 1,024-bit memory-fabric port, keeps
in a 64 KB replay buffer and returns as two 512-bit response beats. A get sent again is
replayed from the buffer, or fetched again if its slot has been reused. Eight hardened
port partitions (`rgr_port`) sit in a row under a top (`rgr_top`) with ten SRAMs, in
ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).

![Top placement](runs/rgr_top_place.png)

**Status: not signed off.** Both levels are synthesized, floorplanned, scan-stitched
and placed at the real clocks. No clock tree, routing or GDS exists yet, so `signoff`
has been run only on its function and early constraint checks. The open items are in
`signoff/pending` and in the table below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| Clock, top | 941.18 ps at SS | placed WNS -527 ps on `clk_core`, -305 ps on `clk_half` | [top-second](runs/top-second.rst) |
| Clock, partition | 3,764.7 ps and 1,882.4 ps at SS | placed WNS +55 ps and +632 ps | [port-w128](runs/port-w128.rst) |
| Throughput | 64 bytes per port cycle, every port | 55.78 (latency drawn per request, 20 to 350 core cycles); 64.0 at a constant latency per port | bench `workload`; [rates](doc/specification.rst) |
| Eviction to replay state | 16 core cycles at most | held by RTL assertions in all eleven bench runs; 15 at worst across a re-phase in the pipeline model | bench, [models](doc/models.rst) |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | `signoff --only mutants` |
| Partition size | about 27,000 cells | 35,308 synthesized, 35,049 placed (`WINDOW_DEPTH` = 128) | [synthesis](runs/synthesis.rst) |
| Top size | 40,000 cells planned, bar 60,000 | 65,914 synthesized | [synthesis](runs/synthesis.rst) |
| Partition utilization | 58% | 58.9% on 79.92 x 144.72 um | [port-w128](runs/port-w128.rst) |
| Top utilization | 52% | 53.4% | [top-second](runs/top-second.rst) |
| Outline | about 3:1, long edge south | 716.04 x 244.08 um, 2.9:1 | [top-second](runs/top-second.rst) |
| Channels between partitions | at most 12 um | 4 um | flow settings |
| SLVT share | at most 28% at each level | 0% partition, 1.9% top | [port-w128](runs/port-w128.rst), [top-second](runs/top-second.rst) |
| Routing layers | M1-M6 partition, M1-M7 top | set in the flow; nothing routed yet | - |
| Insertion delay and skew | 350/420/710 ps, 80/100 ps | not built | - |
| Hold at FF | no violation | not built | - |
| Static IR drop | 1% partition, 2% top | not run | - |

## What you need

The project builds with the tools installed on the development machine and nothing
else: `signoff` (the sign-off command, which judges every check), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and Debian's `rumur` for the protocol models. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

## How to use it

| command | what it does |
|---|---|
| `make ci` | the checks that CI runs, in about 50 minutes: reference-model tests, `signoff` on the lock, design, bench and mutants, the partition through global placement with its constraint, macro, supply and target checks, and `signoff --early` on the placed partition and the synthesized top; `.ci/run` installs what it needs and calls this |
| `make place-port`, `make place-top` | each level from synthesis through placement, with reports and a picture under `build/flow/LEVEL/` |
| `make check-divider`, `make check-xprop` | the divided-clock simulation of requirement 8, and the four-state check that no control output is unknown after reset (each has a `-fault` target that shows it failing on a broken copy) |
| `make check-targets` | holds the placed partition to its floorplan and scan targets: routing layers, utilization, pin sides, clock-pin position, scan flops and chains |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/rgr_top.toml --only bench` | the eleven testbench runs |

Set `THREADS` to pin the thread count of a flow run (default 4). `build/` is a
scratch folder; link it elsewhere if you like, and never commit it.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rgr_pkg.sv` holds the widths |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the Python reference model of one port, the Murphi models, and the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the open items |
| `doc/` | the specification, the interface, the timing derivation, the design review and the models |
| `runs/` | the run table, a record of each run that decided something, and the layout pictures |
