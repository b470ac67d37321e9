30: Testbenches for any release (function)
==========================================

The top testbench named release 1.2 in its ID checks (0x0000_0102) and the
pipeline in its drive-line check (17 edges from trigger to ``drv_first``, and
the end of every sweep derived from it). The tile's ``expected.hex`` held the
outputs of every cycle with the 6-edge latency inside it. A release 1.3 part
that reads 0x0000_0103 would therefore fail the unchanged testbench at its first
ID check, and a faster grade with one more stage within the 21-cycle limit at
its first drive line, although neither changes the function.

Both testbenches now read these facts from release data that the model writes
beside the cases (specification, Release data). The tile's expected file lists
each word that the tile takes with the cycle that took it, and the testbench
expects its events L edges later, so no case file depends on the latency. The
stimulus files and the top's case files are unchanged byte for byte, and the
old per-cycle expected files equal the model's per-cycle outputs with the new
rule applied (a unit test holds this at latencies 1, 6, 7 and 11). The checks
on the latency are explicit: trigger to drive line equal to the release's, at
most 21 cycles from read to drive line, the same for every group, and in the
tile the same for every word.

The release records are applied on their ``rtl/`` parts alone, because their
``tb/`` and ``model/`` hunks no longer fit the head (4 of 13 hunks of
``releases/1.1.patch`` fail on the new testbench). The RTL of every release in
``build/releases/`` is the same as before, byte for byte.

In reset_core every looped ``rst_n`` pulse now has an ID read that waits for the
bus. Where the pulse cuts a COMMIT, the COMMIT holds the bus until the core has
left reset (interface specification, ``rst_n`` alone during a command), so the
read follows it.

::

   signoff run signoff/pse_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function -j 4
   PASS  bench        16 of 16 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 448 s
   ID read while rst_n is low in 18 of 64 looped pulses, first after the pulse in 46
   ID read while rst_n is low in 13 of 64 looped pulses, first after the pulse in 51   (pclk_phase_ps=9100)
   signoff run signoff/pse_top.toml --only faults --out build/ci/top-faults -j 4
   PASS  faults       3 of 3 items passed, 113 s
     pass drive_stage: caught by bench:run/test=workload: ... sweep 0: trigger-to-drive latency 18 cycles (13 from read to drive line, trigger at edge 2372), the release's is 17
   signoff run signoff/pse_tile.toml --only faults --out build/ci/tile-faults -j 4
     pass tile_event_stage: caught by bench:run/case=workload: ... feed-to-event latency 7 edges for the word taken at edge 26 (group 0), the release's is 6
   make check-bench-release
   BENCH ERROR [registers] at 1120000: ID after reset: reads 00000102 with pslverr 0, expected 00000103 with pslverr 0
   8 runs failed, 8 of them at an ID check expecting 00000103

The tile with the planted stage passes all seven tile cases when its release
data gives 7 edges, with the cases unchanged, which is what a slower or faster
grade of the tile would see.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Function
     - Before (run 28, 29)
     - After
   * - top runs, RTL and gate level
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - tile runs, RTL and gate level
     - 11 of 11, 16 of 16
     - 11 of 11, 16 of 16
   * - top lines, branches covered
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - tile lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - top mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - tile mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - planted faults caught
     - top 2 of 2
     - top 3 of 3, tile 1 of 1
   * - looped reset_core pulses with an ID read
     - 0 of 64
     - 64 of 64, 18 (13) while ``rst_n`` is low
   * - top RTL simulation time, all runs
     - 4.0 s
     - 3.9 s and 5.2 s in two runs

The survivors are those of runs 28 and 17, and none of them can be reached
within the specification. At the top, ``u_sweep.last_q``, the trigger relay and
a filter slot without reset are cleared by the first clock edge of any reset,
and both clocks must run during a reset. ``startup_count[1]`` inverted, at its
flop or in the compare with 3, raises the running flag and takes the first
sample two cycles earlier, which the interface's snapshot bounds allow. The
inverted dead-time capture of one lane differs only when ``cfg_dead_time``
changes within two edges of a word that applies a set, which the top never
does and the tile bench covers. In the tile, ``signal_valid_e4`` without reset
is flushed by any reset that spans an edge, and a set taken on ``fd_commit``
alone needs ``fd_commit`` without ``fd_first``, which the interface excludes.

The check ``make check-cases`` was seen to fail on one changed byte of
``tests/tile_cases/workload/expected.hex``, and ``make check-bench-release``
with ``RELEASE_CHECK_AS=1.2`` fails with "the bench passed with release 1.2's
data". The bench's read-to-drive limit and its missing-drive-line check were
seen to fail in a scratch copy with the limit lowered to 12. The one-lane bench
(ten runs) and the four-state reset simulation pass. Gate-level runs read the
layouts of the main checkout's build. Not run: the whole sign-off of either
level, and the head's testbench on release 1.1's RTL with 1.1's release data.
