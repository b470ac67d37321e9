41: Derivative's shift-mode setup repaired on the routed layout; refresh window after both resets stated
=========================================================================================================

Run 40 left the derivative at SIGNOFF OPEN: sign-off's slack check found its
scan_en tree 0.769 ns short of the shift mode's setup at 12 scan enable pins at
slow, while the flow's repair of that mode, which works on placement estimates
after the tree, read +3.705 ns. This run adds a repair of that mode's setup on
the routed extraction, lays the derivative out again and signs it. The standard
top and the tile are unchanged. It also corrects a claim of the interface
reference and the specification on the refresh after both resets.

Refresh after both resets
-------------------------

Interface, Requests that meet, and the specification, Refresh after resets, had
said that an ``rst_n`` ending in the first two ``pclk`` cycles after ``presetn``
gives the reset values whichever reset counts as the later. Where ``rst_n``
counts as the later one, the refresh carries the APB registers as they are when
the command side loads its hold registers, and that is at the seventh ``pclk``
edge after ``presetn`` rises at the earliest: the APB logic's first edge is the
fourth, and ``pse_cdc_command`` counts three edges of start-up before it issues
anything. An RW write takes effect at the edge that ends its setup phase and
completes at the next, so one that completes by the seventh edge may reach the
refresh. Both documents and the comment above the reset-set register in
``rtl/pse_apb_regs.sv`` now say so (6bd1f93). The bound was read from the RTL,
not simulated in this run; the testbench's ``reset_refresh`` cases after both
resets write with their setup phase at p - 1 to p + 2 and expect FRONT 0, which
holds, since there ``rst_n`` ends before ``presetn``.

The comment changes no logic: the standard top, the tile and the derivative of
run 40 rebuilt at c713e31 to their hashes (``make check-head-layouts``).

Shift mode on the routed layout
-------------------------------

Cause, from sign-off's shift-mode setup report of run 40: the scan_en tree,
which repair builds for slew and load alone, runs through chains of
``sg13g2_buf_1`` each driving 100 to 190 fF of routed wire, at 0.8 to 1.2 ns
edges, and a delay cell of the shift mode's hold repair (1.36 ns); the flow's
placement estimate of the same tree is about 4.5 ns faster.

Mend (bc73c40): after each routed round's repairs the derivative
runs ``flow/head/pse_top_128x64/routed_shift.tcl`` through the routed repair's
after-repair hook. It loads the shift view, repairs that mode's setup to
``ROUTED_SHIFT_SETUP_MARGIN`` (1.0 ns) with sizing and buffering alone, as the
repair after the tree does, and then runs the shift hold passes again. The
routed extraction is the one that the round has read back, so the step sees the
wires as sign-off does.

Flow log of the new layout (``5_2_route.log``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Slow corner
   * - shift mode setup after the tree (placement estimate), before and after its repair
     - +1.033, +3.705 ns (as in run 40)
   * - routed, before the round's repairs, functional setup and hold
     - +0.144, +0.055 ns
   * - routed round 1, shift mode setup on the extraction, before and after the new step
     - -0.762, +1.173 ns
   * - routed round 1 after routing 994 nets again, functional setup and hold (slow / fast)
     - +0.144 / +1.402, +0.331 / +0.105 ns

The derivative was laid out twice from these scripts, in two build folders, to
the same GDS (27a45aa8...) and DEF (cc1f647d...); ``releases/layouts.tsv``
holds them. A slack and electrical run of sign-off on the first read shift setup
+1.617 ns at slow, with its pending row still in place (the run failed on that
row alone: nothing fails under it), and the row was taken out.

The same commit range also mends two review leftovers of run 40 in the flow
(fdc218c): the shift view's load and restore, written out in both the shift
setup and the shift hold steps, now stand once in ``common/shift_view.tcl``,
and the clock leaf step's ``leaf_worst`` is defined once ahead of its loop.
Commands and their order are unchanged; the tile, the standard top and the
derivative rebuilt from these scripts in a second build folder to their hashes.

Sign-off
--------

The derivative was run whole, with ``--record``, on the layout of 53aacfc. The
standard top's and the tile's layouts are run 40's and run 39's, byte for byte;
their runs (SIGNOFF PASS) stand and were not run again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Verdict
     - Figures
   * - ``pse_top_128x64``
     - SIGNOFF PASS, 31 passed
     - setup +0.145 / +1.089 / +1.402 ns slow/typ/fast, hold +0.331 / +0.194 /
       +0.105 ns; shift setup +1.617 / +9.019 / +13.266 ns, hold +0.105 ns at
       fast; clk skew 0.400 ns, latency 4.616 ns, port skew 0.212 ns; power
       185.67 mW (goal 196.4), own cells 45.02 mW (goal 47.5); cell area
       694,610 um2 (goal 715,350); drop 0.173%; bench 15/15, gate level 22/22;
       coverage 99.42 / 99.02%; mutants 26/30 and 16/20; faults 7 of 7; DRC,
       LVS and antenna clean

Flat timing across both levels on the sign-off run's extraction (``make
flat-timing-deriv``): slow setup +0.144 ns, fast hold +0.105 ns. Stage report on
sign-off's extraction (``make stage-report-deriv``): E9 82.8, E10 86.6, E11
94.2, E12 90.7%, widest register 22 sinks. These, and the functional figures
above, are run 40's: the new step changed only the scan_en tree and the cells
that the shift hold passes touch.

``make check-id-ties`` passes on both tops' head layouts (16 and 32 ID tie
cells, one pin each).

Mutant survivors: 11, 15, 18, 20, 100, 103, 104 and 108, the same as run 40's,
of the kinds explained in runs 38 and 39.

Release bars and hand-off, on the same layout and the same sign-off run's folder:

* ``signoff run signoff/pse_top_128x64.toml --release``, whole, with its own
  ``--out``: SIGNOFF PASS, 32 passed (the record check among them, 21 of 21
  figures within 2%).
* ``make check-handoff-sdc-deriv``: the hand-off netlist, wires and constraints
  read every mode and corner within 2.1 ps of sign-off's slack (the shift mode's
  setup: +1.6186 against +1.6165 ns); both levels' manifests pass.
* ``make check-handoff-lib-deriv``: the hand-off Liberty passes against the
  timer, 1,684 arcs each, pessimism -1.07 to +9.36 ps (max) and -2.78 to +3.88
  ps (min).
* ``make correlation-deriv``: the flow's routed timing within 1 ps of sign-off's
  at slow setup and 0 ps at fast hold, over 20 endpoints each (limit 30 ps).
* ``make clock-tree-report-deriv``: ``clk`` insertion at slow 4.427 to 4.827 ns,
  mean 4.616, skew 0.400 ns (typical 0.243, fast 0.187 ns); 1,688 tree cells and
  162 gates, largest fan-out 8, largest register clock slew 0.117 ns; the 12
  macro clock pins arrive 3.181 to 3.514 ns at slow.

Not run on this layout: the power analysis (supply budget, idle cycle and power
by phase on the derivative's own workload). The derivative's release 1.5 is not
declared.

Standard part's head layouts
----------------------------

Checks that run 40 had not made on the standard top's and the tile's layouts
(unchanged, GDS 595983b4... and 1628b5e4...), on run 40's and run 39's sign-off
folders:

* ``signoff run signoff/pse_top.toml --release`` and ``pse_top_140.toml
  --release``, whole, one at a time, each with its own ``--out``: SIGNOFF PASS,
  32 passed each.
* ``make stage-report-tile``, ``stage-report-top`` at both grades: STAGE REPORT
  PASS, worst setup within 0.1 ps of sign-off's. Top at 140 MHz E9 83.8, E10
  87.2, E11 92.3, E12 91.2% (at 128 MHz 76.6, 79.7, 84.4, 83.4%); tile at 128
  MHz E4 83.9, E5 82.4, E9 79.9%. No register drives more than 32 sinks (widest
  22 at the top, 23 at the tile).
* ``make handoff``, ``check-handoff-sdc``, ``check-handoff-lib`` at both grades:
  manifests pass (17 files a level, verdict PASS); the hand-off constraints give
  sign-off's slack within 2.3 ps at every mode and corner; the Liberty of both
  levels passes at slow and fast (top max pessimism -2.72 to +10.78 ps). A first
  ``make handoff`` failed as it should: the top's stage report on file described
  an earlier layout (GDS 2bc56739...), and the manifest refused it until
  ``make stage-report-top`` was run.
* ``make clock-tree-report`` of the top on sign-off's extraction: ``clk`` skew
  0.493 ns at slow (sign-off 0.492 ns), typical 0.321, fast 0.227 ns; 1,213 tree
  cells and 162 gates. The latest register is the copy
  ``u_feeder3.front_select_q[2]$_DFF_PP0__clone_1`` at +0.349 ns off the mean,
  behind the buffer that the clock leaf step put beside it; the next latest are
  +0.249 ns, and the earliest -0.143 ns. That one register sets about 0.1 ns of
  the skew above the aim of 0.42 ns.
* ``make correlation`` at both grades: FAIL at slow, largest difference 55 ps
  (limit 30 ps) on the drive-line outputs ``drv_slot_time[243]`` and
  ``drv_slot_src[82]`` (11 ps on three more); fast hold 0 ps. The flow's timer
  reads the same slack from sign-off's SPEF as from the flow's own extraction,
  so the wires agree, and the two timers differ on these paths. A probe session
  of the flow's timer with the correlation's inputs (not committed) gives, for
  ``drv_slot_time[243]``: launch clock 2.384 ns, clock to output 0.884 ns, the
  port's ``sg13g2_buf_2`` 0.643 ns and its wire 0.099 ns, arrival 4.010 ns;
  required 4.818 ns from the port reference register
  ``u_merge.g_drive[18].time_q[5]`` (sign-off's constraints name ``time_q[9]``,
  which the same timer puts 2 ps later) with 0.176 ns of reconvergence credit.
  The reference register therefore does not explain it; sign-off's own path
  for this port was not read (its reports hold the worst paths only), and the
  cause is not found. Listed.

Review
------

The change since c713e31 was read once more (``git diff``, files: the flow's
``common/shift_hold.tcl``, ``common/shift_view.tcl``, ``pse_top/shift_setup.tcl``,
``pse_top/clock_leaves.tcl``, ``pse_top_128x64/config.mk`` and
``pse_top_128x64/routed_shift.tcl``; ``signoff/pending``; the README, the
specification's and the integration notes' changed paragraphs; this record).
The generated ``releases/1.4.patch`` was checked by rebuilding the 1.4 tree
against d29a4c9's sources, not read line by line.

* Mended (0de72e1): the derivative's routed step reused the post-tree script by
  swapping ``SHIFT_SETUP_MARGIN`` in the environment; the setup repair now
  stands once, as ``shift_setup_repair`` in ``common/shift_view.tcl``, called
  with its margin by both steps. Commands and their order are unchanged: the
  tile, the standard top and the derivative rebuilt at 0de72e1 to their hashes
  (``make check-head-layouts``), with the same shift-mode figures in the logs
  (+1.033 to +3.705 ns after the tree, -0.762 to +1.173 ns after routing).
* Mended (26f8e88): the ``clk`` skew row of ``signoff/pending`` gives the cause
  that the clock tree report found.
* Not mended, since it would change the commands of the signed derivative:
  the routed step runs all of ``common/shift_hold.tcl`` again, the pass with
  scan_en held high included, though only the shift view's pass follows from
  its changes (the second passes changed no figure).
* At the wrong depth, left open: the routed step sizes up a scan_en tree that
  repair built for slew and load alone, chained through single-strength
  buffers; a balanced tree for scan_en, as the wide relay resets get, would
  remove the cause. The flow prints no shift-mode figure after the last
  rerouting, so the 1 ns margin is judged by sign-off alone.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of 6359c0f (this run's
derivative layout, its sign-off record and documents) passed in 4,314 s, and on
one of 809fb86 (with the correlation row in ``signoff/pending`` and the later
documents) in 3,954 s, and on one of 0de72e1 (the shift setup repair made a
procedure) in 4,148 s, each with both parts' head layouts and release 1.4's
rebuilt to their hashes.
