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

Release 1.1 (tag v1.1). DROPPED_TRIGGERS now saturates at 0xFFFF until `rst_n`
instead of wrapping at 16 bits (specification, Release 1.1); nothing else in
the function changes. The change was made as an ECO on the routed top of
release 1.0 (`make eco-top`, run 27): release 1.0's sources, rebuilt from the
record in `releases/`, rebuild the 1.0 top (GDS sha256 7522039a...), the
counter's new next-state logic is copied into the routed database
(43 cells in, 32 out, no 1.0 cell moved or resized), 116 spare-cell groups are
added, and only the changed nets are rerouted. The tile is release 1.0's,
byte for byte. Both levels pass their whole sign-off runs (SIGNOFF PASS) in
both modes at every corner, the top with its frozen check against the 1.0
layout, and their release runs (`--release`), the tile first. The whole
sign-off runs read the layouts of commit 236fe47, a clean checkout of which
built the top's ECO layout byte for byte (GDS sha256 1f26fd16...), and their
figures are recorded at commit f022750; the release runs passed on the same
layouts. Commits since 236fe47 change checks and documents, and the ECO redone
after them gives the same GDS. Every figure below
names its run in [runs/](runs/index.rst) and the commit whose layouts it was
measured on; the hand-off and stage figures were made by the checks of commit
f022750 on those same layouts. The release 1.0 column is run 24, on the layouts
of commit 7603235.

| Target | Limit | Release 1.1 | Release 1.0 | Run | Commit |
|---|---|---|---|---|---|
| Latency, rate-map read to drive line | at most 21 cycles | 12 | 12 | 27 | 236fe47 |
| Latency spread over groups | 0 | 0 (also 0 at one lane per tile) | 0 | 27 | 236fe47 |
| Lane cycles per pixel | at most 1.0 | 1.0 | 1.0 | 27 | 236fe47 |
| Testbenches on the RTL and netlists | every run passes | top 16 of 16 RTL, 24 of 24 gate-level; tile as 1.0 | same | 25, 27 | 236fe47 |
| Coverage, lines and branches | 90% | top 99.3% and 98.7%, tile 100% and 100% | same | 25, 27 | 236fe47 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 27 of 30, control 17 of 20 | 26 of 30, 18 of 20 | 25, 27 | 236fe47 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 29 of 30, control 19 of 20 | same | 27 | 236fe47 |
| The saturation turned back into a wrap | fails the bench | caught (sign-off's fault check) | | 25, 27 | 236fe47 |
| Top, setup func slow / typ / fast | at least 0 | +0.124 / +1.542 / +1.861 ns (TNS 0) | +0.128 / +1.529 / +1.862 | 27 | 236fe47 |
| Top, hold func slow / typ / fast | at least 0 | +0.299 / +0.168 / +0.094 ns | +0.299 / +0.168 / +0.094 | 27 | 236fe47 |
| Top, setup / hold, shift, slow / fast | at least 0 | +3.884 / +6.487, hold +0.331 / +0.099 ns | same | 27 | 236fe47 |
| Tile, setup / hold, func, slow / fast | at least 0 | +0.378 / +0.074 ns (the 1.0 tile) | same | 27 | 236fe47 |
| Tile, setup / hold, shift | at least 0 | +15.72 / +0.074 ns | same | 27 | 236fe47 |
| Flat timing across both levels | at least 0 | slow setup +0.123 ns, fast hold +0.094 ns | +0.127, +0.094 | 27 | 236fe47 |
| Router violations, DRC, LVS, antenna | 0, clean, clean, clean | 0, clean, clean, clean at both levels | same | 27 | 236fe47 |
| Static IR drop | tile 1%, top 2% | tile 0.124%, top 0.248% | same | 27 | 236fe47 |
| Power on the workload | | tile 25.04 mW, top 188.12 mW | 25.04, 188.10 | 27 | 236fe47 |
| Top cell area | | 675,730 um2, of which spare cells 24,095 | 651,544 | 27 | 236fe47 |
| Frozen against the 1.0 routed top | pins, order, outline, placement, clock tree kept | kept; 1,565 cells added (1,522 spares), 32 removed, 0 resized, 0 moved | | 27 | 236fe47 |
| Nets rerouted (sign-off's count) | | 926 of 39,045 (97.6% unchanged) | | 27 | 236fe47 |
| Spare groups | within a stated distance of every row point | 116 groups, 1,522 cells, every point within 230 um | none | 27 | 236fe47 |
| Top outline, tile outline | die at most 5,236,000 and 458,200 um2 | unchanged: 2,603.52 x 2,010.96 um, 1,044.96 x 438.48 um | same | 27 | 236fe47 |
| Sampler, tile-merge and top-merge stages | 70% to 100% of the period | 83.8% to 93.0% on sign-off's slow parasitics | 83.8% to 92.9% | 27, stage report | f022750 |
| Hand-off constraints against sign-off | within a few ps | within 0.7 ps at every mode and corner | same | 27 | f022750 |
| Hand-off Liberty against the timer | a few ps | from sign-off's parasitics: tile -0.6 to +16.8 ps, top -1.7 to +15.2 ps | flow's extraction, up to 339 ps off | 26, 27 | f022750 |
| Longest scan chain | | 1,104 flops; spare flops on no chain | same | 27 | 236fe47 |

Excerpts of the reports (run 27):

```
SIGNOFF PASS pse_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS pse_top: 32 passed; not applicable: rebuilt, record
PASS  frozen       7 of 7 items passed, 218 s
        note: placement: frozen.except allows 32 changes
        note: clock_tree: frozen.except allows 116 changes
PASS  faults       1 of 1 items passed, 82 s
flat slow setup WNS 0.123 TNS 0.000, hold WNS 0.296 TNS 0.000 ns
flat fast setup WNS 1.828 TNS 0.000, hold WNS 0.094 TNS 0.000 ns
E11          652    652     0      7.262  93.0%    0.123  yes        u_merge.e11_keys[222]$_DFF_PP0_
```

Closed: the register change with its specification, interface, review row,
model, testbench and fault; the ECO stage from the rebuilt 1.0 top with its
start check, cone copy, sweep, locked placement, repair of new cells only,
incremental routing and a check that no 1.0 cell moved; the spare groups and
their table; the frozen check; the hand-off views of 1.1 (`make handoff`) with
Liberty from each corner's sign-off parasitics, checked arc by arc against the
timer (`make check-handoff-lib`), and stage reports refused when they describe
another layout; everything closed in release 1.0 (the tag v1.0 still builds it).

Open, with no sign-off item failing:

- The flow's routed timing reads the top's slow setup 60 to 106 ps more
  pessimistic than sign-off (`make correlation`, run 24; not rerun on 1.1).
- Global routing of the 1.0 top ends 2,172 tracks over the capacity it keeps in
  hand (none over the raw capacity); detailed routing clears them (run 19).
- The top's placed hold is -0.413 ns on ideal clocks, listed in
  `signoff/pending` for the placed-slack check; the routed top holds +0.094 ns.
- The spare groups keep 230 um, not the 150 um of their grid, because the
  SRAM read channels of the 1.0 layout have no free site over up to 360 um;
  spare flops are on no scan chain. The spare cells' tie wiring moved wires of
  neighbouring nets, which is why sign-off counts 926 rerouted nets where the
  ECO destroyed the wires of 199.
- The hand-off Liberty reads boundary arcs up to 17 ps pessimistic against the
  timer (the layout tool's view writer), accepted by a bound of 20 ps
  pessimistic and 3 ps optimistic (run 26).
- Top control mutants 17 of 20 against 18 of 20 in 1.0: the draw changed with
  the new condition, and the survivor is the never-reset `u_sweep.last_q`
  (run 25).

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
| `make release-sources` | every release's `rtl/`, `tb/` and `model/` in `build/releases/`, the older ones rebuilt from their records |
| `make eco-top` | release 1.1: the ECO on the 1.0 routed top |
| `make signoff` | both levels from their sources, their whole sign-off runs, flat timing and the stage reports |
| `make handoff`, `make check-handoff-sdc`, `make check-handoff-lib` | both levels' hand-off views in `build/handoff/`, after sign-off, and their constraints and Liberty timed against sign-off's |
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
| `rtl/` | SystemVerilog RTL of the newest release, one module per file |
| `releases/` | one record per older release, which turns the next newer release's `rtl/`, `tb/` and `model/` into its own, and never changes |
| `tb/` | the self-checking testbenches of the top and of the tile |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/`, `tests/tile_cases/` | generated case files read by the testbenches |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement scripts and settings by level; `flow/eco/` the ECO stage |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tools/` | tool-specific scripts, make include and versions |
