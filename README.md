# Numazu-PSE

Numazu-PSE is the photon-stream emulator core of a SPAD flash-lidar sensor
stimulator, in IHP SG13G2 at 128 MHz. Once per laser cycle it sweeps a
double-buffered rate map of a 64 x 64 sensor held in eight 512x64 SRAMs, draws
each pixel's photon events in eight pixel lanes (xorshift generators,
exponential samplers, signal draw, dead-time filter), and delivers them to the
chip top's pulse generators as one sorted 32-slot drive-line batch per clock
cycle, 12 cycles after the rate-map read. It is built as two levels: the tile
`pse_tile` (two lanes and their sort), placed four times, and the top `pse_top`
with the SRAMs, the loader, the APB registers, the feeders and the merge
network.

![Routed top level](doc/images/pse_top_routed.png)

(The picture is drawn from the routed DEF by `make doc-images`; the tile's is
`doc/images/pse_tile_routed.png`.)

## Status

The head is release 1.4 in progress, a 140 MHz speed grade on one new layout of
both levels signed at 140 and 128 MHz (specification, Release 1.4). Its layouts
are not yet signed, so the figures below are release 1.3's. The head's flow
lives in `flow/head`, and the constraints take the grade's clock period from
`PSE_CLK_PERIOD` (128 MHz without it).

Release 1.3, declared by the commit that adds run 34's record (its layouts
are those of commit 8745375). It recovers power on new layouts of both levels, built from changed
RTL: clock gates on the pipeline stages and on rarely written registers, empty
slots that keep their data inside the pipeline, trimmed clock trees, scan
chains ordered by clock branch, and timing repair only where a path misses
(specification, Release 1.3). The function, ports, pins and their places,
outline, latencies and register map are release 1.2's; the ID register reads
0x0000_0103, each of its bits from a tie cell of its own. The chip top takes
1.3's views in place of 1.2's (integration notes, Release 1.3).

| Release | Declared by commit | Layouts of commit | Top GDS (sha256) | Tile GDS (sha256) |
|---|---|---|---|---|
| 1.3 | the commit adding runs/34 | 8745375 | 78b5f30b... | 0997f293... |
| 1.2 | d70c4f5 | f56cdb8 | 79d4da13... | 60e11281... (1.0's) |
| 1.1 | b87e412 | 236fe47 | 1f26fd16... | 60e11281... (1.0's) |
| 1.0 | 218f777 | 7603235 | 7522039a... | 60e11281... |

A clone may carry no tags, so the releases are named by commit. Every layout
rebuilds byte for byte from a clean checkout, held to its hash in
`releases/layouts.tsv`: releases 1.0 to 1.2 with the frozen scripts that made
them (`make LAYOUT=released`), release 1.3 in a tree of its own that its record
`releases/1.3.patch` makes from the head's `rtl/`, `flow/`, `constraints/`,
`designs/`, `tools/` and `scripts/` (`make release-tree-layouts-1.3`). `rtl/`
holds the head's RTL, and each older release's is rebuilt from the `rtl/` part of
its record (`make release-sources`). Continuous integration rebuilds the newest
release and the head; `make check-released-layouts` rebuilds every release and
runs at each declaration. The testbenches and workload cases are
release 1.2's byte for byte; the release data that the model writes beside the
cases gives the ID value and latencies (specification, Release data).

Both levels pass their whole sign-off runs (SIGNOFF PASS) and their release
runs (`--release`) on the 1.3 layouts at commit 8745375 (run 34), the tile
first, with every power and area goal of release 1.3 met. The figures of the
project's own checks (flat timing, stage report, hand-off, correlation, clock
tree, power analysis) were made at commit 8745375 on run 34's folders. A CI run (`.ci/run`) on a
clean clone of 8745375 passed in 35 minutes and rebuilt every release's layouts
to their hashes.
Every figure names its run in [runs/](runs/index.rst).

| Target (specification) | Limit | Release 1.2 (run 32, commit ada5290; project checks at 19704ca) | Release 1.3 (run 34 and its project checks, commit 8745375) |
|---|---|---|---|
| Core clock `clk`, APB clock `pclk` | 7.8125 ns, 0.25 / 0.05 ns uncertainty; 20 ns, asynchronous | as required; sdc and crossings checks pass | as required; sdc and crossings checks pass |
| Top, setup func slow / typ / fast | at least 0 | +0.124 / +1.531 / +1.861 ns | +0.037 / +1.244 / +1.739 ns |
| Top, hold func slow / typ / fast | at least 0 | +0.299 / +0.168 / +0.094 ns | +0.323 / +0.187 / +0.096 ns |
| Tile, setup / hold func, slow / fast | at least 0 | +0.378 / +0.074 ns | +0.073 / +0.074 ns |
| Scan shift at 25 MHz, setup slow and hold fast | at least 0 | top +3.884 / +0.099 ns, tile +15.72 / +0.074 ns | top +4.467 / +0.104 ns, tile +15.76 / +0.074 ns |
| Full scan and clock gating | every flop on a chain, gates through `pse_clock_gate` | top 5,532, tile 1,547 scan flops; 35 and 5 gates | top 5,517 and tile 1,544 registers on chains ordered by clock branch; 169 and 47 gates; 119 spare flops on no chain |
| Flat timing across both levels | at least 0 | slow setup +0.123, fast hold +0.094 ns | slow setup +0.036, fast hold +0.093 ns |
| Port budgets (east 5.08 ns, west 3.5 and 10 ns) | met | met; port skew 0.316 ns | met; port skew 0.485 ns |
| Latency, read to drive line | fixed, same for every group, at most 21 | 12 cycles, spread 0 | 12 cycles, spread 0 |
| Throughput | one pixel a cycle a lane | 512 cycles a sweep, 8 lanes | 512 cycles a sweep, 8 lanes |
| Function against the model, RTL and gate level | every run passes | top 16/16 and 24/24, tile 11/11 and 16/16 | top 16/16 and 24/24, tile 11/11 and 16/16, on the same testbenches |
| Coverage, lines and branches | 90% | top 99.3 / 98.7%, tile 100 / 100% | top 99.4 / 98.9%, tile 100 / 100% |
| Mutants, all and control | 26/30, 14/20 | top 27/30, 17/20; tile 29/30, 19/20 | top 27/30, 15/20; tile 29/30, 18/20 |
| Planted faults | each fails its testbench | 4 of 4 | 7 of 7 (top 5, tile 2: a gate one cycle late at each level, a held slot on a drive line) |
| ID register | release's value, PSLVERR low | 0x0000_0102 | 0x0000_0103, a tie cell a bit (make check-id-ties) |
| Outline, die and pins | 1.3:1; pins of release 1.2 | 2,603.52 x 2,010.96 um (1.2947:1) | the same die; 848 pins and 899 shapes as 1.2's (make check-lef-pins) |
| Tile and top utilization | 62% | tile 64.4% placed, 66.5% routed; top 61.8% placed, 64.2% routed | tile 64.3% routed; top 72.1% of the core with SRAMs and tiles (sign-off) |
| Channels between tiles | at most 30 um | 29.82 um | 29.82 um |
| Cells, synthesized | tile 27,000, top 28,000 (estimates) | tile 20,461, top 25,059 | tile 19,600, top 24,614 |
| Cell area | not above 1.2's (goal of 1.3) | tile 296,495, top 675,730 um2 | tile 286,913, top 668,784 um2 |
| Power on the workload, typical | tile at most 24.3 mW, top's own cells 44.0 mW, top 176.5 mW (goals) | tile 25.04, own cells 52.71, top 188.12 mW | tile 23.17, own cells 41.59, top 169.53 mW |
| Static IR drop | tile 1%, top 2% | 0.124%, 0.248% | 0.126%, 0.244% |
| Router, DRC, LVS, antenna | clean | clean at both levels | clean at both levels |
| Sampler, sort and merge stages | 70% to 100% | tile E4 88.2, E5 87.4, E9 83.8%; top E10 87.3, E11 93.0, E12 92.3% | tile E4 91.7, E5 91.9, E9 87.7%; top E10 90.6, E11 94.7, E12 95.4% |
| Registers over 32 sinks | none | none (widest 32 and 27) | none (widest 24 and 27) |
| Clock tree | no cell driving a single tree cell (goal of 1.3) | tile 366 cells, 27 single-load; top 1,425, 359 | not met: tile 435 cells, 47 single-load; top 1,945, 476; top clk skew 0.775 ns (1.2: 0.417) |
| Hand-off views | both levels | manifests pass; top Liberty fails | manifests pass; SDC within 0.8 ps; Liberty passes at both levels, the top's too |
| Flow's routed timing against sign-off | within 30 ps | slow 1 ps, fast 8 ps | slow 1 ps, fast 3 ps |
| Released layouts rebuild | byte for byte | 1.0, 1.1 and 1.2 | 1.0, 1.1, 1.2 and 1.3 (releases/layouts.tsv) |

Excerpts of the reports (run 34):

```
SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
SIGNOFF PASS pse_top: 31 passed; not applicable: frozen, rebuilt, record
PASS  goals        7 of 7 items passed     (top: own_power_mw 41.59, power_mw 169.53, cell_area_um2 668,784)
PASS  goals        3 of 3 items passed     (tile: power_mw 23.17, cell_area_um2 286,913)
PASS  faults       5 of 5 items passed
SIGNOFF PASS pse_tile: 30 passed (--release); SIGNOFF PASS pse_top: 32 passed (--release)
flat slow setup WNS 0.036, fast hold WNS 0.093 ns
HANDOFF LIB PASS: pse_top max, 1682 arcs, pessimism -1.90 to +12.21 ps
```

![Routed tile](doc/images/pse_tile_routed.png)

Power (run 34, `make power-analysis`, `doc/power_area_tables_1.3.rst`): the
chip's supply budget, the top on its own workload with the tiles at its
activity, falls from 171.35 to 148.45 mW; an idle cycle from 62.6 to 10.2 mW;
sweeps with loading from 213.1 to 199.8 mW. Measured levers: stage gates 10.97
mW (estimate 15.5, 7.37 on sign-off's workloads), rarely written registers 3.70
(1.8), held slots 2.25 (3.0), trimmed trees 3.27 (2.95), repair 1.13 and resized
cells 3.73 (0.42 and 0.24).

Closed in 1.3: the power and area goals at both levels; the hand-off Liberty of
the top, which failed in 1.2; ID bits 15:9 and the 150 um spare grid, listed in
1.2; the released layouts' rebuild with their own scripts.

Open:

- The leaner clock tree: cells that drive a single tree cell remain (tile 47,
  top 476, plus one cell below every gate), and the top's `clk` skew grew to
  0.775 ns (specification, Clock tree).
- Area recovery after routing runs in the tile only; at the top it broke setup
  once its nets were rerouted (run 33, review row R13-7). 594 tile and more top
  timing buffers remain on paths with over 1 ns of slack.
- Mutant survivors (run 34): top 3 of 30 and 5 of 20, tile 1 and 2, among them a
  gate's test enable stuck at 1 and enable terms whose effect is power alone,
  which the locked testbenches cannot see; each is listed in run 34.
- Spare flops are on no scan chain; glitch power is not counted; the typical
  corner and shift mode are not correlated.
- The reset_core ID read and the 1.1-data bench items of release 1.2 stand.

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
| `make final-tile`, `make final-top` | a level's clock tree, routing, repair on the routed extraction, GDS (and the tile's views) |
| `make check-newest-release` | the newest declared release rebuilt against `releases/layouts.tsv` (continuous integration) |
| `make check-head-layouts`, `make check-released-layouts` | the head's layouts, and every declared release rebuilt with its own scripts (1.0 to 1.2 with `make LAYOUT=released ...`, 1.3 on in their trees), against `releases/layouts.tsv` |
| `make record-1.3` | release 1.3's record, written again from the head's files and 1.3's commit |
| `make check-lef-pins`, `make check-id-ties` | the head's top LEF against release 1.3's pin by pin (`LEF_PIN_RELEASES="1.2 1.3"` adds 1.2's); every ID bit on a tie cell of its own |
| `make release-sources` | every release's `rtl/` in `build/releases/`, the older ones rebuilt from their records |
| `make LAYOUT=released eco-top`, `make LAYOUT=released eco-metal-top` | releases 1.1 and 1.2: the ECO on the 1.0 routed top and the metal-only change on the 1.1 top |
| `make signoff` | both levels from their sources, their whole sign-off runs, flat timing and the stage reports |
| `make handoff`, `make check-handoff-sdc`, `make check-handoff-lib` | both levels' hand-off views in `build/handoff/`, after sign-off, and their constraints and Liberty timed against sign-off's |
| `make bench-lanes1` | the testbench runs at one lane per tile |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's last netlist with the RTL |
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top`, `make flat-timing` | the project's own checks |
| `make clock-tree-report`, `make gate-activity` | a layout's clock tree figures; each clock gate's open share on the workload |
| `make power-analysis` | sign-off's power of both levels by kind, group, unit and workload phase, against release 1.2, in `build/analysis/` and `doc/power_area_tables_1.3.rst` |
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
| `rtl/` | SystemVerilog RTL of the newest release, one module per file |
| `releases/` | one record per older release, which turns the next newer release's sources into its own (from 1.3 on its scripts, constraints and settings too), and the hashes of every release's layouts; a declared record never changes, and 1.3's is written again until 1.4 is declared |
| `tb/` | the self-checking testbenches of the top and of the tile |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/`, `tests/tile_cases/` | generated case files read by the testbenches, with the release data in `release/` |
| `tests/faults/` | planted faults that sign-off's fault check must see the testbenches catch |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode, each for both speed grades |
| `flow/` | layout scripts and settings by level: `flow/head/` the head's, `flow/pse_tile`, `flow/pse_top`, `flow/common` and `flow/eco` those of releases 1.0 to 1.2, which are not changed |
| `signoff/` | sign-off configuration of each level and grade (`pse_tile`, `pse_top` at 128 MHz, `pse_tile_140`, `pse_top_140`), locked limits, pending misses |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific scripts, make include and versions |
