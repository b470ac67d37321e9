11: the top's clock tree, global route and a first detailed route
=================================================================

The top's clock tree takes the eight SRAM clock pins off the net while it is
built and hangs each on its own buffer afterwards, on the tree net that puts it
about 0.4 ns ahead of its 64 read registers. The tiles' ``clk`` pins stay on
the net, and the tree builder reaches each early by the tile's insertion delay
from its view. The core reset synchronizer is started 0.5 ns early, because its
recovery path to the relays missed by 0.41 ns on the built tree. Setup and hold
are repaired after the tree with the constraints read again (hold margin
0.1 ns), then global routing runs with antenna repair.

On the placement of run 10 (``make grt-top``, 6 threads, about 2 minutes)::

   [INFO FLW-0964] global route slow: setup WNS 0.249 TNS 0.000, hold WNS 0.263 TNS 0.000 ns
   [INFO FLW-0964] global route fast: setup WNS 1.621 TNS 0.000, hold WNS 0.098 TNS 0.000 ns
   [INFO FLW-0972] routed slow u_sram_b1_k2.u_macro   A_CLK 5.256, 0.459 ns ahead of 64 read registers
   [INFO FLW-0973] routed slow u_tile2/clk 4.307, insertion 1.053, reaches registers 5.360 against mean 5.565 (-0.204 ns)

The SRAM clocks arrive 0.34 to 0.46 ns ahead of their read registers at the
slow corner. The port registers sit within 0.04 ns (drive lines) to 0.16 ns
(loader) of their group's mean, against 0.156 ns allowed; the loader group is
0.008 ns over on this estimate. Global routing estimates price the clock wires
high, so the tiles' pins read 0.06 to 0.20 ns early here; after extraction in
the first detailed route they were within 0.06 ns.

Global routing ends with 23,592 tracks over the adjusted capacity on 12,178
gcell edges and none over the raw tracks, in the merge column beside the drive
pins and in the gap between the SRAM column and the tiles. A first detailed
route, on an earlier placement whose tile pins had since moved, fell from
18,399 violations to 412 in 16 iterations and stopped: 355 are Metal1 shorts
and spacing where the supply rails run into the tile and SRAM outlines, and 57
are signal shorts at the SRAM pin edges. Slow setup there was -0.068 ns at
``u_merge.e11_keys``. Detailed routing was started before global routing was
clean, which the project's practice says not to do; the rails into the macro
outlines and the congestion need a floorplan and grid change first, and the top
is therefore not routed.
