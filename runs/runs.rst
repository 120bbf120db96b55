Runs
====

Timing is at SS with ideal clocks up to placement, and with the built tree and extracted wires after routing.
Each record explains the runs it names.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - DRC
     - Cell area, um²
   * - 001
     - tile, WINDOW 5
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 13,860
   * - 001
     - tile, WINDOW 3
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 9,773
   * - 002 run 1
     - tile
     - placement
     - -526.8
     - -258,017
     - -9.7
     - not run
     - not run
     - 10,280
   * - 002 run 2
     - tile
     - placement
     - -294.8
     - -97,945
     - -9.3
     - not run
     - not run
     - 11,162
   * - 002 run 3
     - tile
     - placement
     - -58.4
     - -34,219
     - -9.3
     - not run
     - not run
     - 11,425
   * - 002 run 4
     - tile
     - placement
     - +2.3
     - 0
     - -9.3
     - not run
     - not run
     - 11,397
   * - 002 run 5
     - tile
     - placement
     - +3.7
     - 0
     - -10.2
     - not run
     - not run
     - 11,197
   * - 003 run 1
     - top
     - placement
     - -1,317.5
     - -44,864
     - -1.9
     - not run
     - not run
     - 5,838
   * - 003 run 2
     - top
     - placement
     - -95.1
     - -2,934
     - -0.1
     - not run
     - not run
     - 5,605
   * - 003 run 3
     - top
     - placement
     - -97.5
     - -2,518
     - -0.9
     - not run
     - not run
     - 5,618
   * - 003 run 4
     - top
     - placement
     - -96.1
     - -6,243
     - -0.9
     - not run
     - not run
     - 5,632
   * - 004
     - top, RTL
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 005
     - top, RTL
     - bench, mutants, four-state
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 006
     - tile, three-high outline
     - placement
     - -0.2
     - -0.2
     - -10.8
     - not run
     - not run
     - 11,376
   * - 006
     - tile, three-high outline
     - routed, extracted
     - +3.7
     - 0
     - -60.7
     - 0
     - 0
     - 11,710
   * - 006
     - top, three-high outline
     - global placement diverged
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
   * - 007
     - tile, flavor-swap ECO
     - routed, signed off in part
     - -4.0
     - -15.1
     - +2.3
     - 0
     - 0
     - 11,854
   * - 007
     - top, core to the tile row
     - placement
     - -7.4
     - -29.0
     - +10.2
     - not run
     - not run
     - 6,957
   * - 007
     - top
     - clock tree
     - -538.6
     - -52,249.5
     - -141.2
     - not run
     - not run
     - not measured
   * - 008
     - tile, rebuilt with tie, port buffer and slew fixes
     - routed, sign-off open on clock slew only
     - +0.2
     - 0.0
     - +6.8
     - 0
     - 0
     - 11,860
   * - 008
     - top, on the routed tile's views
     - placement
     - -26.2
     - -210.7
     - +10.2
     - 335
     - not run
     - 6,964
   * - 008
     - top
     - clock tree; routing stopped in its incremental global route
     - -58.5
     - not measured
     - +3.9
     - 67,372
     - not run
     - 8,214
   * - 009
     - tile, leaf copies and leaf flavor swap
     - routed, sign-off open on one hold path (-0.196 ps at FF) and one slew
     - +0.3
     - 0.0
     - -0.2 (sign-off, FF)
     - 0
     - 0
     - 11,864
   * - 009
     - top, 5.4 um bands, hold at the pins
     - placement
     - -5.6
     - -17.8
     - +10.0
     - not run
     - not run
     - 6,859
   * - 009
     - top
     - clock tree
     - -1.5
     - -1.5
     - -7.8
     - 6,478
     - not run
     - not measured
   * - 010
     - tile, hold step in the ECO, 25% slew margin
     - routed, signed off (SIGNOFF PASS, 26 checks)
     - +1.2 (sign-off)
     - 0.0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 11,875
   * - 010
     - top, leaf buffers at their registers
     - clock tree
     - -4.3
     - -4.3
     - -23.7
     - 12,296 (first global route)
     - not run
     - not measured
   * - 010
     - top
     - global route after setup repair and leaf balancing; hold cells then took setup to -2,065.9 ps
     - -48.9 (global route)
     - not measured
     - -144.7 (FF, global route)
     - 12,296
     - not run
     - not measured
   * - 011
     - top, detailed route of record 010's last global route
     - detailed route stopped at iteration 19 (three hours)
     - -89.6 (global route)
     - not measured
     - -132.1 (FF, global route)
     - 12,296
     - 1,727
     - not measured
   * - 011
     - top, hold cells kept within 8 um of their pins
     - global route; setup broken, left out
     - -970.6 (global route)
     - not measured
     - -251.8 (FF, global route)
     - not counted
     - not run
     - not measured
   * - 011
     - top, detailed route bounded to five iterations, ECO, final, GDS
     - routed with violations, GDS, sign-off run (SIGNOFF FAIL, 9 passed)
     - -39.0 (sign-off, SS)
     - -0.115 ns (sign-off, SS, 7 endpoints)
     - -141.2 (sign-off, FF, 1,401 endpoints)
     - 12,296 (first global route)
     - 3,039
     - 7,773.7 um2 of cells, 57.5% of the placeable rows
   * - 012
     - top, a channel for every SRAM column (trial, not kept)
     - first global route of the route stage
     - -333.2 (global route)
     - not measured
     - -276.3 (FF, global route)
     - 11,185 (first global route)
     - not run
     - 6,938.4 um2 placed, 40.7% of the placeable rows
   * - 013
     - top, RTL
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 014
     - tile, make signoff from an empty folder
     - routed, signed off (SIGNOFF PASS, 26 checks)
     - +1.2 (sign-off)
     - 0.0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 11,875
   * - 014
     - top, make signoff, detailed route bounded to six iterations
     - routed with violations, GDS, sign-off run (SIGNOFF FAIL, 22 passed)
     - -344.1 (sign-off, SS, 30 endpoints)
     - -1,304.7 (final stage)
     - -116.7 (sign-off, FF, 1,194 endpoints)
     - 12,296 (first global route)
     - 3,070
     - 7,382.7
   * - 014 T1
     - top, test nets repaired in a pass of their own
     - final stage, no sign-off run
     - -70.4 (final stage)
     - -330.6 (final stage)
     - -196.4 (final stage, FF)
     - 12,296 (first global route)
     - 3,036
     - not measured
   * - 015
     - top, first global route of record 014 counted by channel, layer and class
     - global route
     - -294.6 (first global route)
     - not counted
     - -164.5 (FF)
     - 12,296 (5,723 at x = 150 to 180 um, y < 88.5 um)
     - not run
     - not measured
   * - 016
     - top bench and mutant sample, ring clock at 10.03 ns in two runs
     - RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 017
     - tile, tree rooted at the clock pin (branch tile-clock-share)
     - routed, views, no sign-off run
     - -7.6 (final stage, 5 endpoints)
     - -24.0
     - +1.4 (final stage, FF)
     - not recorded
     - 0
     - not measured
   * - 018 T2
     - top, clocks on M4 to M7, slew repair after setup repair
     - global route
     - -315.5
     - not recorded
     - -271.2 (FF)
     - 8,661 (first global route)
     - not run
     - not measured
   * - 018 T3
     - top, wide-wire rule on every clock net
     - first global route not finished after 37 min, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not measured
   * - 018 T4
     - top, T2 with the wide-wire rule on the trunk only
     - first global route, stopped
     - -320.5 (first global route)
     - not recorded
     - -204.7 (FF, first global route)
     - 8,596
     - not run
     - not measured
   * - 018 T5
     - top, wider cell band in the south row of the depth field's shared channel
     - first global route, stopped
     - -526.2 (first global route)
     - not recorded
     - -164.2 (FF, first global route)
     - 13,975
     - not run
     - not measured
   * - 018 T6
     - top, slew repair in a second session after the leaf balancing
     - global route
     - -464.8
     - not recorded
     - -131.9 (FF)
     - 12,296 (first global route)
     - not run
     - not measured
   * - 018 T7
     - top, leaf balancing floor at the tiles' target
     - leaves balanced, stopped
     - -76.5
     - not recorded
     - -194.7 (FF)
     - 12,296 (first global route)
     - not run
     - not measured
   * - 018 T8
     - top, route-stage slew repair with a 100 um wire limit
     - first repair, stopped
     - -294.6 (first global route)
     - not recorded
     - -164.5 (FF, first global route)
     - 12,296 (first global route)
     - not run
     - not measured
   * - 018 T9
     - top, placement with a 100 um wire limit, from the floorplan
     - first global route, stopped
     - -280.4 (first global route)
     - not recorded
     - -216.8 (FF, first global route)
     - 42,931
     - not run
     - 7,151.2 (placed)
   * - 018 T10
     - top, route-stage slew and load repair with 20% margins
     - first repair, stopped after 31 min
     - -294.6 (first global route)
     - not recorded
     - -164.5 (FF, first global route)
     - 12,296 (first global route)
     - not run
     - not measured
   * - 019
     - tile, tree rooted at its clock pin, ECO for scan links without a data cell
     - routed, signed off (SIGNOFF PASS, 27 checks)
     - +2.1 (sign-off)
     - 0.0
     - +1.6 (sign-off, FF)
     - 0
     - 0
     - 11,854.3
   * - 019 A
     - top, fence for banks 0 and 3 in the depth field's shared channel, south row
     - first global route, stopped
     - -326.6 (first global route)
     - not recorded
     - -210.0 (FF, first global route)
     - 42,070
     - not run
     - 6,855.8 (placed)
   * - 019 B
     - top, fences in the south and middle rows
     - first global route, stopped
     - -224.2 (first global route)
     - not recorded
     - -239.5 (FF, first global route)
     - 33,100
     - not run
     - 6,855.8 (placed)
   * - 019 C
     - top, banks 3 to 5 share the write registers of banks 0 to 2, tile of record 014
     - global route
     - -218.8
     - not recorded
     - -252.1 (FF)
     - 6,873 (first global route)
     - not run
     - 6,512.1 (placed)
   * - 019 D
     - top, C on the tile of commit 84e8887
     - global route
     - -139.4
     - not recorded
     - -227.3 (FF)
     - 6,652 (first global route)
     - not run
     - 6,515.8 (placed)
   * - 019 E
     - top, D with the measurement ports at the middle of the edge
     - first global route, stopped
     - -339.9 (first global route)
     - not recorded
     - -261.7 (FF, first global route)
     - 5,721
     - not run
     - 6,476.8 (placed)
   * - 019 F
     - top, D with clocks on M5 to M7
     - slew repair, stopped
     - -411.8 (after slew repair)
     - not recorded
     - -343.9 (FF, after slew repair)
     - 4,311 (first global route)
     - not run
     - 6,515.8 (placed)
   * - 019 G
     - top, E with clocks on M5 to M7
     - first global route, stopped
     - -444.4 (first global route)
     - not recorded
     - -230.5 (FF, first global route)
     - 3,131
     - not run
     - 6,476.8 (placed)
   * - 019 H
     - top, E with 16 layer port selects and the gated trees' buffers at their registers
     - global route
     - -225.4
     - not recorded
     - -119.4 (FF)
     - 7,947 (first global route)
     - not run
     - 6,480.0 (placed)
   * - 019 J
     - top, main line at d87c861 (E with 16 layer port selects)
     - global route
     - -136.6
     - not recorded
     - -254.5 (FF)
     - 5,406 (first global route)
     - not run
     - 6,480.0 (placed)
   * - 019 K
     - top, J with SRAM channel bands of 4.644 um
     - first global route, stopped
     - -243.9 (first global route)
     - not recorded
     - -236.7 (FF, first global route)
     - 8,194
     - not run
     - 6,537.4 (placed)
   * - 020 P
     - top, J with one SRAM clock spine
     - route stage, stopped after leaf rebalance
     - -140.5 (leaves rebalanced)
     - not recorded
     - -268.6 (FF, leaves rebalanced)
     - 4,816 (first global route)
     - not run
     - 6,480.0 (placed)
   * - 020 Q
     - top, P with the gated trees' buffers at their registers
     - first global route, stopped
     - -331.5 (first global route)
     - not recorded
     - -181.0 (FF, first global route)
     - 6,713
     - not run
     - 6,480.0 (placed)
   * - 020 R
     - top, P with clock buffers spread across the feeder strip
     - first global route, stopped
     - -373.2 (first global route)
     - not recorded
     - -261.5 (FF, first global route)
     - 4,202
     - not run
     - 6,480.0 (placed)
   * - 020 S
     - top, R with repair before the placer's last pass
     - global route
     - -80.8
     - not recorded
     - -59.1 (FF)
     - 1,587 (first global route)
     - not run
     - 6,642.6 (placed)
   * - 020 T
     - top, S with hold cells at the pins after the route stage's global route
     - global route
     - -142.9
     - not recorded
     - -49.2 (FF)
     - 1,587 (first global route)
     - not run
     - 6,642.6 (placed)
   * - 020 U
     - top, S with 60 iterations for the route stage's last global route
     - global route
     - -549.2
     - not recorded
     - -222.7 (SS)
     - 1,587 (first global route)
     - not run
     - 6,642.6 (placed)
   * - 020 V
     - top, U with a hold margin of 30 ps at the tree stage
     - first global route, stopped
     - -272.5 (first global route)
     - not recorded
     - -135.9 (FF, first global route)
     - 25,000
     - not run
     - not recorded
   * - 020 W
     - top, S with the feeder strip's lanes clear of its M7 straps
     - global route
     - -89.1
     - not recorded
     - -82.7 (FF)
     - 1,440 (first global route)
     - not run
     - 6,642.6 (placed)
   * - 020 X
     - top, S with hold cells at the data input with setup room, at the tree stage and after the route stage's global route
     - global route
     - -159.8
     - not recorded
     - -16.1 (FF)
     - 1,427 (first global route)
     - not run
     - not recorded
   * - 020 Y
     - top, X's route stage with 130 ps counted for each hold cell
     - global route
     - -140.2
     - not recorded
     - -57.1 (FF)
     - 1,427 (first global route)
     - not run
     - not recorded
   * - 021
     - top, record 020's trial S detailed-routed
     - detailed route
     - -102.2 (extracted)
     - not recorded
     - -91.9 (FF, extracted)
     - 343 gcell edges (last global route)
     - 0 violations
     - not recorded
   * - 021
     - top, ECO with hold cells after routing, one round on the worst path's pin (not kept)
     - final
     - -20.3
     - -252.8
     - -61.8 (FF), TNS -7,005.5
     - not run
     - 0 violations
     - 7,635.4
   * - 021
     - top, ECO in two rounds on a pin of every failing path (main line)
     - final, sign-off
     - -25.5
     - -284.7
     - -62.9 (SS), -56.9 (FF), TNS -425.6
     - not run
     - 0 in the router; sign-off DRC and LVS pass
     - 7,658.4
   * - 021
     - top, a third ECO round by hand (not kept)
     - final
     - -20.3
     - -79.7
     - -62.9 (SS), -56.9 (FF), TNS -317.9
     - not run
     - 0 violations in the router
     - 7,659.6
   * - 021 slew
     - top, repair_design on the third round's routed top (not kept)
     - detailed route
     - -13.0 (estimated)
     - not recorded
     - -57.2 (estimated)
     - not run
     - 2 violations after 64 iterations
     - not recorded
   * - 022
     - top, four ECO rounds: hold cells per failing branch, slew repair, clock moves
     - final, sign-off
     - -22.5
     - -101.4
     - -22.5 (FF, 1 endpoint); SS +5.6
     - not run
     - 0 in the router; sign-off DRC see record 022
     - 7,679.3
   * - 022 trial
     - top, a fifth and sixth round by hand (clock moves judged on D and SI, slew repair with a 20% margin; not kept)
     - final
     - -138.2
     - -4,317.6
     - -13.2 (FF), +4.9 (SS)
     - not run
     - 0 violations in the router
     - 7,715.7
   * - 022 trial 2
     - top, a fifth and sixth round by hand with commit 9c414c8 (not kept)
     - final
     - -22.7
     - -85.8
     - -11.6 (FF, 1 endpoint); SS +5.6
     - not run
     - 0 violations in the router
     - 7,679.8
   * - 023 trial
     - top, closing rounds by hand on a copy of record 022's ECO database: OR chains split, slew repair on the nets over the limit, clock moves with scan-in holds mended, then a round of hold cells
     - final
     - +3.4
     - 0
     - +1.6 (FF), +5.3 (SS)
     - not run
     - 0 violations in the router
     - 7,691.8
   * - 023 trial 2
     - top, a second slew pass on trial 1 with every net over 300 ps open to repair (not kept)
     - final
     - -12.3
     - -98.9
     - -17.4 (FF), +4.7 (SS)
     - not run
     - 0 violations in the router
     - 7,717.7
   * - 023
     - top, the four ECO rounds again and stage 7_fix (commit 3455de3)
     - final; sign-off stopped after its timing groups
     - -16.2
     - -16.2
     - -18.3 (FF, 1 endpoint); SS +5.3
     - not run
     - 0 violations in the router
     - 7,703.8
   * - 023
     - top, stage 7_hold on 7_fix (commit bc58ca9), sign-off at commit 51809e2
     - final, sign-off (SIGNOFF OPEN, open: clocks)
     - +3.2
     - 0
     - +0.8 (FF), +5.3 (SS)
     - not run
     - 0 in the router; sign-off DRC 3 of 3 pass
     - 7,704.2
   * - 024 trial
     - tile, neighbor inputs held against a minimum of 0 (commit d6b5c0b; stopped in its route stage)
     - tree
     - -5.7
     - not read
     - -35.5 (FF), -24.7 (SS)
     - not run
     - not run
     - not read
   * - 024
     - tile, the sending tile keeps 50 ps and the receiving tile holds against 40 ps (commit 2293811)
     - final, sign-off (SIGNOFF PASS)
     - +1.6
     - 0
     - +1.9 (FF)
     - none
     - 0 in the router; sign-off DRC 3 of 3 pass
     - 11,853.5
   * - 024 trial
     - top, the scroll mend, on the views of the first tile run's tree stage (a copy of the scripts; measured the tile pins' clock)
     - tree
     - 0.0
     - 0
     - -26.8
     - not run
     - not run
     - not read
   * - 024
     - top, the scroll mend and the tile of commit 2293811 (commit 263e771), from an empty build folder
     - ECO round 3 of 4, its route retry running at 23:54 UTC
     - -28.8 (round 3, after its slew repair)
     - not read
     - -57.1 (FF), -21.8 (SS)
     - 759 at the route stage's end
     - 0 in the router after round 1
     - not read
   * - 025
     - top, the current sources (commit 67ac5a9), ECO stage again on record 024's route stage
     - ECO rounds 1 to 4 routed with no violations; closing round 1's route retry running at 06:10 UTC
     - -20.7 (extracted after round 4)
     - not read
     - -9.1 (FF, extracted after round 4), +7.1 (SS)
     - 759 at the route stage's end (record 024)
     - 0 in the router after each round
     - not read
   * - 025 trial 2
     - top, stage ``7_links`` (commit f9f1fef) on record 024's route-stage database
     - 219 hold cells routed
     - -84.2 (flat; inside the top, before its ECO rounds)
     - not read
     - -61.6 (FF, flat, inside the top); every link between neighbors +10 or more
     - not run
     - 0 in the router
     - not read
   * - 026
     - top, the current sources: closing and hold rounds, stages ``7_bridges`` (commit af39e0c), ``7_links`` (commit 4421fa7) and ``7_swaps`` (commit 735d02e), final
     - final stage and GDS; sign-off run
     - +3.9 against the views; +11.3 flat
     - 0.0
     - +5.0 (FF, against the views); +2.7 (FF, flat)
     - 759 at the route stage's end (record 024)
     - 0 in the router after each stage
     - 7,591.7

``eme_tile_place.png`` shows the placed tile of records 006 and 007 (84.24 x 252.72 um); ``eme_top_place.png`` shows the placed top of record 009 (5.4 um bands in the SRAM channels); ``eme_tile_route.png`` shows the routed tile of record 006.
``eme_top_congestion.png`` shows the 5,027 overflowing regions of the top route stage's first global route in record 010 (``scripts/congestion_boxes.py``): they lie in the south halves of the two SRAM channels at x = 96 and 172 um, where the map controller's and depth bank 1's write registers stand, and at the second channel's mouth in the south channel.
``eme_top_drc.png`` shows the 3,039 violations left by record 011's detailed route bounded to five iterations (``scripts/congestion_boxes.py`` on ``7_route.drc.rpt``, drawn by ``flow/top/image.py``): they lie in the south half of the depth field's shared channel at x = 172 um and at its mouth, and a few in the map field's channel at x = 96 um.
``eme_top_route.png`` shows the finished top of record 026 without its filler cells (``make top-final-image``), and ``eme_top_hot_layers.png`` the overflowing gcells of record 015's first global route, one panel a layer; ``eme_top_hot_layers_019.png`` and ``eme_top_hot_layers_020.png`` draw the same for record 019's trial J and record 020's trial S.
