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

Both levels are routed to GDS with scan chains, built clock trees, antenna
diodes and fill, and both have had a whole sign-off run in both modes (func and
shift) at every corner. The RTL is frozen (see the specification, RTL freeze).
Nothing is signed off yet: the tile is OPEN on its control mutants, and the top
on its slow-corner setup slack and on the tile's open run. The figures below
come from the sign-off runs of run 15, on the layouts built from commit
89c9b42; each figure names its run in [runs/](runs/index.rst).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Latency, rate-map read to drive line | at most 21 cycles | 12 | 15, testbench `workload` | 89c9b42 |
| Latency spread over groups | 0 | 0 (also 0 at one lane per tile) | 15; 12 at one lane | 89c9b42, aa752b8 |
| Lane cycles per pixel (sweep cycles x lanes / 4096) | at most 1.0 | 512 x 8 / 4096 = 1.0 | 15 | 89c9b42 |
| Testbench on the RTL and on both routed netlists | every run passes | 16 of 16 RTL items, 24 of 24 gate-level | 15 | 89c9b42 |
| Coverage, lines and branches | 90% | passed at both levels; top 99.3% and 98.7%, tile 100% | 15; 16 for the figures | 89c9b42, aa752b8 |
| Mutants caught, top | 26 of 30, 14 of 20 control | passed (26 of 30) | 15 | 89c9b42 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 28 of 30, control 13 of 20 (open) | 15 | 89c9b42 |
| Tile, setup / hold at sign-off, func | at least 0 | +0.355 / +0.051 ns (TNS 0) | 15 | 89c9b42 |
| Tile, setup / hold at sign-off, shift | at least 0 | +15.77 / +0.051 ns | 15 | 89c9b42 |
| Top, setup / hold at sign-off, func | at least 0 | -0.084 (TNS -1.474, open) / +0.022 ns | 15 | 89c9b42 |
| Top, setup / hold at sign-off, shift | at least 0 | +4.94 / +0.062 ns | 15 | 89c9b42 |
| Router violations, DRC, LVS | 0, clean, clean | 0, clean, clean at both levels | 15 | 89c9b42 |
| Static IR drop | tile 1%, top 2% | tile 0.134%, top 0.294% | 15 | 89c9b42 |
| Tile utilization | 62% synthesized | 62.3% synthesized, 66.6% routed | 15 | 89c9b42 |
| Top outline | 1.3:1, wider east to west | die 2,603.52 x 2,010.96 um (5.2356 mm2), core 2,582.88 x 1,988.28 um | 15 | 89c9b42 |
| Tile outline | | die 1,044.96 x 438.48 um (0.4582 mm2) | 15 | 89c9b42 |
| Channels between tiles | at most 30 um | 29.82 um | 05 | 0628fd8 |
| Sampler, tile-merge and top-merge stages | 70% to 100% of the period | 81.9% to 89.8% on the routed databases (flow's extraction) | stage report, 15 | 89c9b42 |
| Registers over 32 sinks | none | none (widest 32 in the tile, 27 at the top) | stage report, 15 | 89c9b42 |
| SRAM clocks ahead of their read registers | 0.3 to 0.5 ns | 0.32 to 0.37 ns at global route | 14 | 5c42ee2 |
| Flat timing across both levels | at least 0 | slow setup -0.114 ns (open, through u_tile2's east edge), fast hold +0.022 ns | 15 | 89c9b42 |

Closed: the specification and interface, the review table (DR-11 now covered
by `make bench-lanes1`), the reference model, the RTL at full size, the
testbench with its sustained workload and a capture-mode run, constraints by
mode, both levels' floorplans, grids (the tile's supplies are each one net),
scan, clock trees, routing, GDS and hand-off views (`make handoff`), register
cloning (DR-10), equivalence of both routed netlists with the RTL, the scan
shift simulation through all 20 chains of the routed netlists, the four-state
reset simulation, the floorplan checks and the stage report.

Open, with each sign-off miss in `signoff/pending`: the top's slow-corner setup
slack (the flow's repair after routing does not yet read the merge wires as
sign-off does), the tile's control-mutant bar (the survivors are argued
equivalent under the specified environment, runs/03), and, following those,
the top's levels check. The chip-top owner's notes are in
[doc/integration.rst](doc/integration.rst).

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off. The tools that run each step and their versions are listed
in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks (`.ci/run` calls it) |
| `make bench` | the testbench on the RTL under sign-off |
| `make place-tile`, `make place-top` | synthesis, floorplan and placement of a level |
| `make final-tile`, `make final-top` | a level's clock tree, routing, GDS (and the tile's views) |
| `make handoff` | the top's hand-off views in `build/handoff/` |
| `make signoff` | both levels' whole sign-off runs, then `make flat-timing` |
| `make bench-lanes1` | the testbench runs at one lane per tile |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's last netlist with the RTL |
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top`, `make flat-timing` | the project's own checks |
| `make cases` | the testbench's case files, from the reference model |
| `make model-check` | the reference model's unit tests |

`build/` holds every result and is never committed. Stages are redone when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated case files read by the testbench |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement scripts and settings by level |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific scripts, make include and versions |
