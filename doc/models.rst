Protocol models
===============

Two Murphi models check the replay protocol ahead of the RTL, and a Python reference
model gives the expected behaviour of one port for the testbench. The message model
checks the rules between the partitions, the allocator, the delivery engines and the
fabric: data, order, slot ownership and deadlock. The pipeline model checks the timing
of the allocator, eviction and lookup pipeline cycle by cycle, across the 4:1 crossing
and a ``div_sync`` re-phase.

Running the models
------------------

``make model`` runs every check below (``model/model.mk``). It installs ``rumur`` if it
is missing, writes each run's model and verifier to ``build/model/``, compiles the
verifier with ``cc -O2 -mcx16``, runs it on four threads and fails a run that finds an
unexpected error, misses its expected one or takes more than five minutes. Each fault
run switches one rule of the design off, or tightens the eviction bound, and must fail
with the expected counterexample, which shows that the check behind it can fail. A run's log, with the full trace of any
error, is ``build/model/<run>.log``. To repeat one run, use
``python3 model/run_models.py --only <run>``.

.. list-table:: Runs, with the states explored and the verifier's time on a loaded machine
   :header-rows: 1

   * - run
     - model and cut
     - states
     - time
     - result
   * - ``messages``
     - message model
     - 7,881,474
     - 85 s
     - no error, no deadlock
   * - ``messages_drain``
     - one duplicate on port 0 and none on port 1, every state must drain
     - 633,814
     - 33 s
     - no error
   * - ``messages_no_cancel``
     - no *cancelled* verdict
     - 13,181
     - 1 s
     - response to a new get out of PSN order
   * - ``messages_no_window_hold``
     - new gets not held for a busy window entry
     - 6,747
     - 1 s
     - response carries another PSN's line
   * - ``messages_no_watch``
     - held delivery requests not marked on a grant of their slot
     - 19,062
     - 1 s
     - served line is owned by another request, or by none
   * - ``messages_no_refetch``
     - an entry whose grant was evicted still asks for delivery or replay
     - 20,130
     - 1 s
     - served line is owned by another request
   * - ``messages_lap_generation``
     - generation is the ring's lap count
     - 30,002
     - 1 s
     - served line is owned by no request
   * - ``pipeline``
     - pipeline model, two window entries, no re-phase
     - 1,337,740
     - 86 s
     - no error
   * - ``pipeline_rephase``
     - one window entry, one ``div_sync`` pulse at any cycle
     - 424,796
     - 18 s
     - no error
   * - ``pipeline_lanes``
     - no port traffic, lanes loaded with evictions and fills of other slots
     - 4,883
     - 1 s
     - no error
   * - ``pipeline_no_hold``
     - grants go on while the divider is held
     - 6,493
     - 1 s
     - eviction notice lost
   * - ``pipeline_no_fill_queue``
     - no fill queue
     - 841
     - 1 s
     - fill notice lost
   * - ``pipeline_no_refetch``
     - an entry whose grant was evicted is still replayed
     - 206,049
     - 10 s
     - line served from a slot that was granted again
   * - ``pipeline_bound_14``
     - eviction bound set to 14 core cycles
     - 231,247
     - 9 s
     - bound exceeded, which shows the worst case is 15

A fault run stops at its first error, and with four threads the state count at that
point changes from one run to the next. The whole target takes about ten minutes, most
of it compiling. The reference model's
tests run with ``pytest tests/test_model.py`` in under a second.

Message model
-------------

``model/rgr_messages.m`` has two ports, two slots and a window of two entries. Port 0
takes three new gets and two duplicates, so PSN 2 reuses the window entry of PSN 0.
Port 1 takes one new get and one duplicate. Two further grants go to the fabric requests
of other ports and move the ring. Generations count the grants of each slot, modulo 2.
At this size every race in the protocol has both orders: two grants of one slot around a
waiting request, a new get and a replay on one window entry, two lines of one port in
one slot, and a notice against a request already on its way.

Each port has its tracker (window entries, delivery order, credits, replay-valid bit per
slot) and its state at the top (two held fabric requests, two held delivery requests,
the delivery engine's *cancelling* state). Notices travel to the partition in one queue
per port, in the order the top made them. Every notice, verdict and link line is
checked against what the receiving state expects, and any other message is an error:
a grant for a request that is not the oldest, a fill for an entry that waits for none,
an eviction of a grant that was never filled, a verdict other than *cancelled* behind an
evicted request, a *cancelled* verdict with nothing evicted ahead of it.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - Every line is named by the get that first asked for it. A response must carry
       its own PSN's line, and a served request must be served from a slot whose
       current owner is that request.
   * - order
     - Responses to new gets leave in PSN order, and no new line taken after a
       duplicate leaves before that duplicate's replay.
   * - ownership
     - A granted slot stays with its entry until its fill, and a replay-valid slot
       holds a line of its port or has its eviction notice on the way.
   * - deadlock
     - No state other than an empty one is without a next step
       (``--deadlock-detection stuck``). In ``messages_drain`` every state must also
       reach the empty state (``liveness``).

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Staging lines and the link. A served line leaves at once; response backpressure
  appears as a delivery engine that does not answer yet, which the model may delay
  without limit.
* Time. The notice queue holds three notices; a step that would send a fourth waits.
  A slot is not granted while an eviction notice for it is on the way, which stands for
  the real ring, where a lap of 512 slots takes far longer than the 16-cycle notice path.
* Refetch loops. Only one grant may evict a line that waits to be sent; after that the
  ring passes such slots as if busy. Without this bound two ports can evict each
  other's lines for ever, which the real ring's length prevents.
* ``rst_n``, soft reset, reset epochs, gets ahead of a gap, ACKs and NAKs. The reference
  model covers the last three.
* Port 1 is smaller than port 0. With three PSNs on both ports, or three slots, the run
  is past 20 million states and unfinished after five minutes.
* ``messages_drain`` drops duplicates, because Rumur's liveness step on the full run
  proves only a few hundred states per second.

Pipeline model
--------------

``model/rgr_pipeline.m`` is one rule per ``clk_core`` edge, with the inputs of that cycle
chosen freely: a ``div_sync`` pulse, a grant to this port or another, a fabric return,
whether the port's staging register is free, and at a ``clk_port`` rise a new get or a
duplicate. It holds the divider counter and its reference phase, the ring pointer, and
for the modelled slot its busy, written, generation and owner; the metadata read
pipeline, the event buses, the port's collector, launch and capture registers, its
held requests at the top, and its window entries and replay-valid bits.

.. list-table:: Pipeline timing as modelled
   :header-rows: 1

   * - step
     - core cycles
   * - grant and metadata read of the old owner, to the port's collector
     - 2
   * - fill or verdict, to the port's collector
     - 1
   * - collector to ``nt_`` launch, at the next ``clk_port`` fall
     - 1 to 4 (to 7 in a re-phase)
   * - launch to capture, at the next ``clk_port`` rise
     - 2 (to 5 in a re-phase)
   * - capture register to the tables, at the following rise
     - 4 (to 7 in a re-phase)
   * - partition request to the top, at the next ``clk_core`` edge
     - 1

The ring is one modelled slot and 19 slots of other ports, so a slot comes back after at
least 20 grants. With a shorter ring the model grants a slot twice while the notice of
the first grant is still on the way, which the real ring of 512 slots cannot do, and the
two-valued generation then matches a stale request. The other ports' slots evict lines
of this port and return its fills freely in ``pipeline_lanes``, where only the counts in
the lanes matter.

The model checks that the replay-valid bit of an evicted line is clear 16 core cycles
after the grant, that no lane or the fill queue overflows, that a port cycle is never
longer than seven core cycles, that no line is served from a slot granted again after
its request's grant, that a notice finds the state it expects, and that no eviction
notice reaches the port ahead of the *served* verdict of the same grant.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Order, *cancelled* verdicts and restarts; the message model covers them.
* Other ports' partitions. Their grants and returns are inputs.
* Link data, staging depth and credits beyond the two request credits; a free staging
  register is an input.
* Fill notices by content; the partition does not need them, and they are counted in
  the lanes only.
* Two window entries and a re-phase together, and two modelled slots. Either run
  exceeds five minutes, so the re-phase is checked with one entry.

Reference model
---------------

``model/rgr_ref.py`` follows one port's pins from the interface page: the
classification of every get, duplicates and replays, gaps and NAKs, ACK coalescing,
response order and the counters. You feed it events in port-cycle order: gets, evictions
of a PSN's slot, ``ack_ready`` and resets as inputs, and the response beats and ACK or
NAK transfers that the block produced. It checks the outputs as they come and returns an
``Expectation``, in which a free case is a set of allowed values (``DUP_DROPS``,
``REPLAYS`` and ``REFETCHES``, and their joint pairs). ``run()`` takes the same events
as a list. The bench resolves a free duplicate by the response it sees: a replay that
appears settles it as replayed, one that never appears as dropped.

The reference model needs three tolerances that the interface page leaves open. A
duplicate within two port cycles of its first response's last beat may be dropped or
replayed. An ACK or NAK is due within four port cycles, not counting cycles with
``ack_ready`` low. An ACK already on the channel may still go ahead of a NAK queued up
to two port cycles before it.

Findings
--------

Each finding below is a counterexample from the models. The trace is the shortest the
checker found. The real design needs 256 grants where the model's two-valued
generation needs two.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - finding
     - trace
     - rule
   * - line overtaken after *evicted* (design review C1)
     - PSN 0 and PSN 1 of port 0 wait at the top; slot 1 is granted to PSN 1 before
       PSN 0 is loaded, so PSN 0 is *evicted* and PSN 1 is served and leaves first.
     - *cancelled* verdict until a restart request
   * - window entry reused by a new get (C2)
     - PSN 0 is sent, its duplicate's replay waits, new PSN 1 and PSN 2 are taken; PSN 2
       takes entry 0 and the replay leaves labelled PSN 2 with PSN 0's line.
     - a new get waits while its entry has an item outstanding
   * - held request outlives its slot (R2)
     - Port 1's PSN 0 waits at the top after its fill; its slot is granted twice to
       other ports and the request is served with the second one's line.
     - every grant of a slot marks the requests held for it
   * - evicted line asked for again
     - Port 0's replay of PSN 0 waits behind PSN 1; the eviction notice of PSN 0's grant
       arrives; PSN 1 gets the same slot with the same generation, and the replay is
       served PSN 1's line. With a per-slot replay-valid bit the same happens when
       another line of the port sets the slot's bit.
     - an entry whose grant is known evicted is fetched again and never asks with it
   * - lap count as generation
     - Slot 0 is skipped for a lap while busy; its next grant, two laps on, has PSN 0's
       generation, and a duplicate looked up before the eviction notice arrives is
       replayed the other port's line.
     - the generation counts the grants of the slot
   * - grants during a hold (R5)
     - A pulse with the counter at 1 holds the low phase; grants go on and five
       evictions of the port's lines fall into one port cycle.
     - no grants and no deliveries while the divider is held
   * - fills during a hold (R5)
     - A pulse stretches a port cycle; five fills arrive in it and the fifth has no
       lane.
     - three-entry fill queue per port
   * - eviction bound in a re-phase
     - The line is loaded in the cycle its slot is granted again; its *served* verdict
       and the eviction go in consecutive bundles, and a ``div_sync`` pulse one cycle
       before the rise that would apply the eviction holds the divider for three cycles.
       The bit clears 15 cycles after the grant.
     - 12 cycles worst case without a re-phase, 15 with one

Decisions
---------

The models needed these rules, which the interface page does not state:

* A delivery request for a new line goes to the top once its grant notice has arrived,
  not after the fill, so that the engine can take the return in its arrival cycle.
* Verdicts have no generation. The tracker pairs them with its requests in order and
  keeps its own list of outstanding requests.
* An eviction notice clears the port's replay-valid bit for its slot, and marks the
  window entry named by its index only if the entry still holds that {slot, generation}.
  A notice for an older grant of the index is ignored.
* The partition applies a bundle's grants, then its verdicts, then its evictions.
* A tracker fetches a line again without a verdict when it has seen the eviction of the
  line's grant and has not asked for the line yet. This replaces the rule that lines
  are fetched again only on *evicted*, which leaves a request with a stale generation
  possible after 256 grants of its slot.
* A slot's generation counts that slot's grants, rather than the ring's laps, so that a
  slot skipped while busy does not come back with an old generation. The specification's
  age timer covers the same case if the lap count is kept.
* A re-phase lengthens the eviction path to 15 core cycles, one inside the bound.
