Runs
====

One line for each run that decided something. Timing is at the slow corner
(``slow_1p08V_125C``) with 5% derates and 0.25 ns setup uncertainty, on ideal
clocks until a clock tree is built. Overflow and DRC are blank until a level is
routed. Runs 04 and 05 share the record of run 04; run 06 repeats the tile's
placement after the chain stitch changed. Run 16's record is the last part of run 03's.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 12 9 9 9 8 8 15

   * - Run
     - Level, stage
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - both, synthesis
     - 4fb876d
     - netlist
     -
     -
     -
     -
     -
     - tile 254,854, top 439,491
   * - 02
     - tile, placement
     - 270ba2a
     - detailed placement
     - +0.363
     - 0
     - +0.147
     -
     -
     - 289,185 (65%)
   * - 03
     - top, RTL bench and mutants
     - b90f7bc
     - RTL
     -
     -
     -
     -
     -
     -
   * - 04
     - top, placement
     - 4fb876d
     - detailed placement
     - -4.700
     - -1902
     - -0.512
     -
     -
     - 3,615,650 (70%)
   * - 05
     - top, placement with repair
     - 0628fd8
     - detailed placement
     - +0.464
     - 0
     - -0.566
     -
     -
     - 610,600 own (64.7% outside tiles)
   * - 06
     - tile, placement
     - 0628fd8
     - detailed placement
     - +0.320
     - 0
     - +0.191
     -
     -
     - 288,537 (65%)
   * - 07
     - tile, routed and signed off
     - f4a0672
     - GDS, whole sign-off
     - +0.243
     - 0
     - +0.073
     - 0
     - 0
     - 294,443 (66%)
   * - 08
     - tile, grid straps
     - a465906
     - GDS, whole sign-off
     - +0.289
     - 0
     - +0.042
     - 0
     - 0
     - 294,936 (66%)
   * - 09
     - top, placement with plain relays
     - 2351d5b
     - detailed placement
     - +0.464
     - 0
     - -0.432
     -
     -
     - as run 05
   * - 10
     - both, placement with cloning
     - 787601b
     - detailed placement
     - tile +0.227, top +0.464
     - 0
     - tile +0.147, top -0.495
     -
     -
     - as runs 07 and 09
   * - 11
     - top, clock tree and global route
     - 48b58c0
     - global route
     - +0.249
     - 0
     - +0.263 (fast +0.098)
     - 23,592 tracks (adjusted)
     - 412 (first detailed route)
     -
   * - 12
     - tile, one lane per tile
     - aa752b8
     - RTL, testbench
     -
     -
     -
     -
     -
     - two-lane netlists unchanged
   * - 13
     - tile, grid joined
     - 451e450
     - GDS, whole sign-off
     - +0.312
     - 0
     - +0.059
     - 0
     - 0
     - 296,110 (66%)
   * - 14
     - top, routed to GDS
     - 5c42ee2
     - GDS, flow's final report
     - +0.11 (flow)
     - 0
     - +0.056 (fast, flow)
     - 15,106 to 28,720 (adjusted)
     - 0
     - 640,480 own (layout f)
   * - 15
     - both, whole sign-off
     - 89c9b42
     - GDS, whole sign-off
     - tile +0.355, top -0.084
     - tile 0, top -1.474
     - tile +0.051, top +0.022
     -
     - 0, DRC clean
     - tile 296,928 (66.6%)
   * - 16
     - both, capture-mode run and mutants (record appended to 03)
     - aa752b8
     - RTL
     -
     -
     -
     -
     -
     - top mutants 26 of 30, tile control 13 of 20
   * - 17
     - tile, own testbench and mutants
     - 9a61571
     - RTL and both netlists
     -
     -
     -
     -
     -
     - tile mutants 29 of 30, control 19 of 20
   * - 18
     - top, flow against sign-off timing
     - 663e2b8
     - run 15's layout
     - flow -0.106, sign-off -0.084
     -
     - fast within 5 ps
     -
     -
     - 20 worst paths within 33 ps
   * - 19
     - top, merge by data flow, layer capacity
     - 6de0c85
     - GDS, sign-off slack and clocks
     - +0.132
     - 0
     - +0.098 (fast)
     - 4,779 tracks (adjusted)
     - 0
     - layouts a to e
   * - 20
     - top, scan balance and reset tree
     - 5431c56
     - GDS, flow's report
     - +0.201 (flow)
     - 0
     - +0.069 (fast, flow)
     -
     - 0
     - longest chain 1,104 (was 2,207)
   * - 21
     - both, cloning from placed timing, stage report
     - 0b61752
     - placement, sign-off's SPEF
     - top -0.084 (run 15 layout)
     -
     -
     -
     -
     - 0 registers cloned from timing
   * - 22
     - both, hand-off views and GDS
     - c7c6d15
     - run 15's layouts
     -
     -
     -
     -
     -
     - SDC check within 0.5 ps of sign-off
   * - 23
     - top, reset tests
     - e4c4474
     - RTL
     -
     -
     -
     -
     -
     - 60 reset pairs added, mutants 26 of 30
   * - 24
     - both, whole sign-off and release
     - 7603235
     - GDS, whole sign-off, release
     - tile +0.378, top +0.128
     - 0
     - tile +0.074, top +0.094
     - 2,172 tracks (adjusted)
     - 0, DRC clean
     - tile 296,495 (66.5%), top 651,544 own (71.7%)
   * - 25
     - top, DROPPED_TRIGGERS saturates
     - 03a9f37
     - RTL patch, bench
     -
     -
     -
     -
     -
     - 1.0 bench fails on the new RTL, wrap mutant caught, mutants 27 of 30
   * - 26
     - both, hand-off Liberty from sign-off parasitics
     - 0bacaef
     - hand-off
     -
     -
     -
     -
     -
     - arcs within -1.7 to +16.8 ps of the timer
   * - 27
     - both, release 1.1 by ECO
     - 236fe47
     - ECO, whole sign-off, release
     - tile +0.378, top +0.124
     - 0
     - tile +0.074, top +0.094
     - incremental
     - 0, DRC clean
     - top 675,730 (1,522 spare cells), frozen kept
   * - 28
     - top, release 1.2 function
     - f56cdb8
     - bench, coverage, mutants, faults
     -
     -
     -
     -
     -
     - ID read in six runs, 1.1's RTL fails 8 of 16
   * - 29
     - both, release 1.2 in metal only
     - f56cdb8
     - metal-only change, whole sign-off, release
     - tile +0.378, top +0.124
     - 0
     - tile +0.074, top +0.094
     - incremental
     - 0, DRC clean
     - top 675,730 (15 spare cells used), frozen kept with layers
   * - 30
     - both, function
     - ada5290
     - bench, coverage, mutants, faults, gate level
     -
     -
     -
     -
     -
     - testbenches read release data, latency checked against it
   * - 31
     - top, flow's routed timing against sign-off's
     - af7c7ca
     - release 1.2 layout, make correlation
     - flow +0.123, sign-off +0.124
     -
     - fast within 8 ps
     -
     -
     - 20 worst paths within 1 ps (layout tool's extraction 108 ps)
   * - 32
     - both, whole sign-off at the head, power and area
     - ada5290
     - whole sign-off, power analysis
     - tile +0.378, top +0.124
     - 0
     - tile +0.074, top +0.094
     -
     - 0, DRC clean
     - top 675,730, tile 296,495; 188.12 mW signed, 171.35 mW with the tiles in the top's workload
   * - 33
     - both, release 1.3 builds
     - 2956385
     - trials and fixes
     -
     -
     -
     -
     -
     - tile 23.17 mW; recovery set aside at the top
   * - 34
     - both, release 1.3 sign-off
     - 8745375
     - whole and release sign-off, power analysis
     - tile +0.073, top +0.037
     - 0
     - tile +0.074, top +0.096
     -
     - 0, DRC clean
     - tile 286,913, top 668,784; 169.53 mW signed, 148.45 mW supply budget
   * - 35
     - both, release 1.4 builds at 140 MHz
     - 6cfd369
     - RTL trials at placement, routed builds, skew attempts
     - tile +0.035, top +0.034 (flow)
     - 0
     - tile +0.103, top +0.105 (flow)
     -
     -
     - top clk skew 0.542 ns (flow), two attempts dropped
   * - 36
     - both, release 1.4 sign-off at 140 and 128 MHz
     - 6cfd369
     - whole and release sign-off of both grades, project checks, power analysis
     - 140 MHz tile +0.036, top +0.043; 128 MHz tile +0.447, top +0.712
     - 0
     - tile +0.116, top +0.105
     -
     - 0, DRC clean
     - tile 299,559, top 681,287; 25.77 / 187.63 mW at 140 MHz, 23.56 / 171.77 mW at 128 MHz
   * - 37
     - derivative, first layout
     - 9252737
     - routed, GDS; sign-off slack, electrical, clocks
     - +0.245
     - 0
     - +0.117
     - 2,211 at global route
     - 0
     - 4,632,827 with macros (flow)
   * - 38
     - derivative, sign-off at 128 MHz; standard top's head checks
     - a951f45
     - whole sign-off of the derivative (first: faults and record failed), function, gate level, equivalence and faults of the standard top with ``--only``, CI on a clean clone
     - +0.245
     - 0
     - +0.117
     -
     - 0, DRC clean
     - 688,481; 45.55 / 186.20 mW
   * - 39
     - both tops, reset handshake mended, new layouts; sign-off of every configuration
     - fef0e4c
     - routed, GDS; whole sign-off of the tile at both grades, the standard top at both grades and the derivative; CI on a clean clone
     - +0.714
     - 0
     - +0.123
     -
     - 0, DRC clean
     - 693,847; 44.55 / 174.04 mW
   * - 40
     - both tops: refresh after both resets mended, clock trees and relay resets restored, new layouts; sign-off of both tops
     - e263519
     - routed, GDS; whole sign-off of the standard top at both grades and of the derivative; CI on a clean clone
     - +0.336
     - 0
     - +0.118
     -
     - 0, DRC clean
     - 681,853; 41.61 / 171.10 mW
   * - 41
     - derivative: shift-mode setup repaired on the routed extraction, new layout; sign-off of the derivative
     - 53aacfc
     - routed, GDS; whole sign-off of the derivative; ``--release`` runs of both tops, hand-off views, stage and clock tree reports, correlation; CI on a clean clone
     - +0.145
     - 0
     - +0.105
     -
     - 0, DRC clean
     - 694,610; 45.02 / 185.67 mW
