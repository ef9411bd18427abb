Mutants
=======

``signoff run --only lock,design,bench,mutants`` draws 30 mutants of the RTL, 20 of
them in control logic, and runs the twelve bench runs on each. The bench then gained
four checks inside its existing runs, each aimed at a survivor:

.. list-table::
   :header-rows: 1

   * - run
     - new check
     - mutant caught
   * - ``gaps``
     - a second gap before E changes gets no NAK, and the next new get allows one
     - ``rgr_port_coalescer.sv`` line 41 (``nak_sent``)
   * - ``replay``, second seed
     - every port sends each PSN of a ring lap twice back to back, so every window
       entry meets a duplicate while its replay is outstanding
     - ``rgr_port_window.sv`` line 97 (busy bit of entry 118)
   * - ``evictions``
     - the stall after a duplicate comes 7 to 14 port cycles later, so an eviction
       also dooms a replay queued behind held lines
     - ``rgr_port_tracker.sv`` line 561 (``request_kind``)
   * - ``workload``
     - each port at its own constant fabric latency (60 to 340 core cycles) must
       return 64 bytes per port cycle; all eight return 64.00
     - none of the draw

.. list-table:: Results
   :header-rows: 1

   * - level
     - before, all
     - after, all
     - before, control
     - after, control
   * - ``rgr_top``
     - 26 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20
   * - ``rgr_port``
     - 24 of 30 (under the bar)
     - 26 of 30
     - 15 of 20
     - 15 of 20

Survivors
---------

No test drawn from the specification can tell these from the design, for the reason
given:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - top: ``rgr_deliver.sv`` line 243, ``early_read`` held at 0
     - it only repeats a speculative bank read while the head's check is in flight;
       the workload log matched the design's line for line
   * - top: ``rgr_alloc.sv`` line 687, ``select_above``
     - it changes only which engine the generation check serves first; the
       specification sets no per-line latency
   * - top: ``rgr_port_channel.sv`` line 68, push flag not reset
     - it differs only if ``fq_valid`` rises in the cycle the top's port reset
       falls, while the partition is still in reset and holds it low
   * - top: ``rgr_meta_ram.sv`` line 13, a metadata index bit
     - bits 14 to 8 of the metadata word are written and never read
   * - top: ``rgr_regs.sv`` line 91, ``port_soft`` held at 0
     - the same soft-reset check answers one core cycle later, and the bench cannot
       place an access on that cycle through the synchronizers
   * - top: ``rgr_alloc.sv`` line 770, ``slow_gen`` reload
     - the engine holds ``check_gen`` steady from issue to answer, and across an
       engine reset the answer is discarded
   * - port: ``rgr_port_tracker.sv`` line 639
     - the extra write lands in an entry that is invalid after every pop and is
       written again before it is read
   * - port: ``DROPS`` bit 29, ``NAKS`` bit 24
     - they need 2^29 drops or 2^24 NAKs
   * - port: ``gets_age`` saturation
     - it needs an ACK held back for more than 65,535 port cycles
   * - port: two ``tick_count`` mutants
     - they show only after 8,192 port cycles, about 7 s more of simulation for the
       first and twice that for the second, beyond the bench's 40 s

These survive although a test could catch them, and are misses:

.. list-table::
   :header-rows: 1

   * - mutant
     - what a test would need
   * - port: ``evict_row[49]`` (slot 279)
     - a stale eviction slot on lane 1 whose low bits are 0111, then a replay from
       slot 279 on the same port; the pins cannot steer the lane
   * - port: requeue position 2
     - an eviction that dooms a replay while two or three reissues are pending
   * - port: eviction column decode lost
     - timing only: the top's generation check turns each stale replay into an
       evicted verdict and the line is fetched again, as in the design; the counters
       and the response order do not change

A weakness found while probing the ``evictions`` run (a requeued replay that was
fetched again was fetched a third time) has since been mended in the RTL, with the
test that shows it (:doc:`rtl-after-freeze`).

Age queues of the tracker
-------------------------

The tracker's queues of the ages of lines sent back by a cancellation came with the
twelfth pass (:doc:`rtl-after-freeze`). Its runs of the mutants check (the top's in
CI form, the partition's in its full sign-off) passed, with these survivors in the
new logic, which are misses:

.. list-table::
   :header-rows: 1

   * - mutant
     - what a test would need
   * - top: ``rgr_port_tracker.sv`` line 715 in ``u_port4``, the write of entry 2's
       age into ``rewound_age[1]`` lost
     - an eviction with exactly one rewound new line among the first two requests
       behind it, for example a new line, a duplicate that was fetched again, then a
       new line in a far slot; a trial of that order found the duplicate not fetched
       within 40 port cycles on the ports that lap the ring, and was not kept
   * - top: line 667 in ``u_port2``, and partition: lines 667 and 670 (the ages of
       reissues already waiting, or of new ones, not written at an eviction)
     - a replay that waits in the reissue queue across a second eviction, with its
       latest grant more than a tick old and its slot not granted again; the only
       effect is a fetch by the age rule that does not happen, which no check of the
       bench looks for

The partition's control mutants stand at 14 of 20, on the 70% bar.

Tests for the age queues
^^^^^^^^^^^^^^^^^^^^^^^^

The ``evictions`` run now holds three more cases on the ports that its aged cases
use (``mixed_requeue`` and ``hold_with_replays`` in the testbench), and every port
checks the age rule in both directions: the fabric model fails a fetch again of a
line whose slot was not granted again and whose latest fetch is recent, and the port
monitor fails a first response or replay that leaves two ticks or more after its
latest fetch without being fetched again (ticks counted every 8,192 port cycles from
the port's release, with 32 port cycles of margin at either end).

- Mixed requeue: ports 0, 1, 4 and 5 wait on a new line, a new line, a duplicate that
  was fetched again and a new line in a far slot; ports 2, 3, 6 and 7 on a new line,
  the duplicate, then two new lines. The first is evicted; neither the replay nor the
  last line may be fetched once more.
- Replays held across two ticks: ports 2 and 6 hold, behind four staged lines, a new
  line, a duplicate that was fetched again, two new lines and a duplicate in hand, all
  granted before the first tick. After the second tick the duplicate in hand is
  fetched by the age rule; the sweep then evicts the first waiting request, and the
  duplicate behind it must be fetched again while the one in hand must not.

Runs of ``evictions`` alone, on the mutants check's mutated netlist of the top with
one mutant selected (Verilator, the bench's options):

.. list-table::
   :header-rows: 1

   * - mutant
     - earlier bench
     - bench with these cases
   * - line 715 in ``u_port4``, entry 2's age not written into ``rewound_age[1]``
     - passes
     - fails: "port 4 PSN 387 fetched for the 3rd time although slot 57 of its last
       fetch (cycle 17247) was not granted again"
   * - line 667 in ``u_port2``, entry 0's age not written into ``reissue_age[0]``
     - passes
     - fails: "port 2 PSN 2125 fetched for the 4th time although slot 221 of its last
       fetch (cycle 65595) was not granted again"

Two hand-made forms, switched into a copy of the RTL for the run and taken out
again, fail the new bench too: waiting reissue ages not shifted when one is taken
(the fabric model's check), and every reissue age overwritten with the line in hand's
at an eviction ("replay of PSN 2113 sent from its fetch at pc 7679, but its delivery
turn came after pc 16524, two ticks later, and the line was not fetched again", the
port monitor's check). With no mutant selected the mutated netlist passes, and the
bench passes on the design (``signoff run signoff/rgr_top.toml --only
lock,design,bench``: bench 17 of 17). The twelve runs take about 36 s together on a
loaded machine, against about 27 s before.

The mutants check at both levels with these cases (``signoff run signoff/rgr_top.toml
-j 8 --only lock,design,mutants`` and the same for ``rgr_port.toml`` with ``-j 6``, at
commit 2b81d48):

.. list-table::
   :header-rows: 1

   * - level
     - all, caught
     - control, caught
     - survivors in the age queues
   * - ``rgr_top``
     - 26 of 30 (86.7%)
     - 19 of 20 (95%), from 17 of 20
     - none: lines 715 in ``u_port4`` and 667 in ``u_port2`` are caught
   * - ``rgr_port``
     - 28 of 30 (93.3%), 1 proved equivalent
     - 14 of 20 (70%), 1 proved equivalent
     - 94 and 105 (line 670, the test of ``requeue_position`` inverted or held at 0)
       and 98 (line 667, the value after ``if (evict_now)`` held at 1), all in
       ``u_tracker.reissue_age``

The partition's three age-queue survivors stay misses. By a reading of the RTL at
line 670, mutants 94 and 105 keep, at an eviction, the age that a position of the
reissue queue held before (aged by the tick) instead of loading the requeued replay's
own age, while its index and fetched flag still load; a test needs a requeued replay
whose own age and that earlier age fall on different sides of the one-tick rule, with
its slot not granted again. Mutant 98 was not traced. The other survivors of both
levels are those listed above.

Three replays sent back at once
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``evictions`` run now ends with one more case on ports 0, 1, 4 and 5
(``refetched_requeue`` in the testbench), started after the second tick. Each port
holds rsp_ready at 0 with four lines staged and one new line waiting behind them. Once
the ring has moved some 300 grants on, the port takes three duplicates of lost lines,
and each is fetched again at once and requested behind the new line. The sweep that
evicts the new line sends all three replays back. Each keeps the recent grant of its
fetch, so the fabric model fails any further fetch of them. The case also fails if a
replay's slot is granted again before the replay is sent, because a fetch would then be
lawful and the case would check nothing. With the design, every replay is fetched
twice and sent from the slot of its second fetch.

The mutants check of the partition was run before and after the case
(``signoff run signoff/rgr_port.toml -j 4 --only lock,design,mutants``), the first at
commit b8fb2a3 and the second on the same tree with this case added (committed with
it):

.. list-table::
   :header-rows: 1

   * - bench
     - all, caught
     - control, caught
     - survivors in ``u_tracker.reissue_age``
   * - before the case
     - 28 of 30 (93.3%), 1 proved equivalent
     - 15 of 20 (75%), 1 proved equivalent, 1 set aside
     - 94, 98 and 105
   * - with the case
     - 28 of 30 (93.3%), 1 proved equivalent
     - 16 of 20 (80%), 1 proved equivalent, 1 set aside
     - 94 and 105

Mutant 98 gives the third place of the reissue queue, at every eviction, the age that
the fourth place held before it. The fourth place is loaded only when four replays are
sent back together, so after two ticks it reads as old, and the third replay is fetched
again. Its run, repeated from the check's own command line, prints "port 5 PSN 2989
fetched for the 3rd time although slot 431 of its last fetch (cycle 79077) was not
granted again", and the same for ports 4 and 0. The check's own log of that run stops
at port cycle 18083 without these lines. The bench passes on the design
(``signoff run signoff/rgr_top.toml -j 4 --only lock,design,bench``, bench 17 of 17),
and the ``evictions`` run now ends at 76 us of simulated time, against 73 us before
(about 10 s of wall time on the loaded machine).

Mutants 94 and 105 differ from the design only at an eviction that meets replays still
waiting in the reissue queue. Mutant 105 drops the age of the third replay behind an
evicted request when it lands in the fourth place, which needs at least one reissue
waiting. Mutant 94 keeps the old age for the replay just behind the evicted request when
exactly two reissues wait.

After an eviction, the restart is requested first, and the tracker then takes the sent
back replays one at a time, each in the cycle in which the one before it is requested.
Every request that a later eviction can evict or send back was made after that restart,
because the requests ahead of the first evicted one were answered with it and those
behind it are answered as cancelled. Four requests outstanding behind the restart's
eviction are therefore the restart and three replays, or four replays, and the queue of
at most four replays is then empty. Mutant 105 can never differ from the design, so it
is equivalent in effect.

Mutant 94 needs the restart itself evicted while the second of four sent back replays
is still in hand. With only the restart and one replay outstanding, neither the four
delivery credits nor the eight committed lines hold that replay, since at most four
lines are staged while rsp_ready is low. It stays in hand only for its own slot check
and, if it is fetched again, for that grant, about a dozen port cycles after the
restart's grant. The restart's slot would have to be granted again in that time, so the
ring would have to pass every other free slot at one grant per core cycle, which needs
nearly all 512 slots busy while grants still flow. Eight ports with a fetch-ahead of at
most 56 lines cannot hold that many. No stimulus for it was found or tried, and mutant
94 stays a miss.

Runs of the twelve bench runs outside the sign-off tool (Verilator, the bench's options,
with a probe bound into the tracker and not kept) saw 422 evictions and none met a
waiting reissue. In the ``evictions`` run, 11 evictions sent three or more replays back
at once.
