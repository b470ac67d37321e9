01: first synthesis of both levels
==================================

Both levels were synthesized from the RTL at commit 4fb876d, at the slow corner
with registers kept and the same polarity, with the tiles and SRAMs as boxes at
the top (``make synth-tile synth-top``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic without buffers
     - Flops
     - Clock gates
     - Cell area (um2)
     - Plan
   * - ``pse_tile``
     - 20,537
     - 18,757
     - 1,544
     - 5
     - 254,854
     - 27,000
   * - ``pse_top``, own cells
     - 24,915
     - 18,833
     - 5,516
     - 35
     - 439,491
     - 28,000

``LANES_PER_TILE`` stays at 2. It is the largest accepted value, and the one
that comes nearest to the planned 27,000 cells a tile: one lane would give
about 11,000. The cells average 12.4 um2 against the 22 um2 of the first
estimate, so the tile is about 1.04 x 0.44 mm rather than 1.8 x 0.56 mm.

The outline follows from these figures. The tile's height is set so that a
tile and its 30 um channel match its SRAM pair (two 191.34 um SRAMs facing a
read channel, with 20 um halos), and its width puts the synthesized area with
scan flops at 62%, which gives a core of 1035.36 x 430.92 um. The top's core is
the four tiles plus its own cells and the SRAMs with their halos at 62%, at
1.3:1, which gives a core of 2583.36 x 1988.28 um and a die of
2603.52 x 2010.96 um.

The merge network takes 15,520 of the top's cells when synthesized alone,
more than half of the top's own logic.
