12: one lane per tile
=====================

At ``LANES_PER_TILE`` = 1 the sweep already issued each address twice and the
feeders carried a half bit to their output register, but the tile had no input
for it. The single lane read only the low entry, and the tile merge was given a
constant half, so every half-1 event carried the source slot of half 0. A port
cannot be declared under a generate, and an ``fd_half`` port on the two-lane
tile would add a west pin and a tied net at the top. The tile therefore counts
the half itself: the word with ``fd_first`` is half 0 and each later valid word
is the other half. The half selects the lane's entry at the tile input and is
delayed beside the group fields to the tile merge, where it takes the lane's
place in the source slot. An assertion requires the word with ``fd_last`` to
be half 1. Every change in ``pse_tile`` lies inside a generate on
``LANES_PER_TILE``.

``make bench-lanes1`` copies the RTL with the constant set to 1, writes the
cases and the model's expected slots at one lane, and runs the ten testbench
runs in the simulator. A run passes only when it exits 0 and prints its pass
line. The testbench counted 512 batches a sweep, so this run used it with
1,024 batches a sweep at one lane (``drv_group`` = batch / 2, ``drv_last`` on
the last batch), a change that the testbench does not carry yet. Without it
every run fails, because the expected slots are twice as long as it reads.

::

   workload: 12 sweeps compared bit-exact, 0 cut by reset, 8192 loader words, 14778 clk cycles
   FIGURE sweep_cycles 1024
   FIGURE lanes 4
   FIGURE latency_cycles 12
   FIGURE latency_spread_cycles 0
   reset_core: 68 sweeps compared bit-exact, 1 cut by reset, 20791 loader words, 104224 clk cycles
   triggers: 4 sweeps compared bit-exact, 0 cut by reset, 2048 loader words, 72299 clk cycles

All ten runs pass, with 176 sweeps compared and one cut by a core reset, in
about 20 s (most of it writing the cases). Two mutants of the tile failed
workload at the first half-1 batch: the half inverted, and the half delayed one
stage too far (source slots off by 4). A sweep mutant that ends on (511,
half 0) trips the assertion in every tile. Built in Verilator with a
behavioural clock gate, workload, reset_core and triggers pass as well.

The two-lane product was synthesized at both levels before and after the
change. The netlists are identical byte for byte, so no equivalence check was
needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tile cells, flops
     - 20,461, 1,544
     - 20,461, 1,544
   * - tile cell area (um2)
     - 254,576.2
     - 254,576.2
   * - top cells, flops
     - 25,047, 5,516
     - 25,047, 5,516
   * - top cell area (um2)
     - 439,698.1
     - 439,698.1
   * - one lane: runs passing
     - 0 of 10 (not built)
     - 10 of 10
   * - one lane: latency, spread (cycles)
     -
     - 12, 0

The one-lane RTL was neither synthesized nor placed, and the sign-off command
did not run it. The feeders' half bit is not read at one lane, so synthesis
drops it. The half count in the tile holds only while reads come in pairs with
half 0 first. The sweep guarantees that, and the assertion checks only the
parity at the end of each sweep.
