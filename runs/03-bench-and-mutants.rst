03: testbench on the RTL, coverage and mutants
==============================================

The twelve testbench runs were run on the RTL by sign-off (``signoff run
signoff/pse_top.toml --only lock,design,bench``), at commit b90f7bc.

::

   PASS  bench        16 of 16 items passed, 22 s
   figures: bench_sweep_cycles=512 bench_lanes=8 bench_latency_cycles=12 bench_latency_spread_cycles=0

The first run failed in ``reset_both_random``: assertions in the configuration
unit, the loader and the status crossing fired at the first clock edge from a
random start, because the reset relays have no reset of their own and hold a
random value until two edges have passed. The testbench now begins the
power-on reset with ``test_mode`` high for four edges, so that every
destination takes the reset ports, and lets the resets fall after time 0, so
that every asynchronous clear sees an edge. The random-start run keeps its
assertions, and the gate-level runs from random starts pass. A second attempt,
relays cleared by their upstream reset, was taken out again (run 09).

Coverage passed (lines and branches over 90%). Mutants caught 24 of 30 in the
first run and 25 of 30 once the scan enable was held by ``[[inserted]]``, which
set aside one mutant that shows only in scan mode. The bar is 26.

::

   FAIL  mutants      1 of 2 items passed, 313 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Four of the five survivors remove a reset that a clocked reset of the specified
length makes redundant: the relay of ``u_feeder2`` stuck inactive, and the
never-reset ``last_q`` of the sweep, ``relay_east_q`` of the trigger relays and
``slot_time`` of a dead-time filter. Each of these registers loads a value from
reset logic upstream on every edge while ``rst_n`` is low, so it holds its
reset value before the release. The fifth moves the status crossing's start-up
point by two ``clk`` cycles, inside a window in which the APB side still reads
0. A reset with ``clk`` stopped was tried in the ``triggers`` run to reach the
trigger relay, and it did not: the release is clocked, so the stale value is
flushed while the destination is still in reset. That test left with the
relays' own clear (run 09), since the specification again requires both clocks
to run during a reset. The miss stands in ``signoff/pending``.

The tile's configuration runs the same testbench on its four copies. There all
mutants passed (27 of 30) but control mutants caught 11 of 20 against a bar of
14. Most survivors sit in the reset relays and their test-mode multiplexers:
the testbench never sets ``test_mode``, and a relay stuck inactive in
functional mode loses resets that the refresh after ``rst_n`` restores. A run in
capture mode (``test_mode`` at 1, ``scan_en`` at 0) is the test that would reach
the multiplexers, and it is not written yet. Two more survivors change the
seed select and the seed apply condition in ways that the configuration unit's
fixed order of seed writes makes equivalent.
