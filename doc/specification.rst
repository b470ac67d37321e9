Numazu-PSE specification
========================

Numazu-PSE emulates the photon stream of a 64 x 64 SPAD flash-lidar sensor in
hardware-in-the-loop tests. On every accepted laser trigger it sweeps a rate map
of 4,096 pixels, draws up to four photon events for each pixel from seeded
random generators, and delivers the events of eight pixels per clock cycle to the
pulse generators of the chip top as one sorted batch of 32 drive-line slots. It
is built in IHP SG13G2 for a core clock ``clk`` of 128 MHz (7.8125 ns) and has an
APB register interface on its own 50 MHz clock ``pclk``.

The rate map is double-buffered in eight 512 x 64 single-port SRAMs, four per
buffer. A sweep reads the front buffer while a 64-bit valid/ready stream loads the
back buffer. The words read feed four identical hardened tiles (``pse_tile``,
instances ``u_tile0`` to ``u_tile3``) of two pixel lanes each. A lane turns one
rate-map entry per cycle into a sorted list of up to four events, the tile merges
the lists of its two lanes, and a merge network at the top orders the four tiles'
lists into the drive-line batch. Every group of eight pixels takes exactly 12
cycles from the start of its SRAM read to the drive-line registers.

Seeds, dead time and the buffer select are written over APB into staged
registers. A COMMIT command carries them into the core as one set, and the set
takes effect with the first pixel of the next accepted sweep. The photon stream
therefore depends only on the register writes and the triggers, never on the
phase between the two clocks, and the reference model predicts every output bit.

Ports, registers and the outcome of colliding requests are specified in the
interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Unit
     - Level
     - Clock
     - Function
   * - ``pse_apb_regs``
     - top
     - ``pclk``
     - APB register file, staged seeds, dead time and buffer select, CONTROL
       commands, readable copies of the status
   * - ``pse_cdc_command``
     - top
     - both
     - command request and acknowledge toward the core, with the hold
       registers that carry the seeds, dead time and buffer select
   * - ``pse_cdc_status``
     - top
     - both
     - continuous status transfer toward the APB side, with its hold registers
   * - ``pse_config``
     - top
     - ``clk``
     - executes commands, writes the seeds into the tiles, keeps the pending
       set, requests a refresh after ``rst_n``, gathers the status
   * - ``pse_sweep``
     - top
     - ``clk``
     - trigger capture and relays (these may sit in ``pse_top`` or a
       ``pse_trigger`` unit), trigger acceptance, read addresses, the applied
       front buffer and dead time, ``fd_commit``
   * - ``pse_loader``
     - top
     - ``clk``
     - counts the stream words and writes them into the back buffer
   * - ``pse_sram_512x64``
     - top
     - ``clk``
     - eight wrappers of ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
       ``u_sram_b{0,1}_k{0..3}`` (buffer b, tile k)
   * - ``pse_feeder``
     - top
     - ``clk``
     - four instances, one per tile: read registers at the SRAM pins,
       front-buffer select, feed register at the tile edge
   * - ``pse_lane``
     - tile
     - ``clk``
     - two generators, three exponential samplers, signal draw, prefix sum,
       window, dead-time filter and packing (submodules ``pse_xorshift64``,
       ``pse_exp_sampler``, ``pse_dead_time_filter``)
   * - ``pse_tile_sort``
     - tile
     - ``clk``
     - merges the two 4-slot lane lists into 8 slots
   * - ``pse_merge``
     - top
     - ``clk``
     - merges the four 8-slot tile lists into the 32 drive-line slots
   * - ``pse_clock_gate``
     - both
     -
     - wrapper of ``sg13g2_slgcp_1``
   * - ``pse_sync``
     - both
     -
     - two-flop synchronizer for reset releases and crossing levels
   * - ``pse_reset_relay``
     - both
     -
     - one-flop reset relay with the test-mode bypass

The package ``pse_pkg`` holds the sizes and the generator reset states. The tile
is instantiated four times without a parameter override, and the number of lanes
per tile is the package constant ``LANES_PER_TILE`` (2, or 1 as described under
`One lane per tile`_).

Data path
---------

Rate map
~~~~~~~~

A rate-map entry describes one pixel in 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Field
     - Bits
     - Meaning
   * - time
     - [13:0]
     - return time of the signal photon, in 125 ps bins
   * - prob
     - [21:14]
     - detection probability, in units of 1/256
   * - gap
     - [31:22]
     - mean gap between ambient photons, in bins (0 means no ambient events)

Word i of a map (0 to 2,047) is 64 bits wide and holds pixel 2i in bits [31:0]
and pixel 2i + 1 in bits [63:32]. It is stored in SRAM k = i mod 4 of its buffer
at address a = i / 4, so address a of SRAM k holds pixels 8a + 2k (low half) and
8a + 2k + 1 (high half). Pixel p therefore belongs to group a = p / 8 and is
processed by tile k = (p mod 8) / 2 and lane l = p mod 2. Each tile is fed by its
own pair of SRAMs, one in each buffer.

A sweep reads the groups 0 to 511 on 512 consecutive cycles. At each address the
four SRAMs of the front buffer are read together, tile k receives the word of
SRAM k, lane 0 takes the low entry and lane 1 the high entry.

The SRAM wrapper holds the BIST inputs inactive (``A_BIST_EN`` and every other
BIST input at 0), ties ``A_DLY`` to 1 and writes with the full bit mask
(``A_BM`` all ones). While ``test_mode`` is 1 it holds the macro disabled
(``A_MEN`` = 0).

Lane arithmetic
~~~~~~~~~~~~~~~

The lane arithmetic below is bit-exact. The model and the RTL must agree on every
bit of every event.

**Generators.** Each lane has two xorshift64 generators, G0 and G1, with 64-bit
states. One step of a state s is::

   s = s ^ (s << 13)
   s = s ^ (s >> 7)
   s = s ^ (s << 17)

with logical 64-bit shifts. Every valid pixel steps both generators exactly once
and uses the new states, x0 = step(s0) and x1 = step(s1). A cycle without a valid
pixel leaves the states unchanged. After ``rst_n`` the state of generator g of
lane l is ``pse_pkg::SEED_DEFAULT_L<l>_G<g>``, the same in every tile:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Generator
     - Lane 0
     - Lane 1
   * - G0
     - ``64'h9E37_79B9_7F4A_7C15``
     - ``64'h94D0_49BB_1331_11EB``
   * - G1
     - ``64'hBF58_476D_1CE4_E5B9``
     - ``64'hD6E8_FEB8_6659_FD93``

When a sweep applies a configuration set, the first pixel of that sweep uses
step(s') with s' = seed, or s' = the reset state where the seed is 0. Without a
new set the states carry on from one sweep to the next. On APB and in the case
files the generator index is g_index = 4 x tile + 2 x lane + gen (0 to 15).

**Bits used per pixel.**

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Name
     - Bits
     - Use
   * - ra
     - x0[23:0]
     - uniform of sampler A
   * - rb
     - x0[47:24]
     - uniform of sampler B
   * - rc
     - x1[23:0]
     - uniform of sampler C
   * - draw
     - x1[31:24]
     - signal draw, unsigned
   * - jitter
     - x1[34:32]
     - signal jitter, signed (-4 to +3 bins)

The other bits of x0 and x1 are unused.

**Exponential sampler.** A sampler turns a 24-bit uniform r and the pixel's gap
into a gap length in bins. The segment table is

   C0[j] = round(ln(1 + j/64) x 65536) for j = 0 to 64 (C0[0] = 0, C0[64] = 45426)

   C1[j] = C0[j+1] - C0[j] for j = 0 to 63 (514 to 1016, 10 bits)

where round() rounds the exact value half up. No entry lies on a half.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Value
     - Definition
     - Width and range
   * - v
     - {r, 1'b1}
     - 25 bits, odd, never 0 (U = v / 2^25)
   * - e
     - number of leading zeros of v within 25 bits
     - 5 bits, 0 to 24
   * - m
     - (v << e), truncated to 25 bits
     - 25 bits, m[24] = 1
   * - i
     - m[23:18]
     - 6 bits, segment
   * - t
     - m[17:6]
     - 12 bits (m[5:0] is dropped)
   * - lnf
     - C0[i] + ((C1[i] x t) >> 12)
     - 16 bits
   * - nlu
     - (e + 1) x 45426 - lnf
     - 21 bits, always 1 or more (-ln U in Q16)
   * - g
     - (nlu x gap) >> 16
     - 15 bits

Sampler stage 1 (E4) computes e, m, i, t and lnf. Stage 2 (E5) computes nlu and
g, and the truncation is part of its multiply.

**Ambient events.** Samplers A, B and C give ga, gb and gc. The ambient arrivals
are a1 = ga, a2 = ga + gb and a3 = ga + gb + gc (17 bits). A pixel with gap = 0
has no ambient events. Otherwise an ambient event is valid if its arrival is
below 16,384.

**Signal event.** The signal is drawn if draw < prob, compared unsigned, so a
pixel with prob = 0 never draws. Its time is s = time + jitter, computed signed
and set to 0 if negative. The signal event is valid if it is drawn and s is below
16,384.

**Dead-time filter and packing.** The valid events of a pixel are sorted by time
in ascending order. Events with equal times may take either order, because both
orders give the same output. With the dead time D (14 bits) that applies to the
pixel's sweep, the filter accepts the first event and then each later event
whose time is at least D after the last accepted one (t - t_last >= D). D = 0
removes nothing. The accepted events fill slots 0 upward in time order, and the
event index is the slot number (0 to 3). Slots above the last accepted event are
empty, with time 0.

Every pixel is filtered with the dead time of its own sweep. The applied dead
time changes at the accept of a sweep that applies a set, while the last pixels
of the previous sweep are still in stages E4 to E8, so the lane captures
``cfg_dead_time`` with the first pixel of a sweep that has ``fd_commit`` = 1 and
carries the captured value along with the pixels.

**Source slot.** An event's source slot is src = 8 x tile + 4 x lane + index (5
bits). Inside the tile the source is the 3-bit value 4 x lane + index.

Ordering key and merges
~~~~~~~~~~~~~~~~~~~~~~~

Slots are ordered by the key {invalid, time[13:0], src}, compared as an unsigned
number. The keys of valid events are unique, and every empty slot sorts last on
its invalid bit. Every list that enters or leaves a merge is sorted under the
key with its empty slots last.

At the tile outputs and the drive lines an empty slot has time 0 and source 0,
so the empty slots that the chip top and the top's merge see are identical.
Inside the pipeline an empty slot keeps the time and source of the last event
that it held, from release 1.3 on, so that the next event toggles only the bits
that differ: in the lanes, the tile sort's inner levels, and the top's E10 and
E11 registers. The tile output register and the drive-line registers clear the
time and source of every empty slot. The RTL asserts the held rule inside the
pipeline and the cleared rule at the tile outputs and the drive-line registers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 26 12

   * - Merge
     - Inputs
     - Output
     - Network
     - Levels
   * - ``pse_tile_sort``
     - two 4-slot lane lists
     - 8 slots
     - odd-even merge, 9 elements
     - 3
   * - ``pse_merge``, first part
     - tiles 0 and 1, tiles 2 and 3
     - two lists of 16
     - two odd-even merges, 25 elements each
     - 4
   * - ``pse_merge``, second part
     - the two lists of 16
     - 32 slots
     - odd-even merge, 65 elements
     - 5

The nine levels at the top are cut after levels 3, 6 and 9, and the last cut is
the drive-line registers. Slot s of a batch holds the s-th smallest key of the
group's events. An empty slot shows ``drv_slot_valid`` = 0, time 0 and source 0.
Outside sweeps ``drv_valid`` and every other ``drv_*`` output are 0.

Configuration
-------------

Staged registers and COMMIT
~~~~~~~~~~~~~~~~~~~~~~~~~~~

DEAD_TIME, BUFFER_SELECT and the 32 seed words are staged in the APB domain.
Writing them changes nothing in the core. A COMMIT (CONTROL bit 0) carries them
into the core as one set, as follows.

1. The APB side copies the 16 seeds, the dead time and the buffer select into the
   command hold registers and raises one request.
2. The core writes the 16 seeds into the staged seed registers of the tiles, one
   per cycle (``seed_we`` of the tile, ``seed_sel`` = 2 x lane + gen,
   ``seed_data``).
3. The core captures the dead time and buffer select as the pending set and sets
   PENDING (``pend_valid``).
4. The core acknowledges. The APB write completes (``apb_pready`` = 1) once that
   acknowledge has reached the APB side.

The hold registers stay unchanged until the APB side has seen the acknowledge, so
the core may read them over several cycles.

The next accepted trigger applies the pending set. The front buffer becomes the
set's buffer select, and the set's dead time and seeds take effect with the
first pixel of that sweep, which the tiles see as ``fd_commit`` = 1 together with
``fd_first``. PENDING clears and COMMIT_SWEEP takes the number of that sweep. A
newer COMMIT before that replaces the pending set whole. It clears ``pend_valid``
for the length of its seed transfer, so a trigger accepted during the transfer
applies no set and the sweep can never apply a half-written one. The core does
not write the tiles' staged seeds between the accept of a sweep that applies a
set and the cycle in which that sweep's first pixel loads the generators
(``seed_lock``). A seed transfer that falls in that window waits for its end.

LOAD_RESTART (CONTROL bit 1) is executed in the same way. The core sets the
loader's count to 0, clears BACK_FULL and then acknowledges, and the back buffer
stays the same.

Refresh after resets
~~~~~~~~~~~~~~~~~~~~

Both sides of the crossing agree on the configuration after every reset. The
APB side sees the core's reset through a reset synchronizer in the ``pclk``
domain (``u_live_sync`` in ``pse_cdc_command``), which falls at once with the
core's reset and rises at the second ``pclk`` edge after it ends. A second one
(``u_early_sync``) takes the core's reset from its synchronizer (``u_sync_core``),
ahead of the relays, and from the ``rst_n`` port in test mode. It falls at once
with ``rst_n`` and rises two ``clk`` edges and then two ``pclk`` edges after
``rst_n`` does, which with ``pclk`` at 20 ns is before the APB logic's first
edge after ``presetn`` (its fourth ``pclk`` edge) wherever ``rst_n`` ends first;
the constraints hold the path from ``u_sync_core`` to it within 2 ns. The second
alone decides which reset ended last. Each reset
leaves a refresh pending on the APB side, ``presetn`` at its release and
``rst_n`` as soon as it is seen. The refresh is issued only while the core is out
of reset, so no refresh waits in the hold registers through a reset of the core.
Such a refresh is a commit in every respect and is applied at the next accepted
trigger.

* After ``presetn`` alone, the refresh carries the reset set (seeds 0, dead time
  0, buffer select 0), whatever has been written since ``presetn`` ended. Those
  writes are staged.
* After ``rst_n`` alone, the refresh carries the APB registers as they are when
  it is issued, at most 5 ``pclk`` cycles after ``rst_n`` rises. An RW write
  that completes within that window may or may not reach the refresh, and a later
  one is staged.
* Where the two resets overlap, the refresh follows the later one. It carries the
  reset set if ``presetn`` ends last, by any lead of ``rst_n``, and the APB
  registers as they are then if ``rst_n`` ends last. An ``rst_n`` that ends in
  the first two ``pclk`` cycles after ``presetn`` may count either way. Where it
  counts as the later, an RW write that completes by the seventh ``pclk`` edge
  after ``presetn`` rises may reach the refresh.

A reset of the core withdraws the command in flight. The APB side drops its
request, and a CONTROL write that was waiting goes back to the command policy,
which issues the refresh and then the write's commands again. The write completes
from the acknowledge of that second run, so PENDING and CORE_READY are set when it
completes. The core's reset follows ``rst_n`` through the reset relays by up to
one ``clk`` cycle, so a write that completes within one ``clk`` cycle and one
``pclk`` cycle after ``rst_n`` falls is not cut.

Until the core has received its first set after ``rst_n``
(CORE_READY, ``cfg_ready``), ``ld_ready`` stays 0 and triggers are dropped.
CORE_READY rises within 128 ``clk`` cycles plus 16 ``pclk`` cycles after
``rst_n`` rises, or after the later of the two resets ends where they overlap.

A command that is in flight when either domain is reset is executed whole or
dropped whole, and never executed with reset data. The outcomes seen at the
ports are listed in the interface specification.

Crossings
~~~~~~~~~

Both crossings are four-phase request and acknowledge handshakes through
``pse_sync`` synchronizers. The data travels in hold registers that are written
before the request rises and stay stable until the acknowledge has been seen.

* The command hold registers are not cleared by ``presetn``, so an APB reset never
  changes data that the core may be reading. Only the request is cleared.
* The status hold registers sit in the core domain and are not cleared by
  ``rst_n``. The core samples STATUS, SWEEP_COUNT, DROPPED_TRIGGERS, COMMIT_SWEEP
  and LOAD_COUNT into them and the handshake runs continuously. The APB side
  copies them into readable registers that ``presetn`` clears.

The hold registers are the only functional registers without a reset. They are
always written before the request that carries them, so no side samples them
unwritten.

After a reset of its own domain, a side raises a new request only once its
acknowledge synchronizer has been refilled (two edges after its release) and reads
0. This matters after ``presetn`` alone, because the core may still be finishing
a command that it took before the reset and may hold its acknowledge at 1 for
longer than the reset lasts.

Buffers and loader
------------------

The front buffer F is 0 after ``rst_n``, and the back buffer is 1 - F. Sweeps read
only the front buffer and the loader writes only the back buffer.

``ld_ready`` is 1 exactly when the core is out of reset with ``cfg_ready`` = 1,
LOAD_COUNT is below 2,048, no pending set has a buffer select that differs from
F, no command is executing (``cmd_busy``), and no buffer swap is taking effect. A word accepted with count i
(``ld_valid`` and ``ld_ready`` both 1 at a rising edge of ``clk``) is written
into SRAM k = i mod 4 of the back buffer at address i / 4, and the count becomes
i + 1. At 2,048 BACK_FULL is set and ``ld_ready`` falls.

A word accepted at edge w is held in the loader's write registers, whose address,
data and per-SRAM strobes reach the pins of the back buffer's SRAMs through the
feeders, and the SRAM captures it at edge w + 1.

When an accepted trigger applies a pending set whose select differs from F, the
buffers swap. F takes the select, the count returns to 0 and BACK_FULL clears. A
pending set whose select equals F leaves the loader alone. A swap applied before
the back buffer is full makes a partly loaded buffer the front one, and the
words not yet loaded keep their older contents.

A read and a write never meet on one SRAM in one cycle. The buffer bit travels
with every read address and every write, each SRAM belongs to one buffer, and
``ld_ready`` is 0 from the moment a swapping set is pending until the swap. After
a swap at edge A the last read of the old front buffer is captured at A + 1.
``ld_ready`` is 0 in the cycle after the swap edge A, so the first word into
that buffer is accepted at A + 2 and captured at A + 3 at the earliest. The RTL
asserts the separation.

SRAM contents survive both resets.

Pipeline
--------

Edges are counted from E0, the rising edge of ``clk`` at which an SRAM captures a
read address.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Register
     - Unit
   * - E-5
     - ``laser_trig`` capture register at the east pin
     - top
   * - E-4, E-3
     - trigger relays in the channel between ``u_tile1`` and ``u_tile2``
     - top
   * - E-2 (A)
     - trigger accepted, with the register of address, valid, buffer, first,
       last and commit
     - ``pse_sweep``
   * - E-1
     - copy of address, buffer bit and read-valid at each SRAM pair, driving the
       SRAM pins
     - top
   * - E0
     - SRAM captures the address and the read starts, while the control fields
       ride in a parallel register
     - SRAM
   * - E1
     - read registers at the SRAM pins (both SRAMs of the pair), control
       alongside
     - ``pse_feeder``
   * - E2
     - front-buffer select into the feed register at the tile edge (``fd_*``)
     - ``pse_feeder``
   * - E3
     - tile input register inside the lane, where the generators step
     - ``pse_lane``
   * - E4
     - sampler stage 1 (leading zeros, normalize, segment fit) and signal draw
     - ``pse_lane``
   * - E5
     - sampler stage 2 (e ln 2, scale multiply, truncation)
     - ``pse_lane``
   * - E6
     - prefix sum, signal insertion, window
     - ``pse_lane``
   * - E7
     - dead-time filter, first part
     - ``pse_lane``
   * - E8
     - dead-time filter, second part, packing, lane output register
     - ``pse_lane``
   * - E9
     - tile merge (3 levels), tile output register (``ev_*``)
     - ``pse_tile_sort``
   * - E10
     - top merge levels 1 to 3
     - ``pse_merge``
   * - E11
     - top merge levels 4 to 6
     - ``pse_merge``
   * - E12
     - top merge levels 7 to 9 into the drive-line registers (``drv_*``)
     - ``pse_merge``

The latency from E0 to E12 is 12 cycles for every group, against a limit of 21.
The signal draw at E4 is delayed to join the sampler results at E6. Group
address, first, last and commit flags travel beside the data, so every batch
carries its own group.

A trigger is accepted at edge A if the core is configured (``cfg_ready``) and the
sweep controller is idle or is issuing its last address (511) in the cycle that
ends at A. The next sweep's address 0 then follows address 511 without a gap, so
triggers 512 cycles apart all run back to back. Any other trigger is dropped and
counted in DROPPED_TRIGGERS. The resulting port timing is given in the interface
specification, Trigger.

One lane per tile
~~~~~~~~~~~~~~~~~

``LANES_PER_TILE`` = 1 is an accepted value of the sizing constant, implemented
with a generate on ``pse_pkg::LANES_PER_TILE``. Every stage and edge above stays
as it is, and the following change.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Place
     - At ``LANES_PER_TILE`` = 1
   * - ``pse_sweep``
     - issues each address twice on consecutive cycles, half 0 then half 1, so a
       sweep reads on 1,024 consecutive cycles and ends with (511, half 1)
   * - E-2 to E2
     - a half bit travels beside address, buffer bit and read-valid up to the
       feeder register, and each SRAM is read once per half
   * - ``pse_tile``
     - counts the half itself: the word with ``fd_first`` is half 0, each later
       valid word is the other half, and the half rides beside the group fields
       to the tile merge
   * - ``pse_lane``
     - the single lane (LANE = 0) takes the low entry on half 0 and the high
       entry on half 1, and src = 8 x tile + 4 x half + index
   * - generators
     - the lane uses g = 4 x tile + gen, so seeds with g mod 4 of 2 or 3 are
       staged but never used
   * - ``pse_tile_sort``
     - the tile list is the lane's 4 slots followed by 4 empty slots, already in
       key order, so the merge levels are left out and the tile output register
       stays at E9
   * - ``drv_*``
     - 1,024 batches per sweep, both halves carry the group address in
       ``drv_group``, ``drv_first`` marks (0, half 0) and ``drv_last`` marks
       (511, half 1)

The tile has no half port, because a port cannot be left out under a generate
and the two-lane tile must keep its pins. The half is recovered from
``fd_first``, which holds only as long as reads come in pairs with half 0 first.

The latency is 12 cycles for every read, and triggers 1,024 cycles apart are all
accepted.

Clocks, resets and test
-----------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 14 14 22

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
     - Registers
   * - func
     - 7.8125 ns
     - 20 ns, asynchronous
     - 0
     - 0
     - functional
   * - shift
     - 40 ns
     - 40 ns
     - timed, 20 ns budget
     - 1
     - on scan chains and functional paths

In the shift mode the tester drives ``clk`` and ``pclk`` as one 40 ns clock on
two pins, and a capture pulses one of them at a time, so paths between them are
timed as one clock's with no hold check. ``scan_en`` is timed there as data
against ``clk``, into the registers of both clocks, so the scan muxes and clock
gates are timed with both values. ``test_mode`` is held in each mode as a pin
that is static through a test. Setup uncertainty is 0.25 ns
and hold uncertainty 0.05 ns on both clocks. Setup
is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the fast
and slow corners.

The ``clk`` tree of the top reaches the ``clk`` pin of each tile early by that
tile's own insertion delay, taken from the tile's timing views at each corner, so
the tile's registers switch with the top's registers. The SRAM clocks arrive
ahead of the read registers at the pins by the advance given under Release 1.4,
SRAM clocks, which adds that time to the read path and eases hold on the SRAM
inputs. The drive-line registers are balanced among themselves for the port
skew. ``pclk`` has a small tree of its own in the west band.

Clock tree
~~~~~~~~~~

Each level's tree is built by the layout flow's tree builder from the clock
port to the register clock pins and the clock gates, with clusters of at most
eight sinks and repeaters at most 100 um apart, since the library's fanout
limit of 8 binds the clock too. A clock gate is a sink of the tree above it and
the root of a subtree of its own, and the builder balances the gated branches
against the free ones. At the top the SRAM clock pins are hung on their own
buffers afterwards, from a free net above any gate, ahead of their read
registers.

From release 1.3 on, a trim follows the builder
(``clock_tree_trim.tcl`` in the head's flow). It removes each buffer that drives a
single tree cell and moves its load up, and each inverter pair of that kind,
then steps every tree cell down one size at a time. An edit stands only while
each register clock pin's slew stays within 0.10 ns and every other tree pin's
within 0.15 ns at the slow corner, each clock's skew within the larger of its
own and 0.15 ns, and no net drives more than eight pins. The cells above the
SRAM and tile clock pins and the hung buffers stay. Gated and free branches are
balanced by that skew bound alone. ``make clock-tree-report`` gives each
level's figures from the routed database and sign-off's parasitics.

.. list-table:: Tile tree, release 1.2 (run 32's parasitics) and 1.3 (run 34)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2
     - 1.3
   * - tree cells (buffers and inverters), clock gates
     - 366, 5
     - 435, 47
   * - cells that drive a single tree cell
     - 27
     - 47, and 46 gates that drive one cell
   * - insertion delay at slow, min / mean / max (ns)
     - 0.996 / 1.059 / 1.163
     - 1.016 / 1.113 / 1.194
   * - skew slow / typical / fast (ns)
     - 0.167 / - / -
     - 0.178 / 0.116 / 0.075
   * - gated against free registers, slow: mean, skew (ns)
     - -
     - +0.022, 0.178
   * - clock group power, typical, clock activity alone, gates open (mW)
     - 3.605
     - 3.249

.. list-table:: Top tree, release 1.2 (run 32's parasitics) and 1.3 (run 34)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2
     - 1.3
   * - tree cells ``clk``, ``pclk``; clock gates
     - 783, 642; 35
     - 1,223, 722; 169
   * - cells that drive a single tree cell
     - 359
     - 476, and 169 gates that drive one cell
   * - ``clk`` insertion delay at slow, min / mean / max (ns)
     - 3.163 / 3.478 / 3.580
     - 3.282 / 3.767 / 4.057
   * - ``clk`` skew slow / typical / fast (ns)
     - 0.417 / - / -
     - 0.775 / 0.430 / 0.249
   * - ``clk`` gated against free registers, slow: mean, skew (ns)
     - -
     - +0.089, 0.775
   * - clock group power, typical, clock activity alone, gates open (mW)
     - 15.626
     - 15.075

The trim has not reached its aim of no cell that drives a single tree cell.
Most of those left are inverter pairs and balancing cells whose removal would
move a branch by more than the skew bound, and the first cell below each gate.
The gates added to the top widened its ``clk`` skew from 0.417 to 0.775 ns,
which the routed repair and sign-off's slack absorb, but which the next release
should balance with a tree designed around the gates.

Resets
~~~~~~

``rst_n`` resets the core (``clk``) domain and ``presetn`` the APB (``pclk``)
domain. Both are active low. A reset is asserted asynchronously at ``pse_sync``,
whose two flops the raw port clears, and released through those two flops. A
chain of ``pse_reset_relay`` registers carries it on, with one relay at the top
for each destination group and one more inside each tile (``rst_n`` -> ``pse_sync``
-> top relay -> tile ``rst_n`` port -> tile relay -> destination). Every
register except the relays and the hold registers of the crossings has an
asynchronous reset from its destination reset. The assertion reaches every
destination within 4 edges of the domain's clock, and the release within 6
edges after the port rises. Both clocks must run during a reset, because the
relays are clocked. The APB side takes two views of the core's reset, one behind
the configuration relay and one straight from ``u_sync_core`` (Refresh after
resets).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Clears
     - the whole core domain: sweep and trigger logic, FRONT (to 0), loader
       count and BACK_FULL, pending set, applied dead time (to 0), generators
       (to their reset states), staged seeds, counters, CORE_READY, every
       pipeline register
     - the whole APB domain: the staged registers (to 0), the command request,
       the readable status copies (to 0)
   * - Keeps
     - SRAM contents, the APB registers, both sets of hold registers
     - SRAM contents, the core state (sweeps and loads go on), both sets of hold
       registers
   * - Afterwards
     - the core requests a refresh, the APB side commits its current registers,
       and CORE_READY rises when that set has arrived
     - the APB side commits its reset registers, which the next accepted trigger
       applies (front buffer 0, dead time 0, every generator to its reset state)

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Minimum length
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles
     - every pipeline stage that a clocked reset flushes, with margin, and the core's
       acknowledge and refresh request as seen through the APB side's two-flop
       synchronizers
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - the 4 relay edges to every APB register, and the request as seen through
       the core's two-flop synchronizer, so that the core ends the interrupted
       handshake

While its logic is in reset, a port accepts no transfer and drives the values
below, from the fourth edge after the reset falls until the release has passed
the relays.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - While ``rst_n`` is low
     - While ``presetn`` is low
   * - ``drv_*``
     - 0
     - unaffected
   * - ``ld_ready``
     - 0, and 0 until CORE_READY
     - unaffected
   * - ``laser_trig``
     - ignored and not counted
     - unaffected
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - unaffected, except that a CONTROL write waits for the core
     - 0

Test-mode bypass and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Every reset destination uses ``rst_used_n = test_mode ? reset_port_n : relay_q``,
with the multiplexer at the destination. Inside a tile the reset port is the
tile's ``rst_n`` port, and at the top each tile's ``rst_n`` input is itself
``test_mode ? rst_n : relay_q``. In shift mode the chip's ``rst_n`` therefore
reaches every register, and a 0 shifted through a relay never clears one.

Every register, relays included, becomes a scan register (``sg13g2_sdfrbp_1``) in
a chain of one clock domain. The flow swaps the registers after the floorplan and
stitches the chains by location after a first global placement. In RTL the top's
``scan_in[15:0]`` and ``scan_out[15:0]`` go straight to the tiles' scan ports,
and every other scan output is tied to 0.

From release 1.3 on, once the clock tree is built, each chain is ordered again by
clock branch: the registers below one clock gate follow each other, each leaf
net's registers in order of place, and a step to another gate's branch counts as
100 um of wire. A chain keeps its scan ports, its clock domain and its length
within four registers, and a synchronizer's first stage is still followed by its
own second stage. The clock gates pass every edge while ``scan_en`` is high, so
the flow repairs the chains' hold with ``scan_en`` held at 1 as well as the
functional hold at 0, after the tree and after routing. Each time the tops' hold
is then repaired once more in the shift mode with ``scan_en`` free. That pass
gives ``scan_en`` and ``rst_n`` a budget against each clock, so their hold into
the ``pclk`` registers counts from ``pclk``. No lockup latch is used.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Top chains
     - Clock
     - Registers
   * - 4k + c (0 to 15)
     - ``clk``
     - chain c of tile k (``TILE_SCAN_CHAINS`` = 4), then a share of the top's
       own ``clk`` registers
   * - 16, 17
     - ``clk``
     - the top's own ``clk`` registers
   * - 18, 19
     - ``pclk``
     - the APB domain registers

Clock gates
~~~~~~~~~~~

Every clock gate is ``pse_clock_gate`` around ``sg13g2_slgcp_1``, with its test
enable (SCE) on ``scan_en``, so every gated register shifts in scan mode. From
release 1.3 on, the data registers of a pipeline stage take an edge only while
the stage receives valid data, or, where the interface rule applies, while a slot
that held an event must be cleared. Valid bits, slot flags and the first, last
and commit flags stay on the free clock, which clears them. Every enable comes
from registers through a few gates, so the gate's latch has it well before the
rising edge. Registers that change seldom (configuration, counters, status, the
core reset relays) have gates of their own.

.. list-table:: Gates of the tile (per lane where the gate is a lane's)
   :header-rows: 1
   :widths: 30 36 26 8

   * - Gate
     - Registers below it
     - Enable
     - Flops
   * - lane, ``u_generator0``, ``u_generator1``
     - generator states G0, G1
     - valid pixel at the E3 input
     - 64 each
   * - lane, ``u_entry_gate``
     - E3 entry
     - valid pixel at the E3 input
     - 32
   * - lane, ``u_dead_time_e3_gate``, ``u_dead_time_e6_gate``
     - dead time taken at E3 and E6
     - word with ``fd_first`` and ``fd_commit``, and that word at E5
     - 14 each
   * - lane, ``u_fit_gate``
     - E4 gap and the E4 registers of samplers A, B and C
     - valid pixel at E3 with a gap other than 0
     - 73
   * - lane, ``u_scale_gate``
     - E5 results of samplers A, B and C
     - ambient events at E4
     - 45
   * - lane, ``u_signal_e4_gate``, ``u_signal_e5_gate``
     - signal time at E4 and E5
     - valid pixel at E3 with draw < prob, then signal valid at E4
     - 14 each
   * - lane, ``u_events_e6_gate``, ``u_last_event_e6_gate``
     - E6 times of events 0 to 2, and of event 3
     - ambient or signal events at E5, and both at E5
     - 42, 14
   * - filter, ``u_early_e7_gate``, ``u_last_e7_gate``
     - E7 times and spacings of events 0 to 2, and of event 3
     - event 0 valid at E6, and event 3 valid at E6
     - 45, 17
   * - filter, ``g_slot[s].u_slot_gate``
     - lane output time of slot s (E8)
     - slot s filled by packing
     - 14 each
   * - tile sort, ``g_slot[s].u_slot_gate``
     - ``ev_time`` and ``ev_src`` of slot s (E9)
     - slot s valid in the merged list, or ``ev_valid`` of slot s
     - 17 each
   * - tile, ``g_seed[i].u_seed_gate``
     - staged seed i
     - ``seed_we`` and ``seed_sel`` = i
     - 64 each
   * - tile, ``u_line_gate``
     - group, first and last fields of the group line
     - ``fd_valid`` or any word on the line
     - 77

.. list-table:: Gates of the top
   :header-rows: 1
   :widths: 30 38 32

   * - Gate
     - Registers below it
     - Enable
   * - feeder ``u_read_gate``, ``u_access_gate``, ``u_data_gate``,
       ``u_feed_gate``
     - buffer bit and group of E-1, E0 and E1, ``fd_group`` and ``fd_entry``
     - valid arriving or valid held, so the group returns to 0 after a sweep
   * - feeder ``u_read0_gate``, ``u_read1_gate``
     - the read register of one buffer (64 bits)
     - a read of that buffer at E0
   * - merge ``g_slot[s].u_e10_gate``, ``g_slot[s].u_e11_gate``
     - time and source of slot s at E10 and E11
     - slot s holds an event after the stage's three levels
   * - merge ``g_drive[s].u_gate``
     - time and source of drive-line slot s
     - an event in slot s now or in the last cycle
   * - merge group gates
     - group address at E10, E11 and E12
     - group valid arriving (E12: arriving or held)
   * - sweep ``u_addr_gate``, ``u_set_gate``, ``u_count_gate``,
       ``u_dropped_gate``
     - read address, applied settings and COMMIT_SWEEP, SWEEP_COUNT,
       DROPPED_TRIGGERS
     - address step, a sweep that applies settings, accept, a counted drop
   * - loader ``u_count_gate``, ``u_word_gate``
     - count and back buffer, write word with its buffer and address
     - accept, restart or swap, and accept
   * - configuration ``u_seed_gate``, ``u_pend_gate``
     - ``seed_sel`` and ``seed_data``, pending dead time and select
     - seed transfer, and APPLY of a COMMIT
   * - status crossing ``u_hold_gate``, ``u_status_gate``
     - ``hold_status`` (``clk``), ``status_q`` (``pclk``)
     - a sample taken, and a capture or the core in reset
   * - APB ``u_read_gate``, ``u_setting_gate``, ``g_seed_word[w].u_gate``
     - ``prdata``, dead time and buffer select, seed words
     - start or end of a transfer, a write to the register
   * - ``u_relay_gate``
     - the core reset relays and their copy ``relay_state_n``
     - synchronized reset low, or the copy still low

The tile has 47 gates (5 in release 1.2) and the top's own netlist 169 (35 in
release 1.2). Inside the lane and the tile sort an empty slot keeps
the time of the last event that it held, and its key takes the slot's fixed
source, so empty keys differ but still sort last on the invalid bit. The merged
list's valid slots are decoded from the two lane lists, which are prefixes, and
drive both ``ev_valid`` and the slot gates. At E10 and E11 an empty slot takes
no edge, and only its invalid bit is set; which slots hold events after a level
follows from the invalid bits alone, through the merge levels applied to one-bit
keys. The tile output and the drive lines keep the interface rule: the data of
each slot are ANDed with its valid bit, and its gate opens once more after an
event, so an empty slot reads time 0 and source 0.

Not gated: the trigger capture and its relays (three registers beside the east
pin, where the enable would lengthen the path), the APB reset relay (one
register), the synchronizers, and the tiles' own relays (four registers, whose
enable would come from the asynchronous ``rst_n``).

Floorplan
---------

The data flows west to east and the floorplan follows it in four horizontal
stripes, one per tile, with ``u_tile0`` at the north. From west to east the core
holds a band with the loader, the APB register file and the crossings, a column
with the four SRAM pairs, the four tiles, and the merge column on the east edge.

Outline
~~~~~~~

The outline is derived from the first synthesis (run 01) and the macros' LEF
sizes. The floorplan scripts query every size and print the result.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Tile cell area with scan flops, 254,854 + 23,072 um2
     - 277,926 um2
   * - Tile core at 62%, 114 rows of 3.78 um by 2,157 sites of 0.48 um
     - 1,035.36 x 430.92 um
   * - Tile die, with the pin margins
     - 1,044.96 x 438.48 um
   * - Top's own cell area with scan flops
     - 519,735 um2
   * - SRAMs with 20 um halos, 8 x 824.48 x 231.34 um
     - 1,525,882 um2
   * - Core outside the tiles, (519,735 + 1,525,882) / 0.62
     - 3,299,382 um2
   * - Core, 4 tiles + 3,299,382 um2, at 1.3:1
     - 2,582.88 x 1,988.28 um
   * - Die
     - 2,603.52 x 2,010.96 um

The tile's height is chosen so that a tile and one 30 um channel take the
height of its SRAM pair: two 191.34 um SRAMs, their 20 um halos and the read
channel between them. The four tiles are stacked with 29.82 um channels. Across
the core, from west to east, lie the west band of the loader, APB registers and
crossings (285.12 um), the SRAM column, a 40 um gap, the tiles, and the merge
column (388.80 um). The band and the column are sized by the area of the logic
placed in them.

Each tile's SRAM pair lies beside its west edge, the buffer 0 SRAM at R0 above
and the buffer 1 SRAM at MX below, so that the signal pins of both face a read
channel of 77.80 um. That channel holds the 128 read registers, which are
placed at the SRAM output pins, the front-buffer select, the feed registers and
the address and write multiplexers of the pair. The sweep controller sits on
the east side of the SRAM column at mid-height. The trigger is registered at
the east pin and relayed west through the channel between ``u_tile1`` and
``u_tile2``. The merges of tiles 0 and 1 and of tiles 2 and 3 lie beside those
tiles in the merge column, and the final merge with the drive-line registers in
its middle third.

The 652 drive-line outputs and ``laser_trig`` occupy the middle third of the
east edge, in slot order. The loader and APB pins are on the west edge, and
``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan chains on the south
edge. A tile has its feed, configuration and seed pins on its west edge, its
``ev_*`` pins on its east edge, and its clock, reset, test and scan pins on its
south edge.

Power and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~

Tiles route on Metal1 to Metal4. Metal1 and Metal5 both run east to west in this
kit, so the tile grid lays a Metal5 strap over every Metal1 rail and joins the
two with via stacks at a fixed pitch along the rail. Metal4 stays free for
signals, and the Metal5 straps are the tile's supply pins. Inside the tile the
straps of each supply are joined by nine pairs of upright Metal4 straps, 1 um
wide and 120.96 um apart, between the columns of rail stacks, so that each supply
is one net within the tile itself. The top routes on
Metal1 to Metal5 and has Metal5 straps across the SRAMs' Metal4 supply pins, with
TopMetal1 and TopMetal2 over the whole die. TopMetal1 crosses the tiles' Metal5
pins and joins them. The static IR drop of 3% per rail is shared as 1% in the
tile and 2% at the top.

Power and area of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the sign-off runs of release 1.2 (run 32) at the
typical corner, split and extended by ``make power-analysis``. The full tables,
per lane and per instance kind, are in ``doc/power_area_tables.rst``. Sign-off
measures each level on its own workload and counts each tile at the top with
the tile's own run. The tile's testbench keeps the tile busy 97% of the time,
the top's workload 71%, so the tiles draw less in the top's workload.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power (mW)
     - Tile (own workload)
     - Top (sign-off)
     - Top (tiles in its workload)
   * - Internal, switching, leakage of the level's own cells
     - 14.87, 10.17, 0.004
     - 66.80, 21.15, 0.012
     - 66.82, 21.21, 0.012
   * - Clock tree and gates
     - 3.19
     - 12.36
     - 12.36
   * - Registers
     - 10.59
     - 24.98
     - 24.99
   * - Logic
     - 11.26
     - 15.38
     - 15.44
   * - Macros: eight SRAMs, four tiles
     -
     - 35.25, 100.16
     - 35.25, 83.31
   * - Total
     - 25.04
     - 188.12
     - 171.35

The macro group of the top, 135.41 mW, is the four tiles at 25.04 mW each and
the eight SRAMs at 35.25 mW. This is the figure that release 1.0's README
called the SRAMs' power.

Units
^^^^^

Logic without a register name belongs to the registers that it feeds, or,
where it feeds only ports and macro pins, to those that feed it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile unit, both lanes
     - mW, tile workload
     - mW, top workload
     - Cell area (um2)
   * - Samplers A, B and C
     - 10.32
     - 8.16
     - 146,681
   * - Generators
     - 3.24
     - 2.40
     - 31,165
   * - Dead-time filter
     - 2.47
     - 2.34
     - 30,031
   * - Prefix sum and window
     - 1.27
     - 1.17
     - 14,899
   * - Lane input stage
     - 1.15
     - 1.08
     - 11,230
   * - Signal draw
     - 0.59
     - 0.53
     - 5,356
   * - Tile sort
     - 1.49
     - 1.54
     - 18,601
   * - Staged seeds and group line
     - 1.25
     - 0.50
     - 27,173
   * - Clock tree buffers and gates
     - 3.19
     - 3.06
     - 5,590
   * - Reset tree and scan logic
     - 0.08
     - 0.06
     - 5,550
   * - Tile
     - 25.04
     - 20.83
     - 296,495

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top unit
     - mW
     - Cell area (um2)
   * - Eight SRAMs (b1 read in 7 sweeps, b0 in 5)
     - 35.25 (4.99 and 3.83 each)
     - 1,212,843
   * - Clock tree buffers and gates
     - 12.36
     - 34,817
   * - Merge E10, E11, E12 (three levels each)
     - 8.99, 8.97, 8.18
     - 88,450, 101,830, 95,945
   * - Four feeders
     - 8.56
     - 73,180
   * - Loader
     - 2.92
     - 14,407
   * - Configuration and sweep
     - 0.96
     - 29,457
   * - APB registers and crossings
     - 0.76
     - 170,802
   * - Scan logic, reset tree, merge group fields
     - 0.69, 0.09, 0.24
     - 13,435, 13,752, 2,546
   * - Spare cells
     - 0.00
     - 24,095

Phases of the workload
^^^^^^^^^^^^^^^^^^^^^^

The workload's sweeps run back to back, so it has no gap between laser cycles.
The rest of the run loads the first map, configures and ends.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14 14 18

   * - Phase
     - Time
     - Total (mW)
     - Clock tree (mW)
     - Registers (mW)
     - Energy
   * - sweeps with loading
     - 59.5%
     - 213.07
     - 25.16
     - 72.52
     - 73.9%
   * - sweeps alone
     - 11.9%
     - 198.01
     - 25.05
     - 71.90
     - 13.8%
   * - loading alone
     - 23.8%
     - 81.74
     - 23.27
     - 41.70
     - 11.3%
   * - configuration
     - 2.9%
     - 65.31
     - 23.22
     - 41.25
     - 1.1%
   * - idle and reset
     - 2.0%
     - 62.6 to 64.0
     - 23.2
     - 38.7 to 40.3
     - 0.7%

An idle cycle costs 62.6 mW, almost all of it the clock tree and registers
that take every edge with unchanged data. The SRAMs draw 0.41 mW with no
access.

Activity
^^^^^^^^

* The generator gates are open 71.5% of the ``clk`` edges, the loader's 83.6%,
  the tiles' seed gates 0.2% and the APB gates 0.1 to 0.2% of ``pclk``.
* Outside sweeps every register of the lanes, tile sort, feeders and merge
  takes its edges with unchanged data: 36 to 44% of such edges fall outside
  sweeps, the rest are bits whose next value equals the last.
* An empty slot is cleared to zero, so an event that follows it toggles from
  zero. Holding the last data in empty slots would save 10.1% of the data
  toggles at the lane outputs, 10.5% at the tile outputs, 9.1% at E10 and 6.7%
  at E11. The drive lines must stay zero.
* A sweep reads 2,048 SRAM words, the minimum, and each loaded word is written
  once.

Area and repair
^^^^^^^^^^^^^^^

Of the standard cells, 87.6% of the tile's area and 76.4% of the top's is drive
1. Scan flops add 22,455 um2 to the tile and 82,192 um2 to the top over plain
flops. The top holds 3,596 timing repair buffers, 3,251 electrical repair
buffers, 2,668 cells rebuilt by repair, 1,835 resized cells, 1,747 hold buffers
and 1,425 clock tree cells; the tile 1,615, 223, 0, 962, 8 and 366. Of the
timing repair buffers, 1,722 at the top and 741 in each tile sit on paths with
more than 1 ns of slow-corner setup slack, and only 22 repair cells of both
levels lie within 0.157 ns of sign-off's slack, the margin by which the flow's
extraction and repair reads timing worse.

Levers
^^^^^^

None is applied. Savings count all four tiles and rest on the top's workload.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Lever
     - mW
     - um2
     - Rests on
   * - Clock gates on the lane, tile sort, feeder and merge stages, closed
       outside sweeps
     - 15.5
     - -2,067
     - registers' unchanged edges outside sweeps (10.5 mW) and the tree below
       the gates (5.0 mW); 54 mW of the 62.6 mW of each idle cycle, so the
       saving grows with the gaps between laser cycles
   * - Shallower clock trees without single-load repeaters
     - 2.95
     - 8,542
     - 467 tree cells that drive one other tree cell
   * - Empty slots keep their last data (lane outputs, tile sort, E10, E11)
     - up to 3.0
     - 0
     - the share of toggles saved, applied to each stage's whole power
   * - Seed, group-line and relay registers on gated clocks
     - 1.8
     - 0
     - their unchanged edges
   * - The APB seed registers serve as the command's hold registers
     - 0.00
     - 65,034
     - 1,024 hold registers of ``u_cdc_command``, with seed writes held off
       while a command is in flight
   * - Timing repair buffers removed on paths over 1 ns of slack
     - 0.42
     - 34,552
     - 2,964 cells in the tiles and 1,722 at the top; the wires stay
   * - Resized cells taken back on paths over 1 ns of slack
     - 0.24
     - 3,010
     - 128 cells in the tiles and 295 at the top
   * - Repair on sign-off's extraction instead of the flow's pessimistic one
     - up to 0.01
     - up to 263
     - 22 repair cells within 0.157 ns of sign-off's slack
   * - SRAM enables
     - 0
     - 0
     - accesses are already the minimum

Sizes
~~~~~

The first synthesis (run 01) replaced the estimates. ``LANES_PER_TILE`` stays at
2, the largest accepted value and the one nearest the planned tile size. The
tile's height is set so that a tile and its channel match its SRAM pair, and
its width puts the synthesized area with scan flops at 62%. The top's core
takes the four tiles, plus its own cells and the SRAMs with their halos at 62%,
at 1.3:1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Plan (estimate)
     - First synthesis
   * - Average cell area
     - 22 um2
     - 12.4 um2 (tile), 17.6 um2 (top)
   * - Cells per tile
     - 27,000
     - 20,537
   * - Top's own cells
     - 28,000
     - 24,915
   * - Tile outline (core)
     - 1,689.6 x 567.0 um
     - 1,035.36 x 430.92 um
   * - Top core outline
     - 3,078 x 2,368 um
     - 2,582.88 x 1,988.28 um
   * - Top die
     -
     - 2,603.52 x 2,010.96 um

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that the README names for its figures, after
both levels were routed to GDS and signed off whole (run 15). Every later
release is a change of the frozen layout, made under the ECO rules with its own
sign-off configuration, and its sources are kept as described under Release
1.2. The routed outline is the one
derived above: the top's die is 2,603.52 x 2,010.96 um (5.2356 mm2) and the tile's
1,044.96 x 438.48 um (0.4582 mm2).

Release 1.0
~~~~~~~~~~~

Release 1.0 is the layouts of commit 7603235, built from a clean build folder,
with the tile's layout unchanged since commit 085ce5d. Both levels pass their
whole sign-off runs and the release runs, the tile first (run 24, figures
recorded at commit 9dd5b33). The hand-off views are those that ``make handoff``
writes from these layouts.

Release 1.1
~~~~~~~~~~~

Release 1.1 changes the DROPPED_TRIGGERS register. In release 1.0 the count
wrapped at 16 bits, so after 65,536 drops a read could return 0 or a small
count, and a test rig that polls the register between runs would take a run
that lost laser cycles for a clean one. The count now saturates at 0xFFFF and
holds there until ``rst_n`` clears it, and the first drop after ``rst_n`` reads 1.
SWEEP_COUNT and COMMIT_SWEEP still wrap. The photon stream, the ports, the
rest of the register map and the tile are unchanged.

The change was made as an ECO on the frozen design. While release 1.1 was
built, the sources were left as they were, so that ``make`` still rebuilt
release 1.0, and the two patches in ``eco/`` were applied to copies of
``rtl/``, ``tb/`` and ``model/``. One stops the drop counter of the sweep
controller at 0xFFFF. The other gives the reference model the rule of the
status counters with unit tests and turns the wrap check of the testbench's
triggers run into a saturation check. Both patches are now part of ``rtl/``,
``tb/`` and ``model/``, and release 1.1's own sources are rebuilt from its
records as described under Release 1.2. The case files did not change, because
the model wrote them byte for byte as before. The layout
is changed by ECO on the routed top of release 1.0 (run 27): the counter's new
next-state logic replaces the old one in place, 116 spare-cell groups are added
for later changes in metal only, and the pins, outline, placement of the 1.0
cells and clock tree stay as they were. Both levels pass their whole and
release sign-off runs on the layouts of commit 236fe47, the tile's being
release 1.0's.

The triggers run keeps its sweeps and expected data. DROPPED_TRIGGERS must read
0xFFFF after the 65,543 triggers of the unconfigured core and again after six
more drops around the sweeps. Two ``rst_n`` pulses of the minimum length then
follow the last sweep. After the first, SWEEP_COUNT, DROPPED_TRIGGERS and
COMMIT_SWEEP must read 0. The second has a trigger in the first cycle after its
release, which is ignored, and one 10 cycles later, which is dropped, so
DROPPED_TRIGGERS must read 1.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the read-only ID register at 0x01C, which holds the major
release (1) in bits [15:8] and the minor release (2) in bits [7:0], so a
release 1.2 part reads 0x0000_0102. A host that polls DROPPED_TRIGGERS must
know whether the count saturates or may wrap, and no register told a release
1.1 part from a release 1.0 part. Releases 1.0 and 1.1 read 0 at
0x01C with ``apb_pslverr`` = 1, as at every unmapped address, so a read of ID
tells release 1.2 and later from both. ID is a constant of the APB domain and
follows the rules of the interface reference, APB registers. The photon
stream, the ports, the rest of the register map and the tile are unchanged,
and so are the case files.

From release 1.2 on, ``rtl/``, ``tb/`` and ``model/`` hold the sources of the
newest release. The record ``releases/R.patch`` turns the next newer release's
sources into release R's, and is never edited, so ``make release-sources``
rebuilds every older release's RTL in ``build/releases/`` by applying the
records' ``rtl/`` parts newest first. Their ``tb/`` and ``model/`` parts are no
longer applied, because the head's testbenches and model take the release from
the release data (Reference model and testbench). The 1.0 top is synthesized
from release 1.0's copy and checked by its GDS hash (7522039a...) before the 1.1 ECO starts from it, whose
cones come from release 1.1's copy, and the 1.1 top is checked by its GDS hash
(1f26fd16...) before the metal-only change starts from it. The tile's sources
at the head must equal release 1.0's.

The layout is made in metal only on the routed top of release 1.1 (run 29).
Fifteen of its spare cells are wired into the APB read path with wires and vias
on Metal1 to Metal3, and no cell is added, removed, moved or resized. Each bit
of the minor field, and bit 8, passes one spare mux or XOR whose last input on
``id_read`` reads 1 and on its group's tie-low net 0, so a later metal-only
release can change the bit in metal alone (integration notes, ID register).
Via3 and every layer above are release 1.1's, as the frozen check of the
top's sign-off confirms. Both levels pass their whole and release sign-off
runs on the layouts of commit f56cdb8, the tile's being release 1.0's.

The testbench checks ID in the runs below. It must read the ID value of the
release data (0x0000_0102 with ``apb_pslverr`` = 0 for this release) in each
of these accesses.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - ID accesses
   * - registers
     - a read after the power-on resets, and a write among the writes to the
       read-only registers, after which ID, DEAD_TIME and BUFFER_SELECT keep
       their values
   * - reset_core
     - a read while the first ``rst_n`` pulse is low, and the first access after
       it ends. In each of the 64 looped pulses a read waits for the bus: it
       falls while ``rst_n`` is low where the pulse's COMMIT has completed (18
       and 13 pulses at the two ``pclk`` phases), and is the first access after
       that COMMIT where the COMMIT holds the bus until the core has left reset
       (interface specification, ``rst_n`` alone during a command)
   * - reset_apb
     - one more ``presetn`` pulse after the last sweep of the loop, whose first
       access is an ID read with its setup phase ending at the first ``pclk``
       edge
   * - reset_both_random
     - the first access after the power-on pair from a random start state, and
       a read after the pair in mid-traffic
   * - workload, config_phase
     - during a sweep, a read and a write among reads of DEAD_TIME,
       BUFFER_SELECT and SEED_LO[0], after the writes of a set (workload) and in
       the middle of the register read-back (config_phase, both ``pclk``
       phases)

Release 1.3
~~~~~~~~~~~

Release 1.3 recovers power on new layouts of both levels, built from changed
RTL. The photon stream, the ports, the pin names, layers and places, the
outline, the latencies, the register map and the interface rules are release
1.2's. The ID register reads 0x0000_0103. The changes are these:

* clock gates on the pipeline stages and on registers that are rarely written
  (Clock gates), and empty slots that keep their data inside the pipeline
  (Ordering key and merges);
* a clock tree at each level from which single-load cells are removed and whose
  cells are sized down within the slew, skew and fanout limits (Clock tree);
* scan chains ordered by clock branch once the tree is built, with their hold
  repaired with ``scan_en`` high (Test-mode bypass and scan);
* timing repair after the tree and after global routing only where a path
  misses, a repair after detailed routing on the extraction that sign-off uses,
  and, in the tile, the repair buffers and upsized cells on paths with more than
  1 ns of slack taken back after routing (Power and area of release 1.3);
* 119 spare-cell groups at the top, placed on a 150 um grid in every region,
  the SRAM read channels included, before any other cell is placed, and each
  of the 16 ID bits from a tie cell of its own (``pse_tie``), so that any bit
  can change in metal alone.

Both levels were built from the head's sources with the scripts under
``flow/1.3``, which release 1.4 keeps in the record ``releases/1.3.patch``. The top keeps release 1.2's core of 2,583.36 x 1,988.28 um, so its
die, its pins and the places of its macros stay, and ``make check-lef-pins``
compares both levels' LEFs with release 1.2's pin by pin. The released layouts
(the 1.0 tile and top, the 1.1 ECO and the 1.2 metal-only change) keep the
scripts that made them under ``flow/`` and are rebuilt with ``make
LAYOUT=released``. The record ``releases/1.2.patch`` turns release 1.3's
``rtl/``, ``tb/`` and ``model/`` into release 1.2's, and ``make
check-released-layouts`` holds every released layout to its hash in
``releases/layouts.tsv``. The tile's sources at the head no longer equal
release 1.0's, so the released tile is synthesized from release 1.0's copy,
whose tile sources are held to their hash.

The testbenches are release 1.2's, byte for byte, and check ID against the
release data (0x0000_0103 with ``apb_pslverr`` = 0). ``make check-bench-release``
runs them with release 1.4's data, which must fail at the ID checks alone.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds a 140 MHz speed grade. One new layout of each level is signed
at two clock periods: 7.1428 ns for the fast part and 7.8125 ns, the clock of
this specification, for the standard part. The photon stream, ports, pins and
their places, outline, latencies (12 cycles from rate-map read to drive line,
17 from trigger to drive line, 6 from tile word to tile events), throughput and
register map are release 1.3's. The ID register reads 0x0000_0104.

Speed grades
^^^^^^^^^^^^

The constraints of each level and mode are one file for both grades. Each takes
the ``clk`` period from the variable ``PSE_CLK_PERIOD`` and the values that
follow the grade from a table keyed by it, and stands at the 128 MHz values
without it, as the layouts of releases 1.0 to 1.3 were built. The layout flow
sets the 140 MHz period, and every sign-off configuration sets the period of
its grade (``signoff/pse_tile.toml`` and ``pse_top.toml`` at 128 MHz,
``pse_tile_140.toml`` and ``pse_top_140.toml`` at 140 MHz, on the same GDS, DEF
and netlists).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 128 MHz
     - 140 MHz
   * - ``clk`` period
     - 7.8125 ns
     - 7.1428 ns
   * - ``drv_*`` output and ``laser_trig`` input budget
     - 5.08 ns
     - 5.08 ns
   * - loader stream, APB, ``pclk``
     - 3.5 ns, 10 ns, 20 ns
     - 3.5 ns, 10 ns, 20 ns
   * - other functional ports of the top
     - 3.9 ns
     - 3.6 ns
   * - bound of the clock-domain crossings, both modes
     - 7.8 ns
     - 7.1 ns
   * - tile ``ev_*`` output budget (the top's part)
     - 5.8 ns
     - 5.1 ns
   * - tile ``fd_*``, ``cfg_*``, ``seed_*`` input budget
     - 2.5 ns
     - 2.5 ns

The pulse generators capture the drive lines at a fixed time after the clock
edge, so the east port keeps 5.08 ns at 140 MHz. That leaves 1.81 ns from the
mean clock to a ``drv_*`` pin after uncertainty, which the drive-line registers
at the pins meet with a clock spread of at most 0.3 ns against the mean, and
about 1.45 ns from ``laser_trig`` to its register at the pin.

Stage plan
^^^^^^^^^^

Scaled to 7.1428 ns, release 1.3's routed stages sit at E4 100.3, E5 100.5, E9
95.9, E10 99.1, E11 103.6 and E12 104.4%. The setup limit of a stage's arrival
at 140 MHz is about 6.6 ns in the tile and 6.8 ns at the top, and the stage
report holds every sampler, tile merge and top merge stage between 70% and 100%
of both periods, from 5.47 ns to that limit. The top merge's three stages hold
21.93 ns of routed arrival, and three stages hold about 20.5 ns at 140 MHz, so
the merge takes a fourth register. The latencies must not change, so the
register comes from the feeder, whose E2 boundary has room.

The estimates below use the cell delays of Stage estimates. The placed figures
are trial placements at 7.1428 ns with ideal clocks and the SRAM clocks 1.1 ns
early, synthesized against the same period, and measured as the stage report
measures.

.. list-table::
   :header-rows: 1
   :widths: 8 50 11 15 16

   * - Stage
     - Logic (release 1.4)
     - Estimate
     - Share of 7.8125 / 7.1428
     - Placed, ns (1.3's RTL)
   * - E1
     - read register at the SRAM pins 0.40, front select 0.32, channel to the
       tile pin 0.45 (the tile's 2.5 ns input budget)
     - 1.17
     - feed budget
     - 2.09 to 2.21 ns to ``fd_entry``
   * - E4 (tile)
     - as in 1.3: leading zeros, normalize, segment fit, lnf
     - 6.49
     - 83.1 / 90.9%
     - 6.32, routed 6.49
   * - E5 (tile)
     - as in 1.3: nlu, scale multiply and truncation
     - 6.64
     - 85.0 / 93.0%
     - 6.23, routed 6.37
   * - E9 (tile)
     - as in 1.3: tile merge, three levels, clearing, ``ev_*``
     - 6.53
     - 83.6 / 91.4%
     - 5.91, routed 6.29
   * - E9
     - tile launch 0.40, tile edge to merge column 0.45, levels 1 and 2 3.82
     - 4.67
     - 59.8 / 65.4%
     - 5.69
   * - E10
     - launch 0.40, levels 3 and 4 3.82, halves to the middle 0.45
     - 4.67
     - 59.8 / 65.4%
     - 5.76 (5.79, levels 1 to 3)
   * - E11
     - launch 0.40, levels 5 and 6 3.82, level 7 compared by the upper and the
       lower ten bits of each key 1.17
     - 5.39
     - 69.0 / 75.5%
     - 5.83 (5.82, levels 4 to 6)
   * - E12
     - launch 0.40, join of the halves 0.25, exchange select 0.50, levels 8
       and 9 3.82, clearing 0.21, spread to the drive-line registers 0.30
     - 5.48
     - 70.1 / 76.7%
     - 5.84 (5.85, levels 7 to 9)

The feed register at E2 is removed. The read registers at the SRAM pins drive
each tile's ``fd_*`` pins through the front-buffer select, which is held in four
copies, each beside a quarter of the word, and the read control (valid, group,
first, last and commit) is registered beside them at E1. Each SRAM pair sits
beside its tile. The top times the feed through the tile's timing views, whose
setup at each ``fd_*`` pin is the tile's own path from the pin, and flat timing
across both levels checks the boundary. A ``set_max_delay`` of 2.5 ns on the
tile pins was tried and dropped: the timer adds the view's setup at the pin to
the bound, so it asked up to 2 ns more than the budget (run 35). The tile takes each word at E2 and registers its ``ev_*`` outputs
at E8, one edge earlier than in 1.3, so the tile keeps its latency of 6 edges.
Inside the tile the registers keep the names of 1.3, whose edge suffixes count
from the tile's input register as E3.

The merge spreads its nine levels over four stages. E9 carries the tile outputs
to the merge column and applies levels 1 and 2 beside each tile pair. E10
applies levels 3 and 4 and carries the lists to the middle of the column. E11
applies levels 5 and 6 and compares the upper and the lower ten bits of each key
pair of level 7 separately, and the three results (upper greater, upper equal,
lower greater) are registered beside the keys. E12 joins them into the exchange
of level 7, applies levels 8 and 9, clears the empty slots and loads the
drive-line registers. The E9 to E11 registers hold the data of empty slots, and
the drive-line registers clear them. The feeders and the merge have 3,336 flops
against 2,944 in 1.3, and the top 198 clock gates against 169.

The tile keeps release 1.3's RTL and stages. Synthesized against 7.1428 ns, its
sampler stages place at 6.23 to 6.32 ns and route at 6.37 to 6.49 ns (the
layout tool's extraction), inside the window.
Four ways of moving sampler logic into E6 to E8 were tried and dropped, since
none lowered E4 or E5 at placement (run 35): the segment product registered at
E4 with the C0 sum in E5; a parallel leading-zero count; e ln 2 folded into E4
with the prefix sum moved into E5; and a gap register per sampler. Splitting the
tile merge's first level across E8 and E9 gained 0.16 ns for eight flops and a
gate and was not taken either.

SRAM clocks
^^^^^^^^^^^

At 7.1428 ns the read path of the SRAM read budget leaves about -0.33 ns before
the early SRAM clock is counted, with the same figures from the kit's slow
Liberty: 7.1428 less 0.25 ns uncertainty, 0.36 ns setup of the read register,
6.53 ns from ``A_CLK`` to ``A_DOUT`` and 0.33 ns of OCV on it. The SRAM clocks are
therefore hung on the register tree 1.1 ns ahead of their read registers (1.0 to
1.2 ns), which gives back release 1.3's read margin of about 0.64 to 0.84 ns.
Each SRAM hangs from a tree net above its read registers through a buffer every
400 um, and its ``A_CLK`` slew stays under 0.15 ns.

The SRAM inputs then have the period less the advance. The slow Liberty asks
-1.27 to -0.07 ns of setup on ``A_ADDR``, -1.10 to -0.31 ns on ``A_DIN`` and
``A_BM``, and up to 0.97 ns on ``A_MEN``, ``A_WEN`` and ``A_REN`` (0.85 ns at the
slews that occur), on the loader's write paths as on the reads, which leaves
more than 4 ns for their logic and wire. The fast Liberty asks at most 0.64 ns
of hold on ``A_ADDR`` and 0.67 ns on the enables, which the early clock covers
with its whole advance.

Clock trees
^^^^^^^^^^^

Release 1.3's top skew grew from 0.417 to 0.775 ns because its trim bounded skew
by the larger of the tree's own skew and 0.15 ns, where the tree's skew counted
the reset synchronizer hung 0.35 ns early: the bound became 0.48 ns, and the
trim shortened some gated subtrees by that much. The gates themselves moved the
gated registers' mean only +0.077 ns against the free ones. From release 1.4 on:

* the trim counts skew without the hung registers, so its bound is 0.15 ns;
* the reset synchronizer stays on the tree, since its paths to the relays kept
  2.9 ns of setup slack and its early clock only cut the ``rst_n`` recovery
  check to 0.93 ns;
* the SRAM clocks are hung after the trim, and a balance step then sizes the
  drivers of the nets they tap and each leaf driver whose registers sit more than
  0.04 ns off the clock's mean, while the skew is over 0.08 ns;
* the trim removes single-load cells before it sizes at the top, and sizes first
  in the tile, where that drew 0.2 mW less clock power for the same skew; every
  single-load cell that remains is listed with its reason (slew, skew,
  polarity, fanout, fixed, gate);
* the tile's tree is built without timing-driven skew, which at 7.1428 ns built
  970 cells for 1,548 sinks against 415.

The aims at the slow corner are a top ``clk`` skew of at most 0.42 ns and a tile
skew of at most 0.18 ns, with the drive-line registers within 0.3 ns of the mean.

The signed trees (run 36, ``make clock-tree-report`` on the routed layouts with
sign-off's extraction) against release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3 (run 34)
     - 1.4 (run 36)
   * - tile tree cells, clock gates
     - 435, 47
     - 415, 47
   * - tile cells that drive a single tree cell
     - 47
     - 63 (repeaters 33, inverter pairs 20, balancing 10)
   * - tile ``clk`` insertion at slow, min / mean / max (ns)
     - 1.016 / 1.113 / 1.194
     - 1.254 / 1.332 / 1.428
   * - tile skew slow / typical / fast (ns)
     - 0.178 / 0.116 / 0.075
     - 0.174 / 0.115 / 0.081
   * - tile gated against free registers, slow: mean, skew (ns)
     - +0.022, 0.178
     - +0.021, 0.159
   * - top tree cells ``clk``, ``pclk``; clock gates
     - 1,223, 722; 169
     - 1,547, 732; 198
   * - top cells that drive a single tree cell, ``clk`` and ``pclk``
     - 476
     - 437 and 196 (repeaters 379, inverter pairs 80, balancing 174)
   * - top ``clk`` insertion at slow, min / mean / max (ns)
     - 3.282 / 3.767 / 4.057
     - 3.058 / 3.271 / 3.647
   * - top ``clk`` skew slow / typical / fast (ns)
     - 0.775 / 0.430 / 0.249
     - 0.589 / 0.336 / 0.191
   * - top ``clk`` gated against free registers, slow: mean, skew (ns)
     - +0.089, 0.775
     - +0.023, 0.589
   * - drive-line registers off the ``clk`` mean, slow / typical / fast (ns)
     - up to 0.485
     - -0.136 to +0.041 / -0.066 to +0.026 / -0.031 to +0.023
   * - clock group power, typical, clock activity alone, gates open (mW)
     - tile 3.249, top 15.075
     - tile 3.711, top 15.735

A single-load cell is kept as a repeater where its load is at least 50 um away,
as one of an inverter pair that holds the polarity, or as a balancing cell whose
removal moves its branch beyond the skew bound. The top has 29 more gates (the
fourth merge stage) and 324 more ``clk`` tree cells, most of them on the merge
column's new stage.

The tile meets its skew aim. The top's ``clk`` skew of 0.589 ns misses the aim
of 0.42 ns. Its latest registers are the read registers and the free data
registers of the feeder beside the clock source (``u_feeder3``, +0.34 to +0.38
ns off the mean), whose branch runs along the row of read registers at the SRAM
pins. Routed, each stage of that branch is 0.04 to 0.07 ns slower than the
placement estimate that the trim and the balance judge, 0.41 to 0.44 ns in all,
where other branches differ by 0.02 to 0.13 ns. Hanging the read registers'
gates earlier and a tighter slew bound on the trim were tried and dropped (run
35). The skew costs no slack at either grade, since the feeder's paths have
room, and is listed in ``signoff/pending``.

Results at 7.1428 ns
^^^^^^^^^^^^^^^^^^^^

The stage report of the signed layouts (run 36) times sign-off's DEF and slow
extraction and judges each stage against both periods:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Stage
     - Arrival (ns)
     - Share of 7.1428 / 7.8125
     - Slack at 140 MHz (ns)
     - Estimate (ns)
   * - E4 (tile)
     - 6.553
     - 91.7 / 83.9%
     - +0.037
     - 6.49
   * - E5 (tile)
     - 6.437
     - 90.1 / 82.4%
     - +0.139
     - 6.64
   * - E9 (tile)
     - 6.245
     - 87.4 / 79.9%
     - +0.333
     - 6.53
   * - E9
     - 5.955
     - 83.4 / 76.2%
     - +0.636
     - 4.67
   * - E10
     - 6.173
     - 86.4 / 79.0%
     - +0.318
     - 4.67
   * - E11
     - 6.674
     - 93.4 / 85.4%
     - +0.061
     - 5.39
   * - E12
     - 6.672
     - 93.4 / 85.4%
     - +0.043
     - 5.48

No register drives more than 32 sinks (widest 23 in the tile, 22 at the top).
The top merge's stages came out 0.8 to 1.3 ns above their estimates, because
the estimates counted the merge levels at their synthesized delay without the
repair buffers and wire of a 2 mm column.

Each SRAM clock runs 1.17 to 1.43 ns ahead of its read registers at slow. The
read paths keep at least 0.85 ns of setup slack at slow and 1.67 ns of hold at
fast. At the SRAM inputs the least setup slack at slow is 0.61 ns (``A_DIN``),
1.21 ns (``A_ADDR``, ``A_MEN``), 1.67 ns (``A_WEN``) and 1.94 ns (``A_REN``),
and the least hold slack at fast 0.26 ns (``A_ADDR``) and 0.29 ns (``A_DIN``).

Power and area of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The goals of release 1.3 stand at 128 MHz, and scaled by 140/128 at 140 MHz.
The tile keeps 1.3's RTL, and its cell area grew 4.4% over 1.3's at the
tighter period; the area tables split the growth by kind of cell. Sign-off's figures at the typical corner (run 36):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.3 (run 34)
     - 1.4, 128 MHz
     - 1.4, 140 MHz
   * - tile power (goal)
     - 23.17 mW
     - 23.56 mW (24.3)
     - 25.77 mW (26.6)
   * - top's own cells (goal)
     - 41.59 mW
     - 42.28 mW (44.0)
     - 46.10 mW (48.1)
   * - top (goal)
     - 169.53 mW
     - 171.77 mW (176.5)
     - 187.63 mW (193.0)
   * - supply budget, top's workload with the tiles at its activity
     - 148.45 mW
     - 150.26 mW
     - 163.90 mW
   * - idle cycle
     - 10.15 mW
     - 10.96 mW
     - 11.94 mW
   * - cell area tile, top (goals 301,250 and 702,200 um2)
     - 286,913, 668,784 um2
     - 299,559, 681,287 um2
     - the same layout

``doc/power_area_tables_1.4.rst`` (``make power-analysis``) splits these by
kind, group, unit and workload phase at both grades.

Release 1.5: the 128 x 64 derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a second part for sensors of 128 x 64 pixels. Its rate map holds
8,192 entries, a sweep reads 1,024 groups in 1,024 cycles (8.0 us at 128 MHz),
and triggers 1,024 cycles apart are all accepted. The entry format, the mapping
of pixels to lanes (group p / 8, tile (p mod 8) / 2, lane p mod 2), the tiles,
the merge, the 32-slot batch, clocks, modes, port budgets and latencies (12
cycles from read to drive line, 17 from trigger, 6 in the tile) are the
standard part's, so one pulse-generator program serves both parts. The
derivative runs at 128 MHz only. The standard 64 x 64 part keeps release 1.4's
RTL, netlists and layouts at both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Level
     - Module
     - Sign-off configuration
   * - tile
     - ``pse_tile`` of release 1.4, as hardened
     - ``signoff/pse_tile.toml`` (its 128 MHz run)
   * - derivative top
     - ``pse_top_128x64``
     - ``signoff/pse_top_128x64.toml``

Part package
^^^^^^^^^^^^

The top's own units take the map's sizes and the ID from a package of their own,
``pse_part``, with one file a part. No tile file reads it, so ``pse_pkg`` and
every tile file stay release 1.4's byte for byte and the tile's ports keep its
9-bit group. ``rtl/pse_top_128x64.sv`` is written from ``rtl/pse_top.sv`` by
``scripts/derive_top.py``, which changes only the module's name and the SRAM
wrapper's, and ``make check-derived-top`` holds the two together. Its file list
(``designs/pse_top_128x64.json``) takes ``rtl/pse_part_128x64.sv`` and the
1024x64 SRAM wrapper. Group bit 9's line stands in ``rtl/pse_top.sv`` under a
condition on the package's group width, so the standard part elaborates without
it. The standard part's synthesized netlist from these sources is release 1.4's
byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Constant of ``pse_part``
     - 64 x 64
     - 128 x 64
   * - ``MAP_GROUPS``, ``MAP_GROUP_BITS``
     - 512, 9
     - 1,024, 10
   * - ``LOAD_WORDS``, ``LOAD_COUNT_BITS``
     - 2,048, 12
     - 4,096, 13
   * - ``STATUS_BITS``
     - 65
     - 66
   * - ``ID_VALUE``, ``ID_TIED_BITS``
     - 0x0000_0104, 16
     - 0x0001_0105, 32

The loader writes word i of a map to SRAM i mod 4 at address i / 4 and takes
exactly 4,096 words a buffer. The status load count is 13 bits wide and reads
at STATUS[28:16]. ID reads the part in bits 31:16, 1 for the derivative, from a
tie cell a bit; the standard part's upper half reads 0 without cells, as in
release 1.4. ``drv_group`` is 10 bits.

Group bit 9
^^^^^^^^^^^

The tile's group line is seven registers, E2 to E8, from the feeder's feed
register (E1), and the merge samples ``ev_group`` at E9. The tile carries bits
8:0 only, so bit 9 rides past ``u_tile0`` on a line of seven top registers
(``g_group_line.line_q``) fed from ``u_feeder0``'s feed register. A line one
register short would give group 511 the bit 9 of group 512 and group 1,023 that
of the next sweep's group 0, so two batches a sweep would carry the wrong group.
The line is clocked freely: its input is 0 outside a sweep, and seven registers
cost less than a gate of their own.

Floorplan
^^^^^^^^^

A 1024x64 SRAM is 784.48 x 336.46 um, 376.46 um tall with its 20 um halos. That
is less than the tile pitch of 468.30 um (a 438.48 um tile and a 29.82 um
channel), while a stacked pair (752.92 um) is not. Each tile row therefore holds
its key's two SRAMs side by side, buffer 0 west and buffer 1 east, both at R0
with their pins on the south edge, over a read channel of 91.84 um that runs
under both to the tile's west edge. The channel holds the 128 read registers at
the SRAM output pins, the front select, the feed registers and the pair's
address and write multiplexers. The rest of the row is release 1.4's: the west
band of the loader, APB registers and crossings, the gap to the tile with the
sweep controller, the tile and the merge column.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity (first synthesis, floorplan log)
     - Value
   * - Row: west band 255.84 + 2 x (784.48 + 40) + gap 40 + tile 1,044.96 +
       merge column 418.08 um, on the 0.48 um site grid
     - 3,408.00 um
   * - Top's own cell area with scan flops
     - 543,513 um2
   * - SRAMs with halos, 8 x 824.48 x 376.46 um
     - 2,483,070 um2
   * - Tiles, 4 x 1,044.96 x 438.48 um
     - 1,832,776 um2
   * - Core, 1,832,776 + (543,513 + 2,483,070) / 0.62
     - 6,714,361 um2
   * - Core height, 6,714,361 / 3,408.00 um in 3.78 um rows
     - 1,973.16 um (522 rows)
   * - Core, aspect
     - 3,408.00 x 1,973.16 um, 1.727:1
   * - Die, with the margins of 10.08 and 11.34 um
     - 3,428.16 x 1,995.84 um, 6.842 mm2

The row is 3,408 um wide whatever the height, so the standard part's 1.3:1 does
not carry over. A 1.3:1 core of the same area would be about 2,955 um wide and
cannot hold the row, and a 1.3:1 core that holds it would be 3,408 x 2,621 um
(a die of about 9.1 mm2) with the top at about 43%. The derivative's outline is
therefore the row's width by the height at which the top's own cells, SRAMs and
halos fill 62% of the core outside the tiles, which gives 1.727:1. The outline
script holds the aspect to 1.73 within 0.03, and ``make check-floorplan-deriv``
derives the row and the height again and holds the die, the pairs, the read
channels and the gap to each tile to them. The limits hold the die to at most
7.0 mm2. The channels between tiles stay 29.82 um, and the grid, layers, static
drop shares and pin edges are the standard part's: drive lines and
``laser_trig`` on the east edge in slot order (``drv_group`` gains one pin in
the middle group), loader and APB on the west, the rest on the south.

SRAM read budget
^^^^^^^^^^^^^^^^

The figures come from the kit's slow Liberty of the 1024x64 macro
(``RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib``) and of the cells. Its
setup and hold tables equal the 512x64 macro's. Only the clock-to-output time
is longer, 7.16 to 7.58 ns over the tables and 7.27 (fall) to 7.40 ns (rise) at
0.11 ns of clock slew and 34 fF.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - ns
     - Left at 7.8125
     - Left at 7.1428
   * - Period less 0.25 ns setup uncertainty
     -
     - 7.56
     - 6.89
   * - ``sg13g2_sdfrbp_1`` D setup
     - 0.36
     - 7.20
     - 6.53
   * - ``A_CLK`` to ``A_DOUT``, rising output
     - 7.40
     - -0.20
     - -0.87
   * - 5% OCV on the clock-to-output time
     - 0.37
     - -0.57
     - -1.24
   * - SRAM clock ahead of the read registers
     - -1.0 to -1.2
     - 0.43 to 0.63
     - -0.24 to -0.04

The read path is 0.57 ns short before the early SRAM clock is counted, so the
SRAM clocks hang on the register tree 1.1 ns ahead of their read registers, as
in release 1.4, which leaves 0.43 to 0.63 ns for wire, skew and clock-path OCV.
At 7.1428 ns nothing is left even with that advance, and a larger one would
take the address and enable setup below, so the derivative has no 140 MHz grade
without a longer read latency.

With the advance the SRAM inputs have the period less 1.1 ns. The slow Liberty
asks -1.27 to -0.07 ns of setup on ``A_ADDR``, -1.10 to -0.31 ns on ``A_DIN``,
and up to 0.97 ns on ``A_MEN`` and ``A_WEN`` and 0.65 ns on ``A_REN``, on the
loader's write paths as on the reads. That leaves more than 5.4 ns for their
logic and wire, including the 824 um that the write bus runs further east to
the buffer 1 SRAMs. The fast Liberty asks at most 0.64 ns of hold on ``A_ADDR``
and 0.49 ns on the enables, which the early clock covers. The read paths' slack
is in every slow sign-off report of the derivative.

Clock plan
^^^^^^^^^^

The trees are built as in release 1.4: the SRAM clock pins off the net while the
tree is built and hung 1.1 ns early after the trim, a balance step on the taps
and leaves, the tiles' ``clk`` pins reached early by their insertion delay from
the tile's views. The read channels are 1,649 um long instead of 784 um, and in
release 1.4 the feeder branch beside the clock source routed 0.41 to 0.44 ns
slower than the placement estimates that the trim and balance judge. The
derivative's ``clk`` skew aim at the slow corner is therefore 0.50 ns, with the
drive-line registers within 0.3 ns of the ``clk`` mean.

Budgets
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Budget
   * - top's own cells
     - 28,000 cells estimated, at most 56,000 (24,964 at synthesis)
   * - own cell area
     - at most 715,350 um2, 5% above release 1.4's 681,287 um2
   * - own-cell power, derivative's workload, 128 MHz
     - at most 47.5 mW (release 1.4's 42.28 mW, about 3 mW for a tree and
       read data across a die 32% wider, and 5%)
   * - whole top's power, same workload
     - at most 196.4 mW, the estimate below and 5%
   * - ``clk`` skew at slow
     - at most 0.50 ns
   * - throughput
     - 1,024 cycles a sweep with 8 lanes, one pixel a cycle a lane

The whole top's estimate comes from the placed trial with its clock tree (run
37). At one activity on every input and register, the trial's own cells draw
46.63 mW against 42.97 mW for release 1.4's top (``scripts/power/placed_estimate.tcl``,
typical corner), 8.5% more, which scales 1.4's 42.28 mW to 45.88 mW. The tiles
count with their own run's 23.56 mW each, 94.23 mW. The SRAMs take 1.4's 35.25
mW scaled by the kit's Liberty: a read of the 1024x64 macro costs 91.83 pJ
against 68.90 pJ, and a write 110.92 pJ against 80.02 pJ, at the same access
rate, so reads give 46.98 mW. The sum is 187.09 mW.

Results of release 1.5
^^^^^^^^^^^^^^^^^^^^^^

The derivative's first layout (run 37) closed at 7.8125 ns without a second
attempt, and its sign-off figures (run 38) against the standard part's at the
same clock:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 64 x 64 part, 1.4 at 128 MHz (run 36)
     - 128 x 64 part, 1.5 (run 38)
   * - setup slow, hold fast
     - +0.712, +0.105 ns
     - +0.245, +0.117 ns
   * - flat timing, slow setup and fast hold
     - +0.667, +0.105 ns
     - +0.244, +0.111 ns
   * - ``clk`` insertion mean and skew at slow
     - 3.271, 0.589 ns
     - 4.205, 0.375 ns
   * - drive-line registers off the ``clk`` mean, slow
     - -0.136 to +0.041 ns
     - -0.051 to +0.078 ns
   * - SRAM clocks ahead of the read registers, read setup slack at slow
     - 1.17 to 1.43 ns, at least 0.853 ns at 140 MHz
     - 1.12 to 1.22 ns, at least 0.590 ns
   * - merge stages E9 to E12
     - 76.2, 79.0, 85.4, 85.4%
     - 82.9, 85.9, 92.6, 93.5%
   * - die, top utilization placed
     - 2,603.52 x 2,010.96 um, 63.8%
     - 3,428.16 x 1,995.84 um, 64.1%
   * - own cell area
     - 681,287 um2
     - 688,481 um2 (goal 715,350)
   * - power, own cells and whole top
     - 42.28, 171.77 mW
     - 45.55 (goal 47.5), 186.20 mW (goal 196.4)
   * - timing repair buffers, and those on paths with over 1 ns of slack
     - 2,823 over 1 ns
     - 2,920, 1,983 over 1 ns
   * - static drop
     - 0.259%
     - 0.223%
   * - flow's routed timing against sign-off, slow and fast
     - -
     - 1 ps, 0 ps

The skew stays under its aim with the standard top's tree steps unchanged, so
the clock plan needed no further measure. The read channels' branches run from
the middle of the south edge along channels of 1,649 um, and their leaves come
within 0.15 ns below and 0.22 ns above the mean. The derivative's supply budget
and idle cycle on its own workload were not measured in this release; the
whole top's sign-off power counts each tile with its own run's 23.56 mW, as for
the standard part.

Head layouts after the reset handshake mend
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both tops were laid out anew for the mended handshake (Refresh after resets),
with the tile of release 1.4 unchanged. Every relay with more reset pins than the
fan-out limit (the merge's, the feeders', the configuration's, the loader's and
the sweep's) sends its reset through a balanced tree built before the flow's
repair. The clock tree builder is given both cell families, inverters and
buffers, and at the standard top a distance between tree cells (350 um) that it
can keep across the macros; where it could not, it had built deeper trees of
buffers alone, which drew 2.4 mW more than release 1.4's. The standard top's
routed repair runs three rounds and sizes up, or buffers beside the pin, a
register clock leaf that its moves leave slow. After the tree the flow repairs
the shift mode's setup to a 3 ns margin with sizing and buffering alone, on
placement estimates; the derivative repairs it again after each routed round,
on the routed extraction, to a 1 ns margin. The standard part's head is release
1.6, not yet declared, signed at both grades from one layout; the derivative's
head layout replaces its earlier ones. Sign-off figures (the standard part's
run 40, the derivative's run 41):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 64 x 64 part at 128 MHz (140 MHz)
     - 128 x 64 part
   * - setup slow, hold fast
     - +0.336 (+0.005 at 140 MHz), +0.118 ns
     - +0.145, +0.105 ns
   * - shift mode, setup slow and hold fast
     - +5.612, +0.118 ns
     - +1.617, +0.105 ns
   * - flat timing, slow setup and fast hold
     - +0.336, +0.118 ns (+0.024 and +0.118 ns at 140 MHz)
     - +0.144, +0.105 ns
   * - ``clk`` skew at slow
     - 0.492 ns
     - 0.400 ns
   * - power, own cells and whole top
     - 41.61 (goal 44.0), 171.10 mW (45.34 (goal 48.1) and 186.83 mW at 140 MHz)
     - 45.02 (goal 47.5), 185.67 mW
   * - own cell area
     - 681,853 um2
     - 694,610 um2

The derivative's scan_en tree runs across a die 32% wider than the standard
part's, and placement estimates read it about 4.5 ns faster than its routed
wires; hence the second repair, on the extraction that sign-off also reads.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 28 40

   * - Path
     - Budget
     - Plan
   * - SRAM to read register
     - about 0.34 ns of wire and skew
     - registers at the pins, SRAM clocks early (Release 1.4, SRAM clocks)
   * - last merge stage to ``drv_*`` pin
     - 2.48 ns from the clock edge
     - drive-line registers at the pins
   * - ``laser_trig`` pin to first register
     - 2.11 ns to the register input
     - one register at the pin, relays afterwards
   * - feed register to tile, tile output to top merge
     - one period
     - tile ``clk`` pins early by the tile's insertion delay, budgets split as
       in the interface specification
   * - sampler, tile merge, top merge stages
     - 75% to 90% of the period, see below
     - estimates from the slow Liberty
   * - registers with wide fan-out (front select, sweep valid)
     - at most 32 sinks
     - every register over 32 sinks cloned and its sinks split by place, then
       cloning from placed timing

SRAM read budget
~~~~~~~~~~~~~~~~

The read path runs from the SRAM clock pin through ``A_DOUT`` into a read
register. The figures below were read from the kit's slow Liberty files
(``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib`` and
``sg13g2_stdcell_slow_1p08V_125C.lib``). They rest on the kit's Liberty model of
the macro.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - ns
     - Left
   * - Period
     - 7.8125
     - 7.81
   * - Setup uncertainty
     - 0.25
     - 7.56
   * - ``sg13g2_sdfrbp_1`` D setup (0.32 to 0.35 at the table origin, 0.35 to
       0.37 at 0.15 ns data slew)
     - 0.36
     - 7.20
   * - ``A_CLK`` to ``A_DOUT``, 0.11 ns clock slew and 34 fF (table range 6.42
       to 6.73)
     - 6.53
     - 0.67
   * - 5% OCV on the clock-to-output time
     - 0.33
     - 0.34

About 0.34 ns therefore remains for wire, skew and clock-path OCV before the early
SRAM clock is counted. At the table's far corner (0.60 ns clock slew and 64 fF)
the clock-to-output time is 6.73 ns, or 7.06 ns with OCV, which would leave
0.14 ns. The SRAM clock slew must stay near 0.1 ns and the read register must sit
at the pins, its D pin adding only 2.6 fF. On the input side the slow Liberty
asks 0.31 to 1.38 ns of hold on ``A_ADDR``, depending on slews, which the early
SRAM clock reduces.

Stage estimates
~~~~~~~~~~~~~~~

Each sampler, tile merge and top merge stage is estimated from cell delays read
in the slow Liberty at 0.15 ns input slew and 10 fF load (the worse of rise and
fall, and of the listed inputs).

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Cell and arc
     - ns
     - Use
   * - ``sg13g2_sdfrbp_1`` CLK to Q
     - 0.40
     - launch
   * - ``sg13g2_nand2_1``
     - 0.17
     - decode, trees
   * - ``sg13g2_nor2_1``
     - 0.19
     - decode, trees
   * - ``sg13g2_nand3_1``, ``sg13g2_inv_1``
     - 0.23, 0.12
     - table predecode
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 0.26, 0.23
     - sums, bit compare
   * - full adder (no cell in the library, two ``xor2`` on the sum path)
     - 0.52
     - one carry-save level
   * - ``sg13g2_mux2_1`` data, select
     - 0.25, 0.32
     - normalize shifter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` (mean 0.235)
     - 0.22, 0.25
     - prefix and compare trees
   * - ``sg13g2_a22oi_1``
     - 0.23
     - Booth and exchange selects
   * - ``sg13g2_buf_8`` at 140 fF, 200 fF
     - 0.24, 0.27
     - select fan-out
   * - ``sg13g2_buf_4`` at 50 fF
     - 0.24
     - operand fan-out

A compare-exchange level takes 1.91 ns: the bit compare (0.23), a five-level
prefix tree over the 18- or 20-bit key (1.18), a buffer driving the 36 to 40
select pins (0.27) and the exchange select (0.23). Wire is added at 0.20 ns inside
a lane or tile and 0.30 to 0.45 ns for the 0.4 to 0.6 mm routes of the merge
column, from the kit's signal wire RC of about 2.07 ohm and 0.173 fF per um.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - Stage
     - Logic depth
     - Arrival
     - Period
   * - E4
     - launch 0.40, zero detect over 16 bits 0.72, select buffer 0.24, shifter
       0.32 + 4 x 0.25, segment table in six gate levels 1.07, partial-product
       select 0.46, four carry-save levels 2.08, wire 0.20
     - 6.49 ns
     - 83.1%
   * - E5
     - launch 0.40, one carry-save level 0.52, operand buffer 0.24,
       partial-product select 0.46, six carry-save levels 3.12, 31-bit prefix
       adder 1.70, wire 0.20
     - 6.64 ns
     - 85.0%
   * - E9
     - launch 0.40, three levels 5.72, clearing of empty slots 0.21, wire 0.20
     - 6.53 ns
     - 83.6%
   * - E10
     - launch 0.40, tile edge to merge column 0.45, three levels 5.72
     - 6.57 ns
     - 84.1%
   * - E11
     - launch 0.40, three levels 5.72, north and south halves to the middle
       0.45
     - 6.57 ns
     - 84.1%
   * - E12
     - launch 0.40, three levels 5.72, clearing of empty slots 0.21, spread
       over the drive-line registers 0.30
     - 6.63 ns
     - 84.9%

A stage is required by 7.19 ns (92.0%), the period less uncertainty and setup.
With the 5% OCV derate on the data path an underated arrival above about 6.85 ns
(87.7%) fails, so the estimates aim at 80% to 87%.

The estimates for E4 and E5 assume a carry-save product. The lane instead
resolves lnf in E4 and nlu in E5, and leaves the multiplier structure to
synthesis. Synthesized alone at the slow corner against the 7.8125 ns clock,
the lane came out at 94.8% (E4) and 95.4% (E5), because synthesis trades the
spare time for area. Synthesized against a 7.0 ns clock, then placed and timed
at 7.8125 ns without repair, it gave 86.7% and 86.0% for 3% more area, so the
logic depth fits the window. The tile is synthesized against the period itself,
and its placed database puts the first sampler stage at about 92%. The stage
report from the routed database is what settles it.

Reference model and testbench
-----------------------------

The reference model, ``model/pse_model.py``, implements this specification with
the Python standard library alone. Its functions are importable (generator
step, sampler, one pixel to its lane list, tile merge, top merge, one sweep to
its batches, the APB register map, the tile's ports cycle by cycle and the
release data). From the command line, ``--case FOLDER``
writes that case's ``expected.hex`` from its other three files (``--lanes 1``
for one lane per tile, the package value otherwise), ``--table`` prints C0 and
C1, and ``--self-check`` runs the model's unit tests (``model/test_pse_model.py``).
``--part 128x64`` takes the map size of the 128 x 64 part, which the model
reads, like the other sizes of a part, from the part's package
(``rtl/pse_part_64x64.sv`` or ``rtl/pse_part_128x64.sv``).

``model/gen_cases.py`` writes every case folder under ``tests/cases/`` and the
release data in ``tests/cases/release/``. With ``--part 128x64`` it writes the
same cases for the 128 x 64 part, with maps of 4,096 words and full loads of
4,096 words, under ``tests/cases_128x64/``, with release 1.5's data. For each
run it replays the loads, register sets, commits, sweeps and resets that the
testbench performs, tracks the contents of both buffers, and records a refresh as
a set of its own. Each case function and its testbench task change together.
``make cases`` writes every case folder of both testbenches, and ``make
check-cases`` writes them again into ``build/ci/cases/`` and fails on any file
that differs from the committed one.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content (hexadecimal, one value per line, whole-line ``//`` comments
       allowed)
   * - ``maps.hex``
     - M maps of 2,048 words of 16 digits, word i of map m at line
       2048 x m + i
   * - ``configs.hex``
     - C sets of 18 lines of 16 digits: the 16 seeds in g_index order, the dead
       time, the buffer select
   * - ``plan.hex``
     - one line of 8 digits per sweep, fields below
   * - ``expected.hex``
     - for each sweep in plan order that is not cut by a reset, 512 batches of
       32 slots (1,024 batches at one lane), one slot per line as 5 digits
       {valid, time[13:0], src[4:0]}, empty slots 00000

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field of a ``plan.hex`` line
   * - [7:0]
     - map in the front buffer during the sweep
   * - [15:8]
     - set that the sweep applies with its first pixel, committed before it or
       sent by a refresh (ff: none, the states and dead time carry on)
   * - [16]
     - 1 if a ``rst_n`` pulse cuts the sweep, which then has no expected
       batches, and the next sweep must apply a set
   * - [31:17]
     - 0

The model starts from the generator reset states and a dead time of 0. A sweep
with a set loads every generator from the set's seeds (a zero seed giving the
reset state) and takes its dead time, and any other sweep carries both on.

Release data
~~~~~~~~~~~~

The testbenches name no release, ID value or pipeline depth. Each reads them
from ``release/release.hex`` in its case folder (``tests/cases/`` or
``tests/tile_cases/``), which both generators write from the model's release
table (``release_facts``). The other case files hold nothing that depends on
the release, so a release that keeps the function leaves them byte for byte, and
only the release data is written anew. ``--release MAJOR.MINOR`` writes the data
of another release. A release without an entry of its own in the table keeps the
port timing of the latest release before it, and the model refuses a table
entry whose latency from read to drive line is over 21 cycles. The two parts
share one line of release numbers: release 1.5 is the 128 x 64 part's, whose ID
holds the part field 1 (0x0001_0105), and every other release is the standard
part's, with the part field 0.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Line
     - Value (8 hexadecimal digits)
     - Release 1.2
   * - 0
     - release, major in [15:8] and minor in [7:0]
     - 0x0102
   * - 1
     - ID read data
     - 0x0000_0102
   * - 2
     - ``apb_pslverr`` of an ID access (1 before release 1.2, with read data 0)
     - 0
   * - 3
     - ``clk`` edges from the edge that samples ``laser_trig`` to its accept
     - 3
   * - 4
     - the same to the first SRAM read
     - 5
   * - 5
     - the same to the load of the first drive-line batch
     - 17
   * - 6
     - ``clk`` edges from the edge that takes a tile word to the load of its
       events into ``ev_*``
     - 6

The top testbench checks every ID access against lines 1 and 2. At the first
batch of each sweep it measures the edges from the trigger to the load of
``drv_first``. The run fails unless that count equals line 5, the latency from
read to drive line (line 5 less line 4) is at most 21 cycles, and every later
batch of the sweep follows at the same latency, so the latency is the same for
every group, sweep and run. A trigger without ``drv_first`` by 21 cycles after its
read fails as well. The figures below take the read start from line 4.

``make check-bench-release`` copies ``rtl/``, ``tb/``, ``tests/``, ``designs/``,
``signoff/`` and ``model/`` into ``build/ci/bench-release/``, writes the data of
the standard part's next release there (1.6 at release 1.4, since 1.5 is the
128 x 64 part's), checks that the workload case is unchanged, and runs the design
and bench checks of the top's sign-off in the copy. It passes only when the bench
fails and every failing run fails at an ID check that expects the next release's
ID (0x0000_0106).

The testbench drives the design as a host would. It loads the maps through the
``ld_*`` stream into the back buffer, writes each set into the APB registers and
commits it after the previous sweep's accept and before the trigger of its
sweep, and waits for STATUS to show CORE_READY and PENDING where a set is due. It
compares every drive-line slot with ``expected.hex``. The workload run prints
``FIGURE sweep_cycles`` (first read to last read of a sweep, inclusive),
``FIGURE lanes`` (4 x ``LANES_PER_TILE``), ``FIGURE latency_cycles`` (SRAM read
start to drive-line load) and ``FIGURE latency_spread_cycles`` (largest less
smallest latency over all groups). The limits are sweep_cycles x lanes / 4,096
at most 1, a latency of at most 21 and a spread of 0. The run is chosen with
``+test=NAME``, and ``+pclk_phase_ps`` shifts the ``pclk`` phase. In every whole
sweep the bench checks ``drv_group`` at the last group before each wrap of the
tile's 9-bit group (511, and 1,023 on the 128 x 64 part) and prints a line
that names them, and a run fails if any whole sweep lacks it.

The 128 x 64 part runs the same bench with ``PSE_PART_128X64`` defined, which
selects ``pse_top_128x64`` and ``tests/cases_128x64/``, and takes the sizes from
its package: 1,024 groups and 1,024 cycles a sweep, loads of 4,096 words, a
13-bit load count in STATUS and ID 0x0001_0105. Its design file leaves out the
second ``pclk`` phase of config_phase and reset_core, whose crossings are the
standard part's, so that its runs stay under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Stimulus
   * - workload
     - back-to-back sweeps every 512 cycles with buffer swaps and loads running
       in parallel, which also gives the figures and the activity for power
   * - deadtime
     - dead times that remove a middle event in one or both lanes
   * - loader
     - select writes at several offsets of a load, an overlong load, a load
       without trigger, LOAD_RESTART in mid-load, and LOAD_RESTART while a set
       is pending and other values are staged
   * - config_phase
     - seed and dead-time writes and commits at random times during sweeps, run
       at two ``pclk`` phases against the same expected output
   * - reset_core
     - ``rst_n`` alone at its minimum length in mid-traffic and in every cycle of
       a command transfer, with an access in the first cycle after release
   * - reset_apb
     - ``presetn`` alone in the same way
   * - reset_refresh
     - the set that the refresh carries after each reset: BUFFER_SELECT written
       128 and 192 cycles into a 256-cycle ``rst_n`` pulse, written after a
       4-cycle ``presetn`` pulse with its setup phase ending from ``pclk`` edge
       p - 2 to p + 8, written after both resets with ``rst_n`` ending 0.1, 0.6,
       1.1 and 1.6 ns before ``presetn`` and the setup phase ending at p - 1 to
       p + 2, and written between the end of ``presetn`` and the end of a
       256-cycle ``rst_n``; and a COMMIT cut by ``rst_n`` 26 to 40 cycles after
       its access phase starts, once with a status read and once with a trigger
       after it completes
   * - reset_both_random
     - both resets at their minimum lengths, first at power-on from a random
       start state of every register, then with random overlap in mid-traffic
       and at every ``clk`` offset of a command transfer
   * - random
     - random and extreme maps with random seeds and dead times up to 16,383
   * - triggers
     - triggers while the core is unconfigured, dropped and counted until the
       counter saturates, then sweeps, then two ``rst_n`` pulses that clear the
       count (release 1.0 counted through the wrap and had no pulses)
   * - registers
     - register map with ID, unmapped accesses, seeds of all zeros and all
       ones, the largest dead time, and ID in the first access after a
       ``presetn`` pulse
   * - capture
     - ``presetn`` held over a sweep while SWEEP_COUNT is read, then both resets
       released in capture mode (``test_mode`` 1, ``scan_en`` 0): an APB read
       and a trigger in the release cycles, two sweeps, and a ``rst_n`` pulse in
       mid-sweep; it follows ``registers`` in the same simulation
       (``+test=registers +then=capture``)

In capture mode the SRAMs are disabled and each repeats the word it delivered
last, so the model's capture sweeps repeat those four words for every group.

Tile testbench
~~~~~~~~~~~~~~

The tile's own testbench, ``tb/pse_tile_tb.sv``, applies one line of a case's
``stimulus.hex`` per ``clk`` cycle and checks every ``ev_*`` output in every
cycle. ``model/gen_tile_cases.py`` writes the seven cases under
``tests/tile_cases/`` (workload, sweeps, extremes, reset, reset_random, capture
and random, chosen with ``+case=NAME``) from ``tile_stream`` of the model, which
refuses a stimulus outside the tile's input rules (interface specification,
Tile input sequences).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content (hexadecimal, one line per entry, whole-line ``//`` comments
       allowed)
   * - ``stimulus.hex``
     - one line of 44 digits per cycle, applied after the falling edge:
       flags (bit 0 present, bit 1 last line), {``test_mode``, ``scan_en``,
       ``rst_n``}, ``scan_in``, {``fd_valid``, ``fd_first``, ``fd_last``,
       ``fd_commit``}, ``fd_group`` (3), ``fd_entry`` (16), ``cfg_dead_time``
       (4), {``seed_we``, 0, ``seed_sel``}, ``seed_data`` (16)
   * - ``expected.hex``
     - one line of 51 digits per word that the tile takes, in order: flags
       (bit 0 present, bit 1 last line), the cycle whose edge takes the word
       (4), {``ev_group_valid``, ``ev_first``, ``ev_last``}, ``ev_group`` (3),
       ``ev_valid`` (2), then slots 0 to 7 as time (4) and source (1)

A word taken at edge f must show on the ``ev_*`` outputs for the one cycle after
edge f + L, L from line 6 of the release data, unless ``rst_n`` is low anywhere
between edges f and f + L, or in that cycle itself with ``test_mode`` at 1
(interface specification, Tile reset). In every other cycle every ``ev_*``
output must be 0. Events that come early or late fail the run with the latency
measured for that word, so every word of every case shows at the same latency.
After the last line the inputs rest, with ``fd_valid`` and ``seed_we`` at 0,
until every word has shown, so the cases do not depend on L either.

Reset tests
~~~~~~~~~~~

Each reset case of the requirements is covered by the runs below, named by
their plusargs. A pulse at the minimum length lasts exactly 16 ``clk`` cycles
(125 ns, which also covers 4 ``pclk`` cycles) for ``rst_n`` and exactly 4 ``pclk``
cycles (80 ns, which covers 8 ``clk`` cycles) for ``presetn``. Every pulse is
followed by a sweep that is compared bit-exact with the model, so a set that
is applied in part or from reset data shows in the drive-line slots.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Case
     - Run
     - Coverage
   * - ``rst_n`` alone
     - ``+test=reset_core``, ``+test=reset_core +pclk_phase_ps=9100``
     - 65 pulses with ``presetn`` high
   * - ``presetn`` alone
     - ``+test=reset_apb``
     - 30 pulses with ``rst_n`` high, the first with sweeps running across it
   * - ``rst_n`` in mid-traffic
     - ``+test=reset_core``
     - the first pulse falls 250 cycles into a sweep, with a load running and
       a set staged but not committed
   * - ``presetn`` in mid-traffic
     - ``+test=reset_apb``, ``+test=registers +then=capture``
     - the first pulse of reset_apb falls during a sweep, a load and a series
       of register writes, and capture holds ``presetn`` low over a whole sweep
   * - both in mid-traffic
     - ``+test=reset_both_random +verilator+rand+reset+2 +verilator+seed+5``
     - one pair of pulses 200 cycles into a sweep, during a load and a series
       of register writes
   * - access in the first cycle after ``rst_n``
     - ``+test=reset_core``, ``+test=reset_both_random ...``
     - a trigger in the first cycle after every pulse, which must be ignored
       (DROPPED_TRIGGERS is read after the first pulse of reset_core and after
       every pair of reset_both_random), and a loader word in that cycle after
       every pulse of reset_core and the first pair of reset_both_random, with
       ``ld_ready`` held at 0 for 8 cycles
   * - access in the first cycle after ``presetn``
     - ``+test=reset_apb``, ``+test=reset_both_random ...``,
       ``+test=registers +then=capture``
     - after every pulse an access has its setup phase end at the first
       ``pclk`` edge: a COMMIT, a DEAD_TIME read or, after the last pulse, an
       ID read in reset_apb, a DEAD_TIME read in reset_both_random, SWEEP_COUNT
       reads in capture
   * - ``rst_n`` at its minimum length
     - ``+test=reset_core``
     - every pulse
   * - ``presetn`` at its minimum length
     - ``+test=reset_apb``
     - every pulse
   * - both at their minimum lengths
     - ``+test=reset_both_random ...``
     - at power-on both fall together and end after 16 ``clk`` and 4 ``pclk``
       edges, then 61 pairs in which ``presetn`` falls from 10 ``clk`` cycles
       before ``rst_n`` to 12 after it, so that they overlap and end in either
       order
   * - from a random start state
     - ``+test=reset_both_random +verilator+rand+reset+2 +verilator+seed+5``
     - every register starts at a random value before the power-on pair,
       which begins with ``test_mode`` at 1 for four ``clk`` edges (run 03)
   * - ``rst_n`` in each cycle of a transfer between clocks
     - ``+test=reset_core``, ``+test=reset_core +pclk_phase_ps=9100``
     - 64 pulses at ``clk`` offsets from the setup phase of a COMMIT that step
       from 0 to 3 cycles past its end (a COMMIT takes 52 or 53 cycles)
   * - the set of the refresh after each reset
     - ``+test=reset_apb +then=reset_refresh`` (``+test=reset_refresh`` on the
       128 x 64 part and at one lane per tile)
     - FRONT after a sweep tells the set apart: the refresh after ``rst_n``
       carries writes made while it is low, the one after ``presetn`` carries
       the reset set whatever was written from p - 2 on, also where ``rst_n``
       ended up to 1.6 ns earlier, the one after both resets carries a write
       made between their ends where ``rst_n`` ends last, and a COMMIT cut by
       ``rst_n`` completes with PENDING and CORE_READY set and its first trigger
       accepted
   * - ``presetn`` in each cycle of a transfer between clocks
     - ``+test=reset_apb``
     - 28 pulses at ``pclk`` offsets 0 to 23 from the setup phase of a COMMIT,
       which takes 21 ``pclk`` cycles
   * - both in each cycle of a transfer between clocks
     - ``+test=reset_both_random ...``
     - 60 pairs at ``clk`` offsets from the setup phase of a CONTROL write that
       step from 0 to 3 cycles past its end, every second write with both
       COMMIT and LOAD_RESTART

The status transfer runs all the time, so it is not stepped through on purpose.
The pulses of reset_core and reset_apb meet it in every state of its
handshake as seen from the reset's own domain (run 23). A LOAD_RESTART alone is
not reset in flight by any run. It uses the same handshake as a COMMIT, and
only the pairs of reset_both_random reset it, together with a COMMIT.
