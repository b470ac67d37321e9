14: the top routed to GDS
=========================

Run 11 stopped the top's first detailed route at 412 violations, 355 of them
Metal1 rails running into the tile and SRAM outlines. The row cutter leaves
whole every row that holds a placed cell, and the SRAM read registers and the
east port registers are placed at their pins before rows are cut, so 219 of
1,093 rows ran across the die. The floorplan now lifts those registers while
the rows are cut and puts them back after (all 1,165 land on a row).

Each later layout was judged at global route, and the congestion report was
drawn as a map over the floorplan. All runs are ``make grt-top`` (4 threads,
1.5 to 2.5 minutes from the floorplan) unless noted.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow (tracks)
     - Slow setup at global route (ns)
     - Outcome
   * - a
     - rows cut with the registers lifted
     - 23,942 (Metal2 17,941, Metal4 5,314)
     - +0.142
     - hot spots in the APB box (62% full), the merge column around the drive
       pins, and the gap between the SRAM column and the tiles
   * - b
     - placement density 0.45, APB box at 40%, tile west pins at mid-height
     - 28,720
     - -1.135
     - APB box clear, merge column worse; the merge reset buffer chain grew
       to a 1.1 ns recovery miss
   * - c
     - density back to 0.62, top Metal2 adjustment 0.65 to 0.5, 0.2 in the gap
     - 15,106
     - -0.197
     - detailed route stopped at once: no access point for seven pins of
       ``u_sram_b1_k3``, boxed in by a grid via stack on the first row in
       front of its pin edge
   * - d
     - rows end at the SRAM halos
     - 23,801
     - -0.548
     - detailed route 0 signal violations in 12 minutes; 4 Metal1 rail
       spacing markers where rails lie 0.2 um from a tile's top or bottom
   * - e
     - rows end 1 um short of the tiles' top and bottom edges
     - as d
     - -0.432
     - 0 violations; extracted setup -0.42 ns at ``u_merge.drv_slot_src[23]``;
       GDS merge stopped, no tile GDS given

The remaining overflow is against the adjusted capacity only. The merge column
carries most of it (21,192 of the 28,720 in layout b were upright), because the
tiles' event buses run north to south to the drive pins at mid-height. The
router cleared it in every layout from c on, so the adjustments were left
there.

Layout e's worst paths are the merge's compare chains (about 45 gates from
``e11_keys`` to the drive registers) built mostly of the smallest cells; repair
at global route had given up at -0.43 ns. The layout tool's repair on extracted
wires, which reroutes the cells it changes, took it to +0.088 ns in two rounds
and 10 s in a scratch session, and is now the top's post-route hook. Layout f
is layout e with that hook and the tile's GDS (``make final-top``, 6.1
minutes, commit 5c42ee2). The repair read -0.418 ns (TNS -7.249 ns) once
routed, -0.167 ns after its first round and +0.107 ns after its second (the
tool's own lines are in ``tools/logs/run14-routed-repair.txt``)::

   [INFO FLW-0990] routed repair slow: setup WNS 0.107 TNS 0.000, hold WNS 0.195 TNS 0.000 ns
   [INFO FLW-0990] routed repair fast: setup WNS 1.616 TNS 0.000, hold WNS 0.056 TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Layout f
   * - router violations
     - 412 (on an older placement)
     - 0
   * - wire, vias
     -
     - 5,202,936 um, 384,781
   * - final slow setup, TNS (ns)
     -
     - +0.11, 0
   * - flow's static drop, VDD and VSS
     -
     - 0.28%, 0.56%
   * - merge stages E10, E11, E12 (share of period, routed)
     - 83.2%, 84.6%, 85.0% (placed)
     - 91.0%, 93.1%, 92.6%

The merge stages are inside the 70% to 100% window but with 0.12 to 0.19 ns of
slack, so they are the first paths to watch. Not checked here: the stricter
antenna deck on the top's GDS.
