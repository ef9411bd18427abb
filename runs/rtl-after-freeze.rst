RTL changes after the freeze
============================

Each change below has its reason from a report or a failing test, as the README's
freeze asks.

Checks wait for the reset
-------------------------

Reason: the gate-level simulation of ``signoff run signoff/rgr_port.toml`` failed all
24 runs at 0.00 ns in the first full pass, first on the divider's check at
``rgr_clock_div.sv`` line 116 and, with that one mended in a scratch copy, on the
allocator's check (:doc:`gatesim-checks`). The check starts every flop from three
random states and from all ones, the reset's own registers included, so a check with
``disable iff (!rst_n)`` judges random state until the synchronized reset first goes
low; the divider's checks, whose flops have no reset, judged the random state at the
first edge.

Change: every module with checks keeps a ``reset_seen`` flag in plain RTL, cleared by
an ``initial`` statement and set at the first clock edge with its reset active, and
each check's ``disable iff`` also waits for it; the divider's checks wait for six
edges, since the oldest value that they compare is five edges back. Only the checks
read the flags, so synthesis removes them with the checks. A first form of the
change kept the flags behind ``SYNTHESIS`` switches so that the netlists stayed as
they were; the design check refuses such switches outside assertions, so that form
was withdrawn (:doc:`gatesim-checks`), and this one went in with the second pass's
synthesis.

Effect, as run on the second pass:

- The flow's synthesis gives 35,238 partition cells (35,308 before): no flag
  reaches the netlists (``grep reset_seen`` finds none), but the changed source moves
  ABC's mapping, so every stage after synthesis runs again.
- ``signoff run signoff/rgr_top.toml --only design,bench``: design 14 of 14 and
  bench 17 of 17 passed; with lock, coverage and mutants as CI runs them, see the
  runs table.

Divider counter off the logic
-----------------------------

Reason: the top's global route in the third pass (:doc:`third-pass`, Global route)
read -1,284.9 ps of setup at SS, on a path from the divider's counter flop at the
``clk_core`` root through its logic buffer and about 25 hold buffers to
``u_link_tx7/u_notice/phase[1]``. Synthesis had merged every unit's register that
loads ``phase_next`` (the channels', delivery engines', notice collectors' and
register bridge's ``phase``) with the counter flops, which hold the same value, so
all of that logic ran from the two flops that the flow moves to the clock root,
some 400 ps ahead of the registers, and hold repair padded each of those paths.

Change: in ``rgr_clock_div`` the counter flops are cells (``rgr_copy_flop``
``u_half_count`` and ``u_port_count``), which synthesis cannot merge, and drive
nothing but the divided clocks' buffers. The divider's next state, ``phase`` and
``phase_next`` come from ``count_copy``, an ordinary register on the tree that
loads the same next state on the same edge. A new check holds ``count_copy`` equal
to the counter after the divider's warm-up; the flow's tree stage no longer finds an
inverter or logic loads on the counter's net and takes the scan chain on from the
counter's own buffer.

Resets at the first edge, short rst_n pulses and the third fetch
-----------------------------------------------------------------

Reason: four defects, each shown by a check that the testbench now makes and that
fails on the RTL of commit 73c62d6:

.. list-table::
   :header-rows: 1

   * - defect
     - testbench run and check
     - failure on 73c62d6
   * - ``fab_req_valid`` still 1 at the first ``clk_core`` edge after ``rst_n`` falls
     - ``rst_n``: the fabric model judges every edge while ``rst_n`` is low
     - "fab_req_valid 1 at clk_core edge 1 after rst_n fell" in all six held-request
       resets, and a request taken at that edge in 8 of the 10 older pulses
   * - ``mgmt_ack`` still 1 at the first ``clk_mgmt`` edge after ``rst_mgmt_n`` falls
     - ``mgmt_reset``: eight accesses cut while ``mgmt_ack`` is 1
     - "mgmt_ack 1 at the clk_mgmt edge after rst_mgmt_n fell 0.7 ns into the
       cycle", in 7 of the 8
   * - an ``rst_n`` pulse of a few core cycles resets the top but not the partitions
     - ``rst_n``: twelve pulses of 1.0 to 3.8 core cycles in traffic on all ports
     - the credit assertion of ``rgr_deliver`` at the first pulse (1.05 cycles), and
       with the assertions continuing, requests and beats of the old life
   * - a replay that an eviction requeues after it was fetched again is fetched a
       third time
     - ``evictions``: 24 rounds on port 4 with duplicates of lines whose slots were
       granted again, and the fabric model's refetch check
     - "port 4 PSN 295 fetched for the 3rd time although slot 277 of its last fetch
       (cycle 17007) was not granted again"

Change:

- ``rgr_alloc`` drives ``fab_req_valid`` with ``out_valid`` and the core reset
  synchronizer's output, so the pin is 0 from the fall of ``rst_n``.
- ``rgr_mgmt_bridge`` drives ``mgmt_ack`` with its answer flop and the ``rst_mgmt_n``
  synchronizer's output.
- ``rgr_regs`` keeps each port's reset copy set until ``part_rst_n`` has been launched
  low, and holds the top's per-port logic (``port_reset``) in reset while the copy is
  set or ``part_rst_n`` is low, so that a core reset of one ``clk_core`` cycle or
  longer reaches the partition and the top's per-port blocks leave reset with it.
- ``rgr_port_tracker`` marks a replay that it requeues after its fetch again, and
  reissues it with its window entry's slot and generation (the grant of that fetch,
  which has arrived by then since the restart goes first and waits for a later grant)
  instead of the slot-bit check; it stays counted in ``REFETCHES`` and not in
  ``REPLAYS``. The specification's slot-bit paragraph says so.

The first form of the tracker change counted such a replay in ``REPLAYS`` as well,
which the ``evictions`` run's counter check caught ("port 4 REPLAYS 3, but 2 of its 83
replayed duplicates were sent without a fetch"); it was mended before the layout.

Effect: every run of the bench passes on the mended RTL (see the tenth pass's record
for the sign-off runs); both levels were laid out again from synthesis in the tenth
pass (:doc:`tenth-pass`).

Age of a line sent back by a cancellation
-----------------------------------------

Reason: a line that the age rule had fetched again, and that a cancellation then sent
back (an earlier delivery request of its port got the evicted verdict), was fetched a
third time at once, although its latest grant was a few hundred port cycles old and
its slot had not been granted again. The tracker aged every line that it loaded from
its PSN against the tick marks, that is from its first grant, for new lines rewound
behind an evicted request and for reissued replays alike. The ``evictions`` run now
ends with a port holding 14 lines with ``rsp_ready`` at 0 across the first two tracker
ticks while the other ports lap the ring, so that the line in hand is fetched again by
the age rule at the second tick and an eviction of an earlier waiting request sends it
back; then the same with a duplicate that is fetched again. In its first form, on port
6 alone, the run fails on the RTL of commit e90b318 with the fabric model's refetch
check::

    BENCH FAIL [62220.51 ns] fabric cycle 66051: port 6 PSN 2239 fetched for the 3rd time although slot 300 of its last fetch (cycle 65595) was not granted again
    BENCH FAIL [63423.45 ns] fabric cycle 67328: port 6 PSN 2197 fetched for the 3rd time although slot 335 of its last fetch (cycle 67055) was not granted again

Change: every outstanding delivery request of ``rgr_port_tracker`` carries its line's
age in ticks from its latest grant. An eviction gives the requeued replays' ages to the
reissue queue and the rewound new lines' ages, in PSN order, to a queue that the next
loads of new lines read before the tick marks. A line whose fetch was posted but not
yet granted comes back with age 0. Lines loaded for the first time are aged from their
PSN as before. The specification's slot-bit paragraph (Slots, replay and eviction)
states the interface's rule for cancelled lines and measures the age rule from the
latest grant.

Effect: on the RTL of commit 17050ef every bench run passes, the ``evictions`` run with "port 6
PSN 2239 fetched 2 times, slot 300 still holding it" and the same for the duplicate (PSN 2144).
The run now holds lines across the ticks on ports 2, 3, 6 and 7 at once, and sends back
a new line in a far slot on ports 0, 1, 4 and 5.
The 144 throughput runs of the two RTLs printed the same figures
(:doc:`throughput-floors`). The partition was laid out again from synthesis on this
RTL (:doc:`twelfth-pass`).
