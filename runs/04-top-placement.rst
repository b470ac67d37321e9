04: top placement, before and after timing repair
=================================================

The top was floorplanned from the tile's LEF, the SRAMs' LEF and the first
synthesis (die 2603.52 x 2010.96 um, core 2583.36 x 1988.28 um), with the SRAM
pairs facing their read channels, the read registers fixed at the SRAM output
pins and the drive-line registers at their pins. The first placement (commit
4fb876d) had no timing repair after detailed placement.

::

   u_config.seed_data[54]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    7.22   11.92   -4.70 (VIOLATED)
   placed_wns_ns -3.657  (first report; -4.70 after the constraints were read at every stage)

The seed-select multiplexer of the configuration unit and the APB read-back
multiplexer are wide AND-OR trees whose select decode drove about a thousand
gates through unit-size inverters and buffers. Placement only repairs slew, so
nothing sized them. The reset recovery into the feeders had the same cause.

The fix adds a repair step after detailed placement (``repair_design``, then
``repair_timing`` with a 0.3 ns setup margin, then ``detailed_placement``),
reads the project's constraints at every stage so that the derates hold, and
holds ``scan_en`` and ``test_mode`` at 0 in the flow's constraints, because the
placer had spent its repair on the scan-enable tree across the die. Shift-mode
timing belongs to the sign-off shift mode. The top's chains were stitched by
clock domain in the same change (commit 0628fd8).

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ns)
     - After (ns)
   * - seed select into ``u_config.seed_data``
     - -4.70
     - +1.74
   * - ``apb_paddr`` to ``prdata_q``
     - -2.93
     - +4.75
   * - reset recovery at ``u_feeder3``
     - -0.22
     - +4.23
   * - worst (SRAM to ``u_feeder2.read1_data_q[11]``)
     -
     - +0.464

::

   placed_instances 35432
   scan_flops 5516
   placed_wns_ns 0.464
   placed_tns_ns 0.000
   placed_hold_wns_ns -0.566

The own cell area grew 6.1%, to 610,600 um2, and the top's cells with the SRAMs
and halos take 64.7% of the core outside the tiles. Hold misses by 0.566 ns
into ``u_sram_b0_k3`` on ideal clocks, which the clock-tree stage must repair.
The chains hold 1,104, 1,103 and 1,102 clk flops and 2,207 pclk flops.

Not run: clock tree, routing, drop analysis, the floorplan check at the top.
