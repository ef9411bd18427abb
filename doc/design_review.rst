Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, and who worked concrete cases through it to find faults they could show. A
second set of cases came from a later reading of the plan. Each row gives the failing
case, its severity, the fix that is now in the specification or the reason for none,
and the test or run that covers it. A testbench run is named by its plusargs.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Seven ports at full rate and one light: spare grants let each port's granted but
       unsent lines grow toward 256, the ring evicts them before they are sent, and
       nearly every line is fetched twice.
     - high
     - Fetch-ahead credit, now measured: ``F`` = min(56, ceil(L/2) + 6) lines.
     - ``test=workload``: latency up to 350 core cycles drawn per request,
       ``REFETCHES`` read as 0 on every port at the end
   * - R2
     - A delivery request waits through a ring lap under backpressure; its slot is
       re-granted to another port and that port's line is sent as this one.
     - high
     - ``dq_`` carries {slot, generation}; the generation is checked at arrival and
       every grant of the slot is watched while the request waits; every request gets
       a verdict; lines are fetched again only on *evicted* (or past the 8-bit
       generation's reach, by the port's own age timer).
     - ``test=backpressure``: port 5's ``rsp_ready`` low for about 400 port cycles
       (more than a lap) while the others run, every response's data checked; the
       message model
   * - R3
     - One staging line per port cannot hold full rate with returns in random order.
     - high
     - Two staging lines per port; returns in request order per port bypass the banks;
       the bank-bandwidth argument is in the specification (Rates).
     - ``test=workload`` prints ``FIGURE rsp_bytes_per_port_cycle``;
       ``test=reorder`` runs fully out-of-order returns with data checked
   * - R4
     - ``rsp_ready`` falls for two port cycles mid-line and a link beat is
       overwritten.
     - high
     - Link credits from the partition and an eight-beat buffer covering the credit
       loop.
     - ``test=gaps``: random ``rsp_ready`` with mid-line stalls on every port
   * - R5
     - A re-phase stretches a port cycle to seven core cycles; seven fill notices meet
       four lanes and three are lost.
     - high
     - Grants and deliveries pause while the divider is held; fills wait in a
       three-entry queue per port.
     - ``test=rephase``: out-of-phase ``div_sync`` in traffic with the eviction
       assertions on; the pipeline model; ``make check-divider``
   * - R6
     - A fabric return from before ``rst_n`` lands in a slot granted again after it.
     - high
     - Reset epoch in the tag, kept through ``rst_n``; returns of another epoch or
       during reset are dropped.
     - ``test=rst_n``: ``rst_n`` twice in traffic, the fabric model keeps returning
       old tags after the release and ``STALE_DROPS`` is compared exactly
   * - R7
     - ``rst_n`` reset the divider and lost the neighbouring block's phase.
     - high
     - The counter is set only by ``div_sync`` and runs through every reset.
     - ``test=rst_n``: the bench's own divider checks the stream timing after every
       reset; ``make check-divider``
   * - R8
     - A register access to a port in soft reset is never answered and the register
       port hangs.
     - high
     - The top answers accesses to a port in reset (reads 0, writes dropped).
     - ``test=registers``
   * - R9
     - Horizontal routing at the spine's west edge overflows.
     - high
     - Over an upright bank only M6 runs horizontally, and a single row of eight banks
       left the global route over capacity beside the spine. The banks now stand in
       two tiers of two columns on each side of the spine, so a far bank's data
       crosses one bank instead of three, on a 767.88 x 395.82 um die. The two
       tiers stand halo to halo, and the strip between the partitions and the lower
       tier, which carries the partitions' top-side buses to the spine, is 66.1 um
       tall. The top's cells are placed at a density of 0.45, and the global router
       keeps back 45% of M2, 25% of M3, 20% of M4, 15% of M5, 10% of M6 and 5% of
       M7.
     - Runs, ``top-fourth`` and ``first-pass``: the trial global route of the placed
       top ends without overflow after twelve passes (3,466 gcells over on the single
       bank row), and the routed top's global route, with the tree and 670 repair
       cells in, without overflow after fourteen (M2 19.7%, M6 22.2% used). Its
       detailed route's single pass left 39,690 violations, mostly on M2 and M3, as
       the partition's did; they are the router's first-pass state, not congestion.
       Run ``fourth-pass``: the top's global route with the tree, 17,034 function
       and 12,787 shift hold buffers in (143,388 cells) ends without overflow after
       fifteen extra passes (M2 19.65%, M3 18.73%, M4 21.77%, M5 14.88%, M6 23.57%, M7
       6.24%; 2,931,386 um), with the clock nets on M4 to M7. Run
       ``sixteenth-pass``, on the current floorplan built again: the first global
       route ends without overflow after 10 extra passes, and the route stage left
       71,947, 17,524, 14,061, 2,474, 1,351, 878 and 656 violations after the
       router's passes 0 to 6 (M2 and M4 shorts and end-of-line keep-out most of
       them); the route repair stage took up the wires of 8,921 nets, left 33,545 after
       its checking pass and was stopped, so R9 stays open until a top routes clean
   * - R10
     - The spine and the top's cell estimate were undersized.
     - medium
     - Spine about 130 um, top restated at about 40,000 cells, outline derived again
       from the first synthesis.
     - Runs, ``top-fourth``, ``first-pass`` and ``outline``: 26.8% utilization of top
       logic and SRAMs placed on the 716 x 358 um die that routing needs, and 28.0%
       on the routed top (105,273 cells after the tree and repairs), against 52%; the
       outline that the targets give is about 766 x 255 um. The top's own logic maps
       to 71,867 cells, above the plan's 40,000 (listed as open)
   * - R11
     - ``clk_core`` to falling-edge paths start about 70 ps short on hold.
     - high
     - Divider at the ``clk_core`` root; top divided-clock flops balanced to
       ``clk_core`` flops within 20 ps; the two divided clocks balanced in each
       partition.
     - Runs, ``port-route`` and ``first-pass``: in the partition ``clk_half`` is
       balanced to ``clk_port`` within 6 ps, and hold at FF after the tree is met in
       function and shift with 2,767 and 3,194 hold cells. At the top the mean
       arrivals of ``clk_core``, ``clk_half`` and ``clk_port`` lie within 12 ps at SS
       (591.0, 603.0, 596.6 ps) but 29 ps apart at FF, and hold at FF is not met
       after the tree (``clk_core`` -154.5 ps, ``clk_half`` -242.2 ps after 5,504
       hold buffers in function; ``scan_clk`` -412.1 ps after 5,781 in shift). The
       spread inside ``clk_core`` is about 134 ps at SS by sign-off's arrival helper,
       and the SRAMs arrive 479 to 778 ps, up to 107 ps after the latest register
       (``top-tree-trials``). On the routed top, with hold repair held back after
       the tree, the flow reads hold at FF of -264.7 ps on ``clk_half``, -228.4 ps on
       ``clk_core`` and -429.2 ps on ``scan_clk``. Run ``second-pass``, after the
       tree stage (the top not yet routed): in the partition ``clk_half`` and
       ``clk_port`` means lie 7.5 ps apart (364.5 and 357.0 ps at SS) and hold at FF
       is met with 2,777 and 3,170 hold cells; at the top the three clocks' means
       lie within 6 ps at SS (``clk_core`` 486.7 ps), the SRAMs arrive 442 to
       467 ps, and with hold repaired at the fast corner alone hold at FF ends at
       -52.6 ps (``clk_core``), -57.4 ps (``clk_half``) and -97.6 ps (``clk_port``)
       after 11,312 buffers, and at -124.7 ps in shift after 11,892. Run
       ``fourth-pass``, after the tree stage: the partition as in the second pass;
       at the top, with the divider's counter driving only the clock path, the three
       clocks' means lie within 7.2 ps (481.9 to 489.1 ps at SS by sign-off's arrival
       helper), and with hold repaired at FF alone, hold at FF ends at -21.9 ps
       (``clk_core``), -22.8 ps (``clk_half``) and -23.1 ps (``clk_port``) after
       17,034 buffers, most of them on the zero-cycle transfers from ``clk_core``
       into the link transmitters' falling-edge registers, and at -90.4 ps in shift
       after 12,787. On the top's global routes, with both corners loaded, hold at
       FF reads -222.9 to -466.3 ps, and the routed top read -336.9 ps in sign-off.
       Run ``fifth-pass``: the clock nets, routed among the signal nets, were
       detoured to 1.5 times their span (up to four times on single nets) and the
       registers' arrivals grew by up to 356 ps over the estimate; routed first and
       kept, the routed top's arrivals grow by 6 to 64 ps, and hold at FF reads
       -35.4 ps on 1,127 endpoints (flow's extraction, FF alone), with the ECO stage
       held. Run ``sixth-pass``: the same routed top in sign-off reads hold at FF of
       -35.4 ps on 1,251 endpoints and -31.6 ps in shift; flat timing across the
       hierarchy reads -49.5 ps inside a partition on ``clk_port`` (not traced), and
       34 clock nets into the SRAMs and the partitions' clock pins had no wires. Run
       ``seventh-pass``: on a tree stage's database (SS, placement estimate) the two
       divided clocks reached the clock pins of one partition up to 62.2 ps apart
       (``u_port1``), which the partitions' own hold margin of about 10 ps does not
       cover; the tree stage now tunes each pair to within 8 ps, and in its first
       run (partition's tree-stage views) it added 20 buffers and left every pair
       within 7.9 ps, where the ``clk_port`` pins had stood 9.6 to 87.9 ps early;
       the function repair after it added 13,590 hold buffers against 16,778
       without the tuning; not yet routed. Run ``ninth-pass``: in the partition,
       after its tree stage with BUFx8 inner levels, ``clk_half`` and ``clk_port``
       means lie 3.8 ps apart (386.2 and 382.4 ps at SS) and hold at FF is met
       with 853 and 2,077 hold cells (RVT delay cells allowed); the routed
       partition after its ECO reads hold at FF of +7.1 ps on ``clk_port`` and
       +1.8 ps in shift (flow's extraction), and sign-off's worst hold slack is
       +1.8 ps; this finding is open at the top

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Two delivery requests wait; the first is answered *evicted*, the second is
       served, and its line overtakes the line that is fetched again.
     - high
     - A third verdict, *cancelled*, for every later request of that port until a
       request marked as a restart.
     - ``test=backpressure`` (stalls of 150, 175 and about 400 port cycles); the
       message model
   * - C2
     - A new get reuses the window entry of a PSN whose replay is still being fetched,
       and the replay's data goes out under the new PSN.
     - high
     - A new get waits at the intake while its entry has a fetch, replay or verdict
       outstanding, or its previous PSN's response has not left.
     - ``test=replay``: a duplicate of the oldest PSN followed by a new get; the
       message model
   * - C3
     - A port's soft reset with fabric returns outstanding either loses slots for good
       or lets an old return land in a slot granted to another port.
     - high
     - Returns of a port in soft reset are written (freeing their slots) with no
       notice, and the port is released only when its outstanding count is zero.
     - ``test=soft_reset``: port 3's soft reset with 36 returns held in the fabric,
       and a check that no slot is lost
   * - C4
     - A fixed fetch-ahead of 48 lines makes returns arrive far too early to bypass, so
       every line needs a bank read and full rate is lost after a stall.
     - high
     - Fetch-ahead from the measured request-to-fill time.
     - ``test=rephase``: rate over 200 port cycles after a 100-cycle stall on all
       ports
   * - C5
     - The metadata macros are busy in every cycle at full rate, so the delivery
       engines' generation check has no access.
     - high
     - A flop generation table beside the busy bits, with its own read ports.
     - Every run with replays or evictions; top cell count in the runs

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - finding
     - answer
     - covered by
   * - The partition-to-top window is about 430 ps after skew, derate and
       uncertainty, not 581 ps.
     - The partition's output budgets are derived from 430 ps in the timing page.
     - Placed timing at both levels
   * - The eviction bound leaves four core cycles, so the partition may put at most
       one ``clk_port`` stage between ``nt_`` and the replay state.
     - One stage; RTL assertions on both sides of the boundary.
     - Assertions in every run
   * - Metadata valid bits are unknown after reset.
     - Eviction notices are suppressed for slots not written since ``rst_n``.
     - ``test=reorder`` and ``test=registers``: ``EVICTIONS`` against the grants of
       written slots
   * - ``rst_mgmt_n`` in mid-access must not leave a phantom write.
     - The core side registers address and data when it takes the request; a write
       is performed once or not at all.
     - ``test=mgmt_reset``
   * - Whether a line in progress finishes when its port's soft reset is set.
     - It is cut; the interface page says so.
     - ``test=soft_reset``: port 6 cut mid-line
   * - Lines evicted while they wait behind an unfilled gap are fetched again each lap.
     - The fetch-ahead credit bounds this.
     - ``test=backpressure``
   * - The SRAMs' 50 ps input hold.
     - Met by their clock arrival, not by delay buffers.
     - Clock tree stage (not yet built)
   * - Rotated banks turn their M4 supply stripes parallel to M5.
     - The banks stand upright (the plan's fallback), because the router finds no
       access point on a rotated bank's M4 pins.
     - Pin-access run in the runs (``bank-pin-access``)
   * - Bypass needs the delivery request at the top before the return.
     - Holds for fabric latencies above about 20 core cycles; the specification states
       the range.
     - ``test=workload``
