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

A capture run was added later. The bench allows twelve runs, so it follows
``registers`` in the same simulation (``+test=registers +then=capture``) with
a case of its own. It first holds ``presetn`` over a sweep and reads
SWEEP_COUNT from the first cycle after release, where each read must give the
reset copy or the new count. Both resets are then released with ``test_mode``
at 1 and ``scan_en`` at 0. An APB read in the release cycle must complete
without wait states, a trigger one edge after ``rst_n`` rises must count as
dropped, and the drive lines must be 0 at the first edge of a ``rst_n`` pulse
in mid sweep. The sweeps in capture mode are compared with the model, which
repeats the four words that the disabled SRAMs delivered last. The first set
of the case gives every generator 0 a first draw with ra = rb = 0, so that a2
passes 2^15 at a gap of 1,023. A check for every run requires ``apb_pready``
to stay 0 at the first two ``pclk`` edges after ``presetn`` rises in
functional mode.

::

   signoff run signoff/pse_top.toml --only lock,design,bench,mutants --out build/h_mut/top-mut -j 4
     pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
     pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   signoff run signoff/pse_tile.toml --only lock,design,bench,mutants --out build/h_mut/tile-mut -j 4
     pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants caught
     - Before
     - After
   * - top, all (bar 26 of 30)
     - 25
     - 26
   * - top, control (bar 14 of 20)
     - 17
     - 18
   * - tile, all (bar 26 of 30)
     - 27
     - 28
   * - tile, control (bar 14 of 20)
     - 12
     - 13

The new checks catch the APB relay whose multiplexer is stuck in test mode,
the status copy that takes the first capture after ``presetn``, the lane reset
that is stuck active in test mode and the upper window bit of a2. Coverage
stays at 99.3% of lines and 98.7% of branches at the top. The top now passes
its bar, so its ``pending`` row no longer matches a failure.

The tile's control bar is still missed by one. Of its seven survivors, two
are relays stuck inactive in functional mode and one is the sort's reset
multiplexer stuck inactive in test mode. A clocked reset of the specified
length flushes the pipelines behind them, and the first sweep after ``rst_n``
always applies the refresh set, which reloads the generators, the staged seeds
and the dead time. Three change when the lane captures ``cfg_dead_time``,
which the sweep changes five edges before the first pixel and holds for the
whole sweep. The last writes the seed select 3 on every write of the tile,
and the configuration unit writes select 3 last. The four top survivors in
the whole draw are the three never-reset registers and the status crossing's
start-up point described above. The second status start-up survivor inverts a
counter bit, which permutes the count so that it still reaches 3 and 7 on the
same edges.
