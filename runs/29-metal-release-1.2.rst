29: Release 1.2 in metal only on the 1.1 routed top
===================================================

Release 1.2 (the ID register at 0x01C, run 28) is made on the routed top of
release 1.1 without a new cell. ``make eco-metal-top`` rebuilds the 1.1 top
from committed files (release 1.0's sources from ``releases/``, the 1.0 top,
then the 1.1 ECO), checks its GDS against the released hash, and then works on
that database alone. The tile is not rebuilt: its GDS is 1.0's byte for byte
(sha256 60e11281...), and its whole sign-off run was repeated on it so that the
top's levels check reads a current report.

::

   1f26fd16eb98a82eb03c9550f22ca1f7ce802d8fb33329459bb03d81ede6983e build/eco/pse_top/final.gds

The change
----------

The register needs an access term at 0x01C for PSLVERR and its read form for
the read data, and both are built from nets that the 1.1 read decode already
had (``flow/eco/id_register.tcl``): ``paddr[11:5] == 0`` with ``paddr[4]``,
``paddr[3] & paddr[2]``, ``paddr[1:0] == 0``, the first cycle of a transfer and
``pwrite``. Two NANDs, two NORs and an inverter of group west11 make
``id_access`` and ``id_read``. A mux of west11 holds PSLVERR low on an ID access.
Each of read data bits 0 to 8 passes one spare mux or XOR in front of its
register's D pin, whose last input reads 1 on ``id_read`` and 0 on the group's
tie-low net, so a later metal-only release changes a bit by moving that one
pin (integration notes, ID register). Bits 1 and 8 are on ``id_read``. That is
15 cells of eight west-band groups, none of them a flop, and 15 new nets.

``flow/eco/metal.tcl`` moves the listed spare pins off their tie nets and the
ten D pins onto the new nets, after checking that each D pin is on the net the
table names. It stops if any cell of the start is added, removed, moved,
resized or changes its placement status, fill and tie cells included, and
checks that after the change and after routing. The 38 nets whose pins changed
lose their wires, and each must have had none above Metal3.

Routing below Metal4
--------------------

The changed nets route in a few seconds, but the router made room for them by
moving neighbours, and the first trials moved neighbours into Metal4:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets with new wires
     - Neighbours moved on Metal4 or Via3
     - Result
   * - top routing layer Metal3 for the detailed route
     - 13,075 routed anew
     - all
     - 278,351 violations; stopped
   * - every layer, neighbours free
     - 56
     - 7 (jogs over Metal2 crossings at spare pins, one a ``pclk`` leaf net)
     - clean, but Metal4 changes
   * - the same, other nets dont_touch or routed first
     - 56
     - 7
     - no effect on the router
   * - nets with wire above Metal3 held as FIXED, top layer Metal3
     - 49
     - 0
     - clean once three spare muxes were replaced

The router keeps a fixed wire where it is, so ``metal.tcl`` marks every net
that the change does not touch and that has wire above Metal3 (13,075 nets) as
fixed while the 38 changed nets route on Metal2 and Metal3, and marks them
routed again afterwards. Nets that lie below Metal4 may still give way, within
those layers. With the fixed wires, the outputs of the spare muxes of west13,
west15 and west16 had no access point, so PSLVERR took the mux of west11 and
bits 7 and 8 the XORs of west15 and west16. No antenna fault was
found, and none could have been mended with a diode, which the stage would
refuse.

::

   [INFO FLW-1117] 13075 nets with wire above Metal3 are held; 38 nets are routed anew
   [INFO FLW-1120] metal-only change: setup WNS 0.056 ns (slow), hold WNS 0.095 ns (fast); through id_read setup 5.586, hold 0.264

The whole stage, with the flow's final report and GDS merge, takes about 40 s
at 4 threads, and a rebuild from an empty build folder gave the same GDS
(sha256 79d4da13...).

Sign-off
--------

Both levels ran whole first, the tile then the top (with ``--record``), and
then ``--release``, each from the project's root on the layouts of commit
f56cdb8. The tile's figures are release 1.0's and 1.1's to the last digit. The
top's timing, power and drop are release 1.1's, since no cell moved and the
changed nets lie off the critical paths; the wire grew by about 3,300 um.

::

   SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pse_top: 32 passed; not applicable: rebuilt, record
   PASS  frozen       15 of 15 items passed, 227 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
   PASS  faults       2 of 2 items passed, 100 s
   SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
   SIGNOFF PASS pse_top: 33 passed; not applicable: rebuilt   (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1 (run 27)
   * - top setup, func, slow / typ / fast (ns)
     - +0.124 / +1.542 / +1.861, TNS 0
     - +0.124 / +1.542 / +1.861
   * - top hold, func, slow / typ / fast (ns)
     - +0.299 / +0.168 / +0.094
     - same
   * - top setup / hold, shift, slow / typ / fast (ns)
     - +3.884 / +5.575 / +6.487, hold +0.331 / +0.188 / +0.099
     - same
   * - tile setup / hold, func and shift (ns)
     - +0.378 / +0.074, shift setup +15.72
     - same
   * - flat timing, slow setup / fast hold (ns)
     - +0.123 / +0.094
     - same
   * - power on the workload, top / tile (mW)
     - 188.12 / 25.04
     - 188.12 / 25.04
   * - static IR drop, top / tile
     - 0.248% / 0.124%
     - same
   * - top cell area (um2), wire (um)
     - 675,730, 4.4601 million
     - 675,730, 4.4568 million
   * - nets rerouted (sign-off's count)
     - 49 of 39,060
     - 926 of 39,045
   * - stage report E10 / E11 / E12
     - 87.3% / 93.0% / 92.3%
     - same

The routed top's netlist is proved equal to the head's RTL by the sign-off's
equiv and rtl checks and by ``make equiv-top`` (EQUIVALENT, exit 0). The
hand-off views of release 1.2 were written by ``make handoff`` from these runs:
``make check-handoff-sdc`` gives sign-off's worst
setup and hold within 0.7 ps at every mode and corner of both levels, and the
tile's Liberty views pass ``make check-handoff-lib`` (-0.6 to +16.8 ps). The
top's fail it:

::

   setup       268  -82.39  -2.23   +2.18  apb_paddr[2] fall, apb_paddr[0] rise
   Arcs outside the bounds: 20 of 1682
   hold        268   -1.18  +0.48  +66.84  scan_in[2] rise, apb_pwrite rise
   Arcs outside the bounds: 2 of 1682

The setup arcs outside the bound are 18 arcs of 11 APB inputs (-3.5 to
-82.4 ps) and both arcs of ``apb_penable`` (-54.6 and -7.7 ps). For the 14 of
them whose worst path the timer was asked for (on the trial layout with the
buffer below, whose arcs differ by under 1 ps), the worst register is read
data bit 6, and bit 7 for ``apb_penable``. The old next-state net of bit 6 runs from its NAND of
drive 1 to the XOR of group west07, 156 um away, and back, and the slack from
these inputs fell from 3.9 ns in release 1.1 to 2.4 ns (the flow's
extraction). The same check on the flow's extraction of release 1.1 passes
(-0.9 to +8.7 ps), so the error comes with the detours. Two trials on the
flow's extraction did not close it: a spare buffer driving ``id_read``
changed no arc, and bit 6 on a NOR and inverter of group west09 took the worst
arc to -54.6 ps (bit 7), with bit 4's XOR of west10 next at -43.0 ps. The
groups stand 50 to 110 um from these registers, so a layout of these spares
that passes was not found, and the change was left as built. The integration
notes tell the chip top to add 0.1 ns to the APB inputs' setup.

``make correlation`` on the release layout fails as in release 1.0: the flow's
extraction reads the slow setup of the 20 worst endpoints up to 107 ps from
sign-off's and the fast hold up to 60 ps, over its 30 ps limit.

Not done
--------

- Bits 15:9 of the major field have no cell: a change of the major release in
  metal only needs more spare cells wired.
- The XOR bits 0, 6 and 7 are 133 to 146 um from the nearest ``id_read`` pin, so
  changing one of them routes a new branch; the mux bits change within their
  cell.
- The neighbours that gave way (11 nets) changed on Metal1 to Metal3 only; the
  masks of those layers are made anew for release 1.2 anyway.
