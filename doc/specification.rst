Merganser-RGR specification
===========================

Merganser-RGR answers remote get requests for eight 100 GbE ports of an Ethernet
scale-out endpoint in an AI training accelerator. Each get asks for one 128-byte line of
memory and carries a packet sequence number (PSN). The block fetches the line over a
1,024-bit memory-fabric port, keeps every returned line in a 64 KB replay buffer, and
returns it to the port as two 512-bit response beats. When the requester sends a get
again, the block replays the line from the buffer, or fetches it again if its slot has
been reused. A chip carries three of these blocks, for 24 ports.

The block is built in ASAP7 and signed off at 1.0625 GHz at the slow corner (SS, 0.63 V,
100 C), with hold also checked at the fast corner. The pins, registers and every rule
that you can observe are in the interface page. This page is the plan: how the work is
divided, where it sits on the die, and how it is clocked.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - port partition, hardened once
     - ``rgr_port``
     - ``u_port0`` to ``u_port7``
     - get intake, PSN window, ACK/NAK coalescer, read tracker, link receiver,
       response builder, port registers
   * - top
     - ``rgr_top``
     - one
     - replay buffer (eight ``fakeram7_256x256``), slot metadata (two
       ``fakeram_256x64``), allocator, fabric port, eight delivery engines with their
       staging lines, link transmitters and notice collectors, register port and
       bridge, clock divider, reset synchronizers

The partition has one parameter, ``WINDOW_DEPTH``, the number of PSNs it tracks. Its
per-PSN state (line address, slot, generation, state bits) is most of the partition, so
this parameter sets its size. It is chosen once, from the first synthesis, so that the
partition comes nearest 27,000 cells; the top instantiates it without overrides.

The block has two modes: ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1, every flop on ``scan_clk``).

Data flow
---------

1. A get header enters the partition on ``clk_port``. The window classifies it as new,
   duplicate, ahead of a gap, or outside.
2. The read tracker posts a fabric request (line address, PSN index) on ``fq_``, at most
   ``F`` lines ahead of the next line it must send.
3. The top captures each port's requests once per port cycle and holds two per port.
   The allocator takes one per core cycle, round robin, taking first a port whose last
   grant went to the other group. It grants the slot under its ring pointer, reads that
   slot's metadata to find the old owner, writes the new owner, and issues ``fab_req``
   with the tag {epoch, slot, port, index}. It broadcasts a grant event and, for a slot
   that held a line, an eviction event.
4. The return is written in its arrival cycle into the four banks of the slot's group.
   Writes always win the banks. A return of another epoch, or one that arrives during
   ``rst_n``, is dropped. A fill event goes to the owning port.
5. The tracker asks for delivery of its lines in PSN order on ``dq_`` with {slot,
   generation}. Each port's delivery engine has two one-line staging registers. The
   next line is loaded while the current one drains, from the fabric return in its
   arrival cycle (bypass) or from the banks in any cycle in which that group is free.
   Either source passes through one load register beside the banks, and the staging
   register takes it in the next cycle. The generation is checked when the request
   arrives and while it waits, and every request gets a verdict.
6. The link transmitter at the partition's north edge sends the line as four 256-bit
   beats, one per ``clk_half`` cycle, launched on the falling edge. The partition
   captures them on the rising edge, and the response builder widens two beats to one
   512-bit response beat on ``clk_port``. The partition returns link credits, and its
   eight-beat buffer covers the credit loop, so response backpressure never drops a
   beat.
7. The coalescer sends a cumulative ACK after ``ack_count`` new gets or ``ack_timer``
   port cycles, and one NAK per gap.

Notices leave the allocator and the fabric port as shared event buses, at most one
grant, fill, eviction and verdict per core cycle. Each port's collector picks its own
events and sends up to four of each kind per port cycle on the ``nt_`` lanes, launched
on the falling edge of ``clk_port``.

Rates
-----

At full load every port returns 64 bytes per port cycle, which is one line per two port
cycles, or eight core cycles. Eight ports then need one grant, one fabric return and one
delivered line per core cycle, so the allocator, the fabric port and the delivery side
each run at their full rate with no spare cycle.

The banks give exactly the 2,048 bits per core cycle that one write and one read of a
line need, so full rate depends on the bypass. Two rules make the bypass the normal
case. The fabric returns each port's lines in request order, and each port fetches only
as far ahead as the measured fabric latency needs (``F`` = min(56, ceil(L/2) + 6), with
``L`` the request-to-fill time in port cycles). A return then arrives within about one
line time of the moment its staging register frees, and is loaded in its arrival cycle.
A line that misses the bypass is read from the banks in a cycle in which its group is
not being written, and the allocator takes first a port whose last grant went to the
other group, so that each port's lines spread over both groups.

This leaves no spare capacity. The engines share one load register, the banks give one write
and one read of a line per core cycle, and eight ports at full rate need exactly one
load per core cycle. A return that misses the bypass costs a bank read later, and that
read can only use a cycle in which no other line is loaded, so a port that falls behind
into the banks stays there while the load lasts. With one constant latency for every
port the bypass holds and every port gives 64 bytes per port cycle. With latency that
changes from request to request, which the stated latency range allows, returns bunch
up. With latency drawn per request from 20 to 350 core cycles the eight ports give at
least 53.5 bytes per port cycle on average over the testbench's measurement window, and
the interface page
gives this floor and those after a stall and after a re-phase with their conditions. Closing
this gap needs more load and bank bandwidth or deeper staging, which the current plan
does not have.

With a fixed fetch-ahead of 48 lines, returns at 100 core cycles of latency would arrive
about 35 lines early, every line would need a bank read, and the banks would run at 100%
of their bandwidth with writes winning, which loses rate for good. The cap of 56 lines
covers a request-to-fill time of about 100 port cycles (380 core cycles of fabric
latency plus the top's own request and fill path), and eight ports' 448 granted lines
stay inside one lap of the 512-slot ring.

Slots, replay and eviction
--------------------------

The buffer holds 512 slots of 128 bytes. Slot ``s`` lives in group ``s[0]`` at row
``s[8:1]``. Each group is four banks, one 256-bit quarter of the line in each, so one
return or one slot read takes one core cycle in one group. The metadata {valid, port,
index, generation} sits in two ``fakeram_256x64`` macros, also split by ``s[0]``.

The allocator grants one slot each core cycle, in ring order, evicting the oldest. A
slot is busy from its grant until its return is written, and the ring skips busy slots.
Consecutive grants alternate metadata macros, so the read of the old owner and the
write of the new owner fit one access of each macro per cycle, and a skip that breaks
the alternation costs one cycle. The generation is the ring's lap count (8 bits).

The metadata macros are busy in every cycle at full rate, so the delivery engines check
generations against a flop table beside the busy bits, written at grant, with its own
read ports. Eviction notices are suppressed for slots not written since the last
``rst_n``, because the metadata's valid bits are unknown after reset.

A port keeps, for each PSN in its window, the line address, the slot and the generation,
and for each slot a bit that says the slot still holds a line that this port was served.
The bit is set on a served verdict and cleared by an eviction notice for that slot. A
duplicate of a sent PSN whose slot bit is set asks for a replay with {slot, generation};
one whose bit is clear is fetched again at once. The tracker also fetches a line again
on an evicted verdict. A line that a cancellation sends back keeps its slot and is
requested again in order, with the slot and generation of its latest grant. A new line,
or a replay that was fetched again, skips the slot-bit check, so it is fetched once more
only if that slot has been granted again (the engine then answers evicted) or the age
rule below applies. A replay sent back before any fetch goes through the slot-bit check
again. A line that waited more than one tick of an 8,192 port cycle timer between its
latest grant and its delivery turn is fetched again without asking, which keeps every
delivery request far inside the 256 laps after which the 8-bit generation would repeat.
For the same reason, a duplicate of a PSN whose first grant lies more than two ticks back
is fetched again rather than replayed.

An eviction reaches the port's slot bit within 16 core cycles of the grant:

.. list-table::
   :header-rows: 1

   * - eviction step
     - core cycles, worst case
   * - grant, metadata read of the old owner
     - 2
   * - event to the port's collector, wait for the ``clk_port`` falling edge
     - 4
   * - falling-edge launch to the partition's rising-edge capture
     - 2
   * - capture register to slot bit clear (one ``clk_port`` stage at most)
     - 4
   * - total, with 4 cycles to spare
     - 12

A ``div_sync`` re-phase that holds the low phase just before the capturing rise uses
three of the four spare cycles, so the worst case is 15 core cycles; the pipeline model
in the models page reaches exactly that case. The bound is checked by assertions in the
RTL, split at the boundary: the top checks
that an eviction event reaches its launch flops within 8 core cycles of the grant, and
the partition that a captured notice clears its bit within one port cycle.

After an evicted verdict, the engine answers that port's later requests with
*cancelled* until a request marked as a restart arrives. The tracker fetches the evicted
line again and marks its next request, so no later line overtakes it. A new get whose
window entry still has a fetch, replay or verdict outstanding, or whose previous PSN's
first response has not left, waits at the intake.

When a port's soft reset is set, its outstanding fabric returns are still written, which
frees their slots, and no notice is sent for them. The port is released only when the
count of its outstanding returns is zero. Without this rule a short soft reset would
either lose slots for good or let an old return be written into a slot granted to
another port.

Clocks
------

``clk_core`` enters on a north pin. The divider is a two-bit down counter at the
``clk_core`` root. Each divided clock leaves its counter flop through a clock-buffer
wrapper, and the generated clock is defined on that buffer's output, ahead of the
scan-bypass clock mux. Both divided clocks rise on the same ``clk_core`` edge.

``rst_n`` does not reset the counter. Only ``div_sync`` sets its phase, and one pulse
must come after power-up before ``rst_n`` is released, so the clocks run through every
reset and keep the neighbouring block's phase. A pulse out of phase re-phases the
divider by lengthening the current low phase, never by shortening a phase. While the
counter waits, the top stops grants and pauses the delivery engines, and fill notices
wait in a three-entry queue per port, because the fabric cannot be held. Grants stop
already in the cycle after the out-of-phase pulse is sampled, because three grants are
in flight to the eviction bus, and a port's four eviction lanes must take every
eviction of the stretched port cycle.

Every top-to-partition signal is launched by a top flop on the falling edge of the
capturing clock and captured on the rising edge in the partition, which gives half a
divided period of hold margin against the later partition clock. Every
partition-to-top signal is launched on the rising edge of ``clk_port`` and captured on
``clk_core`` in the next core cycle. No multicycle path is used.

.. list-table::
   :header-rows: 1

   * - path
     - launch
     - capture
     - window at SS, before the path
   * - partition to top
     - ``clk_port`` rise, 710 ps
     - ``clk_core`` rise, 350 ps, next edge
     - 941 + 350 - 710 = 581 ps, about 430 ps after skew, derate and uncertainty
   * - notice to partition
     - ``clk_port`` fall at top, 350 ps
     - ``clk_port`` rise, 710 ps
     - 1,882 + 360 = 2,242 ps
   * - link to partition
     - ``clk_half`` fall at top, 350 ps
     - ``clk_half`` rise, 710 ps
     - 941 + 360 = 1,301 ps

The top's divided-clock flops are balanced to its ``clk_core`` flops within 20 ps,
inside the 420 ps budget, so that the top's 2:1 and 4:1 paths carry no built-in hold
offset. Inside a partition, ``clk_half`` and ``clk_port`` are balanced to each other in
the same way. The constraints, the port budgets and the partition's budgets are derived
in the timing page.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - cells
     - partition about 27,000; top about 40,000 (the staging alone is 16,384 flops)
   * - SRAM power
     - 9 mW per bank, 3 mW per metadata macro (typical-only models, so an estimate)
   * - insertion delay
     - 350 ps at top ``clk_core`` flops, 420 ps at top divided-clock flops, 710 ps at
       partition flops
   * - skew
     - 80 ps per clock at the top, 100 ps across all partition flops, 20 ps between top
       ``clk_core`` and divided-clock flops
   * - SLVT
     - at most 28% of cells at each level
   * - eviction latency
     - at most 16 core cycles from grant to the port's slot bit
   * - fabric latency for full rate
     - 20 to 380 core cycles
   * - static drop
     - 1% inside a partition and 2% at the top, since the two add
   * - throughput
     - 64 bytes per port cycle on every port at once

Floorplan
---------

The partitions sit in a row along the south edge, in the pin order that the neighbouring
block uses: ports 0 to 3, the fabric entry, ports 4 to 7. Each partition has its stream
pins on its south edge, right above the block's pins, and its top-side pins and its two
clock pins on its north edge. The fabric entry between ports 3 and 4 is top logic, and
the fabric pins lie under it on M3, M5 and M7.

Behind the partitions lies the bank band, and above the fabric entry the spine, with
the fabric registers, staging, allocator and metadata macros. The banks stand upright
in two tiers of two columns on each side of the spine, group 0 west of it and
mirrored, group 1 east of it, each with its pin edge toward the spine, so that a far
bank's data crosses one bank rather than three. Over an upright bank only M6 runs
horizontally, and a single row of eight banks left the global route over capacity
beside the spine. Rotated banks were dropped because the router finds no access point
on a rotated bank's M4 pins (see the runs). The link transmitters sit
in a strip under the band, each at its partition's north edge. The north edge carries
the clocks, ``div_sync``, the resets, scan and the register port. Partitions route M1 to
M6 with supply pins on M6; the top routes M1 to M7 and joins the partitions from M7.

The sizes, the macro placement and the measured utilization come from the first
synthesis and placement, and are recorded with the runs.

Verification
------------

Two Murphi models come first, one of the replay messages and one of the allocator,
eviction and lookup pipeline; the models page says what they cover. A Python reference
model of one port's behaviour follows the interface page. The self-checking top-level
testbench is written from the interface page by an engineer who did not write the RTL.
Its runs cover the sustained workload (which prints the throughput and gives the
activity for power), fully out-of-order fabric returns, duplicates and replays including
a replay that meets its slot's eviction, response backpressure held longer than a ring
lap, random response backpressure, gaps and NAKs, the ACK timer, the register port with
an access to a port in soft reset, each reset alone in mid-traffic with an access in the
first cycle after it and stale fabric returns after ``rst_n``, and a ``div_sync``
re-phase in traffic.
