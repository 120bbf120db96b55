Both levels from an empty build folder (make signoff)
=====================================================

``make signoff TOP_DROUTE_END_ITER=5 TOP_DRC_LIMIT=100000`` ran on 2026-12-24 from an empty ``build/``, started at commit 0547628.
Every input of the build is the same at commit 6863095, at which the sign-off steps began: the commits between added ``--record`` to the two sign-off targets (977f412) and changed bench cases, the model's tests and documents (record 013).
The detailed route was bounded to six iterations (0 to 5) and allowed 100,000 violations for this run only, as in record 011, so that the run ends within a session; the flow's defaults stay 64 and 0.
OpenROAD ran on 4 threads and detailed routing on 8.

Build
-----

The build step passed (``SIGNOFF STEP PASS build``) after 3 hours 35 minutes (18:11 to 21:46 UTC).

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times, s
     - Result
   * - ``eme_tile``
     - synthesis 66, floorplan 9, grid 48, global placement 217, placement 113, tree 203, route 2,967, final 111, GDS 12, views 65, 50 and 54
     - 76,973 cells, SLVT 3,506 (4.6%), 57.4% of the core; SS setup +1.3 ps, hold +9.0 ps; FF setup +34.1 ps, hold +3.3 ps: the same cells, shares and slacks as record 010's signed-off tile
   * - ``eme_top``
     - synthesis 10, floorplan 11, grid 79, global placement 127, placement 306, tree 424, global route 4,109, detailed route 2,977, extraction 42, ECO 556, final 198, GDS 21
     - 39,775 cells, 57.7% of the placeable rows, 3,070 violations after the detailed route; SS setup -344.1 ps, hold -140.0 ps; FF setup -64.5 ps, hold -116.7 ps

The top's placement (49,094 cells, setup -1.9 ps, hold +10.2 ps, 50.7%), its tree stage (52,600 cells, setup -4.3 ps, hold -23.7 ps) and the route stage's first global route (overflow 12,296, 1.33 m of wire, SS setup -294.6 ps, FF hold -164.5 ps) repeat records 009 and 010 to the last figure.
From there the route stage differs, since its slew repair now also covers ``scan_en`` and ``test_mode`` (commit 0547628).

The route stage after the test-net change
-----------------------------------------

With the case analysis lifted around the whole ``repair_design``, the pass inserted 586 buffers in 302 nets and resized 66 cells, and the stage went on from there:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup, ps
     - SS hold, ps
     - FF setup, ps
     - FF hold, ps
   * - first global route
     - -294.6
     - -115.1
     - -21.2
     - -164.5
   * - slew and load repaired
     - -283.5
     - -208.7
     - +23.5
     - -251.5
   * - setup repaired
     - -65.8
     - -208.7
     - +55.6
     - -251.5
   * - leaves rebalanced
     - -96.8
     - -163.4
     - +56.0
     - -211.3
   * - routed globally
     - -557.9
     - -104.4
     - -178.7
     - -117.5

The last global route's worst path runs from ``map_controller.select_second[2]`` to ``map_controller.read_data[105]`` through net ``_14644_``, which ``_30377_`` (OA21x2, at x = 55.5, y = 19.7 um) drives alone to ``_30378_`` at (98.2, 157.4) um, 180 um of HPWL with no buffer: 81.4 fF and 744 ps on the global route, 74.9 fF and 622 ps after extraction.
The slew repair ran before ``repair_timing``, and nothing repairs slew after it, so whatever ``repair_timing`` and the last legalization leave is not looked at again.
The rest of the setup misses are the lane head's select fanout (``lane_head.op[0][7]`` to ``slot[*].low``, about -200 ps), where launch and capture clocks differ by 150 ps on these wires.

Route stage with the test nets in a pass of their own (trial T1)
----------------------------------------------------------------

A copy of the route stage, run on a copy of the same tree database (``build/top_t1``), keeps the main ``repair_design`` under case analysis as before and adds a second ``repair_design`` with the case analysis lifted.
The first pass inserted 570 buffers in 297 nets and resized 65 cells; the second 16 buffers in 5 nets and resized one.

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup, ps
     - SS hold, ps
     - FF setup, ps
     - FF hold, ps
   * - slew and load repaired
     - -295.2
     - -151.0
     - +16.1
     - -194.7
   * - setup repaired
     - -38.1
     - -151.0
     - +84.7
     - -194.7
   * - leaves rebalanced
     - -57.5
     - -109.0
     - +84.9
     - -164.4
   * - routed globally
     - -132.0
     - -146.7
     - +100.6
     - -192.6

Its worst setup path is ``lane_head.return_valid`` into the sequencer's clear registers (-132.0 ps), and no net like ``_14644_`` appears; its worst hold is the ingress data into depth bank 1 (-192.6 ps at FF), as in records 010 and 011.

After the ECO and the final stage, T1 reads SS setup -70.4 ps (TNS -330.6 ps) and hold -134.9 ps, FF setup +108.1 ps and hold -196.4 ps (TNS -45,941.6 ps), with 3,036 violations after the same six detailed-route iterations (6 threads) and 39,419 cells, 57.4% of the placeable rows.
Against the run above (SS setup -344.1 ps, TNS -1,304.7 ps; FF hold -116.7 ps, TNS -28,268.5 ps) it removes the unbuffered net and most of the setup miss, and misses hold by 80 ps more at FF on the same ingress paths into depth bank 1, whose clock arrival moves from one global route to the next.
The route stage takes T1's two repair passes (commit below), since the test nets' repair should leave the main repair as it was; hold at FF stays the open item that it was in records 010 and 011.

Sign-off of the tile
--------------------

``signoff run signoff/eme_tile.toml -j 4 --record``: SIGNOFF PASS with 26 checks, setup +1.167 ps at SS and hold +3.238 ps at FF, every figure equal to ``runs/signoff.csv`` as committed, so the file did not change.
Pin twins, floorplan and scan settings, SLVT share, scan shift and the four-state simulation pass.

Sign-off of the top
-------------------

``signoff run signoff/eme_top.toml -j 4 --record`` ran beside the tile's and ended after 6,095 s in ``SIGNOFF FAIL eme_top (not signed off): 22 passed; failed: levels, record; open: routing, drc, lvs, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, grid, crossings, equiv, rtl, power, macros, parasitics, corners, bench, ir, coverage, exceptions, constrained, sdc, gatesim, mutants, goals
     - pass (equiv, rtl and crossings with the entries of record 012)
   * - slack
     - setup -344.1 ps at SS on 30 endpoints (net ``_14644_``), output setup -36.7 ps on 4; hold -140.0 ps at SS (356 endpoints), -108.8 ps at TT (642), -116.7 ps at FF (1,194)
   * - electrical
     - 743 pins over the slew limit at SS, the worst ``_30378_/B`` at 1.474 ns; the tiles' ``test_mode`` pins (2.376 ns in record 011) are no longer among them
   * - clocks
     - port registers up to 124.6 ps from their mean at SS (limit 50 ps), clock slew up to 164.4 ps at TT (limit 60 ps) on 609 pins
   * - routing, drc, lvs
     - 34 of 38 routing rule items and 13 of 16 DRC rule items fail, nearly all at x = 150 to 180 um; 229 shorts in LVS
   * - levels
     - failed: ``eme_tile: no run of its own has judged this GDS``
   * - record
     - failed on its pending row with nothing under it (row removed); 15 figures written to ``runs/signoff.csv``

``levels`` failed because ``make signoff`` started the top's sign-off beside the tile's, so the tile's verdict on its GDS did not yet exist when the top's run looked for it.
``signoff run signoff/eme_top.toml --only levels`` after the tile's run passed (6 s).
``make signoff`` now runs the tile's sign-off steps beside the top's build and the top's sign-off after both, which also takes the tile's sign-off out of the run's length.
The top's power figure in this run, 120.1 mW, is far below record 011's 330.1 mW: the top's own cells and SRAMs give 72.1 mW in its instance table, which leaves about 6.0 mW for each tile, where the tile's own run states 26.3 mW. The tile's run was not there when the top's power check ran, so that check is run again below.
``signoff run signoff/eme_top.toml --only power,ir --record`` after the tile's run counts each tile with the 26.28 mW of its own run: power 330.3 mW at the workload (303.7 mW of it in the eight tiles and sixteen SRAMs), static drop 2.43% (17.0 mV) from the bump sites, both passing; its figure replaced the 120.1 mW in ``runs/signoff.csv``.
Its record check failed only on the pending row, which it read before the row was removed.

Project checks of the top
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``top-flat`` (both netlists and SPEF, register paths)
     - fail: SS setup -344.1 ps, hold -140.0 ps; FF setup -64.5 ps, hold -116.7 ps. Across the tile boundaries at SS: control to tile 7 -167.3 ps (setup), return from tile 0 -45.2 ps (hold), wrap link -40.8 ps and back -23.2 ps (setup); at FF the return from tile 0 -28.8 ps (hold), the rest positive
   * - ``top-skew``
     - fail: clk reaches its registers at up to 964.9 ps at SS, 807.7 ps at TT and 728.4 ps at FF, with block-wide skew of 414.2, 372.9 and 356.1 ps; the top's own registers spread from 550.7 to 964.9 ps at SS
   * - ``top-utilization``
     - pass at its default stage, placement: 50.7% of the placeable rows; the final stage counts 57.7% after routing
   * - ``top-vt``
     - pass: 4,907 SLVT of 39,775 cells, 12.3%
   * - ``top-scan-shift``
     - still compiling in Verilator when this record was written; it passed on record 011's top (110,293 flip-flops)

Changes after the run
---------------------

- ``flow/top/route.tcl`` takes T1's two repair passes.
- ``make signoff`` runs ``tile-views``, then the tile's sign-off steps beside ``top-final``, then the top's steps, so that the top's levels check finds the tile's verdict.
- Not yet run: a ``make signoff`` with both changes, and the top's flat timing and skew on T1's database.
