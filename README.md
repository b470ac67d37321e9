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

Release 1.0. Both levels pass their whole sign-off runs (SIGNOFF PASS) in both
modes (func and shift) at every corner, and the release runs (`--release`),
the tile first and then the top. The layouts were built from a clean build
folder at commit 7603235 (the tile's unchanged since 085ce5d), and the runs'
figures were recorded at commit 9dd5b33 (run 24). Later commits (up to 2fc892c)
changed layout scripts without changing the layouts: a clean build of 2fc892c
gives both levels' GDS byte for byte as signed off. The RTL is frozen (see the
specification, RTL freeze and Release 1.0). Every figure below names its run in
[runs/](runs/index.rst); all come from commit 7603235's layouts unless the row
says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Latency, rate-map read to drive line | at most 21 cycles | 12 | 24, testbench `workload` | 7603235 |
| Latency spread over groups | 0 | 0 (also 0 at one lane per tile) | 24; 12 at one lane | 7603235, aa752b8 |
| Lane cycles per pixel (sweep cycles x lanes / 4096) | at most 1.0 | 512 x 8 / 4096 = 1.0 | 24 | 7603235 |
| Testbenches on the RTL and on both levels' netlists | every run passes | top 16 of 16 RTL items and 24 of 24 gate-level; tile 8 runs, 16 of 16 gate-level | 24 | 7603235 |
| Coverage, lines and branches | 90% | top 99.3% and 98.7%, tile 100% and 100% | 24 | 7603235 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, control 18 of 20 | 24 | 7603235 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 29 of 30, control 19 of 20 (the tile's own testbench) | 24 | 7603235 |
| Tile, setup / hold, func, slow / fast | at least 0 | +0.378 / +0.074 ns (TNS 0) | 24 | 085ce5d |
| Tile, setup / hold, shift | at least 0 | +15.72 / +0.074 ns | 24 | 085ce5d |
| Top, setup / hold, func, slow / fast | at least 0 | +0.128 / +0.094 ns (TNS 0) | 24 | 7603235 |
| Top, setup / hold, shift | at least 0 | +3.88 / +0.099 ns | 24 | 7603235 |
| Flat timing across both levels | at least 0 | slow setup +0.127 ns, fast hold +0.094 ns | 24 | 7603235 |
| Router violations, DRC, LVS, antenna | 0, clean, clean, clean | 0, clean, clean, clean at both levels | 24 | 7603235 |
| Static IR drop | tile 1%, top 2% | tile 0.124%, top 0.248% | 24 | 7603235 |
| Power on the workload | | tile 25.0 mW, top 188.1 mW (SRAMs 135.4 mW) | 24 | 7603235 |
| Tile utilization | 62% synthesized | 66.5% routed | 24 | 085ce5d |
| Top outline | die at most 5,236,000 um2, 1.3:1 | die 2,603.52 x 2,010.96 um (5,235,575 um2), core 2,582.88 x 1,988.28 um | 24 | 7603235 |
| Tile outline | die at most 458,200 um2 | die 1,044.96 x 438.48 um (458,194 um2) | 24 | 085ce5d |
| Channels between tiles | at most 30 um | 29.82 um | 05 | 0628fd8 |
| Sampler, tile-merge and top-merge stages | 70% to 100% of the period | 83.8% to 92.9% on sign-off's slow parasitics | 24, stage report | 7603235 |
| Registers over 32 sinks | none | none (widest 32 in the tile, 27 at the top) | 24, stage report | 7603235 |
| Hand-off constraints against sign-off | within a few ps | within 0.7 ps at every mode and corner of both levels | 24 | 7603235 |
| Longest scan chain | | 1,104 flops (chains 18 and 19 on `pclk`) | 24 | 7603235 |

Excerpts of the reports (run 24):

```
SIGNOFF PASS pse_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
flat slow setup WNS 0.127 TNS 0.000, hold WNS 0.296 TNS 0.000 ns
flat fast setup WNS 1.828 TNS 0.000, hold WNS 0.094 TNS 0.000 ns
Stage  Registers  Timed  Tied Arrival ns  Share Slack ns  In window
E10          652    636    16      6.821  87.3%    0.433  yes
E11          652    652     0      7.258  92.9%    0.127  yes
E12          652    652     0      7.210  92.3%    0.219  yes
```

Closed: the specification and interface (every meeting of two requests has its
outcome), the review table, the reference model, the RTL at full size and at
one lane per tile, the testbenches of both levels with their sustained
workload, reset and capture-mode runs, constraints by mode, floorplans, grids,
balanced scan chains, clock trees, the merge's reset tree, register cloning by
sink count and from placed timing, routing, GDS with a fixed write time, the
hand-off views of both levels with their manifests (`make handoff`), equivalence
of both routed netlists with the RTL, the scan shift simulation through all 20
chains, the four-state reset simulation, the floorplan checks and the stage and
cloning report.

Open, with no sign-off item failing:

- The flow's routed timing reads the top's slow setup 60 to 106 ps more
  pessimistic than sign-off on the 20 worst paths (`make correlation`, run 24;
  the aim was 30 ps, met on run 15's layout). Fast hold agrees within 3 ps.
- Global routing of the top ends 2,172 tracks over the capacity it keeps in
  hand (none over the raw capacity); detailed routing clears them (run 19).
- The top's placed hold is -0.413 ns on ideal clocks, listed in
  `signoff/pending` for the placed-slack check; the routed top holds +0.094 ns.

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
| `make place-tile`, `make place-top` | synthesis, floorplan and placement of a level |
| `make final-tile`, `make final-top` | a level's clock tree, routing, GDS (and the tile's views) |
| `make signoff` | both levels from their sources, their whole sign-off runs, flat timing and the stage reports |
| `make handoff`, `make check-handoff-sdc` | both levels' hand-off views in `build/handoff/`, after sign-off, and their constraints timed against sign-off's |
| `make bench-lanes1` | the testbench runs at one lane per tile |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's last netlist with the RTL |
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top`, `make flat-timing`, `make correlation` | the project's own checks |
| `make cases` | the testbench's case files, from the reference model |
| `make model-check` | the reference model's unit tests |

`build/` holds every result and is never committed. Stages are redone when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbenches of the top and of the tile |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/`, `tests/tile_cases/` | generated case files read by the testbenches |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement scripts and settings by level |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific scripts, make include and versions |
