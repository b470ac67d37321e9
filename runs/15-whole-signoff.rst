15: both levels signed off whole, and the top's timing against sign-off
=======================================================================

Layout f of run 14 met timing in the flow (+0.107 ns) but its first whole
sign-off read -0.203 ns at the slow corner (``signoff run
signoff/pse_top.toml -j 6``, 27 minutes). The worst path ran through a
``sg13g2_buf_1`` that drove 192 fF with a 1.22 ns edge. Sign-off takes the slow
corner's wire capacitance as the extraction rules' times 1.12, and such weak
drivers on long nets feel that most. The same run failed crossings (the
synchronizers and hold registers were not yet listed) and levels (the tile had
changed since its run), and passed DRC, LVS, mutants (26 of 30), drop and the
gate-level runs.

The repair after detailed routing was changed step by step, each step judged
by ``signoff run ... --only slack,electrical,clocks,routing`` (2.5 to 4
minutes) on the rebuilt top (``make final-top``, 5 to 7 minutes):

.. list-table::
   :header-rows: 1

   * - Repair after routing
     - Flow's slow setup (ns)
     - Sign-off slow setup, hold (ns)
     - Other
   * - nominal rules, margin 0.1
     - +0.107
     - -0.203, +0.065
     - first whole run
   * - nominal rules, edges held to 0.8 ns, margin 0.2
     - +0.265
     - -0.071, +0.063
     -
   * - rules' capacitance x 1.12, margin 0.12
     - +0.134
     - +0.081, +0.061
     - the repair had removed the buffer of ``scan_in[18]``
   * - as above, port buffers kept, margin 0.15, edges 0.5 ns
     - +0.177
     - +0.055, +0.043
     - slack, electrical, clocks, routing pass
   * - as above, with 660 diodes at the tile inputs
     - +0.158
     - -0.084, +0.022
     - antenna passes; the layout of the final runs
   * - margin 0.35, edges 0.4 ns, area priced at 30
     - +0.139
     - -0.129, +0.016
     - taken back

A whole run on the layout before the diodes had failed antenna on one net,
``u_tile2/seed_data[25]`` at a ratio of 203.46 against 200: the tile's abstract
carries no antenna areas, so the flow's own check passed it. Every tile input
but ``clk`` now has an ``sg13g2_antennanp`` beside its pin, placed before global
routing.

The diodes moved the merge wires, and with them sign-off's setup miss came
back at -0.084 ns on 36 endpoints (TNS -1.474 ns), all between the merge's
``e10_keys`` and ``e11_keys``. The flow still reads +0.158 ns there on the
scaled rules, so about 0.24 ns of those long wires' delay is not yet seen by the
flow; the wires' via resistance, which sign-off takes from the kit, is the
likely remainder and has not been checked. A wider margin made it worse. The
miss stands in ``signoff/pending`` for the merge column's next layout.

Final runs
----------

The tile (``signoff run signoff/pse_tile.toml -j 8``) and then the top
(``signoff run signoff/pse_top.toml -j 8 --record``) were run whole on the
layouts of commit 89c9b42. An earlier pair of runs on the same layouts stopped
the top at ``lvs inside/pse_tile`` because the tile's GDS had been written again
(with new timestamps in its header) after the tile's run; the tile was run again
first.

Tile, 7.5 minutes::

   OPEN  mutants      1 of 2 items passed, 439 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   figures: ... cell_area_um2=2.9693e+05 power_mw=21.181 period_ns=7.8125 setup_slack_ns=0.35494 hold_slack_ns=0.051305 ...
   SIGNOFF OPEN pse_tile (not signed off): 27 passed; open: mutants

The tile's slack by mode at the slow, typical and fast corners: func setup
+0.355, +1.148, +1.381 ns and hold +0.177, +0.105, +0.051 ns; shift setup
+15.77, +17.29, +18.17 ns and hold as func; TNS 0 throughout. Drop 0.134%
(1.60 mV), clock skew 72 ps, latency 1.11 ns, port skew 41 ps.

Top, 29 minutes::

   OPEN  slack        47 of 48 items passed, 171 s
           fail setup/func/slow_1p08V_125C: -0.083803 ns (at least 0), u_merge.e10_keys[551]$_DFF_PP0_/Q to u_merge.e11_keys[412]$_DFF_PP0_/D; 36 of 12341 endpoints miss, by 1.474 ns in all [open: ...]
   PASS  ir           2 of 2 items passed, 504 s
   PASS  lvs          11 of 11 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 781 s
   PASS  drc          3 of 3 items passed, 1652 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pse_tile: build/signoff/pse_tile/report.json says OPEN [open: listed at the block's level]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.9052e+05 wire_length_um=5.2799e+06 power_mw=175.74 setup_slack_ns=-0.083803 hold_slack_ns=0.021655 ...
   SIGNOFF OPEN pse_top (not signed off): 28 passed; open: slack, levels

The top's slack by mode at the slow, typical and fast corners: func setup
-0.084 (TNS -1.474), +1.313, +1.740 ns and hold +0.145, +0.056, +0.022 ns;
shift setup +4.94, +6.11, +6.76 ns and hold +0.187, +0.104, +0.062 ns. Drop
0.294% (3.52 mV) against the top's 2%, utilization 72.5%, port skew 0.458 ns
against the 0.5 ns allowed with macros.

Both routed layouts were rebuilt once from unchanged inputs during these runs,
and the tile's DEF, views and LEF came out byte for byte the same.

Flat timing (``make flat-timing``), both levels' routed netlists linked, each
tile with its own extracted wires::

   flat slow setup WNS -0.114 TNS -1.576, hold WNS 0.145 TNS 0.000 ns
   flat slow u_tile2 boundary in setup 1.298 hold 0.688, out setup -0.114 hold 1.076 ns
   flat fast setup WNS 1.702 TNS 0.000, hold WNS 0.022 TNS 0.000 ns
   flat fast u_tile3 boundary in setup 3.044 hold 0.122, out setup 2.691 hold 0.334 ns
   [ERROR FLW-0983] flat timing at slow misses: setup -0.114, hold 0.145 ns

These came from the tile's final run and the top's ``--only`` slack run on the
same layout (``build/chk_top_slack6``). Flat, the top's worst setup path starts
inside ``u_tile2`` and crosses its east edge into the merge, 0.03 ns worse than
the top reads it through the tile's Liberty view; hold is met flat at both
corners, least at the fast corner (+0.022 ns). The check fails, as it must,
while setup misses.

Checks on the routed databases (commit 89c9b42, in CI): the scan shift
simulation through all 20 chains of the top and the 4 of the tile passes, the
four-state reset simulation passes for 3 ``pclk`` phases, the equivalence check proves both
routed netlists equal to the RTL from reset, and the stage report gives the
merge stages 88.4% to 89.8% of the period on the flow's nominal extraction.
