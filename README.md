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
nothing else in the function changes. From this release on `rtl/` holds the
newest release's RTL, and each older release's is rebuilt from its record in
`releases/` (`make release-sources`). The testbenches and the model serve every
release: the release number, the ID value and the pipeline latencies come from
release data that the model writes beside the cases (specification, Release
data), so a release that keeps the function changes no testbench and no case. The change was
made in metal only on the routed top of release 1.1 (`make eco-metal-top`,
run 29): the 1.1 top is rebuilt from committed files and checked by its GDS
hash (1f26fd16...), 15 spare cells of the west band are wired into the APB
read path, and no cell is added, removed, moved or resized. Wires and vias
change on Metal1 to Metal3 only; Via3 and every layer above are release 1.1's.
The tile is release 1.0's, byte for byte.

Both levels pass their whole sign-off runs (SIGNOFF PASS) in both modes at
every corner, the top with its frozen check against the 1.1 layout, and their
release runs (`--release`), the tile first. The runs read the layouts of
commit f56cdb8, a clean checkout of which builds the top byte for byte (GDS
sha256 79d4da13...). Later commits change documents, and afb1e14 shares the
session and make rules of the two ECO stages, after which the 1.1 and 1.2
layouts rebuild byte for byte. Every figure below
names its run in [runs/](runs/index.rst) and the commit whose layouts or
sources it was measured on; the hand-off, stage and correlation figures were
made by the checks of that commit on the signed layouts. The release 1.1 column
is run 27, on the layouts of commit 236fe47.

| Target | Limit | Release 1.2 | Release 1.1 (run 27, 236fe47) | Run | Commit |
|---|---|---|---|---|---|
| Latency, rate-map read to drive line | at most 21 cycles | 12 | 12 | 29 | f56cdb8 |
| Latency spread over groups | 0 | 0 (also 0 at one lane per tile) | 0 | 28, 29 | f56cdb8 |
| Lane cycles per pixel | at most 1.0 | 1.0 | 1.0 | 29 | f56cdb8 |
| Testbenches on the RTL and netlists | every run passes | top 16 of 16 RTL, 24 of 24 gate-level; tile as 1.0 | same | 28, 29 | f56cdb8 |
| Coverage, lines and branches | 90% | top 99.3% and 98.7%, tile 100% and 100% | same | 28, 29 | f56cdb8 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 27 of 30, control 17 of 20 | same | 28, 29 | f56cdb8 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 29 of 30, control 19 of 20 | same | 29 | f56cdb8 |
| Planted faults (1.0 wrap, ID minor 3) | fail the bench | both caught (sign-off's fault check) | wrap caught | 28, 29 | f56cdb8 |
| Planted faults (a stage more on the drive lines, on the tile's events) | fail the bench at its latency check | both caught; release 1.3's data fails 8 of 12 runs at ID | | 30 | sources of run 30 |
| ID register at 0x01C | 0x0000_0102 with PSLVERR low | read so in six runs; 1.1's RTL fails 8 of 16 runs (run 28) | reads 0, PSLVERR | 28 | f56cdb8 (sources) |
| Top, setup func slow / typ / fast | at least 0 | +0.124 / +1.542 / +1.861 ns (TNS 0) | same | 29 | f56cdb8 |
| Top, hold func slow / typ / fast | at least 0 | +0.299 / +0.168 / +0.094 ns | same | 29 | f56cdb8 |
| Top, setup / hold, shift, slow / fast | at least 0 | +3.884 / +6.487, hold +0.331 / +0.099 ns | same | 29 | f56cdb8 |
| Top, ID paths (flow's extraction) | at least 0 | setup +5.586 ns slow, hold +0.264 ns fast | | 29, flow extraction | f56cdb8 |
| Tile, setup / hold, func, slow / fast | at least 0 | +0.378 / +0.074 ns (the 1.0 tile) | same | 29 | f56cdb8 |
| Tile, setup / hold, shift | at least 0 | +15.72 / +0.074 ns | same | 29 | f56cdb8 |
| Flat timing across both levels | at least 0 | slow setup +0.123 ns, fast hold +0.094 ns | same | 29 | f56cdb8 |
| Router violations, DRC, LVS, antenna | 0, clean, clean, clean | 0, clean, clean, clean at both levels | same | 29 | f56cdb8 |
| Static IR drop | tile 1%, top 2% | tile 0.124%, top 0.248% | same | 29 | f56cdb8 |
| Power on the workload | | tile 25.04 mW, top 188.12 mW | same | 29 | f56cdb8 |
| Top cell area | | 675,730 um2, of which spare cells 24,095 | same | 29 | f56cdb8 |
| Frozen against the previous routed top | 1.2: no cell changed, layers from Via3 up kept | ports, pins, order, outline, placement, base layers, clock tree and 8 layers kept (15 of 15) | 1,565 cells added, 32 removed | 29 | f56cdb8 |
| Nets rerouted (sign-off's count) | | 49 of 39,060: 38 changed, 11 neighbours on Metal1 to Metal3 | 926 | 29 | f56cdb8 |
| Masks changed | | Metal1, Via1, Metal2, Via2, Metal3 | all | 29 | f56cdb8 |
| Spare cells | | 15 used (west band), 1,507 free, every row point within 230 um of a group | 1,522 free | 29 | f56cdb8 |
| Top outline, tile outline | die at most 5,236,000 and 458,200 um2 | unchanged: 2,603.52 x 2,010.96 um, 1,044.96 x 438.48 um | same | 29 | f56cdb8 |
| Sampler, tile-merge and top-merge stages | 70% to 100% of the period | 83.8% to 93.0% on sign-off's slow parasitics | 83.8% to 93.0% | 29, stage report | f56cdb8 |
| Hand-off constraints against sign-off | within a few ps | within 0.7 ps at every mode and corner | within 0.7 ps | 29 | f56cdb8 |
| Hand-off Liberty against the timer | a few ps | tile -0.6 to +16.8 ps; top fails: 20 APB setup arcs down to -82.4 ps (optimistic), 2 APB hold arcs up to +66.8 ps | tile -0.6 to +16.8 ps, top -1.7 to +15.2 ps | 29 | f56cdb8 |
| Flow's routed timing against sign-off | | slow setup up to 107 ps, fast hold up to 60 ps apart on the 20 worst endpoints (fails its 30 ps limit, as in 1.0) | not rerun (1.0: 60 to 106 ps) | 29, make correlation | f56cdb8 |
| Longest scan chain | | 1,104 flops; spare flops on no chain | same | 29 | f56cdb8 |

Excerpts of the reports (run 29):

```
SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS pse_top: 32 passed; not applicable: rebuilt, record
PASS  frozen       15 of 15 items passed, 227 s
figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
PASS  faults       2 of 2 items passed, 100 s
[INFO FLW-1117] 13075 nets with wire above Metal3 are held; 38 nets are routed anew
flat slow setup WNS 0.123 TNS 0.000, hold WNS 0.296 TNS 0.000 ns
flat fast setup WNS 1.828 TNS 0.000, hold WNS 0.094 TNS 0.000 ns
```

![Spare cells used by release 1.2 around the APB read path](doc/images/pse_top_id_register.png)

(Spare groups of the west band with the wires of the cells that release 1.2
uses; `make metal-pictures`. The whole die's spare groups are in
`doc/images/pse_top_spare_cells.png`.)

Closed: the sources at the head are release 1.2's, with records that rebuild
1.1's and 1.0's sources and GDS hash checks on the layouts they rebuild; the ID
register with its specification, interface rows, review rows (ECO-2 to ECO-4),
model, testbench checks and fault; the metal-only stage from the rebuilt 1.1
top, which refuses any cell change, any changed net with wire above Metal3 and
any antenna fault, and holds every other net with wire above Metal3 fixed while
it routes; the frozen check with layers; the spare table and pictures with used
and free cells; everything closed in releases 1.1 and 1.0 (the tags v1.1 and
v1.0 still build them).

Open. Sign-off passes at both levels; two of the project's own checks fail and are listed first.

- `make check-handoff-lib` fails for the top (run 29): the slow view's setup
  arcs of 20 APB inputs read up to 82.4 ps optimistic against the timer, and
  the fast view's hold arcs of `apb_pwrite` and `apb_psel` 66.8 and 21.0 ps
  pessimistic (bounds 3 and 20 ps). The worst register of these inputs is now
  read data bit 6 or 7, whose new detour through a spare cell 110 to 156 um
  away is driven by a 1.1 gate of drive 1, and the layout tool's view writer
  reads such long, weakly driven wires early. These paths keep 2.36 ns of
  slack on the flow's extraction. Two trials on the flow's extraction did not
  pass: a buffer on `id_read` changed nothing, and bit 6 on a closer group took
  the worst arc to -54.6 ps with bits 4 and 7 still over the bound. The chip
  top should add 0.1 ns to the setup of the APB inputs. The tile's views
  pass, from -0.6 to +16.8 ps (bound 20 ps pessimistic, 3 ps optimistic).
- `make correlation` on the release layout: the flow's extraction reads slow
  setup up to 107 ps and fast hold up to 60 ps away from sign-off's on the 20
  worst endpoints, over the check's 30 ps, as in release 1.0 (60 to 106 ps).
- Bits 15:9 of ID's major field have no cell, so a new major release in metal
  only needs more spare cells; the XOR bits 0, 6 and 7 of the minor field are
  133 to 146 um from the nearest `id_read` pin, so changing one routes a new
  branch (the mux bits change within their cell).
- Global routing of the 1.0 top ends 2,172 tracks over the capacity it keeps in
  hand (none over the raw capacity); detailed routing clears them (run 19).
- The top's placed hold is -0.413 ns on ideal clocks, listed in
  `signoff/pending` for the placed-slack check; the routed top holds +0.094 ns.
- The spare groups keep 230 um, not the 150 um of their grid, because the
  SRAM read channels of the 1.0 layout have no free site over up to 360 um;
  spare flops are on no scan chain.
- Top mutants 27 of 30 and control 17 of 20 (18 of 20 in 1.0), tile 29 of 30
  and 19 of 20. No survivor can be reached within the specification: the
  never-reset `u_sweep.last_q`, trigger relay, filter slot and tile
  `signal_valid_e4` are cleared by the first clock edge of any reset, the
  start-up count of the status transfer only moves the first snapshot within
  its bounds, and the two dead-time capture mutants need inputs that the top
  or the tile's interface excludes (run 30).
- In 46 of the 64 looped `rst_n` pulses of reset_core (51 at the second `pclk`
  phase) the pulse cuts a COMMIT, which holds the bus until the core has left
  reset, so the ID read of that pulse is the first access after the COMMIT
  rather than one while `rst_n` is low (run 30).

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
| `make scan-shift-top`, `make reset-sim`, `make stage-report-top`, `make flat-timing`, `make correlation` | the project's own checks |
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
