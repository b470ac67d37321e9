39: Reset handshake mended, new layouts of both tops, sign-off at the head
==========================================================================

Three faults of the configuration handshake around resets were seen at the
ports of both tops: the refresh after ``rst_n`` carried the APB registers of the
reset's first ``pclk`` cycles, the refresh after ``presetn`` carried RW writes
made in its first five ``pclk`` edges, and a COMMIT cut by ``rst_n`` completed
before the core held any set. All three came from the APB side acting on a view
of the core's reset that lagged it through a two-stage synchronizer of
``cfg_ready``. The mend (a641456) gives the APB side a ``pclk`` reset
synchronizer that falls with the core's reset, issues the refresh only while the
core is out of reset, carries the reset set through a payload bit after
``presetn``, and withdraws the command in flight at a core reset, so that a
CONTROL write runs again after the refresh. The testbench's run
``reset_refresh`` fails on the RTL before the mend at each case and passes
after it, on both parts and at one lane per tile.

A first mend read the core's reset through a synchronizer of a core-side flag;
the bench then failed at a COMMIT cut 39 cycles into its access phase
(``the write completed before rst_n ended``), because the flag reached the APB
side 57 ns after ``rst_n`` fell. The reset synchronizer replaced it. A second
form took the synchronizer's reset from ``presetn`` in test mode; the capture
run then failed (``CORE_READY stays 0: after rst_n in capture mode``), so it
takes the core's reset in every mode.

Layouts
-------

The first layout of the mended RTL (standard top at 7.1428 ns) read -0.042 ns
after the first routed round, then the routed repair chained 40 buffers on
feeder 3's reset behind its test-mode multiplexer::

   routed round 2 slow: setup WNS -1.443 TNS -74.438
   u_relay_feeder3.relay_q -> _38615_ -> load_slew65362 -> ... 40 buffers ... -> u_feeder3.data_group_q[8]/RESET_B
   recovery -1.443 ns, 90 endpoints, all of u_feeder3

The four feeder relays now get the merge relay's reset tree (177 reset pins
under 28 or 29 buffers each), and a register copy made at global placement joins
its original's held reset net before the tree exists (085675e).

With scan_en timed in the shift mode, the flow's hold pass after the tree and
after routing read sign-off's shift constraints. When those changed to take both
tester clocks as one (f88d8d3), two resizes in the pass after the tree moved, and
the routing that followed ended at -0.666 ns on ``u_tile3/fd_entry[1]`` (the
derivative at -0.020 ns on ``drv_slot_valid[11]``). The pass now reads a view of
its own (``constraints/pse_top.shift_hold.sdc``), which is the one that gave the
layouts below, and both rebuilt to the same hashes (fef0e4c).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed, fresh extraction (``make check-routed-*``)
     - Standard top at 7.1428 ns
     - Derivative at 7.8125 ns
   * - setup slow / fast
     - +0.044 / +1.148 ns
     - +0.045 / +1.592 ns
   * - hold slow / fast
     - +0.364 / +0.123 ns
     - +0.292 / +0.111 ns
   * - placed setup / hold (ideal clocks)
     - -0.206 / -0.170 ns
     - -0.431 / -0.476 ns
   * - GDS
     - 2bc56739...
     - 0d1cb064...

scan_en in the shift mode
-------------------------

Three forms were tried on the standard top's layout with ``--only``:

* a budget against each clock, each clock's launch cut from the other's
  registers: ``constrained`` failed, ``clk to pclk: no bound on the paths to
  u_apb_regs.buffer_select_q/SCE ... and 2245 more``;
* an asynchronous input bounded at 7.8 ns from its pin: ``setup/shift`` failed
  at -7.44 ns, since the scan_en tree, built by repair against no budget, takes
  about 15 ns;
* both tester clocks as one 40 ns clock, scan_en against ``clk``, no hold check
  between the two clocks' registers: slack, clocks, constrained, exceptions,
  sdc and crossings pass (shift hold at fast +0.123 ns over both modes).

The third stands. Crossings lists the core's relayed reset into the APB side's
reset synchronizer, and ``rst_n`` into it in test mode.

Sign-off
--------

The tile's layout is release 1.4's (GDS 1628b5e4...); its runs repeat for the
shift constraints, in which scan_en is now free.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Verdict
     - Figures
   * - ``pse_tile``
     - SIGNOFF PASS, 29 passed
     - setup +0.447, hold +0.116 ns; shift setup +16.10, hold +0.116 ns
   * - ``pse_tile_140``
     - SIGNOFF PASS, 29 passed
     - setup +0.036, hold +0.116 ns
   * - ``pse_top``
     - SIGNOFF FAIL, 30 passed; failed: goals (own_power_mw 44.552, at most 44)
     - setup +0.714 / +1.428 / +1.821 ns slow/typ/fast, hold +0.364 / +0.218
       / +0.123 ns; shift setup +4.349, hold +0.123 ns; clk skew 0.543 ns,
       latency 4.144 ns, port skew 0.340 ns; power 174.04 mW (goal 176.5),
       own cells 44.55 mW (goal 44.0); cell area 693,847 um2 (goal 702,200);
       drop 0.276%; bench 16/16, gate level 24/24; coverage 99.41 / 99.0%;
       mutants 26/30 and 16/20; faults 5 of 5
   * - ``pse_top_128x64``
     - SIGNOFF FAIL, 30 passed; failed: slack (shift setup at slow, -0.986 ns)
     - setup +0.142 / +1.145 / +1.665 ns, hold +0.292 / +0.181 / +0.112 ns;
       shift setup -0.986 ns at 28 scan enable pins of the merge, hold
       +0.112 ns; clk skew 0.363 ns, latency 4.408 ns, port skew 0.200 ns;
       power 185.86 mW (goal 196.4), own cells 45.21 mW (goal 47.5); cell
       area 695,434 um2 (goal 715,350); drop 0.168%; bench 15/15, gate level
       22/22; coverage 99.42 / 99.01%; mutants 26/30 and 16/20; faults 7 of 7
   * - ``pse_top_140``
     - SIGNOFF OPEN, 30 passed; open: goals (own_power_mw 48.527, at most 48.1)
     - setup +0.044 / +0.758 / +1.151 ns, hold +0.123 ns at fast; shift setup +4.349 ns; power 190.02 mW (goal 193.0), own cells 48.53 mW (goal 48.1); drop 0.301%; flat timing +0.035 / +0.068 ns

The standard top's own cells draw 0.55 mW over their goal. The cells of the top's
clock tree (``clkbuf*``) take 10.06 mW of the 44.55 mW; release 1.4's power
tables give 7.62 mW for that tree, counted by the power analysis's own grouping,
which was not run on this layout. Counted in the DEFs, the head's tree holds 548
``sg13g2_buf_8`` and 63 ``sg13g2_buf_16`` where release 1.4's top (rebuilt from
its record in the CI run) holds 159 and 13, and 1,070 inverters against 1,731::

   cells of the clk tree     1.4 (rebuilt)   head
   sg13g2_buf_8                    159        548
   sg13g2_buf_16                    13         63
   sg13g2_buf_4                    107        277
   sg13g2_inv_4                    749        511
   sg13g2_inv_2                    581        316

The miss stands in ``signoff/pending``.

Flat timing across both levels (``make flat-timing GRADE=128``,
``make flat-timing-deriv``): the standard top slow setup +0.646 ns, fast hold
+0.068 ns; the derivative slow -0.035 ns, fast hold +0.108 ns. The derivative's
miss is a recovery path from the sweep relay::

   u_relay_sweep.relay_q -> hold90955 -> _27414_ (mux) -> load_slew81691 ... rebuffer87173 ... -> u_sweep.addr_q[5]/RESET_B
   about 40 buffers in series, recovery -0.035 ns flat (sign-off's own recovery check of the top passes)

The routed repair chained the sweep relay's reset as it had feeder 3's; the
sweep relay needs the reset tree too in the next layout.

The derivative's scan enable tree misses the shift mode's setup at slow: the
flow holds scan_en at 0 and builds its tree by slew and load alone, which on the
3,428 um die takes about 21 ns to the merge against the 20 ns that the tester's
budget leaves (the standard top's takes about 15 ns, +4.349 ns). The next layout
needs the shift mode's setup repaired on that tree. Both misses stand in
``signoff/pending``.

Mutant survivors of the standard top: 11 (the status start-up count, run 38's
10), 15 (a clock gate's test enable stuck at 1, run 38's 14), 18
(``relay_east_q`` never reset, run 38's 19), 19 (``u_sync_apb.q`` never reset), 99,
103, 104 and 108, each of the kinds explained in run 38. 19 is an ungated
register whose input is a reset register, so the four ``pclk`` edges of the
shortest ``presetn`` clear it; that is by reasoning, not by a run.

Stage reports at 128 MHz on sign-off's extraction pass (tile E4 83.9, E5 82.4,
E9 79.9%; top E9 79.3, E10 79.7, E11 85.4, E12 85.6%, widest registers 23 and 22
sinks). Hand-off at 128 MHz (``make handoff GRADE=128``): both manifests of 17
files, the top's recording its sign-off verdict FAIL; the hand-off SDC gives
sign-off's slack within 2.9 ps at every mode and corner, and the Liberty check
passes at both levels, max and min (pessimism at most 15.82 ps).

Not run at this head: the ``--release`` runs, hand-off at 140 MHz and of the
derivative, correlation, the clock tree report and the power analysis of the
new layouts.
