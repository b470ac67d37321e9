24: both levels signed off whole, and release 1.0
=================================================

Both levels were built from a clean build folder (``make final-tile
final-top``) and judged by whole sign-off runs, the tile first. The tile's
layout is that of commit 085ce5d, and commit 7603235 changed only the top's
global-route script, so the tile was not rebuilt for it. A second clean build
of 085ce5d in another folder gave the same GDS bytes at both levels
(``sha256`` 60e11281... for the tile, b8caed7c... for the top), which shows the
fixed write time at work.

The first whole run of the top (layout of 085ce5d) failed one check,
``antenna``: ``u_tile3/fd_entry[14]``, a feed into one tile, read a ratio of
694 on Metal3. The diodes had been kept only on nets shared by tiles (run 22),
where the layout tool's own check passes this net, so every tile input but the
clock gets its diode again (7603235). The same run read func setup +0.161 ns and
hold +0.094 ns; everything else passed.

.. list-table:: Whole runs (``signoff run signoff/LEVEL.toml --record -j 8``)
   :header-rows: 1

   * - Figure
     - Tile (085ce5d)
     - Top (7603235)
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - func setup slow / typ / fast (ns)
     - +0.378 / +1.194 / +1.408
     - +0.128 / +1.529 / +1.862
   * - func hold slow / typ / fast (ns)
     - +0.258 / +0.144 / +0.074
     - +0.299 / +0.168 / +0.094
   * - shift setup slow / typ / fast (ns)
     - +15.723 / +17.273 / +18.159
     - +3.884 / +5.576 / +6.487
   * - shift hold slow / typ / fast (ns)
     - +0.258 / +0.144 / +0.074
     - +0.331 / +0.189 / +0.099
   * - TNS, every mode and corner
     - 0
     - 0
   * - Clock skew, port skew (ns)
     - 0.167, 0.104
     - 0.426, 0.328
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.3% / 98.7%
   * - Cell area, utilization
     - 296,495 um2, 66.5%
     - 651,544 um2 own, 71.7%
   * - Power (workload), static drop
     - 25.04 mW, 0.124%
     - 188.10 mW, 0.248%
   * - Die
     - 1,044.96 x 438.48 um (458,194 um2)
     - 2,603.52 x 2,010.96 um (5,235,575 um2)

The figures went to ``runs/signoff.csv`` (commit 9dd5b33). The release runs
(``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``, -j 6
for the tile and -j 8 for the top), which compare every figure with that
record, then passed on the same layouts::

   SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, rebuilt, faults

Checks of the project's own on the same layouts:

- ``make flat-timing``: slow setup +0.127 ns, hold +0.296 ns; fast setup
  +1.828 ns, hold +0.094 ns; the tiles' boundaries at least +0.329 ns setup and
  +0.112 ns hold.
- ``make stage-report-tile stage-report-top`` on sign-off's DEF and slow SPEF:
  E4 88.2%, E5 87.4%, E9 83.8%, E10 87.3%, E11 92.9%, E12 92.3% of the period;
  no register over 32 sinks (widest 32 in the tile, 27 at the top); six
  registers cloned by sink count, none from placed timing.
- ``make check-handoff-sdc``: every mode and corner of both levels within
  0.7 ps of sign-off.
- ``make correlation``: fast hold within 3 ps on the 20 worst endpoints; slow
  setup 60 to 106 ps pessimistic in the flow (mean 71 ps), against 16 to 33 ps
  on run 15's layout. No extraction engine version of the layout tool read
  closer on this layout (the others 106 to 122 ps), and the cause was not found.
  The 30 ps aim is missed, on the safe side.

Global routing of the top ended 2,172 tracks over the capacity it keeps in
hand on 1,507 edges, none over the raw capacity; detailed routing ended with no
violation.

After the release, commit 2fc892c let the reset tree share the cloning step's
grouping by place and gave the tile's cloning step the technology LEF's cut
resistance. A clean build of that commit in another folder gave both GDS files
byte for byte as signed off here (tile 60e11281..., top 7522039a...); the tile's
placed slack at cloning now reads +0.323 ns for +0.329 ns, and nothing is
copied at either level.
