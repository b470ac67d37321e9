02: tile placement with scan and clock gates
============================================

The tile was floorplanned at 1044.96 x 438.48 um, scan flops were swapped in
after the floorplan and stitched into four chains of 386 flops after global
placement, and detailed placement finished at 65% utilization (commit 270ba2a,
``make place-tile``). Every Metal1 rail has its own Metal5 strap joined by via
stacks every 30.24 um, and the floorplan check passes.

::

   placed_instances 21827
   scan_flops 1544
   clock_gates 5
   placed_wns_ns 0.363
   placed_tns_ns 0.000
   placed_hold_wns_ns 0.147

The worst paths run from a generator's state register through the xorshift
step and the first sampler stage to ``log_mantissa_e4``, which arrives at about
92% of the period. The worst recovery path runs from ``test_mode`` through the
reset multiplexers (+0.84 ns).

A scratch run through the clock tree showed that the port budgets must count
from the built tree: without sourcing the constraints again after the tree,
156 ``ev_*`` endpoints missed by up to 1.08 ns and repair added 628 hold
buffers. With the constraints sourced again, setup was +0.275 ns with 17 hold
buffers, so the flow sources them after the tree.

Not run: clock tree in the formal flow, routing, drop analysis.
