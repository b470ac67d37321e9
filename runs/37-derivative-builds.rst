37: The 128 x 64 derivative's first layout
==========================================

The derivative ``pse_top_128x64`` is ``rtl/pse_top.sv`` with ``PSE_PART_128X64``
defined and its own part package, laid out anew around release 1.4's tile at
7.8125 ns (specification, Release 1.5). These figures come from the flow's own
logs and from sign-off runs restricted with ``--only``, on commit 2bcf469's
layout scripts (the layout is unchanged at 9252737).

The standard part first
-----------------------

The part package moved the map's sizes and the ID out of the top's units. The
standard part's synthesis from the new sources gave release 1.4's netlist byte
for byte, and its bench passed 16 of 16 runs (``make bench``). Once the
synthesis script took defines, the head rebuilt the tile and the standard top
from their stages: the tile's GDS (1628b5e4...) and DEF (89f22a10...) and the
top's GDS (2eead1be...) and DEF (9fdf7db3...) are release 1.4's
(``check_layouts.py ... 1.4``).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Derivative (flow's figures, 7.8125 ns)
   * - synthesis
     - 24,964 cells (standard top 25,074), 5,931 flops, 34 ties, 457,216 um2
       and 86,140 um2 of scan growth
   * - outline
     - core 3,408.00 x 1,973.16 um (1.727:1), die 3,428.16 x 1,995.84 um
       (6.842 mm2), 61.9% outside the tiles
   * - placed
     - 36,164 instances; setup -0.431 ns (SRAM read registers, ideal clocks),
       hold -0.437 ns
   * - clock tree
     - 1,742 buffers and 198 gates on ``clk`` and ``pclk``; ``clk`` mean 4.21 ns,
       estimated skew 0.157 ns; SRAM clocks 1.04 to 1.13 ns ahead of their read
       registers
   * - global route
     - overflow 2,211 (Metal2 1,595), 2.0% of the die above capacity (release
       1.4: 2,952 and 2.3%); setup +0.234 ns, hold +0.101 ns
   * - routed and repaired
     - 0 DRC, 0 antenna; setup +0.244 ns, hold +0.111 ns (flow's extraction)

The tightest global-route area is the gap between the buffer 1 SRAMs and the
tiles at row 1, where the sweep controller sits, at 139% of what the detailed
router fills; the router cleared it. The routed picture is
``doc/images/pse_top_128x64_routed.png``.

Checks on the routed layout
---------------------------

Sign-off ``--only slack,electrical,clocks`` (``build/ci/deriv-slack``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.8125 setup_slack_ns=0.24494 hold_slack_ns=0.11661
   clock_skew_ns 0.375  port_skew_ns 0.223  clock_latency_ns 4.205

The ``clk`` skew of 0.375 ns meets the derivative's aim of 0.50 ns with the
standard top's tree steps unchanged; release 1.4's top read 0.589 ns on the
same measure. No clock-plan change was needed for this layout.

* ``make equiv-deriv``: the routed netlist is EQUIVALENT to the RTL.
* ``make scan-shift-deriv``: SCAN SHIFT PASS, 20 chains through the tiles,
  2,306 shifts.
* ``make stage-report-deriv STAGE_FROM=flow``: E9 6.268 ns (80.2%), E10 6.557
  ns (83.9%), E11 7.066 ns (90.4%), E12 7.201 ns (92.2%), widest register 22
  sinks. These are the flow's extraction, not sign-off's.
* ``make check-floorplan-deriv``: PASS. It failed first on the pair spacing
  (40.16 um, one site of grid rounding over 40 um) until its tolerance was set
  to one site, and fails on an aspect target of 1.3.
* ``make check-id-ties``: 32 ties, one pin each; the same check with 16 bits
  expected fails.
* ``make check-tile-1.4``: the tile's sources hash to release 1.4's; fails on a
  changed hash.

Not run here
------------

The bench, gate-level, coverage, mutant, fault, power and goal checks wait for
the derivative's bench. The placed trial's power estimate is in the
specification (Release 1.5, Budgets).
