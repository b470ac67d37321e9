08: Metal4 straps to join the tile's grid
=========================================

Run 07 left each of the tile's supplies in one piece for every Metal5 rail
strap, because the straps run east to west over single rails and meet nowhere
inside the tile. Pairs of upright Metal4 straps, 1 um wide, were added every
120.96 um, midway between the rail via stacks, with vias to every Metal5 strap
of their net (9 straps and 513 to 522 vias a net). The tile was rebuilt from the
floorplan and signed off again (``signoff run signoff/pse_tile.toml -j 6``, 7.6
minutes).

::

  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  lvs          8 of 9 items passed
          fail opens: 2 opens: VDD is in 58 pieces ..., VSS is in 2 pieces ...
  OPEN  grid         5 of 7 items passed
          fail connected/VDD: 2000 pins and shapes are cut off: FILLER_11_0/VDD, ...
  SIGNOFF OPEN pse_tile (not signed off): 23 passed; open: mutants, grid, ir, lvs, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - VDD pieces in the GDS
     - 57
     - 58
   * - VSS pieces in the GDS
     - 57
     - 2
   * - gate-level runs passing
     - 2 of 24
     - 24 of 24
   * - setup, hold (ns)
     - +0.243, +0.073
     - +0.289, +0.042
   * - cell area (um2)
     - 294,443
     - 294,936

The power-grid check in the layout tool then reported every Metal1 rail of
both nets as an unconnected shape, and the project's floorplan check agreed:
115 of 115 rails had no via stack to their Metal5 strap once the Metal4 straps
were in the same grid. The straps joined the Metal5 straps, but cost the rails
their own connection, so the change was taken out again. The grid, LVS and
drop rows stay open with the figures of run 07. A joining layer that leaves
the rail stacks in place (a separate grid for the Metal4 straps, or straps on
Metal2) is the next thing to try. The gate-level runs pass here because the
testbench now begins the power-on reset in test mode, which does not depend on
the grid.

Three further layouts of the Metal4 straps were tried on the floorplan alone,
judged by the layout tool's power-grid check: a second core grid for the straps
(refused: a core grid with no shapes), the straps declared ahead of the rail
connection (the rails lost their stacks again, 57 and 58 cut-off rail parts),
and the straps joined to the rails by Metal1 to Metal4 vias (the grid builder
could not repair its channels). The grid is left as in run 07.
