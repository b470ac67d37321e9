36: Release 1.4 sign-off at 140 and 128 MHz, power and hand-off
================================================================

Whole and release sign-off runs of both levels at both speed grades, on the 1.4
layouts of commit 6cfd369 (tile GDS 1628b5e4..., DEF 89f22a10...; top GDS
2eead1be..., DEF 9fdf7db3...), the tile first in each grade. The 140 MHz runs
use ``signoff/pse_tile_140.toml`` and ``pse_top_140.toml``, the 128 MHz runs
``pse_tile.toml`` and ``pse_top.toml``, on the same GDS, DEF and netlists.
Every power and area goal of both grades is met.

::

   SIGNOFF PASS pse_tile_140: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS pse_top_140: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS pse_tile_140: 30 passed; not applicable: frozen, macros, rebuilt, levels (--release)
   SIGNOFF PASS pse_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels (--release)
   SIGNOFF PASS pse_top_140: 32 passed; not applicable: frozen, rebuilt (--release)
   SIGNOFF PASS pse_top: 32 passed; not applicable: frozen, rebuilt (--release)
   figures: top 140 MHz power_mw=187.63 own_power_mw=46.104 setup_slack_ns=0.042669 hold_slack_ns=0.10531
   figures: top 128 MHz power_mw=171.77 own_power_mw=42.285 setup_slack_ns=0.71237 hold_slack_ns=0.10531
   figures: tile 140 MHz power_mw=25.768 setup_slack_ns=0.035692; 128 MHz power_mw=23.559 setup_slack_ns=0.44691

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 34)
     - 1.4 at 128 MHz
     - 1.4 at 140 MHz
   * - tile setup slow, hold fast (ns)
     - +0.073, +0.074
     - +0.447, +0.116
     - +0.036, +0.116
   * - top setup / hold func slow, fast hold (ns)
     - +0.037 / +0.323, +0.096
     - +0.712 / +0.328, +0.105
     - +0.043 / +0.328, +0.105
   * - tile power, goal (mW)
     - 23.17, 24.3
     - 23.56, 24.3
     - 25.77, 26.6
   * - top own cells, all; goals (mW)
     - 41.59, 169.53; 44.0, 176.5
     - 42.28, 171.77; 44.0, 176.5
     - 46.10, 187.63; 48.1, 193.0
   * - supply budget, idle cycle (mW)
     - 148.45, 10.15
     - 150.26, 10.96
     - 163.90, 11.94
   * - cell area tile, top (um2)
     - 286,913, 668,784
     - 299,559, 681,287
     - the same
   * - top ``clk`` skew, port skew at slow (ns)
     - 0.775, 0.485
     - 0.589, 0.366
     - the same
   * - static drop tile, top
     - 0.126%, 0.244%
     - 0.126%, 0.259%
     - 0.137%, 0.282%
   * - mutants top, tile
     - 27/30 15/20, 29/30 18/20
     - 27/30 15/20, 29/30 18/20
     - the same

Project checks
--------------

Each ran with the scripts of commit c0f04ab (the power analysis with those of
2834b2f, and again with 629aff6's, which gave the same figures with tied rows
ordered by name) on these folders, once a grade (``GRADE=140`` and ``GRADE=128``):

* ``make stage-report-tile``, ``stage-report-top``: STAGE REPORT PASS at both
  grades, worst setup within 0.1 ps of sign-off's. At 140 MHz tile E4 91.7, E5
  90.1, E9 87.4%; top E9 83.4, E10 86.4, E11 93.4, E12 93.4%; at 128 MHz the same
  arrivals give 76.2 to 85.4%. No register drives more than 32 sinks.
* ``make flat-timing``: 140 MHz slow setup +0.032, fast hold +0.105 ns; 128 MHz
  +0.667 and +0.105 ns.
* ``make correlation GRADE=140``: largest difference 1 ps at slow and 0 ps at
  fast over sign-off's 20 worst endpoints (limit 30 ps).
* ``make handoff``, ``check-handoff-sdc``, ``check-handoff-lib``: manifests pass
  (17 files a level, verdict PASS); the hand-off constraints give sign-off's
  slack within 1.5 ps at every mode and corner; the Liberty of both levels
  passes at slow and fast (top max pessimism -1.46 to +13.22 ps at 140 MHz).
  The same figures hold at 128 MHz (``build/handoff``).
* ``make clock-tree-report`` on the routed databases with sign-off's extraction
  (specification, Release 1.4, Clock trees): top ``clk`` skew 0.589 ns, tile
  0.174 ns; SRAM clocks 1.17 to 1.43 ns ahead of their read registers; read setup
  slack at least 0.853 ns at 140 MHz.
* ``make power-analysis POWER_RUN_NAME="run 36"`` wrote
  ``doc/power_area_tables_1.4.rst`` (both grades against 1.3's tables).

At the declaration, on a clean clone of commit c0f04ab, ``make
check-released-layouts`` rebuilt releases 1.0 to 1.3 from an empty build folder
to their hashes in 25 minutes, and ``make check-lef-pins LEF_PIN_RELEASES="1.2
1.3"`` found the top's 848 pins and 899 shapes as in both releases. The same
clone rebuilt the 1.4 top (GDS 2eead1be...), as did a CI run on a clean clone
of commit 93d7b4c, and ``make check-id-ties`` passed there (16 tie cells, one pin
each).

::

   release 1.0 tile: build/pse_tile/final.gds 60e11281... as released
   release 1.2 top: build/metal/pse_top/final.def a4b80280... as released
   release 1.3 top: build/1.3/pse_top/final.gds 78b5f30b... as released
   release 1.4 top: build/1.4/pse_top/final.gds 2eead1be... as released
   LEF PINS PASS pse_top: size 2603.52 x 2010.96, 848 pins and 899 shapes as released

The CI run on a clean clone of 93d7b4c rebuilt both levels to their hashes and
passed every step up to ``equiv-tile``, which ended INCONCLUSIVE after its 600 s
budget on 4 threads, with three other runs on the machine. The same job on 8
threads proved the tile EQUIVALENT in about 400 s, so the equivalence now runs
on 8 threads with 1,800 s (commit f843547). On that clone at commit 2cae29d the
remaining CI steps passed in 11 minutes: ``equiv-tile`` and ``equiv-top``
EQUIVALENT, SCAN SHIFT PASS (tile 4 chains, top 20 chains), STAGE REPORT PASS
on the flow's layouts, and ``check-record-1.3``. A whole CI run at 2cae29d was
not repeated. The checker's verdicts of both attempts are kept among the tools'
log excerpts (``tools/logs``).

Two of these checks failed at first and were fixed before the figures above.
Flat timing read the top's SDC on the flat netlist, which chose its port
reference among the tiles' registers and read -0.199 ns on ``drv_slot_time``
(review row R14-12). The tile's stage report at 128 MHz differed from sign-off
by 47 ps on an ``ev_*`` output path in the layout tool's timer (review row
R14-13).

::

   flat slow setup WNS 0.032 TNS 0.000, hold WNS 0.328 TNS 0.000 ns     (140 MHz)
   flat fast setup WNS 1.204 TNS 0.000, hold WNS 0.105 TNS 0.000 ns
   E11  688  688  0  6.674  93.4%  85.4%  0.061  yes  u_merge.g_split[7].g_exchange.upper_greater_q
   E12  652  652  0  6.672  93.4%  85.4%  0.043  yes  u_merge.g_drive[8].time_q[7]
   HANDOFF LIB PASS: pse_top max, 1682 arcs, pessimism -1.46 to +13.22 ps

Mutant survivors
----------------

Top: the status start-up count (10), a clock gate's test enable stuck at 1
(14, power alone), ``relay_east_q`` never reset (19), ``commit_q`` in the pend
gate's enable (91), ``u_sweep.last_q`` never reset (99), the held term of a
feeder's data gate (103), ``ambient_on_e5`` never reset (104), and the first
merge level's empty-flag compare at slot 5 with its upper input stuck at 1
(108). Survivor 108 changes only the empty flags that open the slot gates; by
reasoning it needs tile 0 to deliver six events in one group, which the
workload may not do, and this was not confirmed by a run. Tile: the signal
valid flag at E4 never reset (27), a generator's gate enable stuck at 1 (90,
power alone), and the first-word term of the sweep apply (94). The testbenches
are locked, so none of these gets a better test in this release.

Not checked here
----------------

* The clock tree report reads the flow's routed database with sign-off's
  extraction; run in OpenROAD on sign-off's own database it stops on a property
  that only the layout tool knows. The flow's layout is the one signed (same
  DEF), and its skew equals sign-off's clock_skew figure (0.589 ns).
* Release 1.3's README gave 594 timing repair buffers over 1 ns of slack in
  the tile, and 1.3's power tables give 557; the tables' figure is compared,
  and the 594 was not traced.
* The power tables count 3,352 feeder and merge registers against 2,960 in
  1.3, 16 more in both than the specification's 3,336 and 2,944; the
  difference in counting was not traced.
* Glitch power, the typical corner's correlation and shift-mode correlation
  are not checked, as in 1.3.
