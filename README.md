# Hawaiite-EME

Hawaiite-EME is the elevation-map fusion, visibility-clearing and terrain-layer engine of a legged robot's perception SoC.
It keeps a 128 x 128 map of 4 cm cells that scrolls with the robot, fuses each frame's binned height measurement into it by a Kalman update, raises the variance of cells that the camera sees through or behind, and returns slope, roughness, step height and confidence for every cell.
It is an ASAP7 macro at 1.0 GHz: eight identical hardened tiles (`eme_tile`), one for each 16-column strip, and a top (`eme_top`) with the streams, the register ring and 16 SRAMs.

![Routed tile, 84.24 x 252.72 um, cells in red](runs/eme_tile_route.png)

**Not signed off.** The tile is routed with its GDS and views and has a sign-off run with open items; the top ends at placement, since its global placement diverges on the current floorplan (`signoff/pending`, runs/006).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | tile routed +3.7 ps (FF +32.8 ps); top not placed on the current floorplan | runs/006 |
| Hold at SS and FF | >= 0 | tile -60.7 ps at SS, -48.5 ps at FF on neighbor inputs (constraint fixed, not yet through the flow) | runs/006 |
| Ring clock | 100 MHz, asynchronous | constrained; tile crossings pass sign-off | runs/006 |
| Uncertainty | 30 ps setup, 10 ps hold | in both levels' SDC; tile sign-off sdc passes in func | runs/006 |
| Insertion delay, skew | 600 ps, 100 ps block-wide | tile tree 283 ps (share 250 ps), skew 41 ps; top tree not built | runs/006 |
| Port budgets | meas 400 ps, layer 550 ps, frame 500 ps, ring 4.5 ns | in the top SDC; not timed on the current floorplan | |
| Utilization | tile 54%, top 52% | tile 56.6% routed; top not placed on the current floorplan | runs/006 |
| Outline | a strip of about 4:1 | 968.5 x 258.4 um floorplan, 3.75:1 | runs/006 |
| Channels | at most 10 um | SRAM channels 10 um, tile channels 3.3 um | runs/006 |
| Layers | tile M1-M6, top M1-M7, M8-M9 for power | tile routed on M2-M6; top not routed | runs/006 |
| SLVT share | at most 28% | tile 4.3% | runs/006 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.31%; top not run | runs/006 |
| Scan and clock gating | full scan, ICGs in both modes | 16 chains through the top and all tiles shift a pattern (110,283 flip-flops) | runs/006 |
| Four-state reset | no control output unknown after reset | 37 of 37 outputs known | runs/005 |
| Frame period | at most 4,400 cycles | 4,222 | runs/005 |
| Layer stream against the model | match on the sustained workload | 12 of 12 bench runs pass | runs/005 |
| Mutants | 85% and 70% | top sample 93% (28 of 30), 85% (17 of 20); tile sample 83.3%, 50% | runs/005, runs/006 |
| Pin twins | each east pin on its west twin's track | 1,117 pairs, 0 mismatches | CI |
| Tile size | about 26,000 cells | 70,942 synthesized at WINDOW 3 | runs/006 |
| Top size | about 17,000 cells | 33,358 synthesized | runs/003 |

## Building

The tools are the machine's: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
The ASAP7 platform is read where it lies in `$FLOW_HOME/platforms/asap7`.
`build/` holds every result; a clean checkout starts with it empty.

| Command | What it does |
|---|---|
| `make ci` | the CI checks; `.ci/run` calls it and it ends with `N passed, N failed` |
| `make tile-place` | tile: synthesis, floorplan with pins, power grid, scan, placement |
| `make tile-views` | tile: clock tree, routing, final timing, GDS, LEF and Liberty for SS, FF and TT |
| `make tile-signoff` | the tile's whole sign-off run |
| `make tile-checks` | pin twins, floorplan and scan settings, SLVT share, scan shift through every chain |
| `make top-place top-image` | top: synthesis with the tile as a hardened block, floorplan, power grid, placement, picture |
| `make top-flat` | flat timing of the top with all eight tiles |
| `make four-state` | four-state reset simulation in Icarus |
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
| `scripts/` | the project's own checks (utilization, pin twins, scan shift, SLVT share, flat timing, clock skew, four-state reset) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface manual, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open

The list of checks that are not yet met stands in `signoff/pending`, each with its figure.
The main items:

- The top's global placement diverges on the three-high floorplan: the wire length grows about 25-fold below 30 to 40% overflow, whatever the density, bins, timing mode or channel widths (runs/006). Until it places, the top has no clock tree, routing, flat timing or sign-off run.
- The tile holds 70,942 cells against the estimated 26,000, because both passes carry exact integer divisions and products every cycle (runs/001). With the banks three high the tile is 84.24 um wide and the die 968.5 um long.
- The tile's tree takes 283 ps at SS against its 250 ps share, and the top's trunk is about 930 um, so the 600 ps block-wide insertion is at risk.
- The tile's neighbor inputs miss hold by up to 61.5 ps; the constraint is corrected but the tile is not yet rerouted, nor with buffered `scan_en`.
- Five mutants of the top's sample survive (runs/005); the tile's own sample catches 83.3% and 50%.
- CI runs `signoff run --only lock,design,bench,mutants` on the top; mutants take about 15 minutes of CI's time.
