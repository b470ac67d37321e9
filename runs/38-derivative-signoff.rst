38: Sign-off of the 128 x 64 derivative, and the standard part's head checks
=============================================================================

The derivative's layout of run 37 (layouts of 9252737; GDS 998fba6e..., DEF
e32cceb2...) was signed with ``signoff/pse_top_128x64.toml`` at 7.8125 ns,
after the derivative's bench, cases and faults landed (bccaf65) and the top
became a literal module (b0d77ef). The tile is release 1.4's, and its 128 MHz
sign-off run of run 36 (``build/signoff/pse_tile``) stands for it: its GDS and
RTL are unchanged, which the levels check confirms.

First whole run
---------------

::

   SIGNOFF FAIL pse_top_128x64 (not signed off): 30 passed; failed: faults, record
   ERROR faults  6 of 7 items passed
         error drive_stage: tests/faults/drive_stage.patch must say in its first lines that it is a deliberate test bug
   ERROR record  0 of 1 items passed
         error run: runs/signoff.csv has no row for pse_top_128x64: run once with --record, and commit it

The drive-line fault had been cut again for the new merge text without its
first lines; they were put back (a951f45). The record needed the derivative's
first row. Every other check passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - Goal or limit
   * - setup func slow / typ / fast
     - +0.245 / +1.336 / +1.765 ns
     - at least 0
   * - hold func slow / typ / fast
     - +0.376 / +0.212 / +0.117 ns
     - at least 0
   * - shift setup slow, hold fast
     - +3.758, +0.117 ns
     - at least 0
   * - ``clk`` skew, latency, port skew
     - 0.375, 4.205, 0.223 ns
     - aim 0.50 ns
   * - power, own cells (typical, workload)
     - 186.20, 45.55 mW
     - 196.4, 47.5 mW
   * - cell area, die area
     - 688,481 um2, 6,842,059 um2
     - 715,350 um2, 7,000,000 um2
   * - static drop VDD / VSS
     - 0.161 / 0.223%
     - 2%
   * - bench, gate level
     - 14/14, 20/20
     - all
   * - coverage lines / branches
     - 99.4 / 98.97%
     - 90%
   * - mutants all / control
     - 27/30, 16/20
     - 26/30, 14/20
   * - faults
     - 6 of 7 (drive_stage unread)
     - all

The faults caught, with the run that caught each::

   load_count_bit12   workload: load did not finish: first map
   group_line_short   workload: sweep 0 group 511: drv_group 1023, drv_first 0, drv_last 0
   id_part_zero       workload: ID in sweep 1 after the writes of set 2: reads 00000105 with pslverr 0
   dropped_triggers_wrap  triggers: DROPPED_TRIGGERS saturates: register 014 reads 00000007
   merge_gate_late    workload: assertion drive_sorted
   held_slot_drive    workload: assertion drive_empty_zero

Second whole run
----------------

With the fault's first lines back and ``--record`` given, the whole run passed
(``build/signoff/pse_top_128x64``, at a951f45's sources)::

   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  faults       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_sweep_cycles=1024 bench_lanes=8 bench_latency_cycles=12 bench_latency_spread_cycles=0
     synth_cells=24964 die_area_um2=6.8421e+06 cell_area_um2=6.8848e+05 power_mw=186.2
     setup_slack_ns=0.24494 hold_slack_ns=0.11661 lane_cycles_per_pixel=1 own_power_mw=45.55
   SIGNOFF PASS pse_top_128x64: 31 passed; not applicable: frozen, rebuilt, record

The record was written by that run (``runs/signoff.csv``, 23f90af). The tile's
128 MHz run that the levels check read is run 36's, on the same GDS and RTL.

Mutant survivors
----------------

The derivative's survivors are the standard top's, drawn at the same places:
10 (the status start-up count), 14 (a clock gate's test enable stuck at 1,
power alone), 19 (``relay_east_q`` never reset), 99 (``u_sweep.last_q`` never
reset), 103 (the held term of ``u_feeder0``'s data gate), 104
(``ambient_on_e5`` never reset) and 108 (the first merge level's empty-flag
compare at slot 5). The reasons, from a run of every drawn mutant through every
bench run with sign-off's time limits:

* 10 raises ``running_q`` two counts early, which is the safe direction: the
  first snapshot still comes at count 7, and with resets at their minimum
  length no capture is pending when running rises.
* 14 loads the sampler's stage-2 registers for pixels without ambient events;
  their values reach only slots whose valid flag is 0, which the tile's output
  register clears. Power alone.
* 19, 99 and 104 are ungated registers whose inputs are reset registers, so a
  reset over a clock edge clears them, and the interface asks for one (the
  top holds ``rst_n`` 16 edges).
* 103 holds ``fd_group`` and the front select while ``fd_valid`` is 0. The
  drive-line register masks the group with its valid flag and the tile ignores
  ``fd_entry`` then; only the RTL assertion ``feed_idle_zero`` sees it, and
  mutant runs leave assertions out.
* 108 lets the one-bit empty keys swap when both are 0, which exchanges two
  equal values and changes nothing; no case with six events from tile 0 can
  catch it. This is by reasoning, not by a run.

Mutant 91 of release 1.4 (``commit_q`` in the pend gate's enable) is now caught
by the loader run, which gives a LOAD_RESTART while a set is pending.

The tile's survivors 27, 90 and 94 were run against inputs that the
interface allows and matched the unmutated netlist in every cycle; each shows
only on an input that the interface forbids (a test-mode ``rst_n`` pulse
between clock edges for 27, group fields nonzero while ``fd_valid`` is 0 for
90, ``fd_commit`` without ``fd_first`` for 94), and the model refuses those
inputs, so the tile bench has no test for them. Survivor 90 is the enable of the
tile's group-line gate, not of a generator's gate as run 36 named it.

Bench changes
-------------

1. The part follows ``PSE_PART_128X64``: the dut module and case folder switch,
   and the sizes come from ``pse_part``.
2. The STATUS load-count mask and the status word follow the part's width, so
   the derivative's 13-bit count to 4,096 at [28:16] is checked.
3. ``drv_group`` is compared at full width, and groups 511 and 1,023 are
   checked explicitly in every sweep; a sweep without the line fails.
4. The workload fails unless a sweep takes exactly the part's cycles before its
   FIGURE lines are printed.
5. The loader run gives a LOAD_RESTART while a set is pending, with another
   dead time and buffer select staged (mutant 91).
6. The registers run reads ID with PSLVERR checked in the first access after a
   ``presetn`` pulse.
7. One release-file reader, ``tb/pse_release.svh``, serves both benches.

The derivative's bench runs 10 of the standard part's 12 runs: the second
``pclk`` phase of config_phase and reset_core is left out to keep the runs under
40 s (36 s on a loaded machine), since those crossings are the standard part's
RTL.

A top named by a macro
----------------------

The first function runs of both parts, with ``pse_top.sv`` naming its module
through a macro, caught 0 of 30 mutants: sign-off could not tell which RTL file
holds the top, linked it ahead of the mutated netlist, and every mutant ran
unmutated. Each top is now a literal module in a file of its own (R15-9), and
the standard top's function run (``build/ci/std-function``) catches 27 of 30
and 17 of 20 (release 1.4: 27/30, 15/20), with coverage 99.4 / 98.97%, equal to
run 36's. Its other checks that the head's RTL and bench reach were run with
``--only`` on the 1.4 layouts (``build/ci/std-head``): rtl, equivalence and
gate level (24/24) pass.

The tile's whole run was repeated at the head, with the shared release-file
reader in its bench (``build/signoff/pse_tile``)::

   SIGNOFF PASS pse_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels

with setup +0.447 ns, hold +0.116 ns, power 23.559 mW and cell area 299,559
um2 as in run 36, coverage 100 / 100% and mutants 29/30 and 18/20. The standard
top's whole and ``--release`` runs, and the 140 MHz runs of both levels, were
not repeated at the head.

Project checks on the signed layout
-----------------------------------

* ``make stage-report-deriv`` on sign-off's DEF and slow extraction: E9 6.473
  ns (82.9%), E10 6.712 (85.9%), E11 7.237 (92.6%), E12 7.307 ns (93.5%),
  worst setup slack within 0.0 ps of sign-off, widest register 22 sinks.
* ``make correlation-deriv``: the flow's routed timing within 1 ps at slow and
  0 ps at fast of sign-off on its 20 worst endpoints.
* ``make handoff-deriv``: the derivative's manifest checks 17 files against the
  signed DEF and GDS and sign-off's PASS, beside the tile's views of its new
  128 MHz run.
* ``make check-handoff-sdc-deriv``: the hand-off netlist, wires and SDC read
  sign-off's setup and hold within 1.7 ps in both modes at every corner.
* ``make check-handoff-lib-deriv``::

     HANDOFF LIB PASS: pse_top_128x64 max, 1684 arcs, pessimism -1.38 to +9.08 ps
     HANDOFF LIB PASS: pse_top_128x64 min, 1684 arcs, pessimism -0.76 to +3.43 ps

Continuous integration
----------------------

``.ci/run`` on a clean clone with an empty HOME: CI PASS in 4,356 s (73
minutes) at 2d4de4c and in 4,689 s (78 minutes) at 0293867, while sign-off ran
beside it. Each run includes the derivative's function run, layout, hashes
(998fba6e... and e32cceb2...), equivalence, scan shift and stage report, and
release 1.4's layouts to their hashes.
