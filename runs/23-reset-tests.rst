23: reset tests mapped to the requirements, and both resets with random overlap
================================================================================

The reset cases of the requirements were mapped onto the testbench runs, and
each run was checked in the bench source (specification, Reset tests). Every
case of a reset alone had a run. Both resets together had only the power-on
pair of ``reset_both_random``, where both fall at time 0 and end at fixed
lengths, although the test plan described random overlap. No pair of resets
fell in mid-traffic or during a transfer between the clocks.

The bench allows twelve runs, so ``reset_both_random`` was extended under its
own plusargs and every existing check was kept. After its six sweeps it now
applies both resets at their minimum lengths 200 cycles into a sweep, during a
load and a series of register writes, and then 60 times at ``clk`` offsets that
step from the setup phase of a CONTROL write to 3 cycles past its end. In each
pair ``presetn`` falls at a random point from 10 ``clk`` cycles before ``rst_n``
to 12 after it, so the two always overlap and end in either order, and every
second CONTROL write carries LOAD_RESTART beside COMMIT. After each pair a
trigger comes in the first cycle after ``rst_n`` and must be ignored, DEAD_TIME
is read in the first cycle after ``presetn`` and must read 0, STATUS must show
the reset set pending with FRONT 0, and the next sweep applies the reset set
and is compared bit-exact. The first pair also offers a loader word in the first
cycle after ``rst_n`` and reloads the back buffer. ``model/gen_cases.py`` replays
the same steps, so only the case's configurations, plan and expected slots
changed.

::

   signoff run signoff/pse_top.toml --only lock,design,bench,coverage,mutants --out build/h_docs/mut2 -j 2
   reset_both_random: 67 sweeps compared bit-exact, 1 cut by reset, 6349 loader words, 64030 clk cycles
   PASS  bench        16 of 16 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 811 s
     pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
     pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Coverage stays at 99.3% of lines and 98.7% of branches. The mutants that
survive are the four of run 03 and the two control survivors beside them, all
of which a clocked reset of the specified length makes redundant or which move
the status crossing's start-up inside the window where the APB side still reads
0, so the new pairs catch no further mutant.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - reset_both_random
     - Before
     - After
   * - pairs of resets
     - 1
     - 62
   * - pairs during a CONTROL write
     - 0
     - 60
   * - sweeps in the plan (compared bit-exact)
     - 6 (6)
     - 68 (67)
   * - ``clk`` cycles of the run
     - 5,813
     - 64,030
   * - case folder
     - 0.7 MB
     - 6.7 MB

The interface reference was read against the RTL at the same time, and three
of its statements were checked in scratch runs of a copy of the bench. A
trigger at any of the first three ``clk`` edges after ``rst_n`` rises is ignored
and one at the fourth is counted as dropped (the pairs pass with the trigger
moved to the third edge and fail with DROPPED_TRIGGERS at 1 when it is moved to
the fourth). The first access after ``presetn``, with its setup phase at the
first ``pclk`` edge, took exactly three wait states in all 61 pairs. A probe
that printed the status handshake at every reset assertion found the pulses of
``reset_core`` in all 12 states of its loop and those of ``reset_apb`` in all 6
states that the APB side can hold. That probe is not kept in the bench.

Not checked: a LOAD_RESTART alone is reset in flight by no run, only together
with a COMMIT. The random start state is tried with one seed only, and the
power-on pair begins in test mode for four edges (run 03), so a relay that
starts at a random value is never seen by a destination. The one-lane variant
of the extended run was passed once in a scratch copy, not through
``make bench-lanes1``.
