The top's detailed route, its hold picture and hold cells in the channels
=========================================================================

Runs of 2026-12-24, on the route stage's database of record 010 (commit 3dc13e7: leaf buffers at their registers, leaves balanced again on global-route wires, no hold cells on those wires).
``eme_top`` is the flow's run; ``top_h`` is the route stage with a hold step, on a copy of the same tree-stage database; the hold picture is a probe script on ``eme_top``'s last global route.

Detailed route as a stage of its own
------------------------------------

The route stage now ends at its last global route and saves ``7_groute.odb``; ``flow/top/droute.tcl`` (stage ``7_route``) routes in detail from it, so a new detailed route no longer repeats the global route's 50 minutes.
Its global-route part is the commands of record 010 unchanged, so record 010's last global route (``7_route_global.odb``, setup -89.6 ps at SS, hold -132.1 ps at FF) served as ``7_groute.odb``.
``TOP_DROUTE_END_ITER`` bounds the router's iterations (default 64, the router's own) and ``TOP_DRC_LIMIT`` is the number of violations that the stage lets pass (default 0); both enter the stage's stamp.

Detailed route without a bound (8 threads, stopped)
---------------------------------------------------

Violations after each of iterations 0 to 19, in about 3.5 to 5.5 minutes each:
26,148, 8,534, 7,100, 3,339, 3,039, 2,907, 2,766, 2,657, 2,625, 2,429, 2,159, 1,956, 1,822, 1,739, 1,534, 1,444, 1,429, 4,979, 2,284, 1,727.
It was stopped at iteration 19, after about three hours, since it could not end within the session.
The report after iteration 5 (2,766 violations: 1,117 end-of-line keep-out, 896 shorts, 347 metal spacing, 280 end-of-line spacing, 242 cut spacing, 25 cut shorts) puts 2,348 of its 2,907 markers at x = 160 to 180 um, the depth field's shared channel and the SRAM edges beside it, on M2 to M6; 76 at x = 100 um on M6.
That channel carries the pins of six banks and their write and read data registers; the global route's overflow lies there too (record 010).

Hold on the last global route (probe)
-------------------------------------

A fresh global route of ``7_groute.odb`` in a probe session (4 threads, both corners loaded) gave 1,547 endpoints below 0 ps of hold at FF and 538 at SS; nearly all have setup room (at most 55 of a group below 50 ps of setup slack).
Largest groups at FF (endpoints, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst
   * - layer_egress.entry
     - layer_egress.held_data
     - 376
     - -52.7
   * - map_controller.bank SRAM read data
     - map_controller.read_data
     - 214
     - -63.5
   * - ingress.shadow
     - lane_head.slot.low
     - 208
     - -57.5
   * - ingress.beat_data
     - depth_bank.server.data
     - 204
     - -110.3
   * - lane_head.measurement
     - lane_head.measurement
     - 114
     - -49.4
   * - depth_bank SRAM read data
     - depth_bank.server.depth
     - 83
     - -77.7
   * - meas_tdata
     - ingress.beat_data
     - 57
     - -63.8

The worst at FF is map_controller.bank[7].write_data into depth_bank[1].server.data (scan input, -166.5 ps).
Tracing depth_bank[1]'s write clock on the guides: its gate stands at x = 170.5 um in the channel, the two levels below it at x = 255.8 um east of the depth field, and the leaf buffers back at x = 170 to 175 um; the gate's net has 88.6 um of half-perimeter and 348.3 um of guides, the next level's nets 111 um and 318 um.
The register trees' upper levels in the SRAM channels stand outside the field, as the tree builder left them, and their wires across the SRAMs detour on the global route.

Hold cells within 8 um of their pins (``top_h``)
-----------------------------------------------

After the leaves' balancing (setup -48.9 ps at SS, hold -144.7 ps at FF), every endpoint below 10 ps of hold got its chain of HB4xp67 cells at its pin, as far as its setup room allowed (``flow/top/hold_fix.tcl``): 2,392 cells on 1,799 endpoints, 152 endpoints short of setup room.
Legalization within 50 um failed on 51 cells (DPL-0036: depth_bank[1] and [4] write data registers and hold cells), and the search out to 200 um moved them.
The 797 hold cells that landed more than 8 um from their pins came out again (1,595 kept).
On the next global route setup was -970.6 ps at SS (depth_bank[1].server.data[206] into its SRAM, 918 ps of slew on a 70 fF wire once the register had moved) and hold -251.8 ps at FF.
The channel's band has no room even for the cells that stay near their pins, so the route stage adds none (commit d1a4958) and this hold stays pending.

Bounded detailed route, ECO, final and GDS (``eme_top``)
-------------------------------------------------------

So that the top has a routed database, GDS and sign-off run, however dirty, ``make top-final TOP_DROUTE_END_ITER=4 TOP_DRC_LIMIT=100000`` routed record 010's last global route for iterations 0 to 4 only (2,147 s on 8 threads): 26,148, 8,534, 7,100, 3,339 and 3,039 violations, the same figures as the unbounded run's first five.
The 3,039 left are 1,160 end-of-line keep-out, 940 shorts, 374 metal spacing, 284 end-of-line spacing, 253 cut spacing and 28 cut shorts; 2,769 of them lie at x = 150 to 190 um, the depth field's shared channel.
The stage's allowance of 100,000 violations was set on the command line for this run only; the flow's default stays 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - extracted, before the ECO
     - SS setup -144.9 ps, hold -131.3 ps; FF setup +98.2 ps, hold -156.1 ps
   * - ECO (flavor swaps)
     - 680 cells to SLVT for setup, 959 cells to a slower flavor for hold; SS setup -37.8 ps, hold -113.6 ps; FF setup +103.4 ps, hold -142.3 ps
   * - final (after the rename below)
     - SS setup -37.5 ps, hold -114.0 ps; FF setup +103.6 ps, hold -141.2 ps; setup TNS -188.3 ps, hold TNS -35,411.8 ps; 39,476 cells and 7,773.7 um2 as the final stage counts them, utilization 57.5%
   * - GDS
     - 203 cells, 0 errors in the merge (16 s)

These figures are on wires with 940 shorts, so they are estimates of a layout that is not yet legal.

The first sign-off run on this GDS stopped its netlist checks at Yosys: ``final.v`` declared ``clock_leaf_delay_1`` both as a wire and as an instance, since the flow's clock and hold cells name each new net after its cell.
The final stage now renames every net that shares its name with an instance (900 nets here) before it writes anything, and the run above is the final stage after that change.
The sign-off run's placement and grid checks passed, so their pending rows are gone.

``eme_top_drc.png`` shows where the 3,039 violations lie.

Sign-off run and own scripts on the first GDS
---------------------------------------------

``signoff run signoff/eme_top.toml -j 4`` on this GDS (started 15:11 UTC; it was still running at the time of writing, with drc, timing, power and ir to come).
Finished so far: lock, size, placement, grid, design, antenna and structure pass (the last three had pending rows with nothing left under them, now removed).
crossings: ``sequencer.first_frame`` into ``top_ring.first_frame_sync`` had no entry (now listed), and the shift-mode entry for the functional inputs matched nothing.
equiv and rtl: 10,469 of 10,473 registers (9,951 of 9,962 against the RTL) and 16 (23) tile inputs, the first of them ``position[0].tile/west_scan_in``, differ; ``signoff/eme_top.toml`` had no ``[[inserted]]`` entry holding ``scan_en`` at 0 for the flow's scan, as the tile's has, and now has one.
A run of equiv and crossings with it (``--only equiv,crossings``, own folder): every register matches, and 16 of 13,296 tile inputs still differ, ``position[0].tile/west_scan_in[0]`` to ``[15]``, which the synthesized netlist feeds from the ``scan_in`` ports and the flow's chains from the top's own last scan flip-flops; crossings leaves only the shift-mode entry that matches nothing.
lvs: 273 shorts, VDD to VSS among them, from the detailed route's 940 short markers.

``make top-skew`` (``scripts/clock_skew.tcl``, flat, both netlists and both SPEFs): clk reaches its registers at up to 989.5 ps at SS, 828.5 ps at TT and 747.1 ps at FF, with block-wide skew of 429.5, 388.7 and 378.8 ps, against 600 and 100 ps.
The top's own 10,406 registers spread from 560.0 to 989.5 ps at SS; the tiles' 11,997 registers each from about 655 to 727 ps.
On the extracted wires the top's register tree is far less even than on the placement wires (661.3 to 731.7 ps, record 010), which is the hold seen on the global route.

``make top-flat`` (``scripts/flat_timing.tcl``, both netlists, the top's and the tiles' extracted SPEF, propagated clocks): setup WNS -876.3 ps and hold WNS -789.0 ps at SS, -506.1 and -581.8 ps at FF, far below what the flow's own timing of the top against the tile views reads (-37.5 ps setup at SS, -141.2 ps hold at FF); the cause is not yet traced.
Across the tile boundaries at SS: control to tile 7 -156.5 ps (setup), feed to tile 7 +30.4 ps, return from tile 0 -100.0 ps (hold), wrap link -48.8 ps and back -15.6 ps, neighbor links +65.8 ps and better; at FF return from tile 0 -77.0 ps (hold), the rest positive.
``make top-utilization TOP_UTILIZATION_STAGE=8_final``: 7,773.7 um2 of cells on 13,530.5 um2 of placeable rows, 57.5%, which fails the 52% target by more than its 3 points.
``make top-vt``: 4,023 SLVT of 39,476 cells, 10.2%, within 28%.

Further checks of the same sign-off run (after 2,318 s): macros, power, parasitics, corners, constrained, exceptions, sdc, ir, bench and coverage pass (the pending rows with nothing left under them are removed).
slack: setup -39.0 ps at SS on 7 endpoints (layer_tready into layer_egress.reserved[3]) and -18.9 ps on 6 outputs; hold -114.0 ps at SS (381 endpoints), -112.3 ps at TT (799) and -141.2 ps at FF (1,401), the same in shift mode.
electrical: 794 pins over the slew limit at SS, the worst the tiles' ``test_mode`` pins at 2.376 ns: the top's ``test_mode`` input, held by case analysis, is left unbuffered by the flow's repair.
clocks: port registers up to 101.5 ps from their mean at SS (limit 50), clock slew up to 126.0 ps at TT (limit 60) on 628 pins at depth bank 1's write registers.
routing: the detailed route's shorts and spacing violations, 34 of 38 rule items failing.
``make top-scan-shift``: 110,293 of 110,293 flip-flops shifted through the 16 chains (pass).
- gatesim passes on the routed top's final netlist (24 of 25 items; the one fail was its stale pending row, now removed); mutants pass.

The whole run ended after 4,886 s in ``SIGNOFF FAIL eme_top (not signed off): 9 passed`` (``011-top-signoff.txt`` lists its check lines).
Most of its failed checks failed only on pending rows with nothing left under them (gatesim, structure, macros, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels); those rows are removed.
Open: equiv, rtl, crossings, routing, drc (14 of 17 rule items, at the depth field's channel, x = 171 to 176 um), lvs, slack, clocks, electrical and record.
Figures: power 330.1 mW at the workload (303.7 mW of it in the eight tiles and sixteen SRAMs, as their views state), static drop 2.39% (16.7 mV) from the bump sites, 1,236,003 um of wire.
