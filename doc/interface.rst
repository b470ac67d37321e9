Numazu-PSE interface
====================

The core has four interfaces in the functional mode. The laser trigger starts a
sweep, the drive-line port delivers one sorted batch of 32 event slots per cycle
of a sweep, the loader stream fills the back buffer of the rate map, and an APB
slave holds the configuration and the status. Scan ports serve the shift mode.
This page specifies what is seen at these ports and in the registers, including
the outcome wherever two requests can meet on one address or resource. The
function behind them is given in the specification.

Ports of pse_top
----------------

Budgets are external input and output delays relative to the port's clock in
the functional mode. Every input is driven by an ``sg13g2_buf_4`` and every port
is loaded with 20 fF. In the shift mode every port has a budget of 20 ns. The
table gives the 128 MHz part. From release 1.4 the same block is also sold as a
140 MHz part, whose ``clk`` period is 7.1428 ns and whose 3.9 ns budgets become
3.6 ns. The drive lines, ``laser_trig``, the loader stream, APB and ``pclk`` keep
their budgets in both parts, since the pulse generators capture the drive lines
at a fixed time after the clock edge. The
reset behaviour holds from the fourth edge of the domain's clock after the reset
falls until the logic behind the port is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 7 9 16 32

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - In reset
   * - ``clk``
     - in
     - 1
     - south
     -
     - 7.8125 ns period
     -
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk``
     - 3.9 ns
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - west
     -
     - 20 ns period
     -
   * - ``presetn``
     - in
     - 1
     - west
     - ``pclk``
     - 3.9 ns
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - 3.9 ns, 0 in func
     -
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - 3.9 ns, 0 in func
     -
   * - ``scan_in[19:0]``
     - in
     - 20
     - south
     - chain
     - shift only
     -
   * - ``scan_out[19:0]``
     - out
     - 20
     - south
     - chain
     - shift only
     -
   * - ``laser_trig``
     - in
     - 1
     - east
     - ``clk``
     - 5.08 ns input
     - ignored while ``rst_n`` is low, not counted
   * - ``ld_valid``
     - in
     - 1
     - west
     - ``clk``
     - 3.5 ns input
     - ignored (``ld_ready`` is 0)
   * - ``ld_data[63:0]``
     - in
     - 64
     - west
     - ``clk``
     - 3.5 ns input
     - ignored
   * - ``ld_ready``
     - out
     - 1
     - west
     - ``clk``
     - 3.5 ns output
     - 0 while ``rst_n`` is low and until CORE_READY
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - ``pclk``
     - 10 ns input
     - ignored while ``presetn`` is low
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - west
     - ``pclk``
     - 10 ns input
     - ignored
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - west
     - ``pclk``
     - 10 ns input
     - ignored
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - west
     - ``pclk``
     - 10 ns output
     - 0 while ``presetn`` is low
   * - ``apb_pready``
     - out
     - 1
     - west
     - ``pclk``
     - 10 ns output
     - 0 while ``presetn`` is low
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - ``pclk``
     - 10 ns output
     - 0 while ``presetn`` is low
   * - ``drv_valid``
     - out
     - 1
     - east
     - ``clk``
     - 5.08 ns output
     - 0 while ``rst_n`` is low
   * - ``drv_group[8:0]``
     - out
     - 9
     - east
     - ``clk``
     - 5.08 ns output
     - 0
   * - ``drv_first``, ``drv_last``
     - out
     - 1 each
     - east
     - ``clk``
     - 5.08 ns output
     - 0
   * - ``drv_slot_valid[31:0]``
     - out
     - 32
     - east
     - ``clk``
     - 5.08 ns output
     - 0
   * - ``drv_slot_time[447:0]``
     - out
     - 448
     - east
     - ``clk``
     - 5.08 ns output
     - 0
   * - ``drv_slot_src[159:0]``
     - out
     - 160
     - east
     - ``clk``
     - 5.08 ns output
     - 0

``rst_n`` and ``presetn`` are asserted asynchronously and released through the
synchronizers, so their budgets apply to the release only. ``scan_en`` and
``test_mode`` are constant within a mode. In the functional mode ``scan_in`` is
unread and ``scan_out`` shows the last register of its chain. The modes are defined in the
specification, Clocks and modes.

Every output is a function of registers alone, with no combinational path from
an input. In particular ``ld_ready`` never depends on ``ld_valid`` or ``ld_data``
in the same cycle, and ``apb_pready`` never depends on the APB inputs of the same
cycle.

In the capture cycles of a scan test (``test_mode`` = 1, ``scan_en`` = 0) every
register takes ``rst_n`` or ``presetn`` directly, without the synchronizers and
relays, so a reset clears the outputs at once and ends at the first edge after
the port rises. The SRAMs are disabled in that mode. Words are still accepted
and counted on the loader stream but not stored, and each SRAM repeats the last
word it delivered.

Ports of pse_tile
-----------------

The tile budgets are referred to the tile's register clock, which is the tile's
``clk`` pin delayed by the tile's own insertion delay. The top's clock tree
advances the pin by that delay, so that clock edge coincides with the top's
registers. The remainder of each period belongs to the top. The feed leaves
the SRAM read registers one period ahead through the front-buffer select and a
channel of at most 30 um, so the top keeps 2.5 ns of it. The tile output
register feeds the top's first merge stage of two compare-exchange levels, so
the top keeps 5.8 ns at 128 MHz and 5.1 ns at 140 MHz. The 3.9 ns budgets below
are 3.6 ns at 140 MHz. In the shift
mode every tile port has a budget of 20 ns. The port ``fd_half`` of one lane
per tile is not built.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 7 20 33

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - In reset (tile ``rst_n`` low)
   * - ``clk``
     - in
     - 1
     - south
     -
     -
   * - ``rst_n``
     - in
     - 1
     - south
     - 3.9 ns input
     - the tile's reset port (``test_mode ? rst_n : relay``)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - constant in a mode
     -
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - south
     - 3.9 ns, 20 ns in shift
     - ``scan_out`` tied to 0 in RTL
   * - ``fd_valid``, ``fd_first``, ``fd_last``, ``fd_commit``
     - in
     - 1 each
     - west
     - 2.5 ns input
     - ignored
   * - ``fd_group[8:0]``
     - in
     - 9
     - west
     - 2.5 ns input
     - ignored
   * - ``fd_entry[63:0]``
     - in
     - 64
     - west
     - 2.5 ns input
     - ignored
   * - ``cfg_dead_time[13:0]``
     - in
     - 14
     - west
     - 2.5 ns input
     - ignored
   * - ``seed_we``
     - in
     - 1
     - west
     - 2.5 ns input
     - ignored
   * - ``seed_sel[1:0]``
     - in
     - 2
     - west
     - 2.5 ns input
     - ignored
   * - ``seed_data[63:0]``
     - in
     - 64
     - west
     - 2.5 ns input
     - ignored
   * - ``ev_group_valid``, ``ev_first``, ``ev_last``
     - out
     - 1 each
     - east
     - 5.8 ns output
     - 0
   * - ``ev_group[8:0]``
     - out
     - 9
     - east
     - 5.8 ns output
     - 0
   * - ``ev_valid[7:0]``
     - out
     - 8
     - east
     - 5.8 ns output
     - 0
   * - ``ev_time[111:0]``
     - out
     - 112
     - east
     - 5.8 ns output
     - 0 (slot s at [14s+13:14s])
   * - ``ev_src[23:0]``
     - out
     - 24
     - east
     - 5.8 ns output
     - 0 (slot s at [3s+2:3s], 4 x lane + index)

The feed carries one word per valid cycle. ``fd_entry[31:0]`` is lane 0's entry
and ``fd_entry[63:32]`` lane 1's. ``fd_commit`` is 1 only together with
``fd_first`` on the first word of a sweep that applies a set. ``cfg_dead_time``
is the applied dead time and changes only ahead of such a sweep, as described
below. ``seed_we`` writes ``seed_data`` into staged seed
register ``seed_sel`` = 2 x lane + gen of the tile. The ``ev_*`` outputs are
registered at E9 and hold the tile's 8 sorted slots, empty slots last with time 0
and source 0.

Tile input sequences
~~~~~~~~~~~~~~~~~~~~

The tile does not count words or check the order of a sweep. Every cycle with
``fd_valid`` = 1 is one word, which gives one pixel to each lane and steps both
of that lane's generators. A word taken at edge n shows its 8 slots and its
``fd_group``, ``fd_first`` and ``fd_last`` on the ``ev_*`` outputs after edge
n + 6, with ``ev_group_valid`` = 1. The top sends the 512 words of a sweep on
consecutive cycles, but the tile gives the same result for words with gaps
between them and for sweeps of any length. The rules below hold outside reset.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Input
     - Rule at the tile
   * - ``fd_group``, ``fd_first``, ``fd_last``, ``fd_commit``
     - 0 while ``fd_valid`` is 0, so that every ``ev_*`` output is 0 in a cycle
       with ``ev_group_valid`` = 0
   * - ``fd_entry``
     - ignored while ``fd_valid`` is 0 (the top holds the last read word there)
   * - word with ``fd_first`` and ``fd_commit``
     - loads the generators from the staged seeds, a seed of 0 giving the reset
       state, and takes ``cfg_dead_time`` for its own pixels and all later ones
       up to the next such word. Two such words are at least 4 cycles apart.
   * - ``cfg_dead_time``
     - read only with a word that has ``fd_commit`` = 1. It changes at most
       once between two such words, at any edge after the earlier one and at the
       latest at the later one (the top changes it 5 edges before that word).
   * - ``seed_we``
     - 1 at any edge except one that takes a word with ``fd_commit`` = 1. The
       selects may come in any order and may repeat, and a staged seed keeps its
       value until it is written again or ``rst_n`` clears it.
   * - ``seed_sel``, ``seed_data``
     - ignored while ``seed_we`` is 0 (the top shares them among the tiles)
   * - ``scan_en``, ``test_mode``
     - ``scan_en`` is 0 in the functional and capture modes, and ``test_mode``
       changes only while ``rst_n`` is low
   * - ``scan_in``
     - ignored in the functional and capture modes

A word with ``fd_commit`` reads the staged seeds as they stand before its edge,
so a seed written one edge earlier is applied. The dead time that applies to a
pixel is therefore the one taken with the latest word with ``fd_commit`` at or
before it, even while earlier pixels with another dead time are still in the
lane's pipeline.

Tile reset
~~~~~~~~~~

``rst_n`` must be low over at least one rising edge of ``clk``, and every input is
ignored while it is low. The reset clears every register of the tile: the staged
seeds to 0, the generators to their reset states, the captured dead time to 0 and
every pipeline stage. With ``test_mode`` = 0 the tile's relays take ``rst_n`` at
the next edge, so the outputs are 0 from the first edge after ``rst_n`` falls, and
a word taken at that edge is lost. With ``test_mode`` = 1 every register takes
``rst_n`` directly, and the outputs are 0 as soon as it falls.

At the first edge after ``rst_n`` rises, ``fd_valid`` and ``seed_we`` must be 0,
because with ``test_mode`` = 0 the relays are still releasing the registers at
that edge. Words follow from the next edge, and the first of them may apply a
set. Without a set, the first sweep after a reset starts
from the generators' reset states and a dead time of 0, and a set applied before
any seed write loads the reset states as well.

APB registers
-------------

The slave follows APB3 with 12-bit byte addresses and 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 10 18 8 24

   * - Offset
     - Name
     - Access
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - W
     - [0]
     - COMMIT
     -
     - carry the staged set into the core
   * -
     -
     -
     - [1]
     - LOAD_RESTART
     -
     - restart the load of the back buffer at word 0
   * - 0x004
     - DEAD_TIME
     - RW
     - [13:0]
     - dead time
     - 0
     - in bins
   * - 0x008
     - BUFFER_SELECT
     - RW
     - [0]
     - select
     - 0
     - buffer that the committed set makes front
   * - 0x00C
     - STATUS
     - RO
     - [0]
     - FRONT
     - 0
     - current front buffer
   * -
     -
     -
     - [1]
     - BACK_FULL
     - 0
     - back buffer holds 2,048 words
   * -
     -
     -
     - [2]
     - PENDING
     - 0
     - a committed set waits for a trigger
   * -
     -
     -
     - [3]
     - SWEEPING
     - 0
     - the sweep controller is issuing reads
   * -
     -
     -
     - [4]
     - CORE_READY
     - 0
     - the core has received a set since ``rst_n``
   * -
     -
     -
     - [27:16]
     - LOAD_COUNT
     - 0
     - words loaded into the back buffer (0 to 2,048)
   * - 0x010
     - SWEEP_COUNT
     - RO
     - [15:0]
     - count
     - 0
     - number of the last accepted sweep, the first after ``rst_n`` is 1
   * - 0x014
     - DROPPED_TRIGGERS
     - RO
     - [15:0]
     - count
     - 0
     - triggers dropped since ``rst_n``, held at 0xFFFF (wrapped in release
       1.0)
   * - 0x018
     - COMMIT_SWEEP
     - RO
     - [15:0]
     - sweep
     - 0
     - number of the sweep that first used the last committed set, 0 if none
       since ``rst_n``
   * - 0x01C
     - ID
     - RO
     - [31:16]
     - PART
     - 0 (1 on the 128 x 64 part)
     - part of the family
   * -
     -
     -
     - [15:8]
     - MAJOR
     - 1
     - major release of the part
   * -
     -
     -
     - [7:0]
     - MINOR
     - 4 (5 on the 128 x 64 part)
     - minor release of the part
   * - 0x100 + 8g
     - SEED_LO[g]
     - RW
     - [31:0]
     - seed
     - 0
     - bits [31:0] of the seed of generator g (0 to 15)
   * - 0x104 + 8g
     - SEED_HI[g]
     - RW
     - [31:0]
     - seed
     - 0
     - bits [63:32] of the seed of generator g

The generator index is g = 4 x tile + 2 x lane + gen. A seed of 0 selects the
generator's reset state.

The RW registers reset with ``presetn`` and hold staged values only. CONTROL
reads as 0. Bits outside the listed fields read as 0 and ignore writes.
Only SWEEP_COUNT and COMMIT_SWEEP wrap. SWEEP_COUNT wraps at 16 bits, and
COMMIT_SWEEP takes the wrapped sweep number. DROPPED_TRIGGERS saturates at
0xFFFF and holds there until ``rst_n`` clears it, so the first drop after
``rst_n`` reads 1. Release 1.0 wrapped DROPPED_TRIGGERS at 16 bits as well. The
status values reset to 0 with ``rst_n`` in the core and with ``presetn`` in
their readable copies, so after ``presetn`` alone a saturated count reads 0xFFFF
again from the next snapshot on. A read returns a snapshot that is at most 12
``pclk`` cycles older than the start of its access phase, counted from the
``clk`` edge that samples it. Every field of one snapshot is sampled in the same
``clk`` cycle, but two reads can return different snapshots, so STATUS and
SWEEP_COUNT read one after the other need not agree. After a wrap COMMIT_SWEEP
can read 0 for a sweep that did apply a set. At an accept that applies a set,
FRONT, SWEEPING, SWEEP_COUNT and COMMIT_SWEEP change at the accept edge.
PENDING clears, and at a swap LOAD_COUNT and BACK_FULL return to 0, one ``clk``
cycle later, so the snapshot of that cycle shows both.

The slave samples ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` at the rising
edge that ends the setup phase. A write to an RW register takes effect at that
edge and a read returns the value held before it, so a read that follows a
write returns the written value.

While ``rst_n`` is low the RW registers, CONTROL and ID are served as usual,
without wait states. A read of STATUS or a counter whose setup phase ends at
the fifth ``pclk`` edge after ``rst_n`` falls or later returns 0, and so does every
such read until the first snapshot taken after the core has left reset has
arrived. CORE_READY then stays 0 until the refresh has reached the core.

Any other address is unmapped, including addresses that are not multiples of 4.
An access to an unmapped address completes with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 and has no effect. A write to a read-only register is ignored
and completes without error.

ID reads 0x0000_0104 on a release 1.4 part of either speed grade, 0x0000_0103
on a release 1.3 part and 0x0000_0102 on a release 1.2 part. The grade is not
encoded, since the two parts carry the same layout. Releases 1.0 and 1.1 have no ID register, so an access to 0x01C completes
there with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, as at any unmapped
address. That read tells a release 1.2 or later part from the earlier ones,
and a host must treat a part that fails it as one whose DROPPED_TRIGGERS may
wrap. ID is a constant of the APB domain. It reads its value
while ``rst_n`` is low and in the first access after ``rst_n`` rises. While
``presetn`` is low an access to ID is treated as at every address (Requests that
meet, APB access while ``presetn`` is low), and the first access after
``presetn`` reads ID normally, with the wait states given there. A write to ID
completes with ``apb_pslverr`` = 0 and changes nothing.

``apb_pready`` is 1 for every access except a CONTROL write with a command bit
set. Such a write holds ``apb_pready`` at 0 until the core has executed its
commands, which takes at most 64 ``clk`` cycles plus 8 ``pclk`` cycles from the
start of the access phase while the core is out of reset, or twice that if a
refresh is in flight. For a write that starts while ``rst_n`` is low, or that
``rst_n`` cuts, the bound is twice the figure, counted from the rise of
``rst_n``. A CONTROL write with both bits set executes both commands in one
transfer, and their order has no visible effect. A CONTROL write with
neither bit set completes at once and does nothing. A status read that starts 12
``pclk`` cycles or more after a CONTROL write has completed reflects that write.

Drive-line batch
----------------

During a sweep ``drv_valid`` is 1 for 512 consecutive cycles, one batch per group
in group order, which takes 4.0 us on the 128 MHz part and 3.66 us on the 140 MHz
part. The latencies in cycles are the same on both parts. Each batch holds the events of the group's eight pixels in 32
slots, sorted by the key {invalid, time, src}.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Content
   * - ``drv_valid``
     - 1 for every batch of a sweep
   * - ``drv_group[8:0]``
     - group a, covering pixels 8a to 8a + 7
   * - ``drv_first``, ``drv_last``
     - 1 on group 0 and on group 511
   * - ``drv_slot_valid[s]``
     - slot s holds an event
   * - ``drv_slot_time[14s+13:14s]``
     - event time of slot s in 125 ps bins
   * - ``drv_slot_src[5s+4:5s]``
     - source slot of slot s, 8 x tile + 4 x lane + event index

Slot s holds the s-th smallest key among the group's events, and an empty slot
has valid, time and source at 0. Empty slots follow every valid slot. Outside
sweeps every ``drv_*`` output is 0. At ``LANES_PER_TILE`` = 1 a sweep gives 1,024
batches, two per group (half 0, then half 1) with the same ``drv_group``, and the
half takes the lane's place in the source slot.

Loader stream
-------------

A word is transferred at a rising edge of ``clk`` at which ``ld_valid`` and
``ld_ready`` are both 1. Word i of a map carries pixel 2i in ``ld_data[31:0]``
and pixel 2i + 1 in ``ld_data[63:32]``, in the entry format of the specification.
The words of a load are counted from 0 and written into the back buffer in
order. ``ld_valid`` may fall and rise at any cycle.

``ld_ready`` is 0 in each of these cases:

* ``rst_n`` is low, or CORE_READY is still 0
* 2,048 words have been loaded (BACK_FULL)
* a committed set whose buffer select differs from FRONT is pending
* a command is executing in the core (at most 32 ``clk`` cycles for each
  command, ending before its CONTROL write completes)
* a buffer swap is taking effect

The count returns to 0, with BACK_FULL cleared, at a buffer swap and on
LOAD_RESTART, and at no other time except ``rst_n``.

Trigger
-------

``laser_trig`` is sampled at every rising edge of ``clk``, and every cycle in
which it is 1 counts as one trigger. A trigger sampled at edge n is accepted at
edge n + 3 if CORE_READY is 1 and the sweep controller is idle or issuing address
511 in that cycle. An accepted trigger starts its first SRAM read at edge n + 5,
and ``drv_valid`` and ``drv_first`` are 1 just after edge n + 17. Triggers 512
cycles apart (1,024 at one lane) are therefore all accepted and their sweeps
follow each other without a gap. Any other trigger is dropped and increments
DROPPED_TRIGGERS, which stops at 0xFFFF.

The 128 x 64 part
-----------------

The derivative for sensors of 128 x 64 pixels (``pse_top_128x64``, release 1.5)
has the ports, pins, edges, clocks, budgets, protocols and register map of
``pse_top`` except for the entries below. Its tiles are release 1.4's
``pse_tile`` with the ports given above.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - 64 x 64 part
     - 128 x 64 part
   * - ``drv_group``
     - 9 bits, 0 to 511
     - 10 bits, 0 to 1,023
   * - groups and cycles a sweep
     - 512
     - 1,024 (8.0 us at 128 MHz)
   * - triggers accepted back to back
     - 512 cycles apart
     - 1,024 cycles apart
   * - words of a full load (``ld_*``)
     - 2,048
     - 4,096, word i to SRAM i mod 4 at address i / 4
   * - STATUS LOAD_COUNT
     - [27:16], 0 to 2,048
     - [28:16], 0 to 4,096
   * - ID, reset value
     - 0x0000_0104
     - 0x0001_0105
   * - clock grades
     - 128 and 140 MHz
     - 128 MHz

A host tells the parts apart by the PART field of ID and then takes the map
size, the group width and the load count's width from it. The latencies (12 cycles from read to drive line, 17 from trigger to
drive line) and the drive-line batch are the same, so a trigger that arrives
while a sweep runs is dropped until the sweep's last read, 1,024 cycles after
its first.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Loader write and sweep read on one SRAM
     - Cannot occur in one cycle. The sweep reads only the front buffer and the
       loader writes only the back buffer, each SRAM belongs to one buffer, and
       the buffer bit travels with every read address and every write. The RTL
       asserts the separation at every SRAM.
   * - Sweeps back to back across a buffer swap
     - The trigger accepted in the cycle that issues address 511 applies the
       set at its accept edge. Address 511 of the old sweep is still read from
       the old front buffer, address 0 of the new sweep one cycle later from the
       new one, and the batches of the two sweeps follow without a gap.
   * - RW register write while a CONTROL write of the host is stalled
     - Cannot occur, because the stalled write holds the bus.
   * - RW register write while a refresh is in flight
     - The write stages its value. The refresh carries the values copied at its
       start, and the new value reaches the core with the next COMMIT.
   * - CONTROL write while a refresh is in flight
     - The write waits until the refresh has been acknowledged and then
       executes. A COMMIT then replaces the refresh set as the pending set.
   * - Seed or dead-time write during a sweep
     - Staged only. Neither the running sweep nor a later one sees it without a
       COMMIT.
   * - COMMIT during a sweep
     - The seeds go to the tiles' staged registers, not to the generators. The
       running sweep is unaffected, and the set applies at the next accepted
       trigger.
   * - COMMIT against a sweep start
     - The first trigger accepted after the core has set PENDING applies the
       set, and every trigger sampled after the COMMIT write has completed
       comes after that point. A trigger accepted while the write is stalled
       may apply the set or not (order free), and COMMIT_SWEEP tells which
       sweep did. A COMMIT started after the accept of sweep N and completed
       before the trigger of sweep N + 1 is applied by sweep N + 1.
   * - COMMIT against a sweep start that applies an earlier set
     - The seed transfer waits until that sweep's first pixel has loaded the
       generators. The earlier set is applied whole.
   * - Second COMMIT before the first is applied
     - The second set replaces the first whole, and the first is never applied.
       A trigger accepted during the second seed transfer applies no set (PENDING
       reads 0 then) and the next accepted trigger applies the second set.
   * - COMMIT that keeps FRONT while a swapping set is pending
     - The new set replaces the pending one, so no swap is due any more.
       ``ld_ready`` returns once the command has executed, and the load goes on
       at its count into the same back buffer.
   * - Buffer swap against the loader
     - No word is accepted while a swapping set is pending. After the swap the
       first accepted word is word 0 of the new back buffer, the old front
       buffer, and it is written after the last read of the previous sweep.
   * - COMMIT of a swap before BACK_FULL
     - The load stops, and at the swap the partly loaded buffer becomes front
       with its unloaded words unchanged.
   * - Words streamed against LOAD_RESTART
     - Words accepted before the core starts executing count into the old load.
       ``ld_ready`` is 0 while it executes. Words accepted after the write has
       completed are counted from word 0. A word accepted between the clearing
       of the count and the completion of the write is counted from word 0 as
       well, so the host starts the new map only after completion.
   * - LOAD_RESTART while a swapping set is pending
     - The count returns to 0 and BACK_FULL clears, the back buffer stays the
       same and ``ld_ready`` stays 0. The swap then takes place as if no restart
       had been made.
   * - Word offered at BACK_FULL
     - Not accepted. The stream waits for a swap or LOAD_RESTART.
   * - Trigger during a sweep
     - Dropped and counted, except in the cycle in which address 511 is issued,
       where it is accepted and the sweeps run back to back.
   * - Triggers in consecutive cycles
     - Each is one trigger. At most the first is accepted.
   * - Trigger after ``rst_n`` and before CORE_READY
     - Never accepted. A trigger sampled at one of the first three ``clk``
       edges after ``rst_n`` rises is ignored, and a later one is dropped and
       counted. In the capture cycles of a scan test it is counted from the
       first edge.
   * - First accepted trigger after ``rst_n``
     - Applies a set. CORE_READY and PENDING rise at the same ``clk`` edge when
       the first set after ``rst_n`` arrives, so COMMIT_SWEEP reads 1 after
       the first sweep.
   * - ``rst_n`` alone during a command
     - The command is never executed in part, and never after the reset from
       the copy taken before it. Once the core is out of reset it receives the
       refresh, and then the commands of a CONTROL write that was waiting, which
       completes after them. The core ends with a pending set equal to the APB
       registers and with the load counted again from word 0.
   * - APB access while ``rst_n`` is low
     - Served as usual, except that STATUS and the counters read 0 (see APB
       registers) and a CONTROL write with a command bit waits for the core.
   * - CONTROL write while ``rst_n`` is low
     - The write waits until the core is out of reset. The refresh runs first,
       then the write's commands, and the pending set equals the APB registers
       when the write completes.
   * - ``presetn`` alone during a command
     - The APB transfer ends with the reset. The core executes the command whole
       or drops it whole (LOAD_COUNT shows which, for a LOAD_RESTART). The
       refresh after the reset then makes the reset set pending, replacing any
       set of that command.
   * - Both resets with any overlap, released in either order
     - A command in flight is dropped or executed whole and then replaced. The
       core receives one refresh when the later reset ends. It carries the reset
       set if ``presetn`` ends last, however little ``rst_n`` leads it, and the
       APB registers as they are when ``rst_n`` ends if ``rst_n`` ends last. An
       ``rst_n`` ending in the first two ``pclk`` cycles after ``presetn``
       counts either way; where it counts as the later, an RW write that
       completes by the seventh ``pclk`` edge after ``presetn`` rises may reach
       the refresh. CORE_READY rises when the refresh arrives, and the next
       accepted trigger applies it.
   * - APB access while ``presetn`` is low
     - No transfer completes from the fourth ``pclk`` edge after ``presetn``
       falls. One that completes before it has the effect of an access made
       just before the reset. A transfer cut by the reset has no effect, except
       that a write whose setup phase had ended has taken effect before the
       reset cleared its register. A CONTROL write is handled as for
       ``presetn`` alone during a command.
   * - ``presetn`` alone during a sweep
     - Sweeps, loads and drive-line output go on. Status reads return 0 until
       the first snapshot has arrived, at most 16 ``pclk`` cycles after
       ``presetn`` rises. The reset set is applied at the next
       accepted trigger (front buffer 0, dead time 0, generators to their reset
       states).
   * - ``rst_n`` alone during a sweep
     - The sweep stops and ``drv_*`` falls to 0. FRONT, LOAD_COUNT and the
       counters return to 0, and the SRAM contents are kept.
   * - ``rst_n`` alone during a load
     - The load is lost. The count returns to 0 and FRONT to 0, so the back
       buffer is buffer 1 whichever buffer was back before, and ``ld_ready``
       stays 0 until CORE_READY. Words written before the reset stay in the
       SRAM, but a word accepted at the first ``clk`` edge after ``rst_n``
       falls is not written.
   * - APB access in the first cycle after ``presetn`` rises
     - ``apb_pready`` stays 0 until the APB logic is out of reset. A transfer
       that is selected by then is taken up in its current phase, and an access
       other than a CONTROL write with a command bit completes at the fifth
       ``pclk`` edge after ``presetn`` rises, with three wait states if its
       setup phase ended at the first.
   * - RW write soon after ``presetn`` rises
     - Staged only. The refresh after ``presetn`` carries the reset set, whatever
       the write's timing.
   * - RW write as ``rst_n`` ends
     - A write that completes within 5 ``pclk`` cycles after ``rst_n`` rises
       may or may not reach the refresh. A later one is staged only.
   * - Loader word in the first cycle after ``rst_n`` rises
     - Not accepted, since ``ld_ready`` stays 0 until CORE_READY.
