Eighth pass
===========

The pass started on the seventh pass's machine, with its build folder in place: the
partition routed globally, and the top built on the partition's tree-stage views
through its tree stage with the banks' new grid and the partition clock tuning.
That machine was shut down while the partition's detailed router was in its pass 2,
so no routed database came of it, and the pass went on on a new machine with an
empty build folder. Timing is the flow's own, at SS and FF with 5% derates and the
specification's uncertainties, unless a section says otherwise.

On the first machine
--------------------

``make route-port THREADS=10 ROUTE_THREADS=10``, since the route stage's inputs had
changed since the seventh pass (it now sources ``flow/scripts/fillers.tcl``; the
partition fills no rows before routing). The router's pass 0 took about 65 minutes
and left 28,491 violations, and its pass 1 about 120 minutes and left 9,556, on ten
threads beside the top's global route on five (peak 22.4 GB); the machine was shut
down in pass 2.

The seventh pass had left the top's shift repair running; it ended before that
machine's session closed (``reports/cts.txt``): 24 setup cells and 13,129 hold
buffers, with shift hold at FF at -158.8 ps (-5,209.5 ps total) and 140,330 cells.
Function mode, from the same stage: 1,509 setup cells, 13,590 hold buffers, hold at
FF -2.3 ps (``clk_core``), +5.4 ps (``clk_half``), +7.0 ps (``clk_port``).

``make PORT_VIEW_DIR=build/flow/views_cts groute-top THREADS=5`` then routed the top
globally beside the partition's detailed route (76 minutes, 28 of them in the
router's pin access). 2,882 clock nets were routed alone and then every other net
(129,089); every clock net kept its own routes, and 189,108 guides were written for
them. The route ended without overflow after 19 of its 30 congestion passes
(2,939,349 um; M2 19.65%, M3 19.02%, M4 21.65%, M5 15.25%, M6 23.55%, M7 6.11%),
with 131,865 nets routed. On its parasitics with both corners loaded
(``reports/groute.txt``)::

    setup SS   clk_core -289.6   clk_half -132.8   clk_port   0.0
    hold  FF   clk_core  -21.0   clk_half -117.5   clk_port -96.1

against -474.6 and -232.4 ps of setup in the seventh pass's first build, which had
neither the banks' M5 straps nor the clock tuning. Hold at FF with both corners
loaded reads the divided clocks about 100 ps late (seventh pass), so those hold
figures are not the routed top's.

A scratch session timed the same database at SS alone, on global-route parasitics
with propagated clocks: setup -246.6 ps on ``clk_core`` (-18,894.9 ps total) and
-78.5 ps on ``clk_half``, hold at SS -6.4 and -13.2 ps, 1,409 pins over the slew
limit and 12 over capacitance. Its worst path, from ``u_fabric/rst_n`` into
``u_deliver1/load_index``, launches 73 ps later on the clock tree than it captures
(385.6 against 312.5 ps), drives 33 to 35 fF of wire from x1 and x2 cells
(``OAI21x1`` at 292.9 ps of slew, ``INVx2`` at 271.2 ps) and passes three hold
buffers of about 29 ps each before its endpoint. The top's ECO stage repairs slew
and setup at SS on the routed top (``flow/rgr_top/eco.tcl``); it has not run on
this database.

The router's passes
-------------------

The router's pass schedule (OpenROAD's detailed router, as published with its
source) rips up and routes every net of each window across the whole die in
passes 0, 1 and 2; from pass 3 on it works only in the windows that hold
violations, with rising costs on the markers, and then in the tiles that stay
stubborn. On a database that is already routed, passes 0 to 2 route only what is
missing and check every window. The partition's route stage had stopped after
pass 2 since the first full pass, and the top's after pass 0, so neither level had
ever run a pass of the kind that ends a route; every count of violations in the
earlier records is the state after full rip-up passes.

A stage now follows the detailed route (``flow/scripts/route_repair.tcl``,
``9_repair.odb``): it reads the routed database and runs the router again up to the
level's ``repair_end_iteration`` (``flow/LEVEL/repair.tcl``), or passes the
database on where a level sets none. The fill stage reads its database. A scratch
block on the first machine (a registered 16-bit multiplier, 1,245 cells, 75% used,
M2 to M6) showed the continuation at work before the stage ran on a level: one pass
of the router left 107 violations; the continuation, in a second session on the
written database, kept the routes (2,642 um), found 54 violations in its checking
passes 0 to 2, and ended at 2 after pass 4 and at 0 after pass 5.

Both levels from synthesis on the new machine
---------------------------------------------

``make groute-port THREADS=8`` took the partition from synthesis to its global
route in 13 minutes (19:35 to 19:48 UTC), with the same figures as in the fourth and
seventh passes: 1,924 tree buffers, 2,777 hold buffers in function mode and 3,170
in shift, and at global route +21.9 ps of setup on ``clk_port`` at SS and +10.9 ps
of hold at FF. ``make synth-top`` gave 72,177 cells again. ``make
views-port-early`` and ``make PORT_VIEW_DIR=build/flow/views_cts THREADS=4
build/flow/rgr_top/8_groute.odb`` then built the top in about two and a quarter hours, beside the
partition's detailed route: its tree stage as on the first machine (3,141 tree
buffers, 1,509 setup cells and 13,590 hold buffers in function mode, 13,130 hold
buffers in shift and shift hold at FF of -158.8 ps), and a global route without
overflow (2,906,867 um; M2 19.63%, M3 18.88%, M4 21.67%, M5 14.75%, M6 23.50%, M7
5.72%; 2,882 clock nets on their own routes, 189,136 guides), with both corners
loaded::

    setup SS   clk_core -319.4   clk_half -181.9   clk_port   0.0
    hold  FF   clk_core  -20.7   clk_half -122.5   clk_port -93.3

The global route differs a little from the first machine's (-289.6 ps on
``clk_core``), which ran the stage on five threads against four here; the router's
results hold only at a fixed thread count.

The partition's detailed route
------------------------------

With the router running alone on eleven threads (the top's stages on four beside
it), its passes took half the time they had taken on the first machine, with the
same counts::

    pass   violations   elapsed    peak
    0        28,491      31 min    19.0 GB
    1         9,556      64 min    22.3 GB

after pin access and track assignment of about 3 minutes. After pass 1, by type
and layer (the router's table)::

                     M1    M2   V2    M3   V3    M4   V4    M5   V5   M6
    CutSpcTbl         0     0    0     0  289     0  248     0   32    0
    EOL               0   302    0   183    0   176    0    72    0    7
    Metal Spacing   170   414    0 1,371    0   307    0   120    0   11
    Recheck          11   331    0   238    0    35    0     5    0    1
    Short             0   406   29   607    6   309   11   163    7   23
    eolKeepOut        0 1,611    0   678    0   968    0   366    0   48

The route stage now keeps the router's database after each pass
(``route_snapshots``, ``flow/scripts/snapshots.tcl``). In the seventh pass, pass 2
took the count from 9,556 only to 8,697 in about an hour, since it rips up every
net again. The partition's route stage therefore stops after pass 1 now
(``flow/rgr_port/droute.tcl``), and its route repair stage
(``flow/rgr_port/repair.tcl``) continues the router's schedule to its default last
pass, 64, which the router leaves as soon as a pass ends without violations. The
first run of the route, with its cap at 64, was stopped after its pass 1 to take the
route from there; its pass-1 database was lost when a later start of the route
stage cleared the snapshot folder, so the route stage ran again from its global
route with the committed cap.

The committed route ran as ``make route-port THREADS=8 ROUTE_THREADS=11`` from
22:22 UTC, first beside the top's route stage on four threads (below) and then
alone. The route stage (passes 0 and 1) gave the same counts as the first run:
28,491 violations after pass 0 (29.6 minutes) and 9,556 after pass 1 (47.1
minutes, alone on the machine for most of it; 64 minutes in the first run, beside
the top's global route), 1 hour 17 minutes in the router in all (peak 22.6 GB), and
wrote ``9_route.odb`` at 23:42 (``reports/route.txt``: ``drc_markers 9556``).

The route repair stage then read it and ran the router again. Its pass 0, which on
a routed database checks every window and routes only what is missing, took 20
minutes and counted 9,794 violations (peak 20.3 GB); its pass 1 of the same kind
took 32.4 minutes and its pass 2 25.2 minutes, with no net to route and the count
unchanged at 9,794 after each. The router's check passes on a routed database thus cost as much
as a full pass on this partition, 78 minutes for passes 0 to 2, against about an
hour for the full rip-up of pass 2 that the change was meant to skip; on the
scratch block they had cost about half a pass each. The continuation saves no time
as built, and the route of one session with the router's own schedule (the first
run's setting) does the same work with one check fewer; a repair session that
checks once and then runs only the router's marker passes would need the router's
step commands, which the flow does not use yet.

The repair stage's pass 3, the first of the router's marker-repair passes, started
at 01:06 UTC. Its progress lines read 8,622 violations at 40% of its windows (20
minutes in), 7,354 at 70% and 6,117 at 90% (70 minutes in); the pass had not ended
when this record was written, so its final count, the later passes and the stage's
database are not in this record.

The top's route
---------------

``make PORT_VIEW_DIR=build/flow/views_cts route-top THREADS=4 ROUTE_THREADS=4``
started at 22:22 UTC beside the partition's route. Its decap fill placed 468,698
cells, 397,818 of them decaps (``reports/route.txt``), and the router's pass 0
began after pin access. Over the next 30 minutes the machine's available memory
fell from 47.4 GB to 1.4 GB, with the partition's router in its pass 0 (peak 18.5
GB), and a watchdog (a scratch script that stops the top's route below 3 GB
available) stopped the top's route at 22:54 at 10% of its pass 0; 29.0 GB were free
again after it. The top's router held about 27 GB on four threads at that point, so
the two levels' detailed routes do not fit the machine together, as the fifth
pass's figures (36 GB on 13 threads for the top) suggested; the top's detailed
route did not run again in this pass, since the partition's route held the
machine until the pass's end.

Sign-off
--------

No sign-off run was made in this pass: neither level reached a final database on
the new machine (above), so the sixth pass's top figures and the second pass's
partition figures in ``signoff/pending`` stand. ``make ci THREADS=4`` passed on the
new machine at the pass's start (lock, design, bench, mutants and coverage through
``signoff``, the partition's placement checks and ``signoff --early`` on both
levels); CI does not reach the route stages that this pass changed.

What this pass did not run
--------------------------

- the partition's fill, ECO, final stage, GDS and views, and its sign-off run,
  which wait for the end of its route repair stage;
- the top's detailed route (stopped for memory, above), and every stage after it;
- the top on the partition's final views, which the partition's unfinished route
  did not give;
- any check of the top's crossings entry that this pass moved ahead of the request
  fields' entry (the crossings check needs a final database);
- the project's own sign-off scripts on the rebuilt levels.
