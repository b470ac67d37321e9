Numazu-PSE integration notes
============================

Numazu-PSE is delivered as one hard block, ``pse_top``, with the four tiles and
the eight SRAMs inside it. The chip top places it, connects its supplies and
ports, and drives its clocks, resets and test pins as below. The ports,
registers and timing budgets are specified in the interface reference, and the
design in the specification.

Views
-----

The hand-off views are built from the repository with ``make handoff``, which
routes both levels first if needed and writes the top's views into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``pse_top``), in ``build/handoff/``
     - Tile (``pse_tile``), inside the top
   * - GDS
     - ``pse_top.gds``, with the tiles' and SRAMs' layouts merged
     - ``build/pse_tile/final.gds``
   * - Abstract LEF
     - ``pse_top.lef``
     - ``build/pse_tile/views/pse_tile.lef``
   * - Liberty, one a corner
     - ``pse_top_{slow,typ,fast}.lib``
     - ``build/pse_tile/views/pse_tile_{slow,typ,fast}.lib``
   * - Netlist
     - ``pse_top.v``, the tiles as cells
     - ``build/pse_tile/results/ihp-sg13g2/pse_tile/base/6_final.v``
   * - Parasitics
     - ``pse_top.spef``
     - ``build/pse_tile/results/ihp-sg13g2/pse_tile/base/6_final.spef``
   * - Constraints
     - ``pse_top.sdc``, ``pse_top.func.sdc``, ``pse_top.shift.sdc``
     - ``constraints/pse_tile.func.sdc``, ``pse_tile.shift.sdc``

Both levels' Liberty views are written from an SDC without the drive cell and
the derates, each in a session of its own, and carry the clock insertion delay
from the clock pin to the registers. The top's Liberty times the tiles by
their own views, so paths inside a tile are left out of it.

Placement and supplies
----------------------

The block is a rectangle of 2603.52 x 2010.96 um, wider east to west, placed at
R0 so that the drive lines and the trigger face east toward the pulse
generators, the loader stream and APB face west toward the host link, and the
clock, resets and scan pins face south. The drive lines occupy the middle third
of the east edge in slot order.

The block routes signals on Metal1 to Metal5 and has its supply straps on
TopMetal1 and TopMetal2. The chip's grid connects to the TopMetal2 straps of
VDD and VSS. The static drop limit of 3% a rail is shared as 1% in the tile and
2% at the top, so the chip's own drop up to the block's straps is not included
in either figure.

Clocks, resets and test
-----------------------

``clk`` (7.8125 ns) and ``pclk`` (20 ns) are asynchronous to each other, and
both carry the 40 ns tester clock in scan shift. ``rst_n`` and ``presetn`` are
asserted asynchronously and released through synchronizers inside the block.
Their minimum lengths are 16 ``clk`` and 4 ``pclk`` cycles for ``rst_n``, and 4
``pclk`` and 8 ``clk`` cycles for ``presetn``. Either reset alone may be used at
any time; the block refreshes its configuration after either.

``test_mode`` and ``scan_en`` are 0 in functional use. For scan shift both are
1, and the block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``:
chains 0 to 15 run through the tiles (tile k holds chains 4k to 4k+3), chains
16 to 18 hold the top's ``clk`` registers and chain 19 its ``pclk`` registers.
The chains are balanced within a clock domain only, so chain 19 (2,207 flops)
sets the shift length.

Port timing
-----------

The drive lines and ``laser_trig`` are budgeted at 5.08 ns of the 7.8125 ns
period outside the block, the loader stream at 3.5 ns and APB at 10 ns of the
20 ns ``pclk`` period, each against the mean clock arrival at the block's port
registers, with a ``sg13g2_buf_4`` driver and 20 fF load. Every port register
sits at its pin.
