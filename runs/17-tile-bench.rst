17: the tile's own testbench
============================

The tile was judged with the top's testbench, through ``dut.u_tile0``, and so
saw only the inputs that the top gives it: sweeps of 512 consecutive words, a
dead time that changes five edges before a sweep's first word, the seed
selects in one fixed order, a refresh after every ``rst_n``, and ``test_mode``
at 1 only in the capture run. Seven control mutants survived (run 03) because
each of them changes the tile's ports only for inputs outside that set. The
tile now has a testbench of its own, ``tb/pse_tile_tb.sv``, which replays a
stimulus file cycle by cycle and compares every ``ev_*`` output in every cycle
with the model.

The interface specification (Ports of pse_tile, Tile input sequences and Tile
reset) now states what the tile accepts. Words need not be consecutive and
sweeps may have any length. ``cfg_dead_time`` changes at most once between two
words with ``fd_commit``, anywhere after the earlier one. Seeds may be written
in any cycle but that of a word with ``fd_commit``, in any order. A reset needs
one clock edge, clears the outputs at once in test mode and from the next edge
otherwise, and leaves the staged seeds at 0. The model follows the same rules
in ``tile_stream``, which rejects any stimulus that breaks them, and
``model/gen_tile_cases.py`` writes the stimulus and the expected outputs of
seven cases into ``tests/tile_cases``. Each case begins with four cycles of
``test_mode`` at 1 in reset, so that the relays hold a known value before any
output is judged.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Case
     - Cycles
     - Stimulus
   * - workload
     - 1,571
     - full sweeps back to back, the next set staged during the running sweep
       and its dead time changed five edges ahead, as the top does
   * - sweeps
     - 994
     - applying words 4 to 10 cycles apart with the dead time changed at every
       offset between them, all 24 orders of the seed selects with repeats and
       partial sets, gaps inside sweeps, words without first or last
   * - extremes
     - 859
     - seeds chosen so that the first pixel of a set has every leading-zero
       count of each sampler, gaps of 0 to 1,023, signal times at both ends with
       every jitter, and dead times on an event spacing or one bin above it
   * - reset
     - 2,548
     - 60 resets of 1 to 20 cycles in mid-sweep and in the drain, random values
       on every input while in reset, then sweeps with and without a set and
       with no or few seeds written since the reset
   * - reset_random
     - 1,291
     - the same from a random start of every register
   * - capture
     - 1,611
     - the reset traffic with ``test_mode`` at 1, run from zeros and from a
       random start
   * - random
     - 7,042
     - sweeps of 1 to 512 random words, random seeds and dead times up to
       16,383

::

   signoff run signoff/pse_tile.toml --only lock,design,bench,coverage,mutants --out build/h_tilebench/mut -j 4
   PASS  bench        11 of 11 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 14 s
     pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
     pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
     fail pending/*: nothing fails under the pending row pse_tile:mutants: remove the row
   signoff run signoff/pse_tile.toml --only lock,design,bench,gatesim --out build/h_tilebench/gates -j 4
   PASS  gatesim      16 of 16 items passed, 51 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top's testbench
     - Tile testbench
   * - runs, simulation time
     - 12, 4.2 s
     - 8, 0.15 s
   * - bench check with the build
     - 61 s
     - 14 s
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all (bar 26 of 30)
     - 28
     - 29
   * - mutants caught, control (bar 14 of 20)
     - 13
     - 19

The seven earlier survivors are now caught. The dead-time loads (mutants 93 and
107) fail where the dead time changes one or two edges after the previous
applying word, and the seed select stuck at 3 (103) fails where select 3 is not
written last. The lost lane and control resets (96, 108) fail on the random
inputs during reset, whose words reach the outputs after the release. The
sort's test-mode multiplexer (97) fails in the capture runs, where the outputs
must be 0 in the cycle in which ``rst_n`` falls.

Two mutants survive. Mutant 90 makes a lane take the set with ``fd_commit``
alone, which differs only when ``fd_commit`` is 1 without ``fd_valid`` and
``fd_first``, and the interface excludes that. Mutant 27 removes the reset of
``signal_valid_e4``, whose input is itself cleared by the reset, so any reset
that spans a clock edge flushes it.

``scan_out`` is not compared, because it is 0 in the RTL and the end of a chain
in the final netlist. The shift mode is not run, since its outputs are not
defined at the tile. The cases exist for two lanes only, and the model refuses
a package with one lane per tile, so ``make cases`` fails at that setting. The
sign-off configuration of the tile still names the SRAM macro, which the new
testbench does not use, and the pending row of the tile's mutants no longer
matches a failure.
