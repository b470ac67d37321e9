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

Release 1.2 (tag v1.2). A read-only ID register at 0x01C reads 0x0000_0102
(major release 1, minor release 2), where releases 1.0 and 1.1 read 0 with
PSLVERR, so software tells a part's release (specification, Release 1.2);
nothing else in the function changes. The change was made in metal only on the
routed top of release 1.1 (`make eco-metal-top`, run 29): the 1.1 top is
rebuilt from committed files and checked by its GDS hash (1f26fd16...), 15
spare cells of the west band are wired into the APB read path, and no cell is
added, removed, moved or resized. Wires and vias change on Metal1 to Metal3
only; Via3 and every layer above are release 1.1's. The tile is release 1.0's,
byte for byte.

`rtl/` holds the newest release's RTL, and each older release's is rebuilt from
the `rtl/` part of its record in `releases/` (`make release-sources`). The
testbenches, the model and the workload cases serve every release: the release
number, the ID value and the pipeline latencies come from release data that
the model writes beside the cases (specification, Release data), so a release
that keeps the function changes no testbench and no workload case (run 30).

Both levels pass their whole sign-off runs (SIGNOFF PASS) at the head (run 32,
commit ada5290, the tile first), in both modes at every corner, the top with
its frozen check against the 1.1 layout and four planted faults caught between
the levels. The layouts signed are those of commit f56cdb8, which a clean
checkout rebuilds byte for byte (top GDS sha256 79d4da13..., DEF a4b80280...,
tile GDS 60e11281...); they also passed their release runs (`--release`) in
run 29. The figures of the project's own checks (flat timing, stage report,
hand-off, correlation, power analysis) were made at commit 19704ca on run 32's
folders. A CI run (`.ci/run`) on a clean clone of commit 6292019 passed in 21
minutes and rebuilt the tile, 1.1 and 1.2 GDS and the 1.2 DEF byte for byte.
Every figure names its run in [runs/](runs/index.rst).

| Target (specification) | Limit | Release 1.2 | Run | Commit |
|---|---|---|---|---|
| Core clock, `clk` | 128 MHz (7.8125 ns), setup uncertainty 0.25 ns, hold 50 ps | 7.8125 ns, 0.25 / 0.05 ns in the SDC; sign-off's sdc check passes | 32 | ada5290 |
| APB clock, `pclk` | 50 MHz, asynchronous | 20 ns; every crossing has a listed scheme (crossings check) | 32 | ada5290 |
| Corners, OCV | slow 1.08 V 125 C with OCV, hold also fast | slow, typical and fast timed, 5% derates early and late on cells and nets | 32 | ada5290 |
| Top, setup func slow / typ / fast | at least 0 | +0.124 / +1.531 / +1.861 ns (TNS 0) | 32 | ada5290 |
| Top, hold func slow / typ / fast | at least 0 | +0.299 / +0.168 / +0.094 ns | 32 | ada5290 |
| Modes: scan shift at 25 MHz | at least 0 | top setup +3.884 / +6.487 ns, hold +0.331 / +0.099 ns slow / fast; tile +15.72 / +0.074 ns | 32 | ada5290 |
| Full scan and clock gating | every flop on a chain | top 5,532 and tile 1,547 scan flops, none without scan; longest chain 1,104; spare flops on no chain | 32, check-floorplan | ada5290 |
| Tile, setup / hold, func, slow / fast | at least 0 | +0.378 / +0.074 ns (TNS 0) | 32 | ada5290 |
| Flat timing across both levels | at least 0 | slow setup +0.123 ns, fast hold +0.094 ns | 32, make flat-timing | 19704ca |
| Drive lines and trigger, east edge | 5.08 ns output and input delay | in the SDC as required; met (slack above); port skew 0.316 ns | 32 | ada5290 |
| Loader stream and APB, west edge | 3.5 ns and 10 ns | in the SDC as required; met | 32 | ada5290 |
| Latency, rate-map read to drive line | fixed, the same for every group, at most 21 cycles | 12 cycles, spread 0 over every group and run (also at one lane per tile); equal to the model's release data | 30, 32 | ada5290 |
| Throughput | one pixel a cycle a lane, 512 cycles a sweep | 512 cycles a sweep, 8 lanes | 32 | ada5290 |
| Function against the model | bit-exact, every run passes | top 16 of 16 RTL runs, 24 of 24 gate-level; tile 11 of 11 runs, gate-level passes | 30, 32 | ada5290 |
| Coverage, lines and branches | 90% | top 99.3% and 98.7%, tile 100% and 100% | 32 | ada5290 |
| Mutants caught, top / tile | 26 of 30, 14 of 20 control | top 27 of 30 and 17 of 20, tile 29 of 30 and 19 of 20 | 32 | ada5290 |
| Planted faults | fail the testbench | 1.0 wrap, ID minor 3, a stage more on the drive lines (top); a stage more on the events (tile): 4 of 4 caught | 32 | ada5290 |
| Testbench with the next release's data | fails at ID only | release 1.3's data fails 8 of 12 runs, all at an ID check | 30, make check-bench-release | ada5290 |
| ID register at 0x01C | 0x0000_0102 with PSLVERR low | read so in six runs; 1.1's RTL fails 8 of 16 runs | 28, 32 | ada5290 |
| Outline | rectangle, 1.3:1, wider east to west | die 2,603.52 x 2,010.96 um (1.2947:1), core 2,583.36 x 1,988.28 um (1.2993:1); tile die 1,044.96 x 438.48 um | 32, check-floorplan | 19704ca |
| Tile utilization | 62% | 62.3% synthesized with scan flops (sizing), 64.4% placed, 66.5% routed | check-floorplan, 32 | 19704ca |
| Top utilization, with SRAMs and halos | 62% | 61.8% placed (1.0 placement), 64.2% routed: own cells 675,730 um2 and SRAMs with halos 1,445,050 um2 in the 3,303,667 um2 outside the tiles | check-floorplan, 32 | 19704ca |
| Channels between tiles | at most 30 um | 29.82 um, three channels | check-floorplan | 19704ca |
| Cells per tile | estimate 27,000 | 20,461 synthesized (20,264 logic), 22,307 placed | 32 | ada5290 |
| Top's own cells | estimate 28,000 | 25,059 synthesized (24,552 logic), 39,883 placed (scan, clock and reset trees, repair, 1,522 spare cells, taps); 105,608 logic cells with the tiles | 32 | ada5290 |
| Routing layers | tile Metal1 to Metal4, top Metal1 to Metal5 | tile wires on Metal2 to Metal4, top on Metal2 to Metal5 | 32 | ada5290 |
| Supply grid layers | tile Metal5, top Metal5, TopMetal1 and TopMetal2 | as required (check-floorplan supply_layers) | check-floorplan | 19704ca |
| Static IR drop | 3% a rail, shared as tile 1% and top 2% | tile 0.124%, top 0.248% | 32 | ada5290 |
| Router violations, DRC, LVS, antenna | 0, clean, clean, clean | 0, clean, clean, clean at both levels | 32 | ada5290 |
| Sampler, sort and merge stages | 70% to 100% of the period | tile E4 88.2%, E5 87.4%, E9 83.8%; top E10 87.3%, E11 93.0%, E12 92.3% (sign-off's slow parasitics) | 32, stage report | 19704ca |
| Registers over 32 sinks | none | none; the widest drives 32 in the tile and 27 at the top | 32, stage report | 19704ca |
| Hand-off: GDS, LEF, Liberty, netlist, SPEF, SDC | both levels | `make handoff` manifests pass; SDC within 0.7 ps of sign-off; top Liberty fails (below) | 32 | 19704ca |
| Power on the workload | | tile 25.04 mW, top 188.12 mW signed (171.35 mW with the tiles in the top's own workload); breakdown in the specification, Power and area of release 1.2 | 32, make power-analysis | 19704ca |
| Top cell area | | 675,730 um2, of which spare cells 24,095 | 32 | ada5290 |
| Frozen against the 1.1 routed top | no cell changed, layers from Via3 up kept | 15 of 15; 0 cells added, removed, resized or moved; 49 of 39,060 nets rerouted on Metal1 to Metal3 | 29, 32 | ada5290 |
| Flow's routed timing against sign-off | within 30 ps on the 20 worst endpoints | slow setup within 1 ps, fast hold within 8 ps (the layout tool's own extraction: 108 ps) | 31, 32, make correlation | 19704ca |

Excerpts of the reports (run 32):

```
SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
SIGNOFF PASS pse_top: 32 passed; not applicable: rebuilt, record
PASS  frozen       15 of 15 items passed, 188 s
PASS  faults       3 of 3 items passed, 97 s
flat slow setup WNS 0.123 TNS 0.000, hold WNS 0.296 TNS 0.000 ns
flat fast setup WNS 1.828 TNS 0.000, hold WNS 0.094 TNS 0.000 ns
largest difference 0.001 ns over 20 endpoints (limit 0.030)    (correlation, slow setup)
largest difference 0.008 ns over 20 endpoints (limit 0.030)    (correlation, fast hold)
```

Where the power goes (run 32, typical corner, mW):

| | Tile (own workload) | Top (signed) |
|---|---|---|
| Internal, switching, leakage of own cells | 14.87, 10.17, 0.004 | 66.80, 21.15, 0.012 |
| Clock tree and gates, registers, logic | 3.19, 10.59, 11.26 | 12.36, 24.98, 15.38 |
| Macros: eight SRAMs, four tiles | | 35.25, 100.16 |
| Total | 25.04 | 188.12 |

Release 1.0's "SRAMs 135.4 mW" was sign-off's macro group: four tiles and
eight SRAMs. Sweeps with loading take 59.5% of the top's workload at 213 mW; an
idle cycle costs 62.6 mW, of which 23.2 mW is the clock tree and 38.7 mW
registers clocked with unchanged data. The specification's section Power and
area of release 1.2 gives the units, phases, activity, repair cells and the
levers with their estimates; none is applied.

![Spare cells used by release 1.2 around the APB read path](doc/images/pse_top_id_register.png)

(Spare groups of the west band with the wires of the cells that release 1.2
uses; `make metal-pictures`. The whole die's spare groups are in
`doc/images/pse_top_spare_cells.png`.)

Closed: the testbenches and workload cases carry no release constant, with
`make check-cases` and `make check-bench-release` in CI and faults that add a
pipeline stage at each level (run 30, review row PR-1); the power and area
analysis of release 1.2 (`make power-analysis`, run 32, PR-2); the flow's
routed timing brought within 30 ps of sign-off's, so that `make correlation`
passes on the release 1.2 layout (run 31, PR-3); this table with every target
of the specification (PR-4); the ID register, the metal-only stage, the frozen
check, the spare table and pictures of release 1.2; everything closed in
releases 1.1 and 1.0 (the tags v1.1 and v1.0 still build them).

Open. Sign-off passes at both levels; one of the project's own checks fails and
is listed first.

- `make check-handoff-lib` fails for the top (runs 29 and 32): the slow view's
  setup arcs of 20 APB inputs read up to 82.4 ps optimistic against the timer,
  and the fast view's hold arcs of `apb_pwrite` and `apb_psel` 66.8 and 21.0
  ps pessimistic (bounds 3 and 20 ps). The worst register of these inputs is
  read data bit 6 or 7, whose detour through a spare cell 110 to 156 um away is
  driven by a gate of drive 1, and the layout tool's view writer reads such
  long, weakly driven wires early. Two trials did not pass (run 29). The chip
  top should add 0.1 ns to the setup of the APB inputs. The tile's views pass.
- The layout tool's extraction, which the routed repair and the ECO stages of
  the released builds use, counts each via's landing pad past the wire end. It
  reads the top's merge paths 61 to 108 ps slow at the slow corner, and no
  option or rules scaling corrects it; it also reads hold at the east outputs
  up to 75 ps below sign-off. The routed extraction that `make correlation`
  now uses (`ROUTED_EXTRACT_EXE`) is for the builds after release 1.2; no
  stage reads it yet (run 31). The typical corner, shift mode and the tile were
  not correlated.
- Power levers are estimates, none applied (specification, Power and area of
  release 1.2). Sign-off counts each tile at the top with the tile's own
  workload, which keeps it busy 97% of the time against 71% in the top's, so
  the signed 188.12 mW is 16.8 mW above the top's own workload. Glitches are
  not counted, and the phases' energies add up to within 0.9% of the whole
  run's (run 32).
- The ID read in reset_core falls while `rst_n` is low in 18 of the 64 looped
  pulses (13 at the second `pclk` phase). In the others the pulse cuts a
  COMMIT, which holds the bus until the core has left reset as the interface
  specifies, so ID is read as the first access after it (run 30).
- Mutant survivors that no input within the specification reaches: the
  never-reset `u_sweep.last_q`, trigger relay, filter slot and tile
  `signal_valid_e4` (cleared by the first edge of any reset), the start-up
  count of the status transfer (moves the first snapshot within its bounds),
  and two dead-time capture mutants whose inputs the top or the tile's
  interface excludes (run 30).
- The head's testbench was not run on release 1.1's RTL with 1.1's release
  data.
- The top's typical-corner setup reads +1.531 ns in run 32; run 29's table
  gave +1.542 ns, release 1.1's figure, and its report is no longer at hand.
- Bits 15:9 of ID's major field have no cell, so a new major release in metal
  only needs more spare cells; the XOR bits 0, 6 and 7 of the minor field are
  133 to 146 um from the nearest `id_read` pin.
- Global routing of the 1.0 top ends 2,172 tracks over the capacity it keeps in
  hand (none over the raw capacity); detailed routing clears them (run 19).
- The top's placed hold is -0.413 ns on ideal clocks, listed in
  `signoff/pending` for the placed-slack check; the routed top holds +0.094 ns.
- The spare groups keep 230 um, not the 150 um of their grid, because the
  SRAM read channels of the 1.0 layout have no free site over up to 360 um;
  spare flops are on no scan chain.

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
| `make final-tile`, `make final-top` | a level's clock tree, routing, GDS (and the tile's views); the top's is release 1.0's |
| `make release-sources` | every release's `rtl/` in `build/releases/`, the older ones rebuilt from their records, beside the head's `tb/` and `model/` |
| `make eco-top` | release 1.1: the ECO on the 1.0 routed top |
| `make eco-metal-top`, `make metal-pictures` | release 1.2: the metal-only change on the 1.1 routed top, its spare table and pictures |
| `make signoff` | both levels from their sources, their whole sign-off runs, flat timing and the stage reports |
| `make handoff`, `make check-handoff-sdc`, `make check-handoff-lib` | both levels' hand-off views in `build/handoff/`, after sign-off, and their constraints and Liberty timed against sign-off's |
| `make bench-lanes1` | the testbench runs at one lane per tile |
| `make equiv-tile`, `make equiv-top` | equivalence of a level's last netlist with the RTL |
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top`, `make flat-timing` | the project's own checks |
| `make power-analysis` | sign-off's power of both levels by kind, group, unit and workload phase, with activity, area and repair cells, in `build/analysis/` and `doc/power_area_tables.rst` |
| `make correlation` | the flow's routed timing of the released top against sign-off's, on sign-off's 20 worst endpoints |
| `make cases` | the testbenches' case files and release data, from the reference model |
| `make check-cases` | the committed case folders against a fresh generation |
| `make check-bench-release` | the testbench with release 1.3's data on the head's RTL, which must fail at its ID checks |
| `make model-check` | the reference model's unit tests |

`build/` holds every result and is never committed. Stages are redone when the
content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the newest release, one module per file |
| `releases/` | one record per older release, which turns the next newer release's sources into its own and never changes; its `rtl/` part is applied |
| `tb/` | the self-checking testbenches of the top and of the tile |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/`, `tests/tile_cases/` | generated case files read by the testbenches, with the release data in `release/` |
| `tests/faults/` | planted faults that sign-off's fault check must see the testbenches catch |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement scripts and settings by level; `flow/eco/` the ECO and metal-only stages |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific scripts, make include and versions |
