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
