# Hawaiite-EME

Hawaiite-EME is the elevation-map fusion, visibility-clearing and terrain-layer engine of a legged robot's perception SoC.
It keeps a 128 x 128 map of 4 cm cells that scrolls with the robot, fuses each frame's binned height measurement into it by a Kalman update, raises the variance of cells that the camera sees through or behind, and returns slope, roughness, step height and confidence for every cell.
It is an ASAP7 macro at 1.0 GHz: eight identical hardened tiles (`eme_tile`), one for each 16-column strip, and a top (`eme_top`) with the streams, the register ring and 16 SRAMs.

![Placed top: SRAM field in blue at the west end, the eight tiles in green](runs/eme_top_place.png)

**Not signed off.** The flow ends at placement at both levels; clock tree, routing and every sign-off check after placement are open (`signoff/pending`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | tile +3.7 ps, top -96.1 ps, flat -114.0 ps (placed, ideal clocks) | runs/002, runs/003 |
| Hold at FF | >= 0 | not measured: no clock tree yet | |
| Ring clock | 100 MHz, asynchronous | constrained; crossings bounded; the crossings check needs a final netlist | |
| Uncertainty | 30 ps setup, 10 ps hold | in both levels' SDC; `signoff --early` passes sdc | CI |
| Insertion delay, skew | 600 ps, 100 ps | not measured: no clock tree yet | |
| Port budgets | meas 400 ps, layer 550 ps, frame 500 ps, ring 4.5 ns | in the top SDC; `layer_tready` path -82.8 ps placed | runs/003 |
| Utilization | tile 54%, top 52% | tile 55.2%, top 48.1% of placeable rows (placed, not frozen) | runs/002, runs/003 |
| Channels | at most 10 um | SRAM channels 10 um, tile channels 3.456 um | runs/003 |
| Layers | tile M1-M6, top M1-M7, M8-M9 for power | grids built so; no routing yet | |
| SLVT share | at most 28% | tile 2.3% | runs/002 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | not measured: no routed grid yet | |
| Scan and clock gating | full scan, ICGs in both modes | tile: 12,193 flip-flops on 16 chains, every chain shifted; top's own flip-flops not yet on chains | runs/002 |
| Frame period | at most 4,400 cycles | 4,222 | runs/004 |
| Layer stream against the model | match on the sustained workload | 11 of 11 bench runs pass | runs/004 |
| Mutants | 85% and 70% | 93% (28 of 30), 75% (15 of 20); 7 survivors open | runs/004 |
| Pin twins | each east pin on its west twin's track | 1,123 pairs, 0 mismatches | CI |
| Tile size | about 26,000 cells | 70,117 synthesized at WINDOW 3 | runs/001, runs/002 |
| Top size | about 17,000 cells | 33,358 synthesized | runs/003 |

## Building

The tools are the machine's: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
The ASAP7 platform is read where it lies in `$FLOW_HOME/platforms/asap7`.
`build/` holds every result; a clean checkout starts with it empty.

| Command | What it does |
|---|---|
| `make ci` | the CI checks; `.ci/run` calls it and it ends with `N passed, N failed` |
| `make tile-place` | tile: synthesis, floorplan with pins, power grid, scan, placement |
| `make tile-checks` | pin twins, floorplan and scan settings, SLVT share, scan shift through every chain |
| `make top-place top-image` | top: synthesis with the tile as a hardened block, floorplan, power grid, placement, picture |
| `make top-flat` | flat timing of the top with all eight tiles |
| `python3 model/gen_cases.py` | rewrites the bench cases in `tests/cases/` from the model |

Stages rebuild when the content of their inputs changes.
OpenROAD runs use 4 threads; `make -j3` keeps side-by-side runs within 15 cores.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eme_pkg.sv` holds the shared constants and `WINDOW` |
| `model/` | bit-exact Python model, case generator, SRAM and clock-gate simulation models |
| `tb/` | top-level self-checking bench, written from the specification |
| `tests/` | bench cases (generated), model tests, unit benches |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (utilization, pin twins, scan shift, SLVT share, flat timing) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface manual, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open

The list of checks that are not yet met stands in `signoff/pending`, each with its figure.
The main items:

- The tile holds 70,117 cells against the estimated 26,000, because both passes carry exact integer divisions and products every cycle (runs/001). The tile is therefore 121.8 um wide and the die 1,330.6 um, against 38 um and about 660 um in the plan.
- The wrap link between tile 7 and tile 0 is about 1,000 um long at this tile width and misses the one-cycle neighbor transfer by 114 ps in flat timing; it closes only with narrower tiles or a changed neighbor contract.
- The `layer_tready` input misses its 550 ps budget by 83 ps at the enables of the layer port register.
- Clock tree, routing, hand-off views (GDS, LEF, Liberty, SPEF) and every sign-off check after placement are not built yet, so no level is signed off.
- The top's own flip-flops are not yet stitched into the scan chains.
- Seven mutants survive the bench (runs/004).
- CI runs `signoff run --only lock,design,bench,mutants` on the top; mutants take about 15 minutes of CI's time.
