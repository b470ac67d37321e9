10: register cloning after global placement
===========================================

The stage report failed at both placed levels on registers over 32 sinks:
``u_feeder0..3.front_select_q`` (129 each) and the lanes' ``gap_e4[0]`` (66
and 68). A cloning step now runs after the final global placement at both
levels (commit 787601b): each register over 32 sinks, counted through
buffers and inverters, loses its buffer tree and gets clones of its own master
with the same data, clock and reset, its loads split by recursive bisection on
place into groups of at most 31 (one load is kept for the scan chain), each
clone at its group's centre and on the original's chain.

::

   [INFO FLW-0936] u_feeder0.front_select_q$_DFF_PP0_: 129 loads, 4 clones, groups of 26, 26, 26, 25, 26
   [INFO FLW-0936] g_lane\[1\].u_lane.gap_e4\[0\]$_DFF_PP0_: 66 loads, 2 clones, groups of 22, 22, 22
   STAGE REPORT PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - widest register (sinks)
     - 129
     - 32
   * - tile, placed setup WNS (ns)
     - +0.239
     - +0.227
   * - top, placed setup WNS (ns)
     - +0.464
     - +0.464
   * - top, placed hold WNS on ideal clocks (ns)
     - -0.432
     - -0.495

The stages on the placed databases lie at 87.3% (E4), 86.2% (E5), 81.3% (E9),
83.2% (E10), 84.6% (E11) and 85.0% (E12) of the period. A clone has no partner
in the RTL, so the equivalence claim now starts from reset (the reset port held
for six edges): both levels prove equal, and what happens during those edges
is not compared. The scan shift passes through all 20 chains; chain 16 grows
by the top's 16 clones. The timing-driven cloning from placed timing that the
plan adds after this step is not written.
