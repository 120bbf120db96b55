# Hawaiite-EME

Hawaiite-EME is the elevation-map fusion, visibility-clearing and terrain-layer engine of a legged robot's perception SoC.
It keeps a 128 x 128 map of 4 cm cells that scrolls with the robot, fuses each frame's binned height measurement into it by a Kalman update, raises the variance of cells that the camera sees through or behind, and returns slope, roughness, step height and confidence for every cell.
It is an ASAP7 macro at 1.0 GHz: eight identical hardened tiles (`eme_tile`), one for each 16-column strip, and a top (`eme_top`) with the streams, the register ring and 16 SRAMs.

![Routed top, 968.5 x 258.4 um](runs/eme_top_route.png)

The finished top of record 026: the feeder strip on the west edge, then the map field and the depth field (SRAMs in blue, three high, the top's cells in red in their channels), the lane head, and tiles 0 to 7 (green).

**Signed off: both levels give SIGNOFF PASS.** The tile is signed off with the neighbor links' hold budget of commit 2293811: `signoff run signoff/eme_tile.toml` gives SIGNOFF PASS with 27 checks (setup +1.6 ps at SS, hold +1.9 ps at FF, clock latency 190.5 ps at SS; runs/024). The top of the current sources, with the scroll mend of commit 263e771 and that tile, is built to the end (runs/026): detailed-routed with no violations, after the ECO, closing and hold rounds, the direct wires between adjacent tiles of stage `7_bridges`, the flat hold cells of stage `7_links` and the SLVT swaps of stage `7_swaps`. Its sign-off run at commit 50d98b6 (`signoff run signoff/eme_top.toml -j 8 --record`, 4,183 s) gives SIGNOFF PASS with 29 checks: setup +4.7 ps at SS (+81.9 ps at TT, +119.9 ps at FF), hold +5.3, +12.3 and +5.0 ps, in both modes; clocks 16 of 16, the port registers' clock skew among them; DRC with 0 violations, LVS, routing, IR drop 1.61% (11.3 mV) at 321.6 mW, the bench, coverage and mutants. The project's own checks on this top: flat timing passes at SS and FF (setup +11.3 ps and hold +5.3 ps at SS, hold +2.7 ps at FF; every link between neighbors holds at FF by +18.9 ps or more), SLVT share (8.0%) and scan shift (109,540 flip-flops through 16 chains) pass, and block-wide insertion and skew fail (728.1 ps and 249.6 ps at SS against 600 and 100). Release 1.0 is not made: the block-wide clock targets and the design review's neighbor budget stay open in `signoff/pending`, with their figures.

The RTL is frozen at commit f404394 (see "RTL freeze" below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | tile +1.6 ps in sign-off (runs/024, 2293811); top +4.7 ps in sign-off (+81.9 ps at TT, +119.9 ps at FF), estimated on the typical-only SRAM view, and +11.3 ps flat with all eight tiles | runs/026 | 50d98b6 |
| Hold at SS and FF | >= 0 | tile +1.9 ps at FF in sign-off (runs/024, 2293811); top +5.3 ps at SS, +12.3 ps at TT and +5.0 ps at FF in sign-off, in both modes, estimated on the typical-only SRAM view; flat with all eight tiles +5.3 ps at SS and +2.7 ps at FF | runs/026 | 50d98b6 |
| Ring clock | 100 MHz, asynchronous | constrained; tile crossings pass sign-off | runs/008 | 8f430de |
| Uncertainty | 30 ps setup, 10 ps hold | in both levels' SDC; tile sign-off sdc passes; top early run sdc passes | runs/007 | 1486e77; 8cc4c97 |
| Insertion delay, skew | 600 ps, 100 ps block-wide | tile 190.5 ps at SS and skew 51.6 ps in its sign-off run (runs/024, 2293811); top flat with all eight tiles: up to 728.1 ps at SS, 615.6 ps at TT, 562.0 ps at FF, skew 249.6, 239.0 and 244.7 ps, the tiles' registers at 643.7 to 721.2 ps at SS and the top's own at 478.5 to 728.1 ps; the trunk alone reaches the tile pins at about 410 ps at SS (runs/010) | runs/026 | 735d02e |
| Port budgets | meas 400 ps, layer 550 ps, frame 500 ps, ring 4.5 ns | in the top SDC; on the finished top every port path meets setup and hold in sign-off at every corner, and the port registers' clocks stay within their 50 ps of the mean at every corner (clocks group, 16 of 16) | runs/026 | 50d98b6 |
| Flat timing across the tile boundaries | within the period at SS | finished top, register paths with all eight tiles and their SPEF: setup +11.3 ps and hold +5.3 ps at SS, hold +2.7 ps at FF (inside the tiles), both corners pass; control into tile 7 +40.3 ps, wrap link +26.6 ps and back +12.3 ps at SS; every tile edge holds at FF by +7.4 ps or more and each link between neighbors by +18.9 ps or more | runs/026 | 735d02e |
| Utilization | tile 54%, top 52% | placed (scan inserted, before the tree): tile 55.5% of its core, top 50.7% of its placeable rows; routed 57.3% (runs/019) and 57.7% (runs/014); the changed top of runs/019 placed at 47.9 to 48.2% and failed the 3-point check, since its SRAM channel bands stay at their least width while its cells shrank; the main line's top, whose nets are repaired before the placer's last pass, places at 49.1% and passes it (runs/020 trial S); the top of the current sources places at 49.0% (runs/024) and fills 56.1% routed (runs/026) | runs/019; runs/020; runs/024; runs/026 | d87c861; 3ffcb0f; 263e771; 735d02e |
| Outline | a strip of about 4:1 | 968.5 x 258.4 um, 3.75:1 | runs/006 | 71eadc5 |
| Channels | at most 10 um | SRAM channels 10 um, tile channels 3.3 um | runs/006 | 71eadc5 |
| Layers | tile M1-M6, top M1-M7, M8-M9 for power | tile routed on M2-M6; top signals on M2-M7, clocks on M6-M7, routed with no violations; DRC (0 violations) and LVS pass in sign-off | runs/026 | 50d98b6 |
| SLVT share | at most 28% | tile 4.4% routed (3,372 of 77,146 cells, runs/024); top 8.0% routed (3,131 of 38,990 cells) | runs/026 | 735d02e |
| Static IR drop | 3% (0.5% tile, 2.5% top) | both levels pass sign-off; top 1.61% (11.3 mV) at 321.6 mW, an estimate on the typical-only SRAM view | runs/026 | 50d98b6 |
| Scan and clock gating | full scan, ICGs in both modes | tile: 12,478 of 12,478 flip-flops shift through 16 chains (runs/024); top: 109,540 of 109,540 flip-flops of the top and its eight tiles shift through 16 chains on the finished top (runs/026) | runs/024; runs/026 | 2293811; 735d02e |
| Four-state reset | no control output unknown after reset | 37 of 37 outputs known | runs/008 | 8f430de |
| Frame period | at most 4,400 cycles | 4,222 | runs/008 | 8f430de |
| Layer stream against the model | match on the sustained workload | top bench 12 of 12 runs pass (runs/007); tile bench 8 of 8 and tile gate-level runs 8 of 8 in sign-off | runs/007; runs/008 | 21be675; 8f430de |
| Mutants | 85% and 70% | top sample 90% (27 of 30), 90% (18 of 20), three survivors shown to change no output and two out of reach within the specification (runs/019, 8da8aba); tile sample 93.3%, 85% in sign-off | runs/019; runs/008 | 8da8aba; 8f430de |
| Pin twins | each east pin on its west twin's track | 1,117 pairs, 0 mismatches | runs/008 | 8f430de |
| Tile size | planned at its synthesized count, about 71,000 cells at WINDOW 3 (first estimate 26,000), since both passes carry exact integer divisions and products every cycle | 71,144 synthesized, 77,157 routed | runs/008; runs/019 | 8f430de; 84e8887 |
| Top size | about 17,000 cells | 30,343 synthesized | runs/007 | b24a4cc |

## Building

The tools are the machine's: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
The ASAP7 platform is read where it lies in `$FLOW_HOME/platforms/asap7`.
`build/` holds every result; a clean checkout starts with it empty.

| Command | What it does |
|---|---|
| `make ci` | the CI checks; `.ci/run` calls it and it ends with `N passed, N failed` |
| `make tile-place` | tile: synthesis, floorplan with pins, power grid, scan, placement |
| `make tile-views` | tile: clock tree, routing, flavor-swap ECO, final timing, GDS, LEF and Liberty for SS, FF and TT |
| `make tile-signoff` | the tile's whole sign-off run |
| `make tile-checks` | pin twins, floorplan and scan settings, SLVT share, scan shift through every chain |
| `make top-place top-image` | top: synthesis with the tile as a hardened block, floorplan, power grid, placement, picture |
| `make top-cts top-groute top-route top-final` | top: clock trunks and trees, global route with repair, detailed route (`TOP_DROUTE_END_ITER`, `TOP_DRC_LIMIT`), ECO (four rounds on their own extractions: flavor swaps, hold cells per failing branch, slew repair on the extracted wires and clock moves between leaves), closing rounds (`make top-fix`: OR chains split behind late inputs, slew repair on the nets over the limit, clock moves with scan-in holds mended, a second slew pass, a round of hold cells), a last hold round (`make top-hold`: hold cells where the failing path has the most setup room, repeaters on nets still over the slew limit), direct wires between adjacent tiles (`make top-bridges`: the buffers and hold cells that earlier rounds put on the nets between a tile's output and its neighbor's input taken out, and hold cells upstream on the top's rows instead), hold cells on the paths across tile edges that hold by less than 10 ps when timed flat with all eight tiles (`make top-links`), SLVT twins for the top's cells on the paths across tile edges that meet setup by less than 10 ps when timed flat at SS (`make top-swaps`), final timing and GDS against the tile's views |
| `make top-flat top-skew` | flat timing of the routed top with all eight tiles; block-wide insertion and skew |
| `make top-settings top-channels` | top: macros, channels, keep-outs, pins, supply and routing layers and scan chains on the power grid's database (CI and `make signoff`); SRAM channels of the final top (`make signoff`) |
| `make signoff` | both levels from RTL to GDS, then both sign-off runs and the project's checks, ending with `N passed, N failed` |
| `make handoff` | hand-off views of both levels from their final databases, with read-back checks (see below) |
| `make pin-order` | regenerates `doc/pin_order.rst` from the final databases |
| `make top-final-image` | picture of the routed top |
| `make four-state` | four-state reset simulation in Icarus |
| `python3 model/gen_cases.py` | rewrites the bench cases in `tests/cases/` from the model |

Stages rebuild when the content of their inputs changes.
OpenROAD runs use 4 threads; `make -j3` keeps side-by-side runs within 15 cores.

## Hand-off views

`make handoff` writes into `build/handoff/` (make's `HANDOFF_OUT`), from `build/eme_top/8_final.*` and `build/eme_tile/8_final.*` as they stand, without rebuilding either level.
The integrator's manual is `doc/integration.rst`, and the pin order is `doc/pin_order.rst`.

| File | Contents | Written by |
|---|---|---|
| `eme_top.gds`, `eme_tile.gds` | layout, the top with its eight tiles merged | `flow/top/gds.py`, `flow/tile/gds.py` |
| `eme_top.lef`, `eme_tile.lef` | abstracts with pins, obstructions and supply pins | `flow/handoff/abstract.tcl` |
| `eme_top_{SS,TT,FF}.lib`, `eme_tile_{SS,TT,FF}.lib` | timing models, one corner a session, without the clock port's driving cell | `flow/handoff/liberty.tcl` |
| `eme_top.v`, `eme_top_pg.v`, `eme_tile.v`, `eme_tile_pg.v` | netlists without and with supply ports | `flow/handoff/abstract.tcl` |
| `eme_top_{SS,TT,FF}.spef`, `eme_tile_{SS,TT,FF}.spef` | extracted parasitics (ASAP7 has one rule set, so the three are the same) | `flow/top/extract.tcl`, `flow/tile/extract.tcl` |
| `eme_top_{func,shift}.sdc`, `eme_tile_{func,shift}.sdc` | constraints of each mode | `constraints/` |

The views of record 026's finished top were built in 2,426 s beside its sign-off run, and all 12 read-back checks passed (runs/026); they are those of a design that is not yet signed off.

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

- Neighbor links: the design review's minimum input delay of 0 on the tile's neighbor inputs cannot be met (held against 0, the tile's tree stage missed hold at FF by 28.5 to 39.3 ps on every neighbor input, with -4.4 to +14.7 ps of setup slack at SS). The tile holds against 40 ps while the sending tile keeps 50 ps, so each link allows 10 ps of skew between adjacent tiles, and the routed trunk clocks tiles 4 to 7 25.9 ps before tiles 0 to 3 at FF, more than that allowance. The top's flow times every path across a tile edge flat after its hold round and puts hold cells on those below 10 ps (stage `7_links`), and on the finished top every link between neighbors holds at FF by +18.9 ps or more, tile 4 into tile 3 by +43.8 ps (runs/026).
- Block-wide insertion and skew: 728.1 ps and 249.6 ps at SS against 600 and 100 ps (562.0 ps at FF passes); the tiles' registers lie at 643.7 to 721.2 ps at SS, and the skew is the top's own registers' spread (478.5 to 728.1 ps), with the trunk taking about 410 ps at SS to the tiles' pins (runs/010, runs/026).
- The stages from `7_fix_1`'s route retry to the hold round ran by hand with the recipe's own commands, resumed after the session before stopped, and `make top-final` then went on from `7_bridges`; a first run of `7_links` on the hold round's database was stopped when `7_bridges` went in ahead of it. `make signoff` from an empty build folder has not been run on this top (runs/026).
- CI runs `signoff run --only lock,design,bench,mutants,coverage` on the top; mutants and coverage take about 15 minutes of CI's time. CI also holds the top's floorplan on its power-grid database (`make top-settings`). CI passed from fresh clones with an empty HOME of commit af39e0c (12 passed, 0 failed, 1,803 s beside a layout run) and of commit 2266e9f (12 passed, 0 failed, 1,892 s beside the sign-off run; runs/026).

## RTL freeze

The RTL of both levels is frozen at commit f404394, with 99.8% of lines and 98.9% of branches covered by the top's bench (runs/007).
An RTL change after it needs a reason from a report, a review finding or a failing test, written in its commit.
Three have been made, all for the top. A scroll of exactly -128 cells on either axis now clears the whole map (263e771, from the failing bench case `test=jumps,then=scroll`, runs/024). Depth banks 3 to 5 take the write data register of the bank across the shared channel (f6d17d0, from the channel count of runs/015), and the layer port's multiplexers take their select from 16 copies of one register (8da8aba, from the port's setup miss in runs/019).
The top's netlist has one logic change after routing, with the RTL unchanged: two OR chains of the ingress's index increment and the sequencer's position count, which `meas_tvalid` ran the length of, are split so that the late input passes one OR2 (`flow/top/fix_logic.tcl`, from the setup miss of runs/022); sign-off's `equiv` and `rtl` checks prove the final netlist equal to the synthesised one and to the RTL (runs/023).

| Level | Die, um | Core, um | Utilization | Target |
|---|---|---|---|---|
| `eme_tile` | 84.24 x 252.72 | (1.08, 0.27) to (83.16, 252.45) | 57.4% of the core, routed (runs/010) | 54% |
| `eme_top` | 968.544 x 258.39 | (1.08, 1.08) to (967.464, 257.31) | 50.7% of the placeable rows placed (runs/009; 51.5% in runs/008, 60.7% after that tree stage) | 52% |

Figures from runs/008 at commit 8f430de, runs/009 at commit 593f6ab and runs/010 at commit bc8f9c4.
