40: Refresh after both resets mended, clock trees restored, both tops laid out again and signed
===============================================================================================

Two findings against run 39's head were open: the refresh after both resets
still took an RW write made right after ``presetn`` when ``rst_n`` ended a few
ns before it, and the new layouts missed figures that release 1.4's met (the
standard top's own-cell power at both grades, the derivative's flat timing).
Both tops were laid out again from the mended RTL; the tile is release 1.4's,
unchanged.

Refresh after both resets
-------------------------

Cause: the APB side cleared the reset set whenever its view of the core's reset
(``u_live_sync``, behind the configuration relay) showed the core in reset. That
view ends three ``clk`` edges and two ``pclk`` edges after ``rst_n``, so at the
APB logic's first edge after ``presetn`` (its fourth ``pclk`` edge) it could
still show an ``rst_n`` that had ended first.

The testbench's run ``reset_refresh`` got two cases: BUFFER_SELECT 1 written with
its setup phase at p - 1, p, p + 1 and p + 2 after both resets, ``rst_n`` ending
0.1, 0.6, 1.1 and 1.6 ns before ``presetn`` and 0.3 ns after a ``clk`` edge, p the
first ``pclk`` edge after ``presetn`` (16 cases, FRONT 0 expected after a sweep);
and BUFFER_SELECT 1 written between the end of ``presetn`` and the end of a
256-cycle ``rst_n`` (FRONT 1 expected). On the RTL of 117f2c7 every one of the 16
cases fails (``FRONT 1, expected 0``, counted with a copy of the bench that goes
on after an error).

Three forms of the mend were tried:

* A ``pclk`` synchronizer of the ``rst_n`` port itself (485a0d6). The bench
  passed, but sign-off's slack check on the derivative failed recovery at
  -2.401 ns from ``rst_n`` to it: the port's input delay counts from ``clk``'s mean
  arrival (3.66 ns), so the crossing bound of one core period (7.8 ns) left no
  room. A bound of one ``pclk`` period passed the slack check (+12.70 ns in the
  flow's view) but failed the sdc check (``set_max_delay: 20 (at most 7.8)``).
  While it stood, the flow's shift view inherited the bound and its setup repair
  chased -5.837 ns on the synchronizer.
* The synchronizer's reset taken from the core's reset synchronizer
  (``u_sync_core``), a ``clk`` register, with the port in test mode as at every
  relay (314e8b4): ``u_cdc_command.u_early_sync``. It ends two ``clk`` edges and
  then two ``pclk`` edges after ``rst_n``, before the APB logic's first edge
  wherever ``rst_n`` ends first, given the path from ``u_sync_core`` within 2 ns,
  which the constraints now bound (sign-off: met). This form stands.

Mutants by hand on the standing form: with the early view left out of the reset
set's clear, the ``rst_n``-last case fails (``FRONT 0, expected 1``); with the
relayed view in its place, the first both-resets case fails. At 140 MHz the
``pclk`` edges fall only 1.43 ns apart against ``clk``, so the case picks the
``clk`` edge after which p follows ``presetn`` soonest rather than a fixed window,
which had found none. Bench runs after the mend: the standard part's 12 plusargs
and the derivative's 11 in the simulator, ``reset_refresh`` at 7.1428 ns, and
11 runs at one lane per tile (``make bench-lanes1``), all passing; sign-off's
bench and gate-level runs are in the table below.

Clock trees
-----------

Run 39's standard top drew 44.55 mW in its own cells against the goal of 44.0 mW,
with 548 ``sg13g2_buf_8`` and 63 ``sg13g2_buf_16`` in its ``clk`` tree. Its tree
builder had warned that it could not keep its cells within the 151 um it took
for ``CTS_BUF_DISTANCE`` (its cells stood up to 294 um apart, across the
macros), which release 1.4's layout had not; release 1.3's and the derivative's
first layouts show the same warning. On the mended RTL the builder, warning again
(331 um), also kept to the buffer family alone: 2,108 buffers, no inverters, a
``clk`` tree 5.3 ns deep at slow.

Each try below is one layout of the standard top at 7.1428 ns (the first five on
ee2043d's RTL, the last on 314e8b4's), read at the tree step (``FLW-1302``, after
the trim) and with the clock group of a quick power report at typical on
placement-estimated wires, clocks only (``scripts/clock_power.tcl`` as committed in
d16d657, ``git show d16d657:scripts/clock_power.tcl``; it was taken out again, since
``make clock-tree-report`` already reports the tree's power at typical with clock
activity alone, on sign-off's extraction, which was not run on these layouts):

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Tree builder's settings
     - Buffers
     - Inverters
     - ``clk`` depth at slow
     - Clock group
     - Routed setup at slow
   * - release 1.4's top (rebuilt by CI)
     - 540
     - 1,731
     - 3.21 ns
     - 6.36 mW
     - (run 36)
   * - run 39's head: 100 um
     - 1,325
     - 1,070
     - 4.02 ns
     - 8.76 mW
     - +0.044 ns
   * - 100 um
     - 2,108
     - 0
     - 5.32 ns
     - not read
     - not routed
   * - 350 um
     - 1,629
     - 0
     - 3.24 ns
     - 6.95 mW
     - +0.048 ns
   * - 600 um
     - 1,502
     - 0
     - 2.69 ns
     - 6.67 mW
     - +0.066 ns
   * - 100 um, both families named
     - 614
     - 1,154
     - 3.17 ns
     - 7.23 mW
     - +0.145 ns
   * - 350 um, both families named
     - 328
     - 1,449
     - 2.53 ns
     - 6.58 mW
     - +0.046 ns
   * - the same on 314e8b4's RTL (head)
     - 361
     - 1,431
     - 2.24 ns
     - 5.87 mW
     - +0.039 ns (three rounds)

The standard top takes 350 um and names both families (``CTS_BUF_LIST``). At 600 um
the derivative's builder kept its distance but built a tree 2.3 ns deep, from
which SRAMs b0_k3 and b1_k3 could hang only 0.50 and 0.60 ns early (the aim is
1.1 ns), and 69 read registers of feeder 3 missed setup by up to 0.346 ns,
which the routed repair did not mend. At 100 um with both families named the
derivative's tree is 550 buffers and 1,814 inverters, 4.55 ns deep, every SRAM
hangs 1.07 to 1.15 ns early, and it routes at +0.144 ns; the derivative keeps that.

The standard top's second routed round left SRAM b1_k3's enable and one address
pin and two inputs of tile 3 at -0.575 ns at 7.1428 ns (the first round's routing
had moved them from -0.112 to -0.914 ns); a third round mends them (+0.039 ns at
slow, +0.118 ns hold at fast, fresh extraction), so the standard top now runs
three rounds at most.

Sign-off's clocks check then failed that layout at typical: 560 ps at the clock
pin of a copy of ``u_feeder3.front_select_q[2]``, which the third round had moved
250 um from its leaf inverter, an ``sg13g2_inv_1``, to mend SRAM b1_k3's enable
path (limit 150 ps). That whole run was stopped there, before its mutants,
faults and goals; the other checks it had reported passed, and its power check's
instance table summed to 41.19 mW outside the tiles and SRAMs. After each
round's repairs the standard top now sizes up the leaf driver of a register clock pin slower than 0.15 ns at slow and, where the wire alone is
too long, puts a buffer beside the pin (``pse_top/clock_leaves.tcl``). In this
layout the second round's moves left that copy's pin at 0.124 ns after the leaf
went to ``sg13g2_inv_16`` with a buffer beside it, and the third round ends at
+0.024 ns. The buffer's first name carried the register's escaped bus bit, which
sign-off's extraction wrote into its SPEF and then could not read (STA-1670), so
the next whole run ended every timing and power check in an error; the name is
now plain.

Resets and the shift mode
-------------------------

The configuration's, the loader's and the sweep's relays (112, 91 and 81 reset
pins) now get the merge's reset tree, as the feeders did in run 39; the sweep's
reset had been chained about 40 deep, behind the derivative's flat-timing miss.

After the tree the flow now repairs setup in the shift mode (``SHIFT_SDC``). The
first form ran the repair with every move; though the mode met its margin, the
repair took out 665 buffers and sized 2,174 cells down on functional paths,
which have 30 ns to spare there, and the derivative's functional setup after the
tree fell to -2.886 ns. It now runs only where the mode misses a 3 ns margin,
with sizing up and buffering alone. On the head's derivative it took the flow's
estimate from +1.033 to +3.705 ns, but sign-off's slack check still finds the
scan_en tree 0.769 ns short at 12 pins (run 39: 0.986 ns at 28): the routed tree
runs through chains of ``sg13g2_buf_1`` with 0.8 ns edges and a delay cell of the
shift mode's hold repair (1.36 ns), about 4.5 ns more than that estimate. The
miss stays listed; a repair on the routed layout is not written.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed, fresh extraction (``make check-routed-*``)
     - Standard top at 7.1428 ns
     - Derivative at 7.8125 ns
   * - setup slow / fast
     - +0.024 / +1.153 ns
     - +0.144 / +1.402 ns
   * - hold slow / fast
     - +0.391 / +0.118 ns
     - +0.332 / +0.105 ns
   * - placed setup / hold (ideal clocks)
     - -0.206 / -0.191 ns
     - -0.431 / -0.452 ns
   * - clock group of d16d657's ``scripts/clock_power.tcl`` (typical, clocks only; the standard top's on its layout before the clock leaf step, GDS 50ed8917...)
     - 5.87 mW, 1,792 tree cells (99 ``sg13g2_buf_8``, 21 ``sg13g2_buf_16``)
     - 7.59 mW, 2,364 tree cells
   * - GDS
     - 595983b4...
     - afd8060f...

Sign-off
--------

The tile's layout is release 1.4's, unchanged since run 39, whose tile runs
(SIGNOFF PASS at both grades) stand; they were not run again. Each top was run
whole, one run at a time, with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Verdict
     - Figures
   * - ``pse_tile``, ``pse_tile_140``
     - run 39's SIGNOFF PASS stands (29 passed each); not run again
     - release 1.4's tile, unchanged
   * - ``pse_top``
     - SIGNOFF PASS (31 passed)
     - setup +0.336 / +0.948 / +1.288 ns slow/typ/fast, hold +0.390 / +0.215 / +0.118 ns;
       shift setup +5.612, hold +0.118 ns; clk skew 0.492 ns,
       port skew 0.349 ns; power 171.10 mW (goal 176.5), own cells
       41.61 mW (goal 44.0); cell area 681,853 um2 (goal 702,200); drop
       0.221%; bench 16/16, gate level 24/24; coverage 99.41 / 99.02%;
       mutants 26/30, 17/20; faults 5 of 5
   * - ``pse_top_140``
     - SIGNOFF PASS, 31 passed (the checks that change with the grade had
       passed first in an ``--only`` run, 14 of 14)
     - setup +0.005 / +0.824 / +1.198 ns, hold +0.390 / +0.215 / +0.118 ns;
       shift setup +5.612, hold +0.118 ns; clk skew 0.492 ns, port skew
       0.349 ns; power 186.83 mW (goal 193.0), own cells 45.34 mW (goal 48.1);
       drop 0.241%; bench 16/16
   * - ``pse_top_128x64``
     - SIGNOFF OPEN, 30 passed; open: slack (shift setup at slow, -0.769 ns,
       listed)
     - setup +0.145 / +1.089 / +1.402 ns, hold +0.331 / +0.194 / +0.105 ns;
       shift setup -0.769 ns at 12 scan enable pins, hold +0.105 ns; clk skew
       0.401 ns, latency 4.616 ns, port skew 0.213 ns; power 185.67 mW (goal
       196.4), own cells 45.02 mW (goal 47.5); cell area 694,509 um2 (goal
       715,350); drop 0.173%; bench 15/15, gate level 22/22; coverage 99.42 /
       99.02%; mutants 26/30 and 16/20; faults 7 of 7


Flat timing across both levels, on the sign-off runs' extraction: slow setup
+0.336 ns and fast hold +0.118 ns at 128 MHz (``make flat-timing GRADE=128``);
+0.024 and +0.118 ns at 140 MHz (``make flat-timing GRADE=140`` on the ``--only``
run's folder, ``TOP_SIGNOFF_OUT``); the derivative +0.144 and +0.105 ns
(``make flat-timing-deriv``). Stage report of the derivative on sign-off's
extraction (``make stage-report-deriv``): E9 82.8, E10 86.6, E11 94.2, E12
90.7%, widest register 22 sinks; the standard top's was not run on sign-off's
extraction.

Mutant survivors: the standard top 11, 15, 18, 19 (``u_sync_apb.q``), 100, 104 and 108; the derivative 11 (the
status start-up count), 15 (a clock gate's test enable stuck at 1), 18
(``relay_east_q`` never reset), 20 (``u_sync_apb.q`` never reset, run 39's 19),
100 (``u_sweep.last_q`` never reset), 103, 104 and 108, each of the kinds
explained in runs 38 and 39 (20 and 108 by reasoning alone).

The clocks check of the layout before the clock leaf step, the first whole run
of the standard top, failed as above.

Not run at this head: the ``--release`` runs, hand-off views, correlation, the
clock tree report, the power analysis, and the standard top's stage reports on
sign-off's extraction.
