32: Whole sign-off at the head, power and area of release 1.2
==============================================================

Both levels were signed whole at commit ada5290, the tile first, so that the
testbenches of run 30 are signed on the release 1.2 layouts. The layouts were
rebuilt from committed files byte for byte (tile GDS sha256 60e11281..., top
GDS 79d4da13... and DEF a4b80280..., those of f56cdb8). Every figure of the
layouts equals run 29's, and the function group passed with the changed
testbenches: top 16 of 16 runs, 24 of 24 gate-level, mutants 27 of 30 and
control 17 of 20, faults 3 of 3; tile 11 of 11 runs, mutants 29 of 30 and 19
of 20, fault 1 of 1. The top's typical-corner setup reads +1.531 ns here and in
a whole run of the same GDS earlier that day; run 29's table gives +1.542 ns,
release 1.1's figure, and its report is no longer at hand to tell which was
read.

::

   SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS pse_top: 32 passed; not applicable: rebuilt, record
   PASS  frozen       15 of 15 items passed, 188 s
   PASS  faults       3 of 3 items passed, 97 s

Power and area
--------------

The whole sign-off runs of both levels on the release 1.2 layouts give the top
188.12 mW and the tile 25.04 mW on their workloads, and say no more than the
split by kind and by group. ``make power-analysis`` takes these runs apart
without changing a layout. It reads each level's sign-off folder
(``TILE_SIGNOFF_OUT``, ``TOP_SIGNOFF_OUT``) and writes every table to
``build/analysis/``, and a copy of them to ``doc/power_area_tables.rst``. The
specification's section "Power and area of release 1.2" holds the main tables
and the levers. Every figure below is from run 32.

Method
~~~~~~

Units come from sign-off's own instance table (``power/instances.tsv``) and the
signed DEF. Registers and macros are named by their hierarchical names
(``scripts/power/units.py``). Synthesis flattens the logic, so a cell without
such a name belongs to the registers that its logic feeds. Where that cone
ends only at ports or macro pins, it belongs to the registers that feed it, and
where several units meet its power is shared equally among them. Shared cells
are 2.0% of the tile's cells and 1.7% of its power, and 1.5% of the top's cells
and 0.5% of its power. Cells that reach reset pins
form the reset tree, and cells that reach scan pins the scan logic. Sign-off's
groups (clock, sequential, combinational, macro) are read from its own
``power/clocks.log``, and every sum is checked against ``report.json``. They
agree to 0.0001 mW.

Sign-off counts each tile at the top with its own run's 25.04 mW, which comes
from the tile's testbench (``+case=workload``, 1,571 cycles of dense maps with
the tile busy 97% of the time). The top's workload keeps the tiles busy 71% of
the time. So the phases were measured afresh: an RTL run of the top's workload
with two probes (``scripts/power/phase_probe.sv``, ``count_probe.sv``) marks
the phases at the ports and counts gate enables, SRAM accesses and slot
toggles. The simulator then runs the workload on sign-off's top netlist with
the tile's netlist in each tile, once for each of the 18 windows, and writes
the activity of that window (``tools/sim.mk``). The windows of a phase are
added up, the four tiles averaged, and OpenROAD's timer gives the power of
each phase on sign-off's layouts and typical parasitics
(``scripts/power/window_power.tcl``).

The whole run's activity gives the top without its tiles 88.040 mW, against
sign-off's 87.961 mW (+0.078 mW). The first trial gave 4.7 mW less, because
the timer drops the activity set on pins behind a macro's clocked outputs.
The session now reads the SRAM and tile Liberty with those arcs made
combinational, as sign-off's power check reads them.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (tiles at their own run)
     - Top's workload (tiles measured in it)
   * - Top, whole run (mW)
     - 188.12
     - 171.35
   * - Each tile (mW)
     - 25.04
     - 20.83
   * - Top without tiles and SRAMs (mW)
     - 52.71
     - 52.79
   * - Eight SRAMs (mW)
     - 35.25
     - 35.25
   * - Sweeps with loading, 59.5% of the time (mW)
     -
     - 213.07
   * - Idle, no sweep, load or access (mW)
     -
     - 62.60

Release 1.0's README gave "SRAMs 135.4 mW". That figure is sign-off's macro
group, 135.41 mW in run 32: four tiles at 25.04 mW (100.16 mW) and the eight
SRAMs at 35.25 mW. The tile instances' own Liberty draws nothing.

The workload's sweeps run back to back every 512 cycles, so there are no gaps
between laser cycles. The 28.6% of the run without a sweep is the load of the
first map, the configuration and the ends. In those cycles the design still
draws 62.6 to 81.7 mW, of which 23.2 mW is the clock tree and 38.7 to 41.7 mW
registers that take every edge with unchanged data. The SRAMs draw 0.41 mW
without an access, and their accesses are the minimum: 2,048 reads a sweep and
one write a loaded word.

::

   POWER pins annotated 133274 missing 0
   POWER pins annotated 77479 missing 0
   SLACK worst 0.123703
   SLACK worst 0.377784
   * the whole run's activity gives the top 88.040 mW without its tiles, sign-off's 87.961 mW (+0.078 mW)

The slack sessions time sign-off's netlist, slow parasitics and effective SDC,
and reproduce its worst setup slack at both levels. The levers, with the
figure that each rests on, are in the specification.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each script stops on a missing or unreadable input. Seen once each: a run log
without its ``PHASE end`` line, a window's missing activity file, an instance
table cut short (86,229 instances of the layout without a row), a field that
is not a number, and a netlist run that ended before its window (the run cut
at the window's end exits 1, so the status file is checked instead).

Not done or estimated
~~~~~~~~~~~~~~~~~~~~~

- The power sessions run in OpenROAD's timer, not the layout tool: the
  layout tool refuses sign-off's database (a newer schema), and from its DEF
  it gave 7 to 35% less power per window than the timer that matches
  sign-off's totals, for the same activity (idle tile 5.64 against 8.02 mW,
  sweeps at the top 86.96 against 93.62 mW). That trial failed and is not
  used.
- Glitches are not counted: the activity comes from zero-delay netlist runs,
  as sign-off's does.
- The phases' energies add up to 11,657.6 nJ against 11,557.4 nJ for the
  whole run (0.9%), because the timer weighs state-dependent internal power by
  each phase's own signal probabilities.
- The four tiles are measured with their mean activity. Their toggle counts
  differ by under 0.11% (``build/analysis/activity/tile_toggles.tsv``).
- The merge is split by register stage (three compare-exchange levels a
  stage), since the flattened netlist keeps no name for a single level. The
  scan multiplexer lies inside each scan flop, so only its area is given.
- The netlist runs start every register and SRAM model at 0, because the
  layout's scan chains carry the SRAMs' unwritten read data to ``scan_out``
  and the bench stops on an unknown output. Sign-off starts from random
  values in two states.
- Every lever is an estimate from these tables, and none was tried. The
  slot-holding saving takes each stage's whole power, so it is an upper bound.
  The clock-gating saving counts the registers and tree in the phases without
  a sweep and grows with the gaps between laser cycles.
- ``POWER_RUN_NAME`` sets the run named in the generated tables.
