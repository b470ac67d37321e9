25: DROPPED_TRIGGERS saturates (release 1.1, function)
=======================================================

Release 1.1 makes DROPPED_TRIGGERS saturate at 0xFFFF until ``rst_n`` instead of
wrapping at 16 bits (specification, Release 1.1). The RTL patch changes one
condition of the sweep controller. A second patch gives the reference model the
rule of the status counters with five unit tests, and turns the wrap check of
the triggers run into a saturation check. After its sweeps the run now applies
``rst_n`` twice at the minimum length of 16 ``clk`` cycles, reads 0 after the
first pulse and 1 after the drop that follows the second. The case generator
replays the two pulses, and the case folders it writes from the patched copy
are byte for byte those in ``tests/cases``.

Each half of the change was first run without the other, in scratch copies of
the repository. The 1.0 testbench fails on the new RTL, and the new testbench
fails on the 1.0 RTL, both in the triggers run alone:

::

   1.0 bench, new RTL
   FAIL  bench        15 of 16 items passed, 30 s
           fail run/test=triggers: BENCH FAIL, after: BENCH ERROR [triggers] at 513080000: DROPPED_TRIGGERS wraps: register 014 reads 0000ffff, expected 00000007 under mask 0000ffff
   new bench, 1.0 RTL
   FAIL  bench        15 of 16 items passed, 30 s
           fail run/test=triggers: BENCH FAIL, after: BENCH ERROR [triggers] at 513080000: DROPPED_TRIGGERS saturates: register 014 reads 00000007, expected 0000ffff under mask 0000ffff

The fault ``tests/faults/dropped_triggers_wrap.patch`` takes the saturation out
of the patched copy of ``pse_sweep.sv`` again. Applied by hand to a scratch copy
after ``make eco-sources``, it fails the bench with the second message above.

With both patches applied:

::

   make eco-sources
   signoff run signoff/pse_top.toml --only lock,design,bench --out build/h12_func/bench -j 4
   triggers: 4 sweeps compared bit-exact, 0 cut by reset, 2048 loader words, 70496 clk cycles
   PASS  bench        16 of 16 items passed, 34 s
   signoff run signoff/pse_top.toml --only lock,design,bench,coverage,mutants --out build/h12_func/function -j 4
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 409 s
     pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
     pass control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   python3 build/eco/src/model/test_pse_model.py
   Ran 37 tests in 1.039s
   OK

The twelve runs also pass in the simulator, from the same patched copies. The
release 1.0 column below was run from a scratch copy without the patches.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top, function
     - Release 1.0
     - Release 1.1
   * - DROPPED_TRIGGERS after 65,543 drops
     - 7
     - 0xFFFF
   * - ``rst_n`` pulses in the triggers run
     - 0
     - 2
   * - ``clk`` cycles of the triggers run
     - 70,251
     - 70,496
   * - lines, branches covered
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - mutants caught (all)
     - 26 of 30
     - 27 of 30
   * - mutants caught (control)
     - 18 of 20
     - 17 of 20
   * - model unit tests
     - 32
     - 37

The mutant figures move because the draw follows each expression's text, and
the changed condition is a new expression. In the whole draw it replaces the
never-reset ``last_q`` of the sweep, a survivor since run 03, with a mutant of
the new condition that workload catches. In the control draw the never-reset
``last_q`` takes the place of ``u_feeder0.fd_first_q`` stuck at 1, which was
caught. No survivor is new. ``last_q`` loads 0 from reset logic on every edge
while ``rst_n`` is low, so no test with running clocks can reach it (run 03).

Not checked: the fault has no ``[[fault]]`` entry yet and has not been run by
sign-off's fault check, and it must not get ``make eco-sources`` as its build,
because that copies the sources afresh and drops the patch. A ``presetn`` alone
with the count saturated is run by no test. Gate-level runs, equivalence and
the layout of release 1.1 are not part of this run.
