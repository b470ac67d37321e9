34: Release 1.3 sign-off, power and hand-off
============================================

Whole and release sign-off runs of both levels on the 1.3 layouts of commit
8745375 (tile GDS 0997f293..., top GDS 78b5f30b..., DEF 369ad5e5...), the tile
first. Every power and area goal of release 1.3 is met.

::

   SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS pse_tile: 30 passed (--release)
   SIGNOFF PASS pse_top: 32 passed (--release)
   figures: tile power_mw=23.172 cell_area_um2=286913; top power_mw=169.53 own_power_mw=41.59 cell_area_um2=668784

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 32)
     - Release 1.3
   * - tile power, own workload (mW)
     - 25.04
     - 23.17
   * - top's own cells, all (mW)
     - 52.71, 188.12
     - 41.59, 169.53
   * - supply budget, idle cycle (mW)
     - 171.35, 62.6
     - 148.45, 10.2
   * - top setup / hold func slow, fast hold (ns)
     - +0.124 / +0.299, +0.094
     - +0.037 / +0.323, +0.096
   * - tile setup slow, hold fast (ns)
     - +0.378, +0.074
     - +0.073, +0.074
   * - mutants top, tile
     - 27/30 17/20, 29/30 19/20
     - 27/30 15/20, 29/30 18/20

Top survivors: the status start-up count (10), a clock gate's test enable stuck
at 1 (14, power alone), ``relay_east_q`` never reset (19), ``commit_q`` in the
pend gate's enable (91), ``u_sweep.last_q`` never reset (99), the held term of a
feeder's data gate (103). None changes a value that the locked testbenches see.

Project checks on these folders: flat timing slow setup +0.036, fast hold
+0.093 ns; stage report tile E4 91.7, E5 91.9, E9 87.7%, top E10 90.6, E11
94.7, E12 95.4%, no register over 32 sinks; ``make handoff`` manifests pass,
check-handoff-sdc within 0.8 ps, check-handoff-lib passes at both levels;
``make correlation`` within 1 ps (slow) and 3 ps (fast); equiv-top and
equiv-tile pass; ``make power-analysis`` wrote ``doc/power_area_tables_1.3.rst``.
A CI run on a clean clone of 8745375 passed in 35 minutes.
