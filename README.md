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

The head holds two parts. The standard 64 x 64 part is release 1.4, declared by
93d7b4c (tag v1.4); the head rebuilds its layouts to 1.4's hashes from its own
files, and its synthesized netlists are 1.4's byte for byte (run 37). The 128 x
64 derivative, release 1.5, is built and signed but not yet declared: its first
layout (commit 9252737's, scripts of 2bcf469) gives SIGNOFF PASS in its whole
run at 7.8125 ns (run 38, sources of a951f45), with every goal met, after the
tile's 128 MHz run on the same 1.4 GDS and RTL. Its section of the specification (Release 1.5: the 128 x 64
derivative) gives the part package, the floorplan arithmetic and the read
budget, and the integration notes its differences for the chip top.

Release 1.4's layouts are those of commit 6cfd369. One layout of each level is signed at two
speed grades: 140 MHz (`clk` 7.1428 ns) for the fast part and 128 MHz (7.8125
ns), the specification's clock, for the standard part (specification, Release
1.4). The chip top chooses the grade by its `clk` frequency alone. The
function, ports, pins and their places, outline, latencies and register map
are release 1.3's; the ID register reads 0x0000_0104 on both parts. Inside, the
top merge runs in four stages (E9 to E12) with the feeder's feed register
removed, the SRAM clocks run about 1.1 ns ahead of their read registers, and the
clock trees are trimmed against the registers they time. The head's flow
lives in `flow/head` and closes at 140 MHz; the constraints take the grade's
period from `PSE_CLK_PERIOD` (128 MHz without it).

| Release | Declared by commit | Layouts of commit | Top GDS (sha256) | Tile GDS (sha256) |
|---|---|---|---|---|
| 1.5 (derivative, `pse_top_128x64`) | not declared | 9252737 | 998fba6e... | 1628b5e4... (1.4's) |
| 1.4 | 93d7b4c | 6cfd369 | 2eead1be... | 1628b5e4... |
| 1.3 | 780f827 | 8745375 | 78b5f30b... | 0997f293... |
| 1.2 | d70c4f5 | f56cdb8 | 79d4da13... | 60e11281... (1.0's) |
| 1.1 | b87e412 | 236fe47 | 1f26fd16... | 60e11281... (1.0's) |
| 1.0 | 218f777 | 7603235 | 7522039a... | 60e11281... |

A clone may carry no tags, so the releases are named by commit. Every layout
rebuilds byte for byte from a clean checkout, held to its hash in
`releases/layouts.tsv`: releases 1.0 to 1.2 with the frozen scripts that made
them (`make LAYOUT=released`), release 1.3 in a tree of its own that its record
`releases/1.3.patch` makes from the head's `rtl/`, `tb/`, `model/`, `flow/`,
`constraints/`, `designs/`, `tools/`, `scripts/` and `Makefile`
(`make release-tree-layouts-1.3`; the record's `tools/` part is `tools/releases/1.3.patch`), and release 1.4 with the head's own flow.
`rtl/` holds the head's RTL, and each older release's is rebuilt from the
`rtl/` part of its record (`make release-sources`). Continuous integration
rebuilds the newest release, which is now the head, and checks its hashes;
`make check-released-layouts` rebuilds releases 1.0 to 1.3 and runs at each
declaration: for 1.4 on a clean clone of c0f04ab, where releases 1.0 to 1.3 rebuilt to their hashes in 25 minutes (run 36). The testbenches and
workload cases are release 1.2's byte for byte; the release data that the
model writes beside the cases gives the ID value and latencies (specification,
Release data).

Both levels pass their whole sign-off runs (SIGNOFF PASS) at both grades on
the 1.4 layouts of commit 6cfd369 (run 36), the tile first in each grade, with
every power and area goal of both grades met, and their release runs
(`--release`) at both grades as well. The project's own checks (flat timing, stage report, hand-off,
correlation, clock tree) were run with the scripts of commit c0f04ab and the
power analysis with those of commit 629aff6, on run 36's folders, each grade
with `GRADE=140` or `GRADE=128`. A CI run (`.ci/run`) on a clean clone of
93d7b4c passed every step up to the tile's equivalence, whose proof ran out of
its 600 s budget on 4 threads while three other runs loaded the machine; with 8
threads and 1,800 s (commit f843547) the remaining steps, both equivalences
included, passed on that clone at commit 2cae29d, in 71 minutes in all.
Every figure names its run in [runs/](runs/index.rst).

| Target (specification) | Limit | Release 1.3 (run 34, commit 8745375) | Release 1.4 at 128 MHz (run 36, layouts of 6cfd369) | Release 1.4 at 140 MHz (run 36, layouts of 6cfd369) | Derivative 1.5 at 128 MHz (runs 37 and 38, layouts of 9252737; SIGNOFF PASS) |
|---|---|---|---|---| --- |
| Core clock `clk`, APB clock `pclk` | 7.8125 ns, or 7.1428 ns for 140 MHz; 0.25 / 0.05 ns uncertainty; `pclk` 20 ns, asynchronous | as required; sdc and crossings checks pass | as required; sdc and crossings checks pass | as required; crossing bound 7.1 ns; sdc and crossings checks pass | 7.8125 ns only; sdc and crossings checks pass |
| Top, setup func slow / typ / fast | at least 0 | +0.037 / +1.244 / +1.739 ns | +0.712 / +1.560 / +1.939 ns | +0.043 / +0.891 / +1.269 ns | +0.245 / +1.336 / +1.765 ns |
| Top, hold func slow / typ / fast | at least 0 | +0.323 / +0.187 / +0.096 ns | +0.328 / +0.186 / +0.105 ns | +0.328 / +0.186 / +0.105 ns | +0.376 / +0.212 / +0.117 ns |
| Tile, setup / hold func, slow / fast | at least 0 | +0.073 / +0.074 ns | +0.447 / +0.116 ns | +0.036 / +0.116 ns | release 1.4's tile, its 128 MHz run (+0.447 / +0.116 ns) |
| Scan shift at 25 MHz, setup slow and hold fast | at least 0 | top +4.467 / +0.104 ns, tile +15.76 / +0.074 ns | top +4.050 / +0.105 ns, tile +16.10 / +0.116 ns | top +3.350 / +0.105 ns, tile +16.10 / +0.116 ns | +3.758 / +0.117 ns; 20 chains shifted through the tiles (make scan-shift-deriv) |
| Full scan and clock gating | every flop on a chain, gates through `pse_clock_gate` | top 5,517 and tile 1,544 registers on chains ordered by clock branch; 169 and 47 gates | top 5,937 and tile 1,548 clock pins; 198 and 47 gates | the same layout | 6,082 scan flops, 198 gates |
| Flat timing across both levels | at least 0 | slow setup +0.036, fast hold +0.093 ns | slow setup +0.667, fast hold +0.105 ns | slow setup +0.032, fast hold +0.105 ns | slow setup +0.244, fast hold +0.111 ns (make flat-timing-deriv, run 37's extraction) |
| Port budgets (east 5.08 ns, west 3.5 and 10 ns, others 3.9 or 3.6 ns) | met | met; port skew 0.485 ns | met; port skew 0.366 ns (func), drive-line registers -0.136 to +0.041 ns off the mean | met, as at 128 MHz | met (3.9 ns others); port skew 0.223 ns, drive-line registers -0.051 to +0.078 ns off the mean |
| Latency, read to drive line | fixed, same for every group, at most 21 | 12 cycles, spread 0 | 12 cycles, spread 0 | 12 cycles, spread 0 | 12 cycles, spread 0 |
| Throughput | one pixel a cycle a lane | 512 cycles a sweep, 8 lanes | 512 cycles a sweep (4.0 us), 8 lanes | 512 cycles a sweep (3.66 us), 8 lanes | 1,024 cycles a sweep (8.0 us), 8 lanes, 8,192 pixels |
| Function against the model, RTL and gate level | every run passes | top 16/16 and 24/24, tile 11/11 and 16/16 | top 16/16 and 24/24, tile 11/11 and 16/16, on the same testbenches | the same at 7.1428 ns | top 14/14 and 20/20 on the derivative's bench (10 runs) |
| Coverage, lines and branches | 90% | top 99.4 / 98.9%, tile 100 / 100% | top 99.4 / 99.0%, tile 100 / 100% | the same | 99.4 / 99.0% |
| Mutants, all and control | 26/30, 14/20 | top 27/30, 15/20; tile 29/30, 18/20 | top 27/30, 15/20; tile 29/30, 18/20 | the same | 27/30, 16/20 (survivors in run 38) |
| Planted faults | each fails its testbench | 7 of 7 | 7 of 7 (top 5, tile 2), the ID fault aimed at 1.3's minor value | 7 of 7 | 7 of 7 (bit-9 line, load count bit 12, ID part field, and four shared) |
| ID register | release's value, PSLVERR low | 0x0000_0103, a tie cell a bit | 0x0000_0104, a tie cell a bit (make check-id-ties) | the same | 0x0001_0105, 32 tie cells, one a bit |
| Outline, die and pins | 1.3:1; pins of releases 1.2 and 1.3 | 2,603.52 x 2,010.96 um; 848 pins as 1.2's | the same die; 848 pins and 899 shapes as 1.2's and 1.3's (make check-lef-pins) | the same layout | 1.727:1 from the row (specification, Release 1.5); 3,428.16 x 1,995.84 um (6.842 mm2, limit 7.0); the standard part's edges, 10 drv_group pins |
| Tile and top utilization, the project's measure (cells over the core; at the top own cells and SRAM halos over the core outside the tiles) | 62% | tile 64.3% routed; top 64.0% routed (R14-1) | tile 65.6% placed, 67.1% routed; top 63.8% placed, 65.2% routed | the same layout | top 64.1% placed (62% target) |
| Channels between tiles | at most 30 um | 29.82 um | 29.82 um | 29.82 um | 29.82 um |
| Cells, synthesized (at 7.1428 ns) | tile 27,000, top 28,000 (estimates) | tile 19,600, top 24,614 | tile 20,429, top 25,074 | the same | top 24,964 (at 7.8125 ns; estimate 28,000, limit 56,000) |
| Cell area | at most 5% above 1.3's: tile 301,250, top 702,200 um2 (goals) | tile 286,913, top 668,784 um2 | tile 299,559, top 681,287 um2 | the same | 688,481 um2 (goal 715,350) |
| Power on the workload, typical (goals) | 128 MHz: tile 24.3, top's own cells 44.0, top 176.5 mW; 140 MHz: 26.6, 48.1, 193.0 mW | tile 23.17, own cells 41.59, top 169.53 mW | tile 23.56, own cells 42.28, top 171.77 mW | tile 25.77, own cells 46.10, top 187.63 mW | own cells 45.55 (47.5), top 186.20 mW (196.4), tiles from their own run |
| Static IR drop | tile 1%, top 2% | 0.126%, 0.244% | 0.126%, 0.259% | 0.137%, 0.282% | top 0.223% |
| Router, DRC, LVS, antenna | clean | clean at both levels | clean at both levels | the same layout | clean |
| Sampler, sort and merge stages | 70% to 100% of both periods | tile E4 91.7, E5 91.9, E9 87.7%; top E10 90.6, E11 94.7, E12 95.4% | tile E4 83.9, E5 82.4, E9 79.9%; top E9 76.2, E10 79.0, E11 85.4, E12 85.4% | tile E4 91.7, E5 90.1, E9 87.4%; top E9 83.4, E10 86.4, E11 93.4, E12 93.4% | top E9 82.9, E10 85.9, E11 92.6, E12 93.5% (sign-off's extraction, within 0.0 ps of sign-off) |
| Registers over 32 sinks | none | none (widest 24 and 27) | none (widest 23 and 22) | the same | none (widest 22) |
| Clock tree skew at slow | tile 0.18, top `clk` 0.42 ns (aims of 1.4) | tile 0.178, top 0.775 ns; 476 single-load cells | tile 0.174, top 0.589 ns (open); tile 63, top 633 single-load cells, each with its reason | the same | `clk` 0.375 ns (aim 0.50); 217 single-load cells, each with its reason |
| SRAM clocks | read setup slack kept | 0.3 to 0.5 ns early | 1.17 to 1.43 ns early; read setup slack at least 0.853 ns at 140 MHz | the same | 1.12 to 1.22 ns early; read setup slack at least 0.590 ns |
| Hand-off views | both levels | manifests pass; SDC within 0.8 ps; Liberty passes | manifests pass; SDC within 1.5 ps; Liberty passes at both levels | manifests pass; SDC within 1.5 ps; Liberty passes at both levels | manifest passes (17 files, sign-off PASS); SDC within 1.7 ps at every mode and corner; Liberty passes slow and fast (make check-handoff-sdc-deriv, check-handoff-lib-deriv) |
| Flow's routed timing against sign-off | within 30 ps | slow 1 ps, fast 3 ps | - | slow 1 ps, fast 0 ps (make correlation GRADE=140) | slow 1 ps, fast 0 ps (make correlation-deriv) |
| Released layouts rebuild | byte for byte | 1.0 to 1.3 | 1.0 to 1.4 (releases/layouts.tsv; 1.4 on two clean clones, 1.0 to 1.3 by make check-released-layouts, run 36) | the same | 1.5 on a clean clone (run 37, CI trial) |

Excerpts of the derivative's reports (run 38):

```
SIGNOFF PASS pse_top_128x64: 31 passed; not applicable: frozen, rebuilt, record
PASS  goals   7 of 7 items passed (own_power_mw 45.55, power_mw 186.20, cell_area_um2 688,481, die_area_um2 6.842e6)
clock_skew_ns 0.375  port_skew_ns 0.223  clock_latency_ns 4.205  ir_drop_pct 0.223
mutants 27 of 30 and 16 of 20 caught; coverage 99.405% lines, 98.973% branches
```

Excerpts of the standard part's reports (run 36):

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

Closed in 1.4: the 140 MHz grade at both levels, signed whole and for release
with release 1.3's latencies, ports and pins; the stage report at both periods;
the SRAM read budget at 7.1428 ns; the drive-line registers within 0.3 ns of the
clock's mean; the tile's skew aim; the power and area goals of both grades.

Open:

- The top's `clk` skew is 0.589 ns at slow against the aim of 0.42 ns (1.3:
  0.775 ns). The feeder branch beside the clock source routes 0.41 to 0.44 ns
  slower than the placement estimates that the trim and balance judge; it is
  listed in `signoff/pending` (run 35, specification, Clock trees).
- Cells that drive a single tree cell remain, each kept with its reason (tile
  63, top 633); the top has 29 more gates than 1.3.
- Area recovery after routing runs in the tile only; it stays set aside at the
  top (review row R13-7, run 35).
- The top's placed timing at 7.1428 ns misses on the SRAM reads and hold
  (ideal clocks before the SRAM clocks are hung), listed in `signoff/pending`.
- Mutant survivors (run 36): top 3 of 30 and 5 of 20, tile 1 and 2, each listed
  in run 36; the locked testbenches cannot see them.
- Spare flops are on no scan chain; glitch power is not counted; the typical
  corner and shift mode are not correlated.
- The reset_core ID read and the 1.1-data bench items of release 1.2 stand.

Closed for the 128 x 64 derivative (runs 37 and 38): its whole sign-off run at
128 MHz (SIGNOFF PASS) after the tile's run on the same 1.4 GDS and RTL, with
every goal met; the skew aim of 0.50 ns; the outline's ratio and die limit; the
read budget; the stage report, flat timing, correlation and hand-off views on
the signed layout; its layouts rebuilt byte for byte on a clean clone; CI.

Open for the 128 x 64 derivative (release 1.5, not declared):

- Its `--release` run has not been made, nor the declaration, nor `make
  check-released-layouts` for releases 1.0 to 1.4 at a declaration.
- Its supply budget, idle cycle and power by phase on its own workload are not
  measured; the integration notes give the power goal's estimate instead.
- Mutant survivors 10, 14, 19, 99, 103, 104 and 108 are explained in run 38; 108
  by reasoning alone. The tile's 27, 90 and 94 show only on inputs that the
  interface forbids.
- The standard top's whole and `--release` runs at both grades, and the tile's
  140 MHz and `--release` runs, were not repeated at the head; the tile's whole
  128 MHz run was (SIGNOFF PASS, 30 passed, run 38). Its layouts are 1.4's byte for byte and its netlists
  1.4's; the checks that the head's RTL and benches reach were run with `--only`
  on the standard top (bench 16/16, coverage 99.4 / 98.97%, mutants 27/30 and
  17/20, gate level 24/24, equivalence, rtl, faults 5 of 5; run 38).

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
| `make place-tile`, `make place-top` | synthesis, floorplan and placement of the head's level, in `build/1.4/` |
| `make place-deriv`, `make final-deriv`, `make check-floorplan-deriv` | the 128 x 64 derivative's layout in `build/1.5/`, on the head's tile, and its floorplan check |
| `make bench-deriv`, `make function-deriv`, `make equiv-deriv`, `make scan-shift-deriv`, `make stage-report-deriv`, `make flat-timing-deriv`, `make clock-tree-report-deriv`, `make handoff-deriv` | the derivative's checks |
| `make check-derived-top`, `make check-tile-1.4` | the derivative's top against the one that `scripts/derive_top.py` writes; the tile's sources against release 1.4's |
| `make final-tile`, `make final-top` | a level's clock tree, routing, repair on the routed extraction, GDS (and the tile's views) |
| `make check-newest-release` | the newest declared release rebuilt against `releases/layouts.tsv` (continuous integration) |
| `make check-head-layouts`, `make check-released-layouts` | the head's layouts, and every older declared release rebuilt with its own scripts (1.0 to 1.2 with `make LAYOUT=released ...`, 1.3 in its tree), against `releases/layouts.tsv` |
| `make record-1.3` | release 1.3's record, written again from the head's files and 1.3's commit |
| `make check-lef-pins`, `make check-id-ties` | the head's top LEF against release 1.3's pin by pin (`LEF_PIN_RELEASES="1.2 1.3"` adds 1.2's); every ID bit on a tie cell of its own |
| `make release-sources` | every release's `rtl/` in `build/releases/`, the older ones rebuilt from their records |
| `make LAYOUT=released eco-top`, `make LAYOUT=released eco-metal-top` | releases 1.1 and 1.2: the ECO on the 1.0 routed top and the metal-only change on the 1.1 top |
| `make signoff` | both levels from their sources, their whole sign-off runs, flat timing and the stage reports |
| `make handoff`, `make check-handoff-sdc`, `make check-handoff-lib` | both levels' hand-off views of a grade (`GRADE=140`, the default, in `build/handoff_140/`; `GRADE=128` in `build/handoff/`), after that grade's sign-off, and their constraints and Liberty timed against sign-off's |
| `make bench-lanes1` | the testbench runs at one lane per tile |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's last netlist with the RTL |
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top`, `make flat-timing` | the project's own checks; those of signed layouts take `GRADE=140` or `GRADE=128` |
| `make clock-tree-report`, `make gate-activity` | a layout's clock tree figures; each clock gate's open share and each slot stage's data toggles on the workload |
| `make power-analysis` | sign-off's power of both levels at 128 and 140 MHz by kind, group, unit and workload phase, against release 1.3, in `build/analysis/` and `doc/power_area_tables_1.4.rst` |
| `make correlation` | the flow's routed timing of the head's top against sign-off's, on sign-off's 20 worst endpoints |
| `make cases` | the testbenches' case files and release data, from the reference model |
| `make check-cases` | the committed case folders against a fresh generation |
| `make check-bench-release` | the testbench with release 1.5's data on the head's RTL, which must fail at its ID checks |
| `make model-check` | the reference model's unit tests |

`build/` holds every result and is never committed. Stages are redone when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the newest releases, one module per file; `pse_part_64x64.sv` and `pse_part_128x64.sv` hold each part's sizes, and `pse_top_128x64.sv` is written from `pse_top.sv` |
| `releases/` | one record per older release, which turns the next newer release's sources into its own (from 1.3 on its scripts, constraints and settings too), and the hashes of every release's layouts; a record never changes once the head has moved past the next release; 1.3's is written again while the head is 1.4 |
| `tb/` | the self-checking testbenches of the top and of the tile |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/`, `tests/cases_128x64/`, `tests/tile_cases/` | generated case files read by the testbenches (the derivative's in `cases_128x64/`), with the release data in `release/` |
| `tests/faults/` | planted faults that sign-off's fault check must see the testbenches catch |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode, each for both speed grades |
| `flow/` | layout scripts and settings by level: `flow/head/` the head's, `flow/pse_tile`, `flow/pse_top`, `flow/common` and `flow/eco` those of releases 1.0 to 1.2, which are not changed |
| `signoff/` | sign-off configuration of each level and grade (`pse_tile`, `pse_top` at 128 MHz, `pse_tile_140`, `pse_top_140`, and the derivative's `pse_top_128x64`), locked limits, pending misses |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific scripts, make include, versions, log excerpts, and the `tools/` part of each record from 1.3 on (`tools/releases/`) |
