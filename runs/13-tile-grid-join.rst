13: the tile's grid joined by Metal4 straps, west pins at the read channel
==========================================================================

Run 07 left each of the tile's supplies in one piece for every Metal5 rail
strap, and run 08 found that Metal4 straps inside the grid builder's own grid
cost the rails their via stacks. The joining straps are now written after the
grid builder as special wires of their nets: nine VDD and VSS pairs of upright
Metal4 straps, 1 um wide, 120.96 um apart, each midway between two columns of
rail stacks, with a 2 x 3 array of Via4 cuts at every crossing with a rail
strap of its own net. The rail stacks are left as the grid builder made them.

::

   [INFO FLW-0931] joining straps: 18 Metal4 straps, 6210 Via4 cuts to the rail straps
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The tile was rebuilt from the floorplan (``make final-tile``, 33 s on 4
threads) and signed off whole (``signoff run signoff/pse_tile.toml -j 6``,
8.5 minutes, commit 69c9b2a with the change in the working tree)::

   FAIL  grid         7 of 8 items passed
           fail pending/connected/*: nothing fails under the pending row pse_tile:grid:connected/*: remove the row
   FAIL  lvs          9 of 10 items passed
           fail pending/opens: nothing fails under the pending row pse_tile:lvs:opens: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row pse_tile:ir:drop/*: remove the row
   figures: ... setup_slack_ns=0.31193 hold_slack_ns=0.059136 ir_drop_pct=0.117 ...

Grid, LVS and drop pass, and their pending rows were removed. The drop is
0.117% (1.40 mV), fed over the 57 Metal5 pin straps of each net, against the
tile's share of 1%. The flow's own drop analysis, which was off while the grid
was split, reports 1.80% (VDD) and 1.69% (VSS) at the typical supply. It feeds
the grid at fewer points than sign-off, so it is kept only as a flow report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 13
   * - VDD, VSS pieces in the GDS
     - 57, 57
     - 1, 1
   * - static drop
     - not measured
     - 0.117%
   * - setup, hold at sign-off (ns)
     - +0.243, +0.073
     - +0.312, +0.059

In the same change the tile's 158 west pins (feed, dead time and seeds) moved
from the whole west edge into a 180 um window at mid-height, which is where
the read channel of the tile's SRAM pair meets it at the top. The tile was
rebuilt again with the window (37 s); its setup and hold at the flow's final
report stayed positive, and its whole sign-off is repeated with the top's.
