# Numazu-PSE

Numazu-PSE is the photon-stream emulator core of a SPAD flash-lidar sensor
stimulator, in IHP SG13G2 at 128 MHz, with a 140 MHz speed grade from release
1.4. Once per laser cycle it sweeps a double-buffered rate map of a 64 x 64
sensor held in eight 512x64 SRAMs, draws each pixel's photon events in eight
pixel lanes (xorshift generators, exponential samplers, signal draw, dead-time
filter), and delivers them to the chip top's pulse generators as one sorted
32-slot drive-line batch per clock cycle, 12 cycles after the rate-map read. It
is built as two levels: the tile `pse_tile` (two lanes and their sort), placed
four times, and the top `pse_top` with the SRAMs, the loader, the APB
registers, the feeders and the merge network. From release 1.5 a derivative
top, `pse_top_128x64`, serves 128 x 64 sensors with eight 1024x64 SRAMs around
the same hardened tiles, at 128 MHz.

![Routed top level](doc/images/pse_top_routed.png)

(The pictures are drawn from the routed DEFs by `make doc-images`; the tile's is
`doc/images/pse_tile_routed.png`, the derivative's below.)

![Routed 128 x 64 derivative](doc/images/pse_top_128x64_routed.png)

## Status

The head holds two parts, both laid out anew after the handshake around resets
was mended (specification, Refresh after resets): the refresh after `rst_n`
carries the APB registers as they are when the reset ends, the refresh after
`presetn` carries the reset set, also where `rst_n` ended a few ns before
`presetn`, and a CONTROL write that `rst_n` cuts completes only once the core
holds its set again. The standard 64 x 64 part at the head is release 1.6, not
yet declared; its function, ports, pins, outline, latencies and register map are
release 1.4's, and its ID register still reads 0x0000_0104 until 1.6 is
declared. The 128 x 64 derivative is release 1.5, not yet declared (ID
0x0001_0105). Both use release 1.4's tile, whose GDS and netlist are 1.4's byte
for byte. The head's layouts are held to their hashes in `releases/layouts.tsv`:
the standard top's and the tile's are those of commit e263519 (top GDS
595983b4..., tile GDS 1628b5e4...), rebuilt unchanged at the head and signed in
run 40; the derivative's is that of commit 53aacfc (GDS 27a45aa8...), which
repairs the shift mode's setup on the routed layout, signed in run 41.

| Release | Declared by commit | Layouts of commit | Top GDS (sha256) | Tile GDS (sha256) |
|---|---|---|---|---|
| 1.6 (head, not declared) | - | e263519 | 595983b4... | 1628b5e4... (1.4's) |
| 1.5 (derivative, `pse_top_128x64`, not declared) | - | 53aacfc | 27a45aa8... | 1628b5e4... (1.4's) |
| 1.4 | 93d7b4c | 6cfd369 | 2eead1be... | 1628b5e4... |
| 1.3 | 780f827 | 8745375 | 78b5f30b... | 0997f293... |
| 1.2 | d70c4f5 | f56cdb8 | 79d4da13... | 60e11281... (1.0's) |
| 1.1 | b87e412 | 236fe47 | 1f26fd16... | 60e11281... (1.0's) |
| 1.0 | 218f777 | 7603235 | 7522039a... | 60e11281... |

A clone may carry no tags, so the releases are named by commit. Every layout
rebuilds byte for byte from a clean checkout, held to its hash in
`releases/layouts.tsv`: releases 1.0 to 1.2 with the frozen scripts that made
them (`make LAYOUT=released`, which also runs the 1.1 ECO and the 1.2
metal-only change at the head's commit), releases 1.3 and 1.4 each in a tree
of its own that the records make from the head's `rtl/`, `tb/`, `model/`,
`flow/`, `constraints/`, `designs/`, `tools/`, `scripts/` and `Makefile`
(`releases/1.4.patch` turns the head's files into those of d29a4c9, the last
commit that built 1.4 at the head, and `releases/1.3.patch` those into 780f827's;
the records' `tools/` parts stand in `tools/releases/`). Continuous integration
rebuilds the head's layouts of both parts and release 1.4 from its tree, and
checks their hashes; `make check-released-layouts` rebuilds releases 1.0 to 1.4
and runs at each declaration (last at 1.4's, run 36). The release data that the
model writes beside the cases gives each release's ID value and latencies
(specification, Release data).

Run 40 ran sign-off on the standard top at commit e263519's layouts, and run 41
on the derivative at 53aacfc's, one whole run at a time. The tile's layout is
release 1.4's, unchanged since run 39, whose `pse_tile` and `pse_tile_140` runs
(SIGNOFF PASS, 29 passed each) stand; they were not run again. The standard top
gives SIGNOFF PASS at both grades (run 40, 31 passed each; setup +0.336 ns at
128 MHz and +0.005 ns at 140 MHz at slow), with the own cells' power at 41.61 mW
at 128 MHz (goal 44.0) and 45.34 mW at 140 MHz (goal 48.1). The derivative gives
SIGNOFF PASS (run 41, 31 passed; shift-mode setup +1.617 ns at slow, run 40's
-0.769 ns mended), with flat timing +0.144 / +0.105 ns. The `--release` runs
of both tops pass on these layouts (run 41; the standard top at both grades). A CI run (`.ci/run`)
on a clean clone of 0de72e1 passed in 69 minutes, with both parts' head layouts
and release 1.4's rebuilt to their hashes; later commits change documents only. Every figure names its run in
[runs/](runs/index.rst); the columns of release 1.3 and 1.4 below are those
releases' own runs.

| Target (specification) | Limit | Release 1.3 (run 34, commit 8745375) | Release 1.4 at 128 MHz (run 36, layouts of 6cfd369) | Release 1.4 at 140 MHz (run 36, layouts of 6cfd369) | Head at 128 / 140 MHz (run 40, layouts of e263519) and the derivative (run 41, layout of 53aacfc) |
|---|---|---|---|---| --- |
| Core clock `clk`, APB clock `pclk` | 7.8125 ns, or 7.1428 ns for 140 MHz; 0.25 / 0.05 ns uncertainty; `pclk` 20 ns, asynchronous | as required; sdc and crossings checks pass | as required; sdc and crossings checks pass | as required; crossing bound 7.1 ns; sdc and crossings checks pass | as required; sdc, constrained and crossings pass in every configuration run |
| Top, setup func slow / typ / fast | at least 0 | +0.037 / +1.244 / +1.739 ns | +0.712 / +1.560 / +1.939 ns | +0.043 / +0.891 / +1.269 ns | +0.336 / +0.948 / +1.288 ns at 128 MHz; +0.005 / +0.824 / +1.198 ns at 140 MHz; derivative +0.145 / +1.089 / +1.402 ns |
| Top, hold func slow / typ / fast | at least 0 | +0.323 / +0.187 / +0.096 ns | +0.328 / +0.186 / +0.105 ns | +0.328 / +0.186 / +0.105 ns | +0.390 / +0.215 / +0.118 ns at 128 MHz, +0.390 / +0.215 / +0.118 ns at 140 MHz; derivative +0.331 / +0.194 / +0.105 ns |
| Tile, setup / hold func, slow / fast | at least 0 | +0.073 / +0.074 ns | +0.447 / +0.116 ns | +0.036 / +0.116 ns | release 1.4's tile, unchanged; its run 39 sign-off stands: +0.447 / +0.116 ns at 128 MHz, +0.036 / +0.116 ns at 140 MHz (SIGNOFF PASS both) |
| Scan shift at 25 MHz, setup slow and hold fast | at least 0 | top +4.467 / +0.104 ns, tile +15.76 / +0.074 ns | top +4.050 / +0.105 ns, tile +16.10 / +0.116 ns | top +3.350 / +0.105 ns, tile +16.10 / +0.116 ns | scan_en timed: top +5.612 / +0.118 ns, tile +16.10 / +0.116 ns (run 39); derivative +1.617 / +0.105 ns |
| Full scan and clock gating | every flop on a chain, gates through `pse_clock_gate` | top 5,517 and tile 1,544 registers on chains ordered by clock branch; 169 and 47 gates | top 5,937 and tile 1,548 clock pins; 198 and 47 gates | the same layout | 5,913 top registers, 198 gates |
| Flat timing across both levels | at least 0 | slow setup +0.036, fast hold +0.093 ns | slow setup +0.667, fast hold +0.105 ns | slow setup +0.032, fast hold +0.105 ns | slow setup +0.336, fast hold +0.118 ns at 128 MHz; slow setup +0.024, fast hold +0.118 ns at 140 MHz; derivative slow +0.144, fast hold +0.105 ns |
| Port budgets (east 5.08 ns, west 3.5 and 10 ns, others 3.9 or 3.6 ns) | met | met; port skew 0.485 ns | met; port skew 0.366 ns (func), drive-line registers -0.136 to +0.041 ns off the mean | met, as at 128 MHz | met; port skew 0.349 ns at 128 MHz, 0.349 ns at 140 MHz (derivative 0.212 ns) |
| Latency, read to drive line | fixed, same for every group, at most 21 | 12 cycles, spread 0 | 12 cycles, spread 0 | 12 cycles, spread 0 | 12 cycles, spread 0 |
| Throughput | one pixel a cycle a lane | 512 cycles a sweep, 8 lanes | 512 cycles a sweep (4.0 us), 8 lanes | 512 cycles a sweep (3.66 us), 8 lanes | as 1.4; derivative 1,024 cycles a sweep |
| Function against the model, RTL and gate level | every run passes | top 16/16 and 24/24, tile 11/11 and 16/16 | top 16/16 and 24/24, tile 11/11 and 16/16, on the same testbenches | the same at 7.1428 ns | top 16/16 and 24/24 with the new reset_refresh cases; derivative 15/15 and 22/22; one lane per tile 11 runs |
| Coverage, lines and branches | 90% | top 99.4 / 98.9%, tile 100 / 100% | top 99.4 / 99.0%, tile 100 / 100% | the same | top 99.41 / 99.02%, derivative 99.42 / 99.02% |
| Mutants, all and control | 26/30, 14/20 | top 27/30, 15/20; tile 29/30, 18/20 | top 27/30, 15/20; tile 29/30, 18/20 | the same | top 26/30, 17/20; derivative 26/30, 16/20 (survivors in runs 40 and 41) |
| Planted faults | each fails its testbench | 7 of 7 | 7 of 7 (top 5, tile 2), the ID fault aimed at 1.3's minor value | 7 of 7 | top 5 of 5, tile 2 of 2 (run 39), derivative 7 of 7 |
| ID register | release's value, PSLVERR low | 0x0000_0103, a tie cell a bit | 0x0000_0104, a tie cell a bit (make check-id-ties) | the same | 0x0000_0104 (1.6 not declared); derivative 0x0001_0105 |
| Outline, die and pins | 1.3:1; pins of releases 1.2 and 1.3 | 2,603.52 x 2,010.96 um; 848 pins as 1.2's | the same die; 848 pins and 899 shapes as 1.2's and 1.3's (make check-lef-pins) | the same layout | as 1.4; derivative as 1.5 |
| Tile and top utilization, the project's measure (cells over the core; at the top own cells and SRAM halos over the core outside the tiles) | 62% | tile 64.3% routed; top 64.0% routed (R14-1) | tile 65.6% placed, 67.1% routed; top 63.8% placed, 65.2% routed | the same layout | top 63.8% placed (CI's floorplan check of these layouts); routed not measured |
| Channels between tiles | at most 30 um | 29.82 um | 29.82 um | 29.82 um | 29.82 um |
| Cells, synthesized (at 7.1428 ns) | tile 27,000, top 28,000 (estimates) | tile 19,600, top 24,614 | tile 20,429, top 25,074 | the same | top 24,983; derivative 24,973 |
| Cell area | at most 5% above 1.3's: tile 301,250, top 702,200 um2 (goals) | tile 286,913, top 668,784 um2 | tile 299,559, top 681,287 um2 | the same | top 681,853 um2 (goal 702,200); derivative 694,610 um2 (goal 715,350) |
| Power on the workload, typical (goals) | 128 MHz: tile 24.3, top's own cells 44.0, top 176.5 mW; 140 MHz: 26.6, 48.1, 193.0 mW | tile 23.17, own cells 41.59, top 169.53 mW | tile 23.56, own cells 42.28, top 171.77 mW | tile 25.77, own cells 46.10, top 187.63 mW | own cells 41.61 mW (goal 44.0), top 171.10 mW at 128 MHz; own cells 45.34 mW (48.1), top 186.83 mW (193.0) at 140 MHz; derivative 45.02 (47.5), 185.67 mW (196.4) |
| Static IR drop | tile 1%, top 2% | 0.126%, 0.244% | 0.126%, 0.259% | 0.137%, 0.282% | top 0.221%, derivative 0.173% |
| Router, DRC, LVS, antenna | clean | clean at both levels | clean at both levels | the same layout | clean |
| Sampler, sort and merge stages | 70% to 100% of both periods | tile E4 91.7, E5 91.9, E9 87.7%; top E10 90.6, E11 94.7, E12 95.4% | tile E4 83.9, E5 82.4, E9 79.9%; top E9 76.2, E10 79.0, E11 85.4, E12 85.4% | tile E4 91.7, E5 90.1, E9 87.4%; top E9 83.4, E10 86.4, E11 93.4, E12 93.4% | top on sign-off's extraction at 140 MHz E9 83.8, E10 87.2, E11 92.3, E12 91.2% (run 41); derivative E9 82.8, E10 86.6, E11 94.2, E12 90.7% |
| Registers over 32 sinks | none | none (widest 24 and 27) | none (widest 23 and 22) | the same | none (derivative widest 22) |
| Clock tree skew at slow | tile 0.18, top `clk` 0.42 ns (aims of 1.4) | tile 0.178, top 0.775 ns; 476 single-load cells | tile 0.174, top 0.589 ns (open); tile 63, top 633 single-load cells, each with its reason | the same | `clk` 0.492 ns at 128 MHz, 0.492 ns at 140 MHz (aim 0.42, open); derivative 0.400 ns (aim 0.50) |
| SRAM clocks | read setup slack kept | 0.3 to 0.5 ns early | 1.17 to 1.43 ns early; read setup slack at least 0.853 ns at 140 MHz | the same | 1.03 to 1.31 ns early at the top, 1.07 to 1.15 ns at the derivative (flow, after the tree); read paths within the setup figures above |
| Hand-off views | both levels | manifests pass; SDC within 0.8 ps; Liberty passes | manifests pass; SDC within 1.5 ps; Liberty passes at both levels | manifests pass; SDC within 1.5 ps; Liberty passes at both levels | manifests pass; SDC within 2.3 ps at both grades, derivative within 2.1 ps; Liberty passes at both levels (run 41) |
| Flow's routed timing against sign-off | within 30 ps | slow 1 ps, fast 3 ps | - | slow 1 ps, fast 0 ps (make correlation GRADE=140) | standard top slow 55 ps on two drive-line outputs (MISSED, listed), fast 0 ps, at both grades; derivative slow 1 ps, fast 0 ps (run 41) |
| Released layouts rebuild | byte for byte | 1.0 to 1.3 | 1.0 to 1.4 (releases/layouts.tsv; 1.4 on two clean clones, 1.0 to 1.3 by make check-released-layouts, run 36) | the same | head layouts of both parts and release 1.4 from its record, on a clean clone of e263519 (CI) |

Excerpts of the head's reports (runs 40 and 41):

```
SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, rebuilt, record
PASS  goals        7 of 7 items passed (own_power_mw 41.61, at most 44; power_mw 171.10)
SIGNOFF PASS pse_top_128x64: 31 passed; not applicable: frozen, rebuilt, record
pass setup/shift/slow_1p08V_125C: 1.6165 ns (at least 0), scan_en to u_feeder3.read0_data_q[35]$_DFF_PP0_/SCE
SIGNOFF PASS pse_top_128x64: 32 passed; not applicable: frozen, rebuilt (--release)
SIGNOFF PASS pse_top: 32 passed; not applicable: frozen, rebuilt (--release)
SIGNOFF PASS pse_top_140: 32 passed; not applicable: frozen, rebuilt (--release)
SIGNOFF PASS pse_top_140: 31 passed; not applicable: frozen, rebuilt, record
figures (140 MHz): power_mw=186.83 own_power_mw=45.34 setup_slack_ns=0.005156 hold_slack_ns=0.11795
flat slow setup WNS 0.336, fast hold WNS 0.118 ns (128 MHz); 0.024 / 0.118 ns (140 MHz); derivative 0.144 / 0.105 ns
```

Release 1.4's signed runs, on its own layouts:

```
SIGNOFF PASS pse_tile_140: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
SIGNOFF PASS pse_top_140: 31 passed; not applicable: frozen, rebuilt, record
SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, rebuilt, record
SIGNOFF PASS pse_tile_140: 30 passed (--release); SIGNOFF PASS pse_tile: 30 passed (--release)
SIGNOFF PASS pse_top_140: 32 passed (--release); SIGNOFF PASS pse_top: 32 passed (--release)
PASS  goals   7 of 7 items passed (top 140 MHz: own_power_mw 46.10, power_mw 187.63, cell_area_um2 681,287)
PASS  goals   3 of 3 items passed (tile 140 MHz: power_mw 25.77, cell_area_um2 299,559)
flat slow setup WNS 0.032, fast hold WNS 0.105 ns (140 MHz)
STAGE REPORT PASS (top at 140 MHz: E11 6.674 ns 93.4%, E12 6.672 ns 93.4%)
```

![Routed tile](doc/images/pse_tile_routed.png)

Power (run 36, `make power-analysis`, `doc/power_area_tables_1.4.rst`): the
chip's supply budget, the top on its own workload with the tiles at its
activity, is 150.26 mW at 128 MHz and 163.90 mW at 140 MHz (1.3: 148.45 mW at
128 MHz); an idle cycle 10.96 and 11.94 mW (1.3: 10.15); sweeps with loading
202.05 and 220.95 mW (1.3: 199.80). Timing repair buffers on paths with more
than 1 ns of slack, counted on the same layout at each grade: tile 1,095 at 128
MHz and 606 at 140 MHz, top 2,823 and 1,720, against 1.3's 557 and 1,696 (1.3's
tables; the 594 that 1.3's README gave for the tile was not traced to them). At
128 MHz the same cells have 0.67 ns more slack, so more of them pass 1 ns.

Closed at the head (run 40): the refresh after both resets carries the reset
set wherever `presetn` ends last, judged on an early view of the core's reset
(`u_early_sync`, testbench cases after both resets at both parts, both grades
and one lane per tile); the standard top's own-cell power back under its goal at
both grades, with a clock tree of both cell families at a distance the builder
keeps; the derivative's flat timing, with every wide relay reset on a balanced
tree; the standard top's routed timing at 7.1428 ns in three rounds, with slow
register clock edges that the rounds' moves leave mended.

Closed at the head (run 41): the derivative's shift-mode setup, now repaired
again after each routed round on the routed extraction (+1.617 ns at slow in
sign-off, from -0.769 ns); the interface reference and the specification state
which RW write may reach the refresh where `rst_n` ends in the first two `pclk`
cycles after `presetn`.

Open:

- The top's `clk` skew is 0.492 ns at slow (both grades, one layout)
  against the aim of 0.42 ns, in `signoff/pending`. The clock tree report (run
  41) puts its latest register, a copy of `u_feeder3.front_select_q[2]`, 0.1 ns
  behind the next, behind the buffer that the clock leaf step put beside it.
- `make correlation` of the standard top misses its 30 ps limit at slow: 55 ps
  on two drive-line outputs, where the flow's timer reads less slack than
  sign-off. The wires agree (sign-off's SPEF and the flow's extraction give the
  same slack in the flow's timer), and the session's port reference register
  arrives within 2 ps of sign-off's; the cause is not found.
- Release 1.6 (the head) is not declared. On the standard top's layout the
  `--release` runs pass (SIGNOFF PASS, 32 passed, at both grades), the hand-off
  views of both levels and grades check within 2.3 ps of sign-off, and the
  stage reports and clock tree report are written (run 41); the power analysis
  is not made, and the standard part's ID still reads 1.4's.
- Release 1.5 (the derivative) is not declared. Its layout passes the
  `--release` run (SIGNOFF PASS, 32 passed), its hand-off views check within
  2.1 ps of sign-off, the flow's routed timing is within 1 ps of sign-off's,
  and its clock tree report is written (run 41); the power analysis on its own
  workload (supply budget, idle cycle, power by phase) is not made.
- The top's placed timing misses on the SRAM reads and hold before the SRAM
  clocks are hung, held by `signoff/pending` to its figure and endpoints.
- Mutant survivors (run 40, the derivative run 41): the standard top 4 of 30 and 3 of 20, the derivative 4 of
  30 and 4 of 20, of the kinds explained in runs 38 and 39. The tile's 27, 90
  and 94 show only on inputs that the interface forbids.
- Cells that drive a single tree cell remain, each kept with its reason; area
  recovery after routing stays set aside at the top (review row R13-7).
- Spare flops are on no scan chain; glitch power is not counted; the typical
  corner and shift mode are not correlated.

The chip-top owner's notes are in [doc/integration.rst](doc/integration.rst).

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off. The tools that run each step and their versions are listed
in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks (`.ci/run` calls it) |
| `make bench` | the testbench on the RTL under sign-off |
| `make place-tile`, `make place-top` | synthesis, floorplan and placement of the head's level, in `build/1.6/` |
| `make place-deriv`, `make final-deriv`, `make check-floorplan-deriv` | the 128 x 64 derivative's layout in `build/1.5/`, on the head's tile, and its floorplan check |
| `make bench-deriv`, `make function-deriv`, `make equiv-deriv`, `make scan-shift-deriv`, `make stage-report-deriv`, `make flat-timing-deriv`, `make clock-tree-report-deriv`, `make handoff-deriv` | the derivative's checks |
| `make check-derived-top`, `make check-tile-1.4` | the derivative's top against the one that `scripts/derive_top.py` writes; the tile's sources against release 1.4's |
| `make final-tile`, `make final-top` | a level's clock tree, routing, repair on the routed extraction, GDS (and the tile's views) |
| `make check-newest-release` | the newest declared release (1.4) rebuilt from its record against `releases/layouts.tsv` (continuous integration) |
| `make check-slack-tile`, `-top`, `-deriv`, `make check-routed-tile`, `-top`, `-deriv` | a level's placed and routed slack at slow and fast against the rows of `signoff/pending`, each held to its figure and endpoints |
| `make check-head-layouts`, `make check-released-layouts` | the head's layouts of both parts, and every older declared release rebuilt with its own scripts (1.0 to 1.2 with `make LAYOUT=released ...`, 1.3 and 1.4 in their trees), against `releases/layouts.tsv` |
| `make record-1.4` | release 1.4's record, written again from the head's files and those of d29a4c9 |
| `make check-lef-pins`, `make check-id-ties` | the head's top LEF against release 1.3's pin by pin (`LEF_PIN_RELEASES="1.2 1.3"` adds 1.2's); every ID bit on a tie cell of its own |
| `make release-sources` | every release's `rtl/` in `build/releases/`, the older ones rebuilt from their records |
| `make LAYOUT=released eco-top`, `make LAYOUT=released eco-metal-top` | releases 1.1 and 1.2: the ECO on the 1.0 routed top and the metal-only change on the 1.1 top |
| `make signoff` | every level from its sources, the whole sign-off run of every configuration (tile and standard top at both grades, the derivative), scan shift, the reset simulation, flat timing and the stage reports |
| `make handoff`, `make check-handoff-sdc`, `make check-handoff-lib` | both levels' hand-off views of a grade (`GRADE=140`, the default, in `build/handoff_140/`; `GRADE=128` in `build/handoff/`), after that grade's sign-off, and their constraints and Liberty timed against sign-off's |
| `make bench-lanes1` | the testbench runs at one lane per tile |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's last netlist with the RTL |
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top`, `make flat-timing` | the project's own checks; those of signed layouts take `GRADE=140` or `GRADE=128` |
| `make clock-tree-report`, `make gate-activity` | a layout's clock tree figures; each clock gate's open share and each slot stage's data toggles on the workload |
| `make power-analysis` | sign-off's power of both levels at 128 and 140 MHz by kind, group, unit and workload phase, against release 1.3, in `build/analysis/` and `doc/power_area_tables_1.4.rst` |
| `make correlation` | the flow's routed timing of the head's top against sign-off's, on sign-off's 20 worst endpoints |
| `make cases` | the testbenches' case files and release data, from the reference model |
| `make check-cases` | the committed case folders against a fresh generation |
| `make check-bench-release` | the testbench with release 1.6's data on the head's RTL, which must fail at its ID checks |
| `make model-check` | the reference model's unit tests |

`build/` holds every result and is never committed. Stages are redone when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the newest releases, one module per file; `pse_part_64x64.sv` and `pse_part_128x64.sv` hold each part's sizes, and `pse_top_128x64.sv` is written from `pse_top.sv` |
| `releases/` | one record per older release, which turns the next newer release's sources into its own (from 1.3 on its scripts, constraints and settings too), and the hashes of every release's layouts; a record never changes once the head has moved past the next release; 1.4's is written again while the head is 1.6 |
| `tb/` | the self-checking testbenches of the top and of the tile |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/`, `tests/cases_128x64/`, `tests/tile_cases/` | generated case files read by the testbenches (the derivative's in `cases_128x64/`), with the release data in `release/` |
| `tests/faults/` | planted faults that sign-off's fault check must see the testbenches catch |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode, each for both speed grades, and the shift mode as the flow's hold repair reads it (`*.shift_hold.sdc`) |
| `flow/` | layout scripts and settings by level: `flow/head/` the head's, `flow/pse_tile`, `flow/pse_top`, `flow/common` and `flow/eco` those of releases 1.0 to 1.2, which are not changed |
| `signoff/` | sign-off configuration of each level and grade (`pse_tile`, `pse_top` at 128 MHz, `pse_tile_140`, `pse_top_140`, and the derivative's `pse_top_128x64`), locked limits, pending misses |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific scripts, make include, versions, log excerpts, and the `tools/` part of each record from 1.3 on (`tools/releases/`) |
