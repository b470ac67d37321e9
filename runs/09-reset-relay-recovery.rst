09: reset recovery across the top, and the relays' own clear taken out
======================================================================

With the routed tile's views the top's placement (with register cloning in a
scratch run, and without it alike) failed placed setup on reset recovery::

   u_relay_merge.relay_q$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    7.35    7.88   -0.53 (VIOLATED)
   u_relay_tile3.relay_q$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    7.30    7.63   -0.33 (VIOLATED)

The relays had been given an asynchronous clear from their upstream reset,
through a multiplexer with ``test_mode`` so that scan shift could not clear
them. Every relay's multiplexer has the same inputs, so synthesis kept one, and
the path ran from ``u_sync_core`` across the die to that one multiplexer and
across the die again to each relay, 60 buffers and 7.9 ns.

The relays went back to plain registers that carry the reset on their data
input, as the architecture has them, and the specification again requires both
clocks to run during a reset. The random-start problem that the clear had been
meant to solve is handled by the testbench's start in test mode (run 03).

.. list-table::
   :header-rows: 1

   * - Figure
     - Relays with their own clear
     - Plain relays
   * - top, placed setup WNS (ns)
     - -0.529
     - +0.464
   * - top, placed hold WNS on ideal clocks (ns)
     - -0.481
     - -0.432
   * - tile, placed setup WNS (ns)
     - +0.228
     - +0.239
   * - testbench on the RTL
     - 12 of 12
     - 12 of 12
