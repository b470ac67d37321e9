20: scan chains balanced across domains, and a built reset tree for the merge
=============================================================================

All 2,207 ``pclk`` flops of the top stood on chain 19, twice the longest
``clk`` chain, so every load took 2,207 shifts. The stitch now deals the flops
of a domain one at a time to whichever of its chains is shortest so far, a
synchronizer's first stage counting twice because its second stage follows it.
The ``pclk`` flops go to chains 18 and 19 and the ``clk`` flops to chains 0 to
17. Chains 0 to 15 pass through a tile, and the flops of that tile chain, read
from the tile's own stitching report, count toward the chain before any top
flop is dealt.

The top's flops of such a chain follow the tile. A first layout put them ahead
of it, and the equivalence check failed at a tile's ``scan_in[3]``, because a
box is compared at its pins and the RTL wires that pin to the port. With the
tile first, its scan inputs stay on the ports as in the RTL.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Before (flops)
     - After (flops)
   * - 0 to 15
     - ``clk``
     - 386 to 388, tile only
     - 527 to 533, tile then top
   * - 16, 17
     - ``clk``
     - 1,120, 1,103
     - 527, 526
   * - 18
     - ``clk`` before, ``pclk`` after
     - 1,102
     - 1,104
   * - 19
     - ``pclk``
     - 2,207
     - 1,103
   * - longest, shift time at 40 ns
     -
     - 2,207, 88.3 us
     - 1,104, 44.2 us

The lengths are traced from the routed netlists. The registers that the
cloning step adds after the stitch (16 at the top, 3 in the tile) follow their
originals, so chains 1 to 4 carry four more than the stitch report gives.

The merge reset leaves ``u_relay_merge`` through its test-mode multiplexer
(``_22308_``) to 1,956 reset pins. The design repair after placement strung
that net into 725 buffers, up to 46 deep, and the arrivals at the pins spread
over 5.5 ns at the slow corner. ``flow/pse_top/reset_tree.tcl`` runs just
ahead of that repair. It finds the relay by name and the multiplexer's output
as the net with the most reset pins, halves the pins by place into groups down
to 8 a leaf, and puts each buffer on the centroid of its group: 4 levels, 256
leaf buffers of 7 or 8 pins. Each way down carries the same number of
repeaters, one for every 400 um of its level's longest arm, and the trunk from
the multiplexer to the root carries 3.

The first layout left the tree's cells free. The setup repair after placement
then shrank 288 of its 296 buffers to ``sg13g2_buf_1``, with 0.66 ns edges at
the reset pins. The cells and their nets are now kept as built. Two layouts
each left one tree net that the repair flagged as open to crosstalk, which it
can no longer buffer::

   [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins:
   u_relay_merge_tree_n may move by 0.67 of the supply.

That was the root net, 0.38 pF on its four arms, and with repeaters every
250 um a trunk net. The layout with one repeater on each root arm and a trunk
at 400 um had none flagged.

Slack of the 1,956 merge registers, on the flow's routed extraction for the
layouts of this run and on sign-off's for run 15:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, sign-off
     - Before
     - After
   * - recovery, slow (ns)
     - +0.300
     - +0.410
     - +4.592
   * - removal, slow (ns)
     - +1.162
     - +1.144
     - +2.100
   * - recovery, fast (ns)
     - +4.578
     - +4.569
     - +6.311
   * - removal, fast (ns)
     - +0.429
     - +0.438
     - +0.849
   * - relay clock to the latest reset pin, slow (ns)
     -
     - 6.76
     - 2.61
   * - spread of arrival at the pins, slow and fast (ns)
     -
     - 5.49, 2.32
     - 0.18, 0.08
   * - cells in the reset net, depth
     -
     - 725, 4 to 46
     - 302, 10 at every pin

The 302 cells are the tree's 300 and two buffers that repair put between the
multiplexer and the trunk, whose net is not kept. The flow's routed repair
read slow setup +0.201 ns and fast hold +0.069 ns on this layout, against
+0.158 and +0.052 ns on the layout before.

The scan shift simulation passes through all 20 chains in 2,304 shifts with
the tile's routed netlist linked, and the equivalence check proves the routed
top equal to the RTL. The floorplan check's chain items fail on the new map
until they follow a chain through a tile.

The layouts were built from commit 3d460ad with the changed stitch and the new
tree script, the tile's routed database and views and the synthesis netlists
of the layout before, and the constraints with chain 18 on ``pclk``. Sign-off
was not run on them, so shift-mode timing, the crossings check and sign-off's
own extraction of the tree are unchecked, and the tile was not rebuilt.

On the signed-off layout of run 24 (commit 7603235) the tree holds the 1,956
reset pins of the merge under 298 buffers in 4 levels. Timed in the layout
tool on sign-off's own parasitics, the merge registers' recovery slack is
+3.812 ns at the slow corner and +6.065 ns at the fast one, and their removal
slack +2.811 ns and +1.079 ns, against +0.300, +4.578, +1.162 and +0.429 ns in
run 15's sign-off.
