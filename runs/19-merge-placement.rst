19: the merge placed by its data flow, and the upright layers at global routing
===============================================================================

Run 15's top missed slow setup at sign-off by 0.084 ns on 36 endpoints, all
from E10 to E11 in the merge. On the layout picture the merge was one fence
over the east column, 390 um wide and 2 mm tall. The worst path started at an
E10 register of tiles 2 and 3 at y = 291 um, ran north to a compare-exchange of
the distance-16 level at y = 1,500 um beside tile 0, came back south through a
buffer in the channel between tiles 1 and 2, and ended at an E11 register at
y = 945 um: four nets of 0.12 to 0.36 pF on one path, 0.83 pF of wire in all.

Cause and fix
-------------

The first three merge levels sort each tile pair, so their logic belongs beside
that pair. From E10 on, every level pairs keys of the north half (tiles 0 and 1)
with keys of the south half (tiles 2 and 3), and the last level loads the
drive-line registers, whose pins fill the middle third of the east edge. The
merge is now fenced in three parts (``flow/pse_top/regions.tcl``): the E10
logic of tiles 0 and 1 north of a middle band, that of tiles 2 and 3 south of
it, and the E10 registers, E11 and the last levels in the band over the middle
half of the core (``MERGE_BAND_BOTTOM``, ``MERGE_BAND_TOP``). The cones are
found from the E10 registers' data pins by query. At synthesis size the band
holds 172,782 um2 in 309,547 um2 (55.8%), the two ends 20,300 um2 each.

Global routing still ended over the capacity it keeps in hand. The overflow
lay on Metal2 and Metal4, the only upright signal layers, in the middle band
of the merge column and in the 59 um gap between the SRAM column and the tiles,
which carries the loader's write data and the configuration broadcast north to
south. None of it was over the raw capacity. The gap's Metal2 had been given a
region adjustment of 0.2 to keep more tracks there, but the command takes the
region's share away on top of the layer's, so it cut capacity instead. The
region cut is gone, and the upright layers give up less everywhere (Metal2
0.35 in place of 0.5, Metal4 0.10 in place of 0.15).

Layouts
-------

All from the same tile layout and synthesis, at slow 1.08 V 125 C. The flow's
figures from layout b on count the cuts at the technology LEF's resistance
(run 18), so they are not comparable with run 15's line. Sign-off figures are
``signoff run signoff/pse_top.toml --only slack,electrical,clocks,routing``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Layout
     - GRT overflow (tracks)
     - Setup at GRT (ns)
     - Flow, routed (ns)
     - Sign-off setup, hold (ns)
     - Note
   * - run 15: one merge fence, Metal2 0.5 with the gap at 0.2
     - 23,014
     - -0.673
     - +0.158
     - -0.084, +0.022
     - cuts at a tenth of their resistance
   * - a: merge in three parts, band 0.25 to 0.75
     - 10,893
     - +0.104
     - -0.364
     -
     - repair in two passes with a 0.5 ns edge limit
   * - b: as a, repair in one pass, no edge limit
     - 10,893
     - +0.104
     - +0.066
     - +0.191, +0.109
     - port skew 0.623 ns (limit 0.5)
   * - c: band 0.20 to 0.80, Metal3 cut 0.2 in the gap
     - 12,506
     - +0.190
     - +0.085
     -
     - wider band, more upright wire
   * - d: as b, region cuts in gap and merge column
     - 30,599
     - -0.479
     -
     -
     - stopped: the cuts took capacity away
   * - e: as b, Metal2 0.35 and Metal4 0.10, reset clock advance 0.35 ns
     - 4,779
     - +0.115
     - +0.062
     - +0.132, +0.098
     - all four groups pass, port skew 0.426 ns

Layout a's repair first worked setup alone on the slow corner's capacitance and
then hold alone on the fast corner's. Its setup rounds were undone because they
let hold slip, and the 0.5 ns edge limit strung chains of the smallest buffers
along the long merge nets (one E11 to drive path ran through three of them for
1.27 ns). Both were dropped (``tools/routed_repair.tcl``). The reset
synchronizer's clock advance (``RESET_SYNC_ADVANCE``) of 0.5 ns put its
register 0.62 ns ahead of the mean once routed, over sign-off's 0.5 ns port
skew; 0.35 ns leaves it at 0.43 ns.

Not done
--------

Wire sizing of the long north-south nets and driver sizing by their own
sensitivity were not written: the data-flow placement met setup with the
flow's own repair, which also moves late long nets to faster layers. Global
routing still ends 4,779 tracks over the kept capacity on 3,226 edges, none
over the raw capacity, and detailed routing clears them; the upright demand in
the merge band is about 1,300 nets across a 390 um column with two upright
layers, so only a wider column would remove it, and the outline is fixed.
