33: Release 1.3 builds, from the first gated layouts to the signed ones
======================================================================

Release 1.3 changes the RTL of both levels (clock gates, empty slots that keep
their data inside the pipeline) and builds both levels anew with the flow under
``flow/1.3``. The layouts were judged with sign-off's power, slack and
electrical checks before the whole runs of run 34. Each attempt below names
what changed, what was measured and what it led to.

Flow copy
---------

``flow/1.3`` started as a copy of the released scripts. Built from the head's
sources before any RTL change, it gave the 1.0 tile byte for byte (GDS
60e11281...), and ``make LAYOUT=released`` rebuilt the released tile, the 1.0
top and the 1.1 ECO from the frozen scripts to their hashes. Once
``releases/1.2.patch`` existed, the 1.2 metal change rebuilt to 79d4da13...
and DEF a4b80280... as well (``make check-released-layouts``).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Attempt
     - Layout
     - Tile power (mW)
     - Tile area (um2)
     - Tile setup / hold (ns)
     - Top
   * - 1
     - gated tile RTL, trimmed tree, the 1.2 repair settings
     - 23.728
     - 291,110
     - +0.225 / +0.081
     - not built
   * - 2
     - as 1, repair only where a path misses, routed repair and area recovery,
       chains ordered by clock branch
     - 23.766
     - 291,340
     - +0.126 / +0.103
     - workload failed on the netlist
   * - 3
     - final RTL, both fixes below
     - 23.172
     - 286,913
     - +0.073 / +0.074
     - own cells 41.17 mW, all 169.11 mW; crossings failed
   * - 4
     - status word loaded through one gate of the running flag, ID ties held
     - as 3
     - as 3
     - as 3
     - run 34

Attempt 1's tile met the tile's goals with the RTL change and the tree trim
alone, so the repair and recovery steps of attempt 2 were judged on their area
and slack. They moved the tile's setup from +0.225 to +0.126 ns, and the
recovery took out 125 to 135 repair buffers and 11 to 14 upsized cells, about
1,000 um2 a build. Attempt 3 is the same flow on the final RTL.

Faults found in the top's layouts
---------------------------------

* The top's workload failed on the netlist of attempt 2 (first batch empty),
  and sign-off's equivalence found 273 registers and 13 drive-line bits that
  differed from the RTL. The chain reorder had taken as a chain's tail the input
  of a buffer that fed both the scan output and a tile's ``seed_data[44]``, so
  moving the tail moved the seed input onto a feeder register. The tail is now
  the last pin whose path serves the scan output alone. The reordered
  placement of the same top then matched the RTL (``u_tile0/seed_data[44]``
  back on ``u_config.seed_data[44]``).
* In the same build, the SRAM clock pins had been hung from a leaf net below
  the read registers' clock gate, so each SRAM took the gated clock. The hang
  now climbs through gates and buffers and takes only nets above the topmost
  gate that carry the clock's own edge.
* Area recovery at the top took out 2,515 um2 of timing buffers on paths with
  over 1 ns of slack, but once their nets were routed again setup fell from
  +0.047 to -0.200 ns with six slew and two capacitance misses: the estimates
  between batches did not see the rerouted wires. It is left out at the top.
* Attempt 3's top passed every check but crossings: the synchronized running
  flag of the status crossing selected each of the 65 status bits, the flow
  cloned its second stage for the 32-sink rule, and the first stage then fed
  three registers. The status word now loads through one gate of the flag, the
  capture and ``primed_q``, with the same result on every gated edge; the top
  bench passes 16 of 16.
* In attempt 3 the flow's tie repair had replaced the 16 ID tie cells with
  ties shared between bits (bits 2 to 7 on one tie-low, 9 to 13 on another, 1
  and 8 on one tie-high). The ID ties are now held by ``dont_touch`` ahead of
  the tie repair, and each keeps its one load (floorplan of attempt 4).

Clock tree of the gated tile
----------------------------

With 47 gates the builder balanced every gated branch against the free ones and
used inverter pairs, so the tile's tree grew from 366 to 441 cells before the
trim. The trim removed 6 single-load cells and stepped 322 cells down. With the
gates open and clock activity alone, the tile's clock group draws 3.249 mW
against 1.2's 3.605 mW, and 2.543 mW in sign-off's workload run (1.2: 3.192).

::

   [INFO FLW-1302] clock tree before: 46 buffers, 395 inverters, 47 gates; at slow clk mean 1.157 skew 0.123 ns
   [INFO FLW-1304] clock tree trim: 6 single-load cells removed, 46 kept for slew or skew
   [INFO FLW-1302] clock tree after: 46 buffers, 389 inverters, 47 gates; at slow clk mean 1.173 skew 0.149 ns
   [INFO FLW-1333] area recovery: cell area 287878.1 to 286912.9 um2, slow setup WNS 0.071 to 0.072 ns, hold WNS 0.077 to 0.074 ns

Not checked here
----------------

The attempts' power figures come from ``--only`` runs on layouts that were
later rebuilt; only run 34's figures are signed. The trials of attempts 1 and
2 used an earlier copy of the top RTL.
