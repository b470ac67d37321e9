27: Release 1.1 by ECO on the routed top
=======================================

Release 1.1 (DROPPED_TRIGGERS saturates, run 25) is made on the routed top of
release 1.0 rather than by a new layout. ``make eco-top`` rebuilds the 1.0 top
from the frozen sources, checks that its GDS is the released one, and then
works on that database alone. The tile is not rebuilt: its GDS is 1.0's byte for
byte (sha256 60e11281...), and its whole sign-off run was repeated on it so
that the top's levels check reads a current report.

Start and patch
---------------

::

   7522039add41e3e2f67cdf86b7c9b0c47c69304a97fd5b925ac7167c7ed8f24d build/pse_top/final.gds

The patched RTL was synthesized as the 1.0 netlist was (``flow/eco/eco.mk``).
Synthesis is not local: the whole new netlist has 48 cells fewer than 1.0's,
so it cannot replace the routed one. ``flow/eco/cones.py`` takes the fan-in
cones of the changed registers (``u_sweep.dropped_q*``, 16 flops) back to
registers, macros and ports, 44 cells with 20 inputs (the 1.0 netlist's cone
had 38). ``flow/eco/eco.tcl`` then:

- copies the cone into the routed database under new names, taking each input
  from the copy in its register's buffer tree that runs closest to the
  counter. The first trial wired the register pins themselves, and a cone input
  from ``u_config.cfg_ready`` pulled the logic 800 um west (slow setup -2.885 ns);
- moves the counter's D pins to the new cone and sweeps what then drives
  nothing: the 32 gates of the old cone;
- removes fill, places the spare groups (below), places each new cell at the
  middle of what it connects to and legalizes with every 1.0 cell LOCKED;
- repairs with every 1.0 cell and every net that touches no new cell held
  dont_touch and locked, so only new cells are sized or buffered. A check after
  each step stops the ECO if any 1.0 cell moved or changed master: it caught
  the resizer's legalization moving a 1.0 tie cell by 0.96 um, which the locks
  now prevent;
- destroys the wires of the nets whose pins changed, routes them in an
  incremental global route and a detailed route, repairs antennas, and repeats
  one round of repair and routing on extracted wires while the slow setup is
  under 0.05 ns;
- puts the fill back and writes the database, from which the flow's own final
  report and GDS merge run as before.

The whole stage takes about 40 s at 4 threads.

::

   [INFO FLW-1010] eco routed slow: setup WNS -0.042 TNS -0.042, hold WNS 0.299 TNS 0.000 ns
   [INFO FLW-1010] eco round 1 slow: setup WNS 0.056 TNS 0.000, hold WNS 0.299 TNS 0.000 ns
   [INFO FLW-1010] eco filled fast: setup WNS 1.836 TNS 0.000, hold WNS 0.095 TNS 0.000 ns

Spare cells
-----------

``flow/eco/spare_cells.tcl`` finds the standard-cell regions from the macros,
their halos and the rows, and puts a group on a 150 um grid in each. A group is
two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a mux, a buffer, an XOR
and a scan flop with reset, all inputs on a tie-low cell. The set is sized from
the change (44 cells) and the usual 1 to 5% of cell area: 116 groups, 1,522
cells, 24,095 um2 (3.7%). The SRAM read channels have no free site over up to
360 um of their length once the 1.0 cells are in, so 150 um could not be kept
there, and the stated figure is 230 um: every point of every region lies within
it of a group (worst 226.7 um, in a read channel). The integration notes give
the table by region, and ``doc/pse_top_spare_cells.tsv`` every cell.

.. image:: ../doc/images/pse_top_spare_cells.png

Frozen check
------------

``signoff/pse_top.toml`` has a ``[frozen]`` section against the 1.0 routed DEF
keeping ports, pins, pin order, outline, placement and clock tree. The 32
removed gates are listed under ``except``, and so are the spare flops, which
the clock-tree item counts as added sinks although their clock pins are tied.

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 32 changes
           note: clock_tree: frozen.except allows 116 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (new cone after repair / spare cells)
     - 43 / 1,522
   * - cells removed
     - 32
   * - cells resized, cells moved (1.0 cells)
     - 0, 0
   * - nets whose wires the ECO destroyed and rerouted
     - 199 of 39,047 (99.49% left as they were)
   * - router violations, antenna faults after the ECO
     - 0, 0

Sign-off's own count of rerouted nets is higher than the ECO's, because the
detailed router also shifts wires of neighbouring nets where it threads the
new ones (figures in the sign-off section below).

Sign-off
--------

Whole runs at commit 236fe47's layouts, the tile first (``-j 4``) and the top
(``-j 8``, with ``--record``), then the release runs with their own ``--out``:

::

   SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pse_top: 32 passed; not applicable: rebuilt, record
   release: SIGNOFF PASS pse_tile: 29 passed; SIGNOFF PASS pse_top: 33 passed; not applicable: rebuilt
   frozen figures: cells_added 1565, cells_removed 32, cells_resized 0, cells_moved 0, nets_rerouted 926

.. list-table::
   :header-rows: 1

   * - Top, by mode and corner
     - Release 1.1
     - Release 1.0 (run 24)
   * - func setup slow / typ / fast (ns)
     - +0.124 / +1.542 / +1.861
     - +0.128 / +1.529 / +1.862
   * - func hold slow / typ / fast (ns)
     - +0.299 / +0.168 / +0.094
     - +0.299 / +0.168 / +0.094
   * - shift setup slow / typ / fast (ns)
     - +3.884 / +5.576 / +6.487
     - +3.884 / +5.576 / +6.487
   * - shift hold slow / typ / fast (ns)
     - +0.331 / +0.189 / +0.099
     - +0.331 / +0.189 / +0.099
   * - TNS, every mode and corner
     - 0
     - 0
   * - power on the workload, drop (VSS)
     - 188.12 mW, 0.248%
     - 188.10 mW, 0.248%
   * - flat slow setup, fast hold (ns)
     - +0.123, +0.094
     - +0.127, +0.094
   * - cell area (um2)
     - 675,730
     - 651,544

The tile's figures are release 1.0's to the last digit (its layout is 1.0's).
The worst slow setup path is the merge's E10 to E11, as in 1.0, 4 ps less
after the ECO's rerouting near it. Stage report: E10 87.3%, E11 93.0%, E12
92.3%. ``make handoff`` wrote both levels' views from these runs, and
``make check-handoff-sdc`` and ``make check-handoff-lib`` passed (within 0.7 ps,
and -1.7 to +16.8 ps on every boundary arc).

The scan shift check counted the spare flops as scan flops on no chain and
failed; the chain tracer now takes the spare flops' name pattern and counts
them apart, and fails as before without it.

What was not done
-----------------

- Spare flops are on no scan chain, and their clock pins are tied low; using
  one needs the wiring the integration notes list.
- The 230 um figure is set by the read channels of the 1.0 layout; the other
  regions keep 139 to 174 um.
- ``make correlation`` was not run on the ECO layout.
