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
