21: cloning from placed timing, and the stage report on sign-off's parasitics
=============================================================================

The second half of the cloning step now runs after detailed placement
(``flow/common/clone_timing.tcl``). It takes a register whose launch slack at
placement is under ``CLONE_SLACK_MARGIN``, whose loads (scan loads aside) spread
over a box wider than ``CLONE_SPREAD`` with the register inside that box, whose
output repair has not buffered, and whose own input path has slack above the
margin. Each such register gets one copy, the loads are halved by place with the
code of the first half, the copy is placed at the middle of its half and linked
into its scan chain beside the nearest flop of the same chain, and the cells are
legalized again. Both halves write their registers to the results folder
(``clones_sinks.tsv``, ``clones_timing.tsv``).

The margin of a level is the largest fall of slack from placement (ideal clocks,
estimated wires) to sign-off among the 100 worst endpoints of its last sign-off
run, rounded up: 0.928 ns at the top gives 0.95 ns, and 0.268 ns at the tile
gives 0.30 ns. The spread limit is 150 um. An ``sg13g2_sdfrbp_1`` output adds
4.3 ps per fF at the slow corner and the signal wire 0.173 fF per um, so halving
the wire of a 150 um box saves about 55 ps.

At these margins neither level has a register to copy. The table also gives the
tile at the top's margin, which shows what the copies cost there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile at 0.95 ns
     - Top at 0.95 ns
   * - launch slack under the margin
     - 273
     - 361
   * - of them with loads over 150 um
     - 34
     - 24
   * - of them with the register inside its loads' box
     - 19
     - 0
   * - cloned
     - 7
     - 0
   * - placed setup WNS, before and after (ns)
     - +0.329, +0.319
     - +0.464, +0.464
   * - routed setup WNS on the flow's extraction, without and with the copies (ns)
     - +0.437, +0.386
     -
   * - equivalence of the routed netlist, without and with the copies
     - under a minute, 6.5 minutes
     -

At the top the near-critical registers are the merge's ``e10_keys`` and
``e11_keys``, whose loads lie to one side. On the placement before this run the
50 such registers with loads over 150 um sat a median 385 um from their loads'
box, which a copy does not shorten. At the tile's own margin of 0.30 ns only four
registers launch under it, none with loads over 150 um. At 0.95 ns the seven tile
copies are generator state bits, and their launch slack rose by up to 0.111 ns at
placement, while the worst path elsewhere lost 10 ps and the routed tile 51 ps.
The proof of the routed tile's equivalence then took 6.5 minutes, and a run on a
loaded machine ran out of its 10 minute budget. A first version that rebuilt a
buffered output with minimum inverters took the tile from +0.279 to +0.011 ns,
which is why such outputs are left alone.

::

   [INFO FLW-0939] 7 registers cloned from placed timing: 273 launch under 0.95 ns, 34 of them with loads spread over 150 um, 19 with the loads around the register
   [INFO FLW-0941] placed setup WNS 0.329 to 0.319 ns, TNS 0.000 to 0.000 ns

The stage report (``make stage-report-tile stage-report-top``) reads sign-off's
layout and slow-corner SPEF and fails when its worst setup slack is more than
5 ps from sign-off's. The layout tool reads no database of the sign-off
program, so it reads the DEF that sign-off wrote from that database. On the
layouts of the last sign-off runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Worst arrival (ns)
     - Share
     - Slack (ns)
   * - E4
     - 126
     - 6.899
     - 88.3%
     - +0.365
   * - E5
     - 90
     - 6.830
     - 87.4%
     - +0.425
   * - E9
     - 144 (2 tied)
     - 6.487
     - 83.0%
     - +0.725
   * - E10
     - 652 (16 tied)
     - 7.263
     - 93.0%
     - +0.053
   * - E11
     - 652
     - 7.446
     - 95.3%
     - -0.071
   * - E12
     - 652
     - 7.154
     - 91.6%
     - +0.225

::

   Worst setup slack -0.0843 ns, sign-off -0.0838 ns (setup_slack_func_slow_1p08V_125C_ns), difference -0.5 ps, within 5 ps.
   STAGE REPORT PASS

The tile's session read +0.3541 ns against sign-off's +0.3549 ns. Registers
whose input is tied (the first slot's low source bits) end no timed path and are
counted apart. No register drives over 32 sinks, the widest 32 in the tile and 27
at the top. The report also failed as it should on a missing SPEF and on a clone
log whose copies were not in the layout.

The tile layout of the last sign-off runs was placed before the clone logs
existed, so its report cannot run until the tile is placed again, and the top's
pass above took the logs of a new placement of the same netlist. The new
layouts have had no sign-off run of their own, and the tile was not placed again
at 0.30 ns with the final script.

The layouts were built with ``make final-tile final-top``, the second half hooked
after detailed placement with ``CLONE_SLACK_MARGIN=0.95 CLONE_SPREAD=150``. The
reports came from ``make stage-report-tile stage-report-top`` on sign-off's
folders and with ``STAGE_FROM=flow`` on the new layouts, and the proofs from
``make equiv-tile equiv-top`` (``EQUIV_BUDGET_S=1800`` for the tile with copies).
