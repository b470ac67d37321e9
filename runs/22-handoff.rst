22: hand-off views of both levels, stand-alone constraints and reproducible GDS
================================================================================

``make handoff`` now writes one folder for each level, ``build/handoff/pse_tile``
and ``build/handoff/pse_top``, and fails unless every file below is there and
the level's sign-off run has read the same DEF and GDS, byte for byte. Each
folder has a ``MANIFEST.tsv`` with every file's size, SHA-256, contents and the
step that made it, and holds nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and source
   * - ``LEVEL.gds``
     - the layout, its write times fixed (see below)
   * - ``LEVEL.lef``
     - the abstract, with each pin's antenna areas
   * - ``LEVEL_{slow,typ,fast}.lib``
     - one timing model a corner, each from a session with that corner alone
   * - ``LEVEL.v``, ``LEVEL.physical.v``
     - the netlist without and with fill, taps and antenna diodes
   * - ``LEVEL_{slow,typ,fast}.spef``
     - sign-off's own extraction at each corner, as sign-off timed it
   * - ``LEVEL.{func,shift}.{slow,typ,fast}.sdc``
     - the constraints of each mode at each corner, sourcing nothing
   * - ``LEVEL.stage.rpt``
     - the stage report of ``make stage-report-tile`` or ``-top``, copied as it stands

The tile's LEF and Liberty views are copies of ``build/pse_tile/views``, the
ones the top was built and signed off with. The top's are written into
``build/pse_top/views`` from its routed database.

Constraints
-----------

The project's SDCs count port delays from the mean clock arrival at the
registers, which they take from sign-off's SDC procedures. The hand-off SDCs are
written by ``write_sdc`` in a session that reads the routed database, sign-off's
extraction of the corner and the project's SDC of the mode, with the tree
built and the clocks propagated. There each port delay is given against the
clock pin of the register nearest the mean arrival at that corner (650 such
delays in the tile, 1,688 at the top), and no file is sourced. That register
differs from corner to corner, so the hand-off has one SDC for each mode and
corner. Plain numbers, each delay moved by that register's arrival (0.7381 ns
in the tile at typ), were tried and rejected: they gave sign-off's setup, but
the hold check from ``fd_first`` came out at +0.1753 ns against sign-off's
+0.1050 ns, since a number takes neither the derate nor the common path of the
clock pin.

``make check-handoff-sdc`` times each level's physical netlist with the
hand-off SPEF and SDC, in a fresh session for every mode and corner, and fails
unless worst setup and hold come within 5 ps of ``build/signoff/LEVEL/report.json``.
It also fails on an SDC that sources a file, on a report without the figure,
and on a loaded net without extracted wires. Tile outputs that the top leaves
open (``ev_group*``, ``ev_first``, ``ev_last`` and ``ev_group_valid`` of tiles 1
to 3) have no wire and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 22 22 22

   * - Level
     - Mode
     - Corner
     - Setup (ns), hand-off / sign-off
     - Hold (ns), hand-off / sign-off
     - Largest difference (ps)
   * - pse_tile
     - func
     - slow
     - +0.3549 / +0.3549
     - +0.1775 / +0.1774
     - 0.1
   * - pse_tile
     - func
     - typ
     - +1.1483 / +1.1483
     - +0.1050 / +0.1050
     - 0.0
   * - pse_tile
     - func
     - fast
     - +1.3805 / +1.3805
     - +0.0513 / +0.0513
     - 0.0
   * - pse_tile
     - shift
     - slow
     - +15.7719 / +15.7720
     - +0.1775 / +0.1774
     - 0.1
   * - pse_tile
     - shift
     - typ
     - +17.2852 / +17.2852
     - +0.1050 / +0.1050
     - 0.0
   * - pse_tile
     - shift
     - fast
     - +18.1705 / +18.1705
     - +0.0513 / +0.0513
     - 0.0
   * - pse_top
     - func
     - slow
     - -0.0838 / -0.0838
     - +0.1449 / +0.1449
     - 0.0
   * - pse_top
     - func
     - typ
     - +1.3125 / +1.3130
     - +0.0557 / +0.0557
     - 0.5
   * - pse_top
     - func
     - fast
     - +1.7391 / +1.7395
     - +0.0217 / +0.0217
     - 0.4
   * - pse_top
     - shift
     - slow
     - +4.9382 / +4.9382
     - +0.1872 / +0.1872
     - 0.0
   * - pse_top
     - shift
     - typ
     - +6.1082 / +6.1082
     - +0.1041 / +0.1041
     - 0.0
   * - pse_top
     - shift
     - fast
     - +6.7641 / +6.7641
     - +0.0622 / +0.0622
     - 0.0

The check first ran in the layout tool, which agreed at the slow corner but
read the tile's func setup at typ and fast 46 ps and 31 ps below sign-off, on
the output path to ``ev_group[3]``. The SDC lines were the same as sign-off's.
The layout tool takes the register clock pin of an output delay with the early
derate (0.6677 ns against 0.7381 ns) and credits 25 ps of common path, where
OpenROAD's timer, which sign-off uses, does neither::

   layout tool  handoff sdc pse_tile func typ_1p20V_25C setup: +1.1027 ns, sign-off +1.1483 ns, difference -0.0456 ns
   OpenROAD     handoff sdc pse_tile func typ_1p20V_25C setup: +1.1483 ns, sign-off +1.1483 ns, difference +0.0000 ns

The check therefore runs in OpenROAD. The flow times its port paths in the
layout tool too, and those were not compared with sign-off here.

The check was seen to fail twice on purpose. With one output delay moved from
5.80 to 5.85 ns (``ev_group[3]``, tile, func, typ) it read -0.0500 ns against
sign-off and stopped with ``FLW-1107``. Given the project's own
``constraints/pse_tile.func.sdc`` it stopped with ``FLW-1106``, since that file
sources another. The manifest step failed on a folder without the stage
report, and on a GDS that the sign-off run had not read.

Reproducible GDS
----------------

The GDS writer stamps the library and each cell (BGNLIB and BGNSTR) with the
time of writing. ``flow/common/gds_time.py`` copies the flow's GDS to
``final.gds`` with every such time set to 2000-01-01 00:00:00 and changes
nothing else. The flow's GDS step was run twice on one layout of each level:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - GDS as written, first and second (SHA-256)
     - ``final.gds``, first and second (SHA-256)
   * - pse_tile
     - ``5231dd41...``, ``a799c3b2...``, 138 bytes apart
     - ``b797501c...``, ``b797501c...``
   * - pse_top
     - ``59b6edfa...``, ``3efd8e3a...``, 458 bytes apart
     - ``bf7fb1e7...``, ``bf7fb1e7...``

The tile's GDS of commit 3d460ad, written at 04:01, also gives ``b797501c...``
once its times are fixed. The top's ``final.gds`` includes the tile's fixed
copy.

The layout stamps now count only what feeds a stage: each level's settings and
own scripts, the common scripts that these name and those that they source in
turn, the top's routed repair script and the top's layout settings by value,
with the build folder's path left out. The abstract, DEF, netlist, report,
hand-off and picture writers and the rest of ``tools/tools.mk`` no longer
count. Appending a line to ``flow/common/write_def.tcl`` left both stamps as
they were, and a changed ``TOP_LAYOUT_SETTINGS`` changed the top's stamp and
not the tile's.

Antenna areas in the abstracts
------------------------------

The layout tool's abstract writer already gives every pin its antenna areas:
gate area on inputs, diffusion area on outputs and on inputs with a diode
inside, the partial metal and cut areas by layer and the cumulative ratios
reached inside. ``flow/common/lef_antenna.py`` now checks them against the
cells' LEF whenever an abstract is written. For all 326 signal pins of the
tile and all 846 of the top the gate and diffusion areas equal the sums over
the cells that the pin's net meets inside. A pin without them would get the
sums, with the whole net's metal on each layer as its partial area. The LEF
files came out unchanged.

So the 660 diodes that the top places beside the tile inputs before global
routing were not needed for want of antenna data. In a copy of the repository
the top was routed again from the clock tree of commit 3d460ad, first without
those diodes, then with diodes only at tile inputs whose net reaches more than
one tile:

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 16 32

   * - Diodes before global routing
     - Diodes in all
     - Flow's slow setup after routed repair (ns)
     - Sign-off's slow setup, fast hold (ns)
     - Sign-off's antenna check
   * - 660, every tile input (commit 3d460ad)
     - 746
     - +0.158
     - -0.084, +0.022
     - pass
   * - none
     - 89
     - +0.177
     - not run
     - fail, ``u_tile2/seed_data[25]`` on Metal4 at a ratio of 203.46 against 200
   * - 298, tile inputs on nets shared by tiles
     - 388
     - +0.222
     - +0.175, +0.018
     - pass

Without the diodes the one net of run 15 failed again, at the same ratio. The
layout tool reads that pin at 199.26 on Metal4 and passes it: the tile gives
the pin's gate area from Metal4 up, and the tool leaves the 40.38 that the top's
Metal3 adds below it out of the cumulative ratio, where sign-off counts it.
With diodes only where a net reaches two or more tiles after repair (226 on
``seed_data``, 53 on ``cfg_dead_time``, 7 on ``seed_sel`` and 2 on ``scan_en``,
with 10 on nets that later buffering moved off the tile pins) the check passes.
Sign-off's slack check on that layout (``--only slack``, 172 s) met setup at
every corner, +0.175 ns at the slow one, where the layout with 660 diodes
missed by 0.084 ns on the merge wires that the diodes had pushed aside. Its only
failure was the pending row for that miss, which now passes. The other sign-off
checks were not run on it.

That choice did not hold on the closed layout: run 24's whole sign-off found a
feed into one tile, ``u_tile3/fd_entry[14]``, at a ratio of 694 on Metal3, so
every tile input but the clock has its diode again (commit 7603235), and that
layout passed the antenna check. The hand-off of run 24 was written from the
rebuilt layouts, after both sign-off runs.

Not run
-------

The hand-off was written in a scratch build from the layouts of commit
3d460ad, with the GDS as sign-off read it, so its GDS carries the old write
times. A rebuild writes the fixed times, and both sign-off runs must then read
the new GDS before ``make handoff`` passes. The stage report was copied from
the build's ``checks/stage_report`` without asking whether it is of the same
layout (the tile's is older than its routed database). The Liberty views rest
on the flow's nominal extraction at every corner, not on sign-off's. The
partial metal areas that the script would add are not compared with the
writer's, whose figures count only part of each net.
