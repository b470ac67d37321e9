Numazu-PSE design review
========================

The plan was reviewed against the requirements before design work started. Each
row below is a fault shown with a concrete case, the fix that the design now
carries, and the test or run that covers it. Rows DR-1 to DR-12 are the first
review (design review findings), and rows R2-1 to R2-3 come from a second review
of the configuration and reset changes. Row ECO-1 is the register change of
release 1.1 (specification, Release 1.1), and rows ECO-2 to ECO-4 were found
while release 1.2 was prepared (specification, Release 1.2), with ECO-5 found
after it. Rows PR-1 to PR-4 were found before the testbenches were held fixed
for the releases that follow 1.2, rows R13-1 to R13-8 while release 1.3
was built (specification, Release 1.3), rows R14-1 to R14-13 while release
1.4 was planned and built (specification, Release 1.4), and rows R15-1 to R15-9 for the 128 x 64
derivative of release 1.5 (specification, Release 1.5: the 128 x 64 derivative). The testbench runs are described in the
specification, Reference model and testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-1
     - A dead time that removes a middle event leaves a hole in a lane list, and
       the odd-even merge then puts a later event ahead of an earlier one (650
       before 600 at a dead time of 400 bins).
     - high
     - The filter packs the accepted events into slots 0 upward and numbers
       them after packing. Every lane, tile and drive-line list is sorted under
       the key, and the RTL asserts it.
     - deadtime, workload
   * - DR-2
     - When a sweep on buffer 1 follows one on buffer 0 in the next cycle, a
       single select register switches the feeder and the SRAM enables while
       group 511 of the first sweep is still being read.
     - high
     - A buffer bit and a read-valid travel with every address and drive the
       SRAM enables, the read registers and the feeder select. An assertion
       keeps reads and writes apart on every SRAM.
     - workload
   * - DR-3
     - A host that writes the select while streaming the next map gets that map
       wrapped onto the first, rotated after the swap, or written over the whole
       buffer if no trigger comes.
     - high
     - The loader takes exactly 2,048 words, holds ``ld_ready`` at 0 while the
       buffer is full, a swapping set is pending or a command runs, starts
       again only at a swap or on LOAD_RESTART, and shows FRONT, BACK_FULL and
       LOAD_COUNT in STATUS.
     - loader
   * - DR-4
     - With back-to-back sweeps every APB write lands inside a sweep, and the
       clock phase decides whether a new seed or dead time reaches one pixel or
       the next, so one host program gives two streams.
     - high
     - Settings are staged on the APB side, carried as one set by COMMIT and
       applied with the first pixel of the next accepted sweep.
     - config_phase (two ``pclk`` phases)
   * - DR-5
     - An APB reset during a seed transfer clears the seed, the core applies 0
       and the generator sticks at 0. After a core reset alone the core runs on
       defaults while the APB side still reads the host's values.
     - high
     - A command in flight at either reset is executed whole or dropped whole.
       Each reset is followed by a refresh before ``ld_ready`` rises or a
       trigger is accepted, and a zero seed selects the generator's nonzero
       reset state.
     - reset_core, reset_apb, reset_both_random
   * - DR-6
     - In shift mode a 0 shifted into the relay of a tile's reset clears the
       whole tile in the middle of the shift.
     - high
     - Every reset destination, inside the tiles too, takes the reset port
       while ``test_mode`` is 1.
     - scan shift simulation
   * - DR-7
     - Metal1 and Metal5 both run east to west, so Metal5 straps at an ordinary
       pitch lie over about one rail in ten and most tile rails have no path to
       the supply pins.
     - high
     - A Metal5 strap over every Metal1 rail, joined to it by via stacks at a
       fixed pitch, with Metal4 left to signals.
     - floorplan check
   * - DR-8
     - A sampler stage that holds only the truncation arrives at about 6% of
       the period, and three merge levels of 1.7 ns sit on the 70% floor.
     - high
     - Two sampler stages with the truncation in the scale stage, slow-Liberty
       estimates for every sampler and merge stage at 80% to 87% of the period,
       and the last merge stage loading the drive-line registers.
     - placed timing report, stage and cloning report
   * - DR-9
     - Balancing a tile's ``clk`` pin like a register input puts the tile's
       1.5 ns insertion delay into the first top merge stage, and the SRAM read
       leaves 0.4 ns rather than 0.7 ns once the scan register's setup counts.
     - medium
     - The top's tree reaches each tile's ``clk`` pin early by the tile's
       insertion delay at each corner. The read registers sit at the SRAM pins,
       and the SRAM clocks arrive 0.3 to 0.5 ns early.
     - flat timing at both corners, placed timing report (SRAM read paths)
   * - DR-10
     - The front-buffer select drives about 88 sinks at each SRAM pair but has
       slack, so cloning from placed timing never copies it.
     - medium
     - Every register with more than 32 sinks is cloned and its sinks split by
       place before cloning from placed timing.
     - stage and cloning report
   * - DR-11
     - At one lane per tile, a word read once and split over two cycles gives
       its two pixels latencies one cycle apart and identical group and source
       slots.
     - medium
     - Each address is read twice on consecutive cycles, and a half bit selects
       the entry and takes the lane's place in the source slot.
     - the testbench runs at ``LANES_PER_TILE`` = 1 (``make bench-lanes1``),
       with a latency spread of 0 cycles in workload
   * - DR-12
     - A lanes figure that counts lanes per tile passes a sweep four times too
       slow, and a sweep figure that includes the trigger path fails a
       compliant design.
     - medium
     - The lanes figure is 4 x ``LANES_PER_TILE``, the sweep figure runs from a
       sweep's first read to its last inclusive, and triggers 512 cycles apart
       are all accepted.
     - workload
   * - R2-1
     - Settings written during sweeps reached the core one by one, each at a
       sweep chosen by the clock phase.
     - high
     - Every setting is staged, and one COMMIT carries them all to the core,
       where they are applied together at the next accepted sweep start.
     - config_phase
   * - R2-2
     - A LOAD_RESTART could take effect after the first words of the new map
       had been counted into the old load.
     - high
     - The restart write holds ``apb_pready`` at 0 until the core has cleared
       the count.
     - loader
   * - R2-3
     - An APB reset alone could change the crossing data while the core was
       still sampling it.
     - high
     - The command data travels in hold registers that ``presetn`` does not
       clear.
     - reset_apb
   * - ECO-1
     - DROPPED_TRIGGERS wraps at 16 bits, so after 65,536 drops a host that
       polls it between runs reads 0 or a small count and takes a run that
       lost laser cycles for a clean one. The 1.0 testbench asserts the wrap,
       and on the new RTL it fails at "DROPPED_TRIGGERS wraps" (0xFFFF read,
       7 expected).
     - medium
     - The count saturates at 0xFFFF and holds until ``rst_n``, and the first
       drop after ``rst_n`` reads 1. SWEEP_COUNT and COMMIT_SWEEP still wrap.
     - triggers (0xFFFF after 65,543 drops and six more, 0 after ``rst_n``, 1
       after the next drop)
   * - ECO-2
     - The sources at the head were not those that the released top's netlist
       is proved against, because release 1.1 lived only as patches. At the
       head ``rtl/pse_sweep.sv`` was still the 1.0 sweep controller, which
       wraps DROPPED_TRIGGERS, and the 1.1 testbench fails on it at the
       saturation check (run 25).
     - high
     - From release 1.2 on ``rtl/``, ``tb/`` and ``model/`` hold the newest
       release's sources. An older release's sources are rebuilt from
       committed records, each checked by the GDS hash of its layout.
     - bench, coverage and mutants on the head's sources (run 28)
   * - ECO-3
     - Sign-off counted 926 rerouted nets, where the 1.1 ECO had destroyed the
       wires of 199. A metal-only change must keep every mask that it does not
       need, and a count of nets shows neither.
     - high
     - Release 1.2 routes its changed nets on Metal2 and Metal3 with every
       other net that has wire above Metal3 held fixed, and its frozen check
       holds Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
       TopMetal2 with no ``except``: 15 of 15 items pass, 0 cells added,
       removed, resized or moved, 49 nets rerouted (38 changed, 11 neighbours
       below Metal4). A trial with neighbours free moved 7 of them into Metal4.
     - frozen (run 29)
   * - ECO-4
     - No register told a 1.1 part from a 1.0 part, so a host cannot tell
       whether a small DROPPED_TRIGGERS count is the true one or has wrapped.
       Release 1.1's RTL reads 0 with ``apb_pslverr`` = 1 at 0x01C, and
       the 1.2 testbench fails on it at its first ID check.
     - medium
     - ID at 0x01C reads 0x0000_0102 (major 1, minor 2) with ``apb_pslverr``
       = 0, in every reset state that lets an access complete, and ignores
       writes. Each bit of the minor field can be changed in metal alone.
     - registers, reset_core, reset_apb, reset_both_random, workload and
       config_phase (run 28), fault ``id_minor_bit``, ``make
       check-bench-release`` (the testbench with release 1.3's data fails at
       its ID checks)
   * - ECO-5
     - The metal-only change routes read data bits 6 and 7 through spare cells
       110 to 156 um from their registers, on wires driven by cells of drive
       1, and the top's hand-off Liberty reads the APB inputs whose worst
       register they became up to 82.4 ps early at the slow corner (``make
       check-handoff-lib`` fails, run 29).
     - medium
     - Open. Two trials with closer cells did not pass. The integration notes
       ask the chip top for 0.1 ns more setup on the APB inputs, or for timing
       from the hand-off netlist and SPEF, which match sign-off within 0.7 ps.
     - check-handoff-lib (failing, listed)
   * - PR-1
     - The testbench named release 1.2 and the pipeline depth as constants
       (ID 0x0000_0102, 17 cycles from trigger to drive line). A release 1.3
       that reads 0x0000_0103 fails the held testbench at its first ID check,
       and a faster grade that adds a stage within the 21-cycle limit fails at
       its first drive line.
     - high
     - The release number, ID value and answer, and the top's and tile's
       latencies come from release data that the model writes beside the cases
       (specification, Release data). The testbenches still hold ID to the
       model's value, and every sweep's latency to the model's, the same for
       every group and at most 21 cycles. The workload cases hold no release
       value.
     - ``make check-bench-release`` (release 1.3's data fails 8 of 12 runs,
       all at ID), faults ``drive_stage`` and ``tile_event_stage`` (caught at
       the latency checks), ``make check-cases`` (run 30; whole runs 32)
   * - PR-2
     - The README gave 188.12 mW for the top and nothing on where it goes.
       Release 1.0's "SRAMs 135.4 mW" cannot be the eight SRAMs, since the
       four tiles alone take 100 mW, so no power target or lever could be set.
     - medium
     - ``make power-analysis`` splits sign-off's power by kind, group, unit and
       workload phase (specification, Power and area of release 1.2). The
       135.4 mW is sign-off's macro group: four tiles at 25.04 mW and eight
       SRAMs at 35.25 mW. The levers are estimated there, none applied.
     - run 32
   * - PR-3
     - ``make correlation`` read the flow's routed slow setup up to 107 ps and
       fast hold up to 60 ps from sign-off's on the 20 worst endpoints, so
       every repair of the next build would rest on pessimistic figures.
     - medium
     - The layout tool's extractor counts each via's landing pad past the wire
       end, which no option corrects, and the check picked its hold endpoints
       by another reference register. The flow's routed timing now extracts
       as sign-off does, and the check takes sign-off's endpoints: slow setup
       within 1 ps, fast hold within 8 ps. The released builds keep their
       settings. The routed repair still reads the layout tool's extraction.
     - make correlation (run 31, again on run 32)
   * - PR-4
     - Since release 1.1 the README's targets table had lost the rows of tile
       and top utilization, channels between tiles, the outline's ratio, the
       cells of each level against their estimates and registers over 32
       sinks.
     - low
     - The targets table gives every target of the specification with release
       1.2's figure, its run and its commit.
     - README (run 32)
   * - R13-1
     - A stage's clock gate that opens one cycle late loads the stage one batch
       late: the lane's entry register keeps the last word after a gap, and an
       E10 slot keeps the previous batch.
     - high
     - Each gate's enable is the valid flag arriving at the stage (or held
       where a slot must clear), taken before the gate's latch; the RTL
       asserts that every gated group changes only while its gate is open.
     - faults ``tile_gate_late`` and ``merge_gate_late`` fail the benches (run
       34)
   * - R13-2
     - An empty slot that keeps its data inside the pipeline reaches a port
       with that data: a drive slot that empties shows the time and source
       held at E11 (slot 26: time 9457, source 15).
     - high
     - The tile output and the drive-line registers clear the data of every
       empty slot, with one more gate edge after an event; the RTL asserts the
       cleared rule at both.
     - fault ``held_slot_drive`` fails the top bench (run 34)
   * - R13-3
     - The chain reorder after the tree took as a chain's tail the input of a
       buffer that also fed ``u_tile0/seed_data[44]``, so the tile's seed input
       moved onto a feeder register (273 registers and 13 drive-line bits
       differed from the RTL, the workload failed on the netlist).
     - high
     - A chain's tail is the last pin whose path serves the scan output alone;
       every chain is walked against its plan after the edit.
     - sign-off's equiv, rtl and gate-level checks (runs 33, 34)
   * - R13-4
     - The SRAM clock pins were hung from a tree net below the read
       registers' clock gate, so each SRAM took the gated clock.
     - high
     - The hang takes only nets above the topmost gate on the way to the root
       that carry the clock's own edge.
     - sign-off's equiv (``A_CLK``) and the workload on the netlist (runs 33,
       34)
   * - R13-5
     - The gated status word took the synchronized running flag as a select
       of all 65 bits; the layout cloned the synchronizer's second stage for
       the 32-sink rule, and the first stage then fed three registers.
     - high
     - The word loads through one gate of the flag, the capture and
       ``primed_q``, with the same value on every gated edge.
     - crossings check (run 34), top bench
   * - R13-6
     - The flow's tie repair replaced the 16 ID tie cells with ties shared by
       several bits (bits 2 to 7 on one tie-low), so a metal change of one
       bit would change six.
     - medium
     - The ID tie cells are held ahead of the tie repair, and ``make
       check-id-ties`` requires 16 ties with one pin each on the routed top.
     - make check-id-ties (run 34), CI
   * - R13-7
     - Area recovery at the top took out 2,515 um2 of timing buffers, but the
       rerouted nets broke setup by 0.200 ns, with six slew and two
       capacitance misses that its estimates between batches did not see.
     - medium
     - Recovery runs in the tile only; the top relies on repair that acts
       only where a path misses.
     - run 33
   * - R13-8
     - The testbench with the next release's data checked release 1.3's data,
       which release 1.3 itself now passes.
     - low
     - ``make check-bench-release`` writes release 1.4's data, which must fail
       at the ID checks alone.
     - make check-bench-release (CI)
   * - R14-1
     - The README's 1.3 column gave sign-off's 72.1% of the top's core with
       SRAMs and tiles, where the 1.2 column gave the project's measure
       (61.8% placed, 64.2% routed), so the columns could not be compared.
     - low
     - Every column gives the project's measure: the tile's cells over its
       core, the top's own cells with the SRAM halos over the core outside
       the tiles, placed and routed.
     - README (runs 34 and 36), ``scripts/check_floorplan.py``
   * - R14-2
     - Scaled to 7.1428 ns, release 1.3's three top merge stages need 21.93 ns
       of arrival where three stages hold about 20.5 ns, so the merge cannot
       close at 140 MHz without another register.
     - high
     - The merge runs in four stages (E9 to E12, level 7 split across E11 and
       E12) and the feeder's E2 register is removed, so the latency stays 12
       cycles.
     - stage report at both periods, top bench and gate-level runs (run 36)
   * - R14-3
     - A stage placed under 70% of the period at 128 MHz carries more
       registers than its logic needs, and the 70% floor of the stage report
       applies at both periods.
     - medium
     - The stage report judges each stage against 7.8125 and 7.1428 ns from one
       extraction, and the plan keeps every stage above 5.47 ns.
     - ``make stage-report-tile``, ``stage-report-top`` (run 36, CI)
   * - R14-4
     - Changing ``constraints/`` or ``designs/`` for the new grade would
       change the inputs of the released layouts, which read them too, and
       their GDS hashes with them.
     - high
     - The period is a variable whose default is 1.3's value, and release
       1.3's record covers those folders, so its tree is rebuilt from its own
       constraints.
     - ``make check-released-layouts`` (run 36), ``check-record-1.3`` (CI)
   * - R14-5
     - The pulse generators capture the drive lines at a fixed time, so the
       east port keeps 5.08 ns at 140 MHz and leaves 1.81 ns from the mean
       clock to a ``drv_*`` pin; a drive-line register 0.3 ns late misses it.
     - high
     - The drive-line registers stand at the pins, and their clocks are held
       within 0.3 ns of the mean at every corner.
     - sign-off's clocks and slack checks at both grades, clock tree report
       (run 36)
   * - R14-6
     - A crossing bound of 7.8 ns is longer than one 140 MHz period.
     - medium
     - The bound follows the grade (7.1 ns at 140 MHz) in both modes, which
       also meets the 128 MHz limit.
     - sign-off's sdc and constrained checks at both grades (run 36)
   * - R14-7
     - At 7.1428 ns the floorplan's repair and timing-driven placement built
       their own buffer trees on the relays' reset nets, and the reset tree
       then stopped (FLW-0972).
     - medium
     - The reset nets behind the test-mode multiplexer are held from the
       floorplan until the reset tree builds them; scan swapping releases a
       held net only while it swaps.
     - the top's layout build (run 35), sign-off's crossings and recovery
       slack (run 36)
   * - R14-8
     - A ``set_max_delay`` of 2.5 ns on the tile's ``fd_*`` pins asked up to
       2 ns more than the budget, because the timer adds the tile view's setup
       at the pin to the bound.
     - medium
     - The feed is timed through the tile's timing views, and flat timing
       checks the boundary.
     - ``make flat-timing`` at both grades (run 36)
   * - R14-9
     - Release 1.3's tree trim bounded skew by the tree's own skew, which
       counted the reset synchronizer hung 0.35 ns early, so the bound became
       0.48 ns and the top's skew grew to 0.775 ns.
     - medium
     - The trim counts skew without the hung registers, and the synchronizer
       stays on the tree. The top's skew is 0.589 ns at slow against the aim
       of 0.42 ns, which stays open (run 35).
     - ``make clock-tree-report``, sign-off's clock_skew figure (run 36)
   * - R14-10
     - A record of release 1.3 written before a change to the head's scripts
       no longer turns the head's files into 1.3's, and the tree then fails
       to apply or builds other layouts.
     - medium
     - ``make check-record-1.3`` writes the record from the head and 1.3's
       files and compares it with the committed one.
     - ``make check-record-1.3`` (CI)
   * - R14-11
     - The floorplan check derived the top's outline from the synthesized
       area, and 1.4's larger merge derives a core 9 um wider than the
       released one that the flow keeps.
     - low
     - Where the configuration keeps the released core, the check holds the
       core to it and reports the derived size, and the utilization check
       bounds its density.
     - ``make check-floorplan-top`` (CI), failing on a wrong kept core (run 36)
   * - R14-12
     - Flat timing read the top's SDC on the flat netlist, where the port
       reference is chosen among the tiles' registers too: at 140 MHz it chose
       ``u_tile0/u_sort.g_slot[4].time_q[8]``, 0.5 ns earlier than the top's own
       registers, and read -0.199 ns on ``drv_slot_time[438]``.
     - medium
     - Flat timing reads the constraints that the top's sign-off run timed each
       corner with, port references included.
     - ``make flat-timing`` at both grades (run 36)
   * - R14-13
     - At 128 MHz the tile's worst setup path is an ``ev_*`` output, which the
       layout tool's timer read 47 ps short of sign-off, so the stage report's
       comparison with sign-off failed.
     - low
     - The stage report times sign-off's DEF and extraction in OpenROAD's own
       timer, as sign-off does; the flow's layouts in CI stay with the layout
       tool.
     - ``make stage-report-tile`` at both grades (run 36)
   * - R15-1
     - ``pse_pkg::GROUP_BITS`` sets the tile's ``fd_group`` and ``ev_group`` as
       well as the top's addresses. Set to 10 for the derivative, the tile
       elaborates with ports its hardened views lack, and the top's bench
       never exercises the top's own bit 9; extended with new constants, the
       tile's RTL changes and its 1.4 run no longer matches.
     - high
     - ``pse_pkg`` and every tile file stay release 1.4's byte for byte; the
       part's sizes and ID are in ``pse_part``, one file a part, which no tile
       file reads.
     - sign-off's levels check of the derivative on the 1.4 tile run, ``make
       check-tile-1.4`` (CI; fails on a changed hash), run 37
   * - R15-2
     - The tile's group line is seven registers from the top's feed register.
       A bit-9 line of six gives group 511 the bit 9 of group 512 and group
       1,023 that of the next read, so two batches a sweep carry the wrong
       group.
     - high
     - Bit 9 rides from ``u_feeder0``'s feed register through seven top
       registers (``g_group_line``), and the merge takes all bits at E9.
     - the derivative's bench checks ``drv_group`` 0 to 1,023 in order, 511
       and 1,023 explicitly; fault ``tests/faults/group_line_short.patch``
   * - R15-3
     - Budgets copied from a die 32% narrower: the skew aim of 0.42 ns was
       missed in 1.4 (0.589 ns) by a branch that routes slower than the
       placement estimates, here along read channels of 1,649 um, and the
       own-cell allowance of 2.1 mW was below the longer tree's cost.
     - medium
     - Skew aim 0.50 ns with the clock plan of the specification; own cells at
       most 47.5 mW; the whole top's goal from the placed trial's estimate
       plus 5%.
     - ``make clock-tree-report-deriv`` and sign-off's clock_skew figure (0.375
       ns, run 37); the power goals in the derivative's sign-off runs
   * - R15-4
     - The standard part's 1.3:1 cannot hold the derivative's row: the row
       needs a core 3,408 um wide, so 1.3:1 gives about 9.1 mm2 with the top at
       about 43%, and a 1.3:1 core at 62% is about 2,955 um wide.
     - medium
     - The outline is the row's width by the height that puts the top at 62%,
       1.727:1, with the arithmetic in the specification; the outline script
       and the floorplan check hold it.
     - ``make check-floorplan-deriv`` (CI; fails on an aspect of 1.3), the
       die-area goal in the derivative's sign-off run
   * - R15-5
     - The derivative's flow copies its SDC away from ``constraints/``, and
       an SDC that sources the standard top's by a relative path fails there;
       the same holds for the view writer.
     - low
     - The derivative's flow and views read the standard top's SDC at the
       derivative's period, which the build gives and the flow's stamp
       records; sign-off reads ``constraints/pse_top_128x64.*.sdc`` in place,
       which stop on any other period.
     - run 37
   * - R15-6
     - The derivative's status word is one bit wider, so a read mux with fixed
       bit positions would read SWEEP_COUNT, DROPPED_TRIGGERS and
       COMMIT_SWEEP one bit off.
     - medium
     - The APB read mux takes each count's position from ``STATUS_BITS``.
     - the derivative's bench (register reads), fault
       ``tests/faults/load_count_bit12.patch``
   * - R15-7
     - The ID's part field is new: a derivative that reads part 0 would be
       taken by software for the 64 x 64 part and programmed with half its
       map.
     - medium
     - ID 0x0001_0105 on 32 tie cells, one a bit; the standard part keeps
       0x0000_0104 and its 16 ties.
     - fault ``tests/faults/id_part_zero.patch``, ``make check-id-ties``
       (both tops, 16 and 32 ties)
   * - R15-8
     - A change of the shared RTL for the derivative could change the
       standard part's netlist and so its released layouts.
     - high
     - The standard part's synthesis from the head's sources is checked to be
       release 1.4's netlist byte for byte, and its layouts are rebuilt to
       1.4's hashes.
     - run 37, ``make check-newest-release`` (CI)
   * - R15-9
     - With the top's module named by a macro, so that one file served both
       parts, sign-off could not tell which RTL file holds the top and linked
       it ahead of the mutated netlist: every mutant ran unmutated and all 30
       survived, in both parts.
     - high
     - Each top is a literal module in a file of its own; the derivative's is
       written from the standard top's by ``scripts/derive_top.py`` and held
       to it by ``make check-derived-top`` (CI; fails on a changed line).
     - the mutant figures of both parts' function runs
