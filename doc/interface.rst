Interface
=========

This page specifies what you see at the pins and registers of Merganser-RGR and at the
pins of its port partition, fully enough to build a testbench from. The plan and the
floorplan are in the specification. All widths below are fixed by ``rtl/rgr_pkg.sv``,
and ``WINDOW_DEPTH`` (``W`` below) is the partition's only parameter, with ``IW`` its
base-2 logarithm.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``clk_core``
     - pin
     - 941.18 ps
     - fabric port, allocator, banks, delivery engines
   * - ``clk_half``
     - divide-by-2 of ``clk_core``
     - 1,882.35 ps
     - link data to the partitions
   * - ``clk_port``
     - divide-by-4 of ``clk_core``
     - 3,764.71 ps
     - port streams, window, tracker, coalescer, port registers
   * - ``clk_mgmt``
     - pin, asynchronous
     - 10 ns
     - register port
   * - ``scan_clk``
     - pin
     - 10 ns
     - every flop while ``scan_mode`` is 1

The port streams (``p<N>_get_*``, ``p<N>_rsp_*``, ``p<N>_ack_*``) are synchronous to
``clk_port``, which is not a pin. You find its edges from ``clk_core`` and ``div_sync``
by the rule below, so a testbench keeps its own copy of the divider.

Divider and div_sync
~~~~~~~~~~~~~~~~~~~~

The divider is a two-bit down counter ``c`` on ``clk_core``. ``clk_port`` is ``c[1]``
and ``clk_half`` is ``c[0]``, so both divided clocks rise together on the ``clk_core``
edge at which ``c`` goes from 0 to 3, and ``clk_half`` also rises when ``c`` goes from 2
to 1.

``div_sync`` is sampled by ``clk_core``. Let ``k`` be the ``clk_core`` rising edge that
samples it high. A reference phase ``r`` is set to 3 at edge ``k+1`` and counts down by
one at every other edge. At each edge the counter steps down by one, except that it
stays at 0 while the reference's next value is not 3. As a result:

* if the divided clocks were already in phase (``c`` was 0 when the pulse was
  sampled, or any later aligned state), nothing changes, and they rise at edge ``k+1``
  and every fourth edge after it;
* otherwise the counter runs down to 0 and waits there, which lengthens the current low
  phase of both clocks and never shortens a phase, and both clocks rise at edge ``k+5``
  and every fourth edge after it.

After a ``div_sync`` pulse that finds the divider out of phase, give no other pulse for
20 port cycles. A low phase of ``clk_port`` is therefore at most five core cycles long,
and one port cycle at most seven. While the counter waits at 0 (the divider is *held*),
the top issues no grants and its delivery engines start no new work. When a pulse finds
the divider out of phase, grants stop already from edge ``k+1``, so that the grants in
flight reach the eviction lanes before the hold stretches the port cycle.

``rst_n`` does not reset the divider, so the clocks run through every reset. Before the
first ``div_sync`` pulse after power-up the phase is unknown (in four-state simulation
the counter sits at 0 and the divided clocks do not toggle). Give one ``div_sync``
pulse, then wait at least eight ``clk_core`` cycles before you release ``rst_n``.

In scan shift mode (``scan_mode`` = 1) both divided clocks are replaced by
``scan_clk`` ahead of every flop that they clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves alone
   * - ``rst_n`` (pin, low)
     - every ``clk_core``, ``clk_half`` and ``clk_port`` flop: the partitions, the
       allocator, the delivery engines, the fabric port, all counters and the
       ``CONFIG`` and ``SOFT_RESET`` registers; it also advances the reset epoch
     - the divider, the reset epoch's value, the register port's ``clk_mgmt`` side
   * - ``rst_mgmt_n`` (pin, low)
     - the ``clk_mgmt`` side of the register port
     - all traffic, all registers
   * - ``SOFT_RESET[N]`` (register bit)
     - partition ``N`` and its state in the top: its held fabric and delivery requests,
       its delivery engine, staging lines, link transmitter, notice collector and link
       credits
     - the other seven ports, the allocator and the buffer contents

Both pins assert asynchronously and are released through synchronizers, so a release
takes effect two or three cycles of each domain's clock later. Hold ``rst_n`` low for at
least one ``clk_core`` cycle. Each block of the core domain takes a registered copy of
the synchronizer's output, so the core domain leaves reset one ``clk_core`` cycle later
again. ``rst_n`` reaches the partitions through the top's reset register on the falling
edge of ``clk_port``, so a port may still complete a transfer at the first two
``clk_port`` rising edges after ``rst_n`` falls, and completes none from the third edge
until the release.

While the logic behind a port is in reset, that port accepts no transfer:
``p<N>_get_ready`` is 0, ``p<N>_rsp_valid`` and ``p<N>_ack_valid`` are 0,
``fab_req_valid`` is 0 during ``rst_n``, and ``mgmt_ack`` stays 0 while an access waits
for ``rst_n`` to be released (``mgmt_req`` is still answered afterwards; see Register
port). After ``rst_n`` is released, each port expects PSN 0 first and raises
``get_ready`` within 16 port cycles.

Pins
----

The block has 6,811 signal pins. Port pins are listed once for port ``N`` (0 to 7).

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - clock
     - meaning
   * - ``p<N>_get_valid``, ``p<N>_get_ready``
     - in, out
     - 1, 1
     - ``clk_port``
     - get request handshake
   * - ``p<N>_get_hdr``
     - in
     - 128
     - ``clk_port``
     - get header, below
   * - ``p<N>_rsp_valid``, ``p<N>_rsp_ready``
     - out, in
     - 1, 1
     - ``clk_port``
     - response handshake
   * - ``p<N>_rsp_data``
     - out
     - 512
     - ``clk_port``
     - 64 bytes of the line, byte 0 in bits 7:0
   * - ``p<N>_rsp_psn``
     - out
     - 24
     - ``clk_port``
     - the PSN that this response answers, on both beats
   * - ``p<N>_rsp_last``
     - out
     - 1
     - ``clk_port``
     - 1 on the second beat of a line
   * - ``p<N>_ack_valid``, ``p<N>_ack_ready``
     - out, in
     - 1, 1
     - ``clk_port``
     - acknowledgement handshake
   * - ``p<N>_ack_nak``, ``p<N>_ack_psn``
     - out
     - 1, 24
     - ``clk_port``
     - 0: cumulative ACK up to and including ``ack_psn``; 1: NAK naming the first
       missing PSN
   * - ``fab_req_valid``, ``fab_req_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - fabric read request handshake
   * - ``fab_req_addr``, ``fab_req_tag``
     - out
     - 41, 22
     - ``clk_core``
     - line address (byte address bits 47:7) and tag
   * - ``fab_rsp_valid``, ``fab_rsp_tag``, ``fab_rsp_data``
     - in
     - 1, 22, 1,024
     - ``clk_core``
     - read return, no backpressure; byte 0 of the line in bits 7:0
   * - ``clk_core``, ``clk_mgmt``, ``scan_clk``
     - in
     - 1 each
     -
     - clocks
   * - ``div_sync``
     - in
     - 1
     - ``clk_core``
     - divider phase pulse
   * - ``rst_n``, ``rst_mgmt_n``
     - in
     - 1 each
     - asynchronous
     - resets
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 20, 20
     - ``scan_clk``
     - scan: two chains per partition (``scan_in[2N+1:2N]``), four in the top
       (``scan_in[19:16]``); hold ``scan_mode`` and ``scan_en`` at 0 in function
   * - ``mgmt_req``, ``mgmt_we``, ``mgmt_addr``, ``mgmt_wdata``
     - in
     - 1, 1, 16, 32
     - ``clk_mgmt``
     - register request
   * - ``mgmt_ack``, ``mgmt_rdata``
     - out
     - 1, 32
     - ``clk_mgmt``
     - register acknowledge and read data

Every valid/ready channel follows the same rule: a transfer takes place at a rising edge
of its clock at which both valid and ready are 1; once valid is 1, the sender holds valid
and the data until that transfer; ready may change at any time.

Get header
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - PSN
   * - 64:24
     - line address (byte address bits 47:7)
   * - 72:65
     - opcode, 0x0C for a get
   * - 127:73
     - reserved, must be 0

A header with another opcode or a reserved bit set is *malformed*: it is taken and
dropped, and counted in ``DROPS``.

Fabric tag
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 21:19
     - reset epoch
   * - 18:10
     - slot
   * - 9:7
     - port
   * - 6:0
     - PSN index (PSN modulo ``W``, with ``W`` = 128)

The fabric treats the tag as opaque. It must return each request exactly once, in any
order, at most one return per core cycle, no earlier than the cycle after the request
was taken. Every request must be returned before ``rst_n`` has been asserted eight times
after it was taken. A return whose epoch is not the current one, or that arrives while
``rst_n`` is asserted, is dropped and not written. Returns dropped for their epoch after
the release are counted in ``STALE_DROPS``.

Port behaviour
--------------

Each port keeps an expected PSN ``E`` (the next new PSN, 0 after ``rst_n`` or its soft
reset) and a window of the ``W`` PSNs below it. PSN arithmetic is modulo 2\ :sup:`24`.
Each taken get is classified, against ``E`` at the time it is classified, by
``d = (PSN - E) mod 2^24``:

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - action
   * - new
     - ``d`` = 0
     - the line is fetched and returned; ``E`` advances; counted in ``GETS``
   * - ahead of a gap
     - 1 <= ``d`` < 2\ :sup:`23`
     - dropped; if no NAK has been sent since ``E`` last changed, a NAK naming ``E``
       is sent; counted in ``DROPS``
   * - duplicate
     - PSN in [``E`` - ``W``, ``E``) and received since the last reset
     - replayed, dropped or fetched again, below; counted in ``DUPLICATES``
   * - outside
     - any other PSN, and a malformed header
     - dropped; counted in ``DROPS``

The intake holds two taken gets, and ``get_ready`` is 0 while both wait. It classifies
them in order, at most one per port cycle. A get is classified at the first ``clk_port``
rise after the one at which it was taken, or at which the get ahead of it was
classified, at which its action can start. A get that is dropped never waits. A new get
waits while ``F`` lines beyond the next line to send are already fetched (``F`` is
given under Throughput), while two fabric requests of the port wait for a slot, while
the port has a line to fetch again that it has not yet requested, and while a replay of
PSN ``E`` - ``W`` has not left. A duplicate that is to be replayed waits while four
earlier duplicates of the port wait for their replays to start.

Duplicates:

* A duplicate whose PSN's first response has not left yet (its last beat has not been
  transferred) is dropped and counted in ``DUP_DROPS``. So is a duplicate that arrives
  while a replay of the same PSN is still outstanding.
* Otherwise the line is returned again with the duplicate's PSN and the data of the
  address taken from the first get of that PSN (the duplicate's own address field is
  not used). It is sent from the replay buffer when the slot still holds it (counted in
  ``REPLAYS``) and fetched again from the fabric when it does not (counted in
  ``REFETCHES``). You cannot tell the two apart at the stream pins.
* Where a duplicate meets the end of its first response, the outcome depends on the
  time at which the port classifies it: a duplicate taken before the first response's
  last beat is dropped or replayed (the order is free); one taken two or more port
  cycles after that beat is always replayed.

Two gets for one PSN taken back to back are therefore a new get and a dropped duplicate.

Response order
~~~~~~~~~~~~~~

* Responses to new gets leave in PSN order, each exactly once.
* The two beats of a response are consecutive transfers on ``rsp``. The first has
  ``rsp_last`` = 0 and carries bytes 0 to 63, the second has ``rsp_last`` = 1 and
  carries bytes 64 to 127. ``rsp_valid`` stays 1 from a response's first beat until its
  second is transferred, unless a reset of the port cuts the response.
* A replay leaves before the response of every new get taken after its duplicate.
  Among the responses to new gets taken before its duplicate, its place is free.
* Replays of different PSNs leave in any order.
* A line whose slot is lost before it is sent (see Replay buffer) is fetched again.
  This costs time and never changes the order above.

Acknowledgements
~~~~~~~~~~~~~~~~

The coalescer counts new gets since the last ACK. It queues a cumulative ACK when the
count reaches ``ack_count``, or when ``ack_timer`` port cycles have passed since the
first of them was classified, whichever comes first. A queued ACK is sent as soon as the
``ack`` channel is free, and carries the highest in-order PSN taken at the moment it is
put on the channel (``E`` - 1), so several queued ACKs merge into one. A NAK goes ahead
of a queued ACK. A NAK that waits for the ``ack`` channel takes the ``E`` of each later
get ahead of a gap, so one NAK is sent for all of them. ACK PSNs never decrease. With
``ack_timer`` at 0 only the count applies, and with ``ack_count`` at 0 only the timer.

Throughput
~~~~~~~~~~

With every port offered a get in every port cycle, ``rsp_ready`` held at 1 and the
fabric returning each port's lines in request order at a constant latency between 20
and 380 core cycles, the same for every port, every port returns 64 bytes per port
cycle once the pipeline has filled. When the latency changes from one request to the
next, returns bunch up behind slow ones, most lines then go through the banks instead
of the bypass, and the rate is lower. This falls short of the 64 that the block is
required to give, and is listed as open. Other return orders are handled correctly at a
lower rate.

The table gives floors for the rate with such latency, averaged over the eight ports;
they are not floors for a single port. Every measurement that the testbench made under
these conditions, in 2,000 seeds of each case, met its floor with at least 0.7 bytes per
port cycle to spare. Every port is
offered a get in every port cycle. The fabric model draws a latency for each request,
returns each port's lines in request order and at most one line per core cycle, and
sends the return that was due earliest first when several are due (the older request
first on a tie). A stall holds ``rsp_ready`` at 0 on every port for 100 port cycles,
and a re-phase is one ``div_sync`` pulse that finds the divider out of phase. The
testbench stalls the ports 100 port cycles after the ``rst_n`` release and pulses
``div_sync`` right after the stall's window, so the recovery floors hold for a stall
and a pulse at those times. The sustained rate was measured over the window given and
at no other time in the load.

.. list-table::
   :header-rows: 1

   * - case
     - fabric latency, drawn per request
     - window
     - floor, bytes per port cycle
     - testbench run
   * - sustained load
     - 20 to 350 core cycles
     - 480 port cycles, from 201 after the ``rst_n`` release
     - 53.5
     - ``workload``
   * - recovery from a stall
     - 90 to 110 core cycles
     - 200 port cycles, from 31 after the stall
     - 55.5
     - ``rephase``
   * - recovery from a stall
     - 20 to 350 core cycles
     - 200 port cycles, from 1 after the stall
     - 40.0
     - ``rephase`` with ``+lat_min=20 +lat_max=350 +rate_delay=0``
   * - recovery from a re-phase
     - 90 to 110 core cycles
     - 200 port cycles, from 31 after the pulse
     - 55.5
     - ``rephase``
   * - recovery from a re-phase
     - 20 to 350 core cycles
     - 200 port cycles, from 1 after the pulse
     - 41.0
     - ``rephase`` with ``+lat_min=20 +lat_max=350 +rate_delay=0``

Each port fetches ahead by at most ``F`` lines beyond the next line it must send, with
``F`` = min(56, ceil(``L`` / 2) + 6) and ``L`` the last measured time, in port cycles,
from a fabric request to its fill notice (``L`` is taken as 100 until the first
measurement). Returns then arrive close to the cycle in which the delivery engine can
take them directly, instead of waiting in the banks.

Replay buffer
-------------

The buffer holds 512 slots of 128 bytes. The allocator grants one slot per core cycle,
in ring order, to the oldest waiting fabric request (round robin over the ports, two
held per port, taking first a port whose last grant was a slot of the other parity),
evicting the slot's previous line. A slot is busy from its grant until its return is
written, and the ring skips busy slots. The generation of a grant is the ring's lap
count (8 bits). Every fabric return is written into the buffer in its arrival cycle,
including returns for a port in soft reset.

Each port asks for delivery of its lines, in order, with the slot and generation of the
grant. Every delivery request gets exactly one verdict:

.. list-table::
   :header-rows: 1

   * - verdict
     - meaning
   * - served
     - the slot still held that grant's line when the delivery engine loaded it; the
       line is sent to the partition
   * - evicted
     - the slot was granted again before the engine could load it; nothing is sent
   * - cancelled
     - an earlier request of this port was evicted, and this one was not marked as a
       restart; nothing is sent

After an evicted verdict the port fetches that line again and sends its next delivery
request, for that line, marked as a restart. The engine cancels every request of that
port from the evicted one up to the restart, so no later line overtakes the one that is
fetched again. Cancelled lines keep their slots and are requested again in order.

An eviction reaches the port's replay-valid state within 16 core cycles of the grant,
and a duplicate looked up after that is fetched again rather than replayed.
Eviction notices are suppressed for slots not written since the last ``rst_n``.

Soft reset of a port
~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``SOFT_RESET[N]`` resets port ``N`` at once: a response in progress is cut
(``rsp_valid`` falls, possibly between the two beats of a line, and a testbench
discards the partial line), and every held request of that port is dropped. The port's
outstanding fabric returns are still written into the buffer, which frees their slots,
but no notice is sent for them. Writing 0 releases the port only after its last
outstanding return has arrived; ``RESET_STATUS[N]`` reads 1 until then. The other ports
are not disturbed. After release the port expects PSN 0.

div_sync in traffic
~~~~~~~~~~~~~~~~~~~

A pulse that re-phases the divider stretches one port cycle to at most seven core
cycles. Grants pause from the cycle after the pulse is sampled and deliveries while the
divider is held, fill notices wait in a three-entry queue per port, and no request,
response or notice is lost. Throughput dips for that port cycle and recovers.

Register port
-------------

The register port uses a four-phase handshake on ``clk_mgmt``. You raise ``mgmt_req``
with ``mgmt_we``, ``mgmt_addr`` and ``mgmt_wdata`` stable, and hold them until
``mgmt_ack`` rises. ``mgmt_rdata`` is valid while ``mgmt_ack`` is 1 (0 for a write). You
then lower ``mgmt_req``, and the block lowers ``mgmt_ack``. Addresses count 32-bit
registers. An access to an unmapped address reads 0 and ignores the write. An access
takes about 20 ``clk_mgmt`` cycles through the clock-domain bridge.

* ``rst_mgmt_n`` in mid-access abandons the access on the ``clk_mgmt`` side and
  ``mgmt_ack`` goes to 0. A write that the core side had already taken is performed
  exactly once; one that it had not taken is not performed. The next access after the
  release completes normally.
* While ``rst_n`` is asserted the core side takes no access; an access waits and
  completes after the release, on the reset values.
* An access to a port in soft reset is answered by the top: reads return 0 and writes
  are dropped.
* A register access meets traffic at an undefined point: a counter read returns its
  value at some cycle during the access, and a ``CONFIG`` write takes effect from some
  cycle during the access.

.. list-table:: Top registers, ``mgmt_addr[15:12]`` = 0
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x52475201
     - block identifier
   * - 0x0001
     - ``SOFT_RESET``
     - RW
     - 0
     - bits 7:0, one per port
   * - 0x0002
     - ``RESET_STATUS``
     - RO
     - 0
     - bits 7:0, port held in soft reset
   * - 0x0003
     - ``GRANTS``
     - RO
     - 0
     - slots granted (wraps)
   * - 0x0004
     - ``EVICTIONS``
     - RO
     - 0
     - eviction notices sent (wraps)
   * - 0x0005
     - ``STALE_DROPS``
     - RO
     - 0
     - fabric returns dropped for their epoch (wraps)
   * - 0x0006
     - ``STATUS``
     - RO
     -
     - bits 1:0 reset epoch (only its changes are defined), bit 8 divider held
   * - 0x0007
     - ``SCRATCH``
     - RW
     - 0
     - no function

.. list-table:: Port registers, ``mgmt_addr[15:12]`` = ``N`` + 1, offset in ``mgmt_addr[3:0]``
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x0
     - ``CONFIG``
     - RW
     - 0x00004008
     - bits 7:0 ``ack_count``, bits 23:8 ``ack_timer`` in port cycles
   * - 0x1
     - ``EXPECTED``
     - RO
     - 0
     - bits 23:0 ``E``
   * - 0x2
     - ``GETS``
     - RO
     - 0
     - new gets taken
   * - 0x3
     - ``DUPLICATES``
     - RO
     - 0
     - duplicates taken
   * - 0x4
     - ``DUP_DROPS``
     - RO
     - 0
     - duplicates dropped
   * - 0x5
     - ``REPLAYS``
     - RO
     - 0
     - lines sent again from the buffer
   * - 0x6
     - ``REFETCHES``
     - RO
     - 0
     - lines fetched again
   * - 0x7
     - ``NAKS``
     - RO
     - 0
     - NAKs sent
   * - 0x8
     - ``DROPS``
     - RO
     - 0
     - gets dropped as ahead of a gap, outside or malformed
   * - 0x9
     - ``FETCH_AHEAD``
     - RO
     - 0x0000_6438
     - bits 7:0 ``F``, bits 23:8 ``L``

Counters are 32 bits and wrap. ``mgmt_addr[11:4]`` is ignored in a port's range, and
port ranges 0x9000 to 0xFFFF are unmapped.

Partition pins
--------------

The partition ``rgr_port`` has the stream pins of one port without the ``p<N>_``
prefix, and the pins below toward the top. A signal from the partition to the top is
launched on the rising edge of ``clk_port`` and taken by the top on the next
``clk_core`` edge. A signal from the top to the partition is launched by a top flop on
the falling edge of the clock that captures it in the partition (``clk_port``, or
``clk_half`` for ``ld_``), and captured on the rising edge.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - clock
     - meaning
   * - ``clk_half``, ``clk_port``
     - in
     -
     - divided clocks (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - ``clk_port``
     - synchronous reset from the top: ``rst_n`` and ``SOFT_RESET[N]`` combined
   * - ``scan_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - ``scan_clk``
     - scan
   * - ``fq_valid``, ``fq_addr[40:0]``, ``fq_index[IW-1:0]``
     - out
     - ``clk_port``
     - fabric request, one per port cycle at most; two credits, each returned by a
       grant notice
   * - ``dq_valid``, ``dq_slot[8:0]``, ``dq_gen[7:0]``, ``dq_index[IW-1:0]``,
       ``dq_restart``
     - out
     - ``clk_port``
     - delivery or replay request, one per port cycle at most; four credits, each
       returned by a verdict
   * - ``nt_grant_valid[1:0]``, ``_index``, ``_slot``, ``_gen``
     - in
     - ``clk_port``
     - grant lanes: a slot was granted to the fabric request with that index (two
       lanes, since the port has two fabric-request credits)
   * - ``nt_fill_valid[3:0]``, ``_index``
     - in
     - ``clk_port``
     - fill lanes: the return for that index was written
   * - ``nt_evict_valid[3:0]``, ``_slot``
     - in
     - ``clk_port``
     - eviction lanes: a slot that last held a line of this port was granted again
   * - ``nt_verdict_valid[3:0]``, ``_code``
     - in
     - ``clk_port``
     - verdict lanes, in the order of the delivery requests: 0 served, 1 evicted,
       2 cancelled
   * - ``ld_valid``, ``ld_data[255:0]``, ``ld_index[IW-1:0]``
     - in
     - ``clk_half``
     - link data: four beats per line in order, beat ``b`` carrying bits 256b+255:256b
       of the line for that index
   * - ``lc_count[1:0]``
     - out
     - ``clk_port``
     - link credits returned this port cycle, one per 256-bit beat; the top starts
       with 8
   * - ``rg_valid``, ``rg_we``, ``rg_addr[3:0]``, ``rg_wdata[31:0]``
     - in
     - ``clk_port``
     - register request, a one-cycle pulse
   * - ``rg_ack``, ``rg_rdata[31:0]``
     - out
     - ``clk_port``
     - register answer, a one-cycle pulse one or two port cycles after the request

Lanes of one kind are filled from lane 0 upward, in event order, and each bundle holds
the events that the top collected in the port cycle before its launch. Grant notices
come in the order of that port's fabric requests, verdicts in the order of its delivery
requests. The partition applies a bundle's verdicts before its evictions. A served
line's link beats may reach the partition before or after the bundle that carries its
verdict.

The partition registers ``rst_n`` once, so ``get_ready``, ``rsp_valid`` and
``ack_valid`` fall after the first ``clk_port`` rise at which ``rst_n`` is 0, and
``fq_valid`` and ``dq_valid`` after the second. The top holds ``rst_n`` low for at
least one port cycle, sends no ``rg_valid`` while it is 0, and none before the second
``clk_port`` rise at which it is 1.
