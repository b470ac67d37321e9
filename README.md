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

![Placed top level](doc/images/pse_top_placed.png)

## Status

The design is at the trial netlist, with the first full pass begun: the full
RTL, the specification, the reference model and the testbench are in, both
levels are placed on their designed floorplans, and the tile is routed to GDS
and has had a whole sign-off run, which is open. The top has its clock tree and
global route; its detailed routing stops on the supply rails at the macro
outlines. Nothing is signed off. Each figure names its run in [runs/](runs/index.rst),
which names the commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, rate-map read to drive line | at most 21 cycles | 12 | 03, testbench `workload` |
| Latency spread over groups | 0 | 0 | 03 |
| Lane cycles per pixel (sweep cycles x lanes / 4096) | at most 1.0 | 512 x 8 / 4096 = 1.0 | 03 |
| Testbench on the RTL | 12 runs pass | 12 of 12 | 03 |
| Coverage, lines and branches | 90% | passed | 03 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 25 of 30 (open), control passed | 03 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 27 of 30, control 11 of 20 (open) | 03 |
| Tile cells | 27,000 planned | 20,537 synthesized | 01 |
| Top's own cells | 28,000 planned | 24,915 synthesized | 01 |
| Tile, placed slow-corner setup WNS, scan and clock gates in | at least -0.39 ns | +0.227 ns | 10 |
| Top, placed slow-corner setup WNS, scan and clock gates in | at least -0.39 ns | +0.464 ns (hold -0.495 ns on ideal clocks, open) | 10 |
| Tile, routed: setup and hold slack at sign-off | at least 0 | +0.243 ns, +0.073 ns | 07 |
| Tile, router violations and DRC | 0 | 0, DRC clean | 07 |
| Tile, grid, LVS and static IR drop (1%) | pass | open: each supply in 57 pieces | 07, 08 |
| Tile utilization | 62% | 62.3% synthesized, 66% routed | 07 |
| Top utilization outside the tiles, with SRAMs and halos | 62% | 62.5% placed (64.9% with overlapping halos counted twice) | 05 |
| Outline | 1.3:1, wider east to west | core 2582.88 x 1988.28 um (1.299:1), die 2603.04 x 2010.96 um | 05 |
| Channels between tiles | at most 30 um | 29.82 um | 05 |
| Sampler, tile-merge and top-merge stages | 70% to 100% of the period | 81.3% to 87.3% on the placed databases | stage report, commit 787601b |
| Registers over 32 sinks | none | none, after 6 registers got 19 clones | stage report, commit 787601b |
| SRAM clocks ahead of their read registers | 0.3 to 0.5 ns | 0.34 to 0.46 ns at global route | 11 |
| Top at global route, setup and hold | at least 0 | +0.249 ns, +0.263 ns slow, +0.098 ns fast | 11 |
| Top, global-route overflow and router violations | 0 | 23,592 tracks over adjusted capacity; 412 violations in a first detailed route | 11 |
| Static IR drop, top | 2% | not run | |
| Full sign-off at both levels | SIGNOFF PASS | tile OPEN, top not run | 07, 08 |

Closed: the specification and interface, the review table, the reference
model, the RTL at full size, the testbench with its sustained workload,
constraints by mode, placement of both levels with scan flops and clock gates,
the tile's clock tree, routing and GDS, register cloning (DR-10), equivalence of
the tile's routed and the top's placed netlists with the RTL from reset, the
scan shift simulation through all 20 chains, the four-state reset simulation,
the floorplan checks of both levels.

Open: the mutant bars at both levels and the tile's supply grid, which the
grid, LVS and drop checks see in pieces (these misses stand in
`signoff/pending`); the top's detailed routing, GDS, hand-off views and
sign-off; `LANES_PER_TILE` = 1, which the specification describes but the RTL
and testbench do not build (DR-11); flat timing across the levels. The chip-top
owner's notes are in [doc/integration.rst](doc/integration.rst).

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
| `make final-tile` | the tile's clock tree, routing, GDS and views |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's last netlist with the RTL |
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top` | the project's own checks |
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
