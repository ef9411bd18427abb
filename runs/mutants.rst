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
