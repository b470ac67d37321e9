35: Release 1.4 builds, the stage plan at 7.1428 ns and the top's clock tree
==========================================================================

Release 1.4 builds one layout of each level that closes at 140 MHz and is
signed at 140 and 128 MHz (run 36). The flow runs at ``PSE_CLK_PERIOD`` =
7.1428 ns in ``flow/head``, and the stage report judges every stage against
both periods. The layouts below are those of commit 6cfd369, rebuilt from an
empty build folder; a second build gave the same slacks and areas.

RTL trials at placement
-----------------------

The stage plan of the specification (Release 1.4, Stage plan) was set before the
RTL changed. The top takes its fourth merge register from the feeder's E2
boundary: the feed register is removed, the read registers drive the tile pins
through four copies of the front select, and the merge levels run in E9 to E12
with level 7 compared in E11 and exchanged in E12. The tile keeps release 1.3's
RTL. Four ways of moving sampler logic from E4 and E5 into E6 to E8 were placed
and none lowered E4 or E5 (the segment product registered at E4, a parallel
leading-zero count, e ln 2 folded into E4, a gap register per sampler).
Splitting the tile merge's first level across E8 and E9 gained 0.16 ns for
eight flops and a gate, and was not taken. Only these outcomes of the trial
placements were kept, not their full timing reports.

A ``set_max_delay`` of 2.5 ns on the tile's ``fd_*`` pins was tried and dropped:
the timer adds the tile view's setup at each pin to the bound, which asked up to
2 ns more than the budget. The feed is timed through the tile's views instead.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step (flow's figures, 7.1428 ns)
     - Tile
     - Top
   * - placed setup WNS
     - +0.012 ns
     - -0.206 ns, SRAM reads on ideal clocks
   * - tree before trim, at slow
     - 416 cells, 47 gates, skew 0.061 ns
     - 2,321 cells, 198 gates, skew 0.185 ns
   * - trim
     - 1 single-load cell removed, 105 steps down
     - 50 single-load cells removed, 1,141 steps down
   * - balance, skew at estimates
     - 0.147 to 0.147 ns
     - 0.297 to 0.215 ns
   * - routed before repair, slow setup / fast hold
     - +0.034 / +0.050 ns
     - -0.305 / +0.097 ns
   * - routed after one round
     - +0.034 / +0.103 ns
     - +0.034 / +0.105 ns
   * - area recovery
     - 65 buffers out, 300,060 to 299,559 um2
     - set aside (below)

The top's placed setup miss is the SRAM read path, which needs the SRAM clocks
1.1 ns early (specification, SRAM clocks). The clock tree step hangs them so,
and the placed figure stands in ``signoff/pending`` with the placed hold.

Area recovery at the top stays set aside with release 1.3's figures (review row
R13-7): its slack after the first routed round was +0.034 ns, so the recovery
had no margin to spend on rerouted nets.

The top's clock skew
--------------------

The aim is a top ``clk`` skew of at most 0.42 ns at slow (specification, Clock
trees). The 1.4 tree plan took sign-off's figure from 0.775 to 0.589 ns
(run 36). Two further attempts were built from the placed top and judged on the
flow's routed extraction (``make clock-tree-report`` on ``6_final.odb``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Attempt
     - Skew at slow
     - Result
   * - 1: trim bound without the hung registers, synchronizer on the tree,
       balance after the SRAM hang, single-load cells removed before sizing
     - 0.542 ns (sign-off 0.589)
     - taken
   * - 2: the read registers' gates hung 0.22 ns earlier
     - 0.543 ns without the 552 hung registers, 0.641 with them
     - the free feeder registers stay +0.376 ns late; recovery at the read
       registers -0.48 ns after repair; dropped
   * - 3: trim bound on tree slew 0.10 ns in place of 0.15 (789 steps down)
     - 0.535 ns
     - the routed repair ended at -2.07 ns; dropped

The clock paths were then traced stage by stage, placement estimate against
routed extraction. The branch to the feeder beside the clock source runs along
the row of read registers at the SRAM pins (y about 300 um), and each stage
there reads 0.04 to 0.07 ns slower routed than estimated, so its registers
arrive 0.41 to 0.44 ns later than the trim and balance saw. Branches elsewhere
differ by 0.02 to 0.13 ns. Because the trim and balance judge placement
estimates, none of the three attempts reaches that branch. A balance judged on
the routed extraction, as an ECO on the routed top, was not attempted. The miss
stands in ``signoff/pending``.

::

   u_feeder3.read1_data_q[56]/CLK    estimate 3.400   routed 3.830 ns
     clkbuf_19_0_0_clk  inv_1  (858, 291)   1.410  1.470
     clkbuf_23_1_0_clk  inv_4  (803, 298)   1.850  2.030
     clkbuf_27_4_0_clk  buf_4  (676, 306)   2.470  2.740
   u_merge.g_slot[30].e9_data_q[11]/CLK  estimate 3.200   routed 3.220 ns

Not checked here
----------------

The figures of attempts 2 and 3 come from the flow's extraction, not from
sign-off, and their layouts were not kept.
