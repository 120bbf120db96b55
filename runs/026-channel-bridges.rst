The closing rounds, direct wires between adjacent tiles, and the top of the current sources to the end
=====================================================================================================

Runs of 2026-12-27 on the build folder of records 024 and 025: the tile of commit 2293811 and the top of the current sources (the scroll mend of commit 263e771).
OpenROAD ran on 4 threads and detailed routing on 8; the trials' detailed routes ran on 4, beside the main line.

The closing and hold rounds
---------------------------

Record 025's ``make top-final`` stopped in the first closing round's route retry.
It was resumed from that retry with the same commands and files (the stages' content stamps matched), and ``make top-final`` went on from ``7_hold``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, s
     - Figures (against the tile's views; SS setup, SS hold, FF setup, FF hold in ps)
   * - closing round 1 (``7_fix_1``) and its retry
     - 2,155 and 2,752
     - 185 slew cells, 4 clock moves; its own estimate +3.8, +7.1, +117.3, +0.7; the retry routed every signal net again on its guides: 0 violations
   * - closing round 2 (``7_fix_2``)
     - 1,668
     - extracted before it -3.9, +5.4, +119.8, +0.7; 76 slew cells, slew misses 35 to 4; 0 violations
   * - last closing round (``7_fix``)
     - 1,329
     - extracted before it -82.5, +5.3, +119.9, +0.9; 24 cells to SLVT, 7 hold cells: -24.2 after the swaps; 0 violations
   * - hold round (``7_hold``)
     - 1,259
     - extracted before it -24.2, +5.3, +119.9, +5.0; no endpoint below 5 ps, 29 repeaters for pins over the slew limit; 0 violations
   * - extraction of the hold round
     - 35
     - SS setup -69.9

Closing round 2, the last closing round and the hold round each routed with no violation in their own session.

The hold round's miss
---------------------

The extracted hold round misses setup at SS on three feed inputs of tile 1 (``west_feed_in[51]`` -69.9 ps, ``[50]`` -57.1 ps, ``[54]`` -43.5 ps), where the last closing round left one at -24.2 ps:

.. code-block:: text

   lane_head.slot[1].low[51]/QN                       764.3
   _21666_/Y (INVx1)                                  795.9
   position[0].tile/east_feed_out[51]   69.9 fF       827.7
   fix_repeater_22/Y (BUFx12f)         359.2 ps      1187.0
   wire37067 ... wire37020 (BUFx6f x8, eco_hold_1112)  1354.3
   fix_repeater_6/Y (BUFx6f)            61.9 fF      1379.9
   position[1].tile/west_feed_in[51]   504.5 ps slew 1548.8   required 1478.9   slack -69.9

Tile 0's ``east_feed_out[51]`` and tile 1's ``west_feed_in[51]`` stand on one track across the 3.3 um channel between the two tiles, which has no rows.
The first ECO round put a hold cell on that net (``eco_hold_1112``); the legalizer could only place it on the rows below the tiles, about 100 um south, and the slew rounds that followed added eight repeaters along the detour.
The hold round's two repeaters for the slew at both ends of it stand on the same rows and lengthened the path further.
On the hold round's database 36 west inputs of tiles 1 and 2 carried such chains of 1 to 11 cells (22 feed and 9 control inputs of tile 1, 5 feed inputs of tile 2), 179 cells in all.

Direct wires between adjacent tiles
-----------------------------------

Stage ``7_bridges`` (``flow/top/bridges.tcl``, commit af39e0c) takes each chain of buffers and hold cells between a tile's output and its eastern neighbor's input out, joins the two pins by their own wire again, and puts hold cells upstream on the lane head's rows where a path through a joined input then holds by less than 40 ps against the tile's views, the views' clock-to-output arcs being up to 26.0 ps kinder than flat timing (record 024).
It runs between the hold round and stage ``7_links``, so that the flat stage judges the joined paths last.
The wrap link from tile 7 to tile 0 is left as it is.

On the hold round's database, with estimated wires on every net:

.. code-block:: text

   36 inputs joined to their neighbors' outputs, 179 cells out
   through the joined inputs:                 SS setup +220.3  SS hold +138.4  FF setup +525.0  FF hold +28.4
   7 endpoints below 40 ps, one HB4xp67 each on a lane head inverter's input (499.6 to 537.8 ps of setup room),
   all legalized within 2.3 um of their pins
   through the joined inputs, with the cells: SS setup +220.3  SS hold +155.1  FF setup +525.0  FF hold +41.0

Stage ``7_links``: other pins where a tile's pin has no room
-----------------------------------------------------------

Since commit 4421fa7 an endpoint of stage ``7_links`` whose chosen pin got its cells legalized over 20 um away takes them, in a second round, at its best other pin along the path, instead of being left short.
A trial on the ECO stage's database (``7_eco``, outside the build folder) listed 306 paths across tile edges below 10 ps at FF into 65 endpoints (none at SS; tile 3's ``east_neighbor_in`` from tile 4 at -11.7 ps, tile 1's feed inputs at -1.3 ps); 7 of the 65 pins chosen first were feed inputs of tile 1 whose cells landed over 20 um away, and all 7 endpoints took their cell at a lane head inverter's input instead, within 20 um: 65 cells at 65 pins, 0 endpoints short, 0 route violations.
Flat before and after the trial (``scripts/flat_timing.tcl``; register paths, FF hold and SS setup in ps):

.. list-table::
   :header-rows: 1

   * - Check
     - ``7_eco``
     - trial
   * - hold at FF, worst path across a tile edge
     - -11.7 (tile 4 into tile 3)
     - +10.3 (tile 0's feed input)
   * - tile 3's east edge, hold at FF
     - -11.7
     - +37.2
   * - hold at FF, whole top
     - -11.7
     - -9.1 (inside the top)
   * - setup at SS, whole top
     - -196.1 (``lane_head.slot[1].low[60]`` into tile 1)
     - -196.0

The trial's setup figure is that of the ECO stage before the closing rounds; it left setup as it found it.

The stages after the hold round
-------------------------------

``make top-final`` from stage ``7_bridges`` (commit af39e0c), on the hold round's database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, s
     - Figures
   * - ``7_bridges``
     - 1,152
     - 36 inputs joined, 179 cells out, 7 hold cells; 0 route violations in its own session
   * - its extraction, against the views
     - 27
     - SS setup +3.9, SS hold +5.3, FF setup +119.9, FF hold -22.5 (tile 1's ``west_feed_in[41]``; six feed inputs of tile 1 below -13 ps, the estimate had read +28.4 ps or more through the joined inputs)
   * - flat hold lists (``7_flat_hold``, SS and FF side by side)
     - 458
     - SS: 29 paths below 10 ps, none across a tile edge; FF: 2,461 below 10 ps, 456 across a tile edge (tile 1's feed inputs 191 paths into 39 endpoints, worst -30.1; tile 3's ``east_neighbor_in`` from tile 4, 174 into 29, -11.1; tile 2's feed inputs 35 into 7, -6.6; tile 0's feed inputs 46 into 10, -0.9; tile 0's control inputs +3.7 and scan input +7.8)
   * - ``7_links``
     - 1,366
     - 89 endpoints, 89 pins chosen; 16 of them, tile pins whose cells landed over 20 um away, moved to a top cell's input in the second round; 90 HB4xp67 cells at 89 pins, 0 endpoints short, 0 route violations in its own session
   * - final stage and GDS
     - 231 and 23
     - against the views SS setup +3.9, SS hold +5.3, FF setup +119.9, FF hold +5.0; 38,990 cells, 7,591.7 um², 56.1% of the placeable rows

The first final top, flat
-------------------------

``make top-flat top-skew top-vt top-channels top-scan-shift`` on that final top (``7_links`` into the final stage, commit af39e0c):

.. code-block:: text

   flat at SS: register setup -1.6 ps (the wrap link back, tile 0's west_neighbor_out[18] into tile 7), hold +5.3 ps;
               control into tile 7 +40.3, feed into tile 7 +199.7, return from tile 0 +237.8, wrap link +26.6 ps;
               every other tile edge +40.3 ps or more
   flat at FF: register setup +119.9 ps, hold +2.7 ps (inside the tiles: conf_delay.gen_shift.stage[8][3] of tiles 1, 3, 5, 6);
               PASS; each tile edge +7.4 ps or more (tile 1's feed input from lane_head.slot[1].low[33]),
               tile 3's east edge (the link from tile 4) +37.2 ps, the return from tile 0 +28.4 ps
   clk flat, SS / TT / FF: insertion 728.1 / 615.6 / 562.0 ps, skew 249.6 / 239.0 / 244.7 ps;
               tiles 0 to 3 at 697.0 to 700.3 ps mean at SS, tiles 4 to 7 at 666.0 to 668.0 ps
               (at FF 535.8 to 537.8 and 509.4 to 510.9 ps), the top's own registers 478.5 to 728.1 ps
   SLVT 3,095 of 38,990 cells (7.9%); SRAM channels within 10 um, 0 failures;
   scan shift 109,540 of 109,540 flip-flops through 16 chains, PASS

``make top-signoff`` on that top had passed lock, size, placement, structure, design, grid, crossings, equiv and LVS (823 s) when it was stopped for the stage below.

The wrap link back runs from tile 0's west edge to tile 7's east edge over eight repeaters (BUFx16f and one BUFx12f, seven of them RVT, 78 to 98 ps each at SS): launched at 750.3 ps and captured at 637.4 ps plus 40.8 ps of common-path credit, it arrives 1.6 ps late.
The tile's views read it at +3.9 ps or more, since the top's own timing met setup at SS by +3.9 ps.

SLVT twins on the flat setup paths
----------------------------------

Stage ``7_swaps`` (commit 735d02e) extracts the flat hold stage's database, lists the top's cells on every path across a tile edge that meets setup by less than 10 ps flat at SS (``flow/top/flat_setup.tcl``), and gives each its SLVT twin (``flow/top/swaps.tcl``), keeping every footprint, so the routing stands, while no corner's hold against the views falls below 0 or its value before:

.. code-block:: text

   flat at SS: 14 paths below 10 ps, all 14 across a tile edge; 39 cells on them
   36 cells to SLVT, 0 kept back for hold; against the views SS setup +3.9, SS hold +5.3, FF setup +119.9, FF hold +5.0 before and after

The finished top, flat
----------------------

The final stage on ``7_swaps`` gave the same figures against the views (SS setup +3.9, SS hold +5.3, FF setup +119.9, FF hold +5.0 ps) and 38,990 cells.
``make top-flat top-skew top-vt top-channels top-scan-shift`` on it:

.. code-block:: text

   flat at SS: PASS, register setup +11.3 ps, hold +5.3 ps; wrap link back +12.3 (was -1.6), wrap link +26.6,
               control into tile 7 +40.3, feed into tile 7 +199.7, return from tile 0 +237.8 ps
   flat at FF: PASS, register setup +119.9 ps, hold +2.7 ps (inside the tiles); each tile edge +7.4 ps or more
   clk flat, SS / TT / FF: insertion 728.1 / 615.6 / 562.0 ps, skew 249.6 / 239.0 / 244.7 ps (unchanged)
   SLVT 3,131 of 38,990 cells (8.0%); SRAM channels within 10 um, 0 failures;
   scan shift 109,540 of 109,540 flip-flops through 16 chains, PASS

The links between neighbors at FF, flat (worst hold through each tile's neighbor inputs, a one-off ``sta`` session with ``scripts/flat_timing.tcl``'s set-up):

.. list-table::
   :header-rows: 1

   * - Link
     - Hold at FF, ps
   * - tile k-1 into tile k's ``west_neighbor_in``, k = 1 to 7
     - +21.7, +20.6, +24.3, +37.2, +24.4, +18.9, +23.6
   * - tile k+1 into tile k's ``east_neighbor_in``, k = 0 to 6
     - +29.1, +21.0, +26.9, +43.8 (tile 4 into tile 3), +26.8, +24.7, +27.6
   * - wrap links, tile 7 into tile 0 and back
     - +309.3 and +387.2

The routed trunk clocks tiles 4 to 7 before tiles 0 to 3: the registers' mean arrival at FF is 509.4 to 510.9 ps in tiles 4 to 7 and 535.8 to 537.8 ps in tiles 0 to 3, 25.9 ps apart between tiles 3 and 4, more than the 10 ps that the tile's neighbor budget allows; stage ``7_links`` put the cells that cover it on tile 3's east neighbor inputs.

Sign-off
--------

A first ``make top-signoff`` on the final top before stage ``7_swaps`` passed lock, size, placement, structure, design, grid, crossings, equiv and LVS (823 s) and was stopped for that stage.
On the finished top (commit 735d02e), ``make top-signoff`` passed 24 groups in 4,452 s: lock, size, placement, structure, design, crossings, equiv, LVS, grid, parasitics, electrical, slack (42 of 42; func mode worst setup +4.7 ps at SS, +81.9 ps at TT, +119.9 ps at FF, worst hold +5.3, +12.3 and +5.0 ps), corners, macros, bench (16 of 16), power, exceptions, constrained, sdc, coverage, routing, rtl, ir and gatesim (24 of 24).
Its clocks group passed 16 of 17 items and failed the 17th only on the pending row:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 4046 s
           fail pending/port_skew/func/*/clk: nothing fails under the pending row eme_top:clocks:port_skew/func/*/clk: remove the row

So the port registers' clock skew, open since record 011, now passes at every corner; the row was taken out (commit 50d98b6), and the run, with DRC at 108 of its 505 windows, was stopped and started again as ``signoff run signoff/eme_top.toml -j 8 --record --out build/signoff/eme_top`` (``make top-signoff``'s command with 8 jobs in place of 4).

``make handoff`` on the finished top, beside the sign-off run: 2,426 s, all 12 read-back checks passed.
CI from fresh clones with an empty HOME: commit af39e0c, beside the layout runs, 12 passed, 0 failed, 1,803 s; commit 2266e9f, beside the sign-off run, 12 passed, 0 failed, 1,892 s.

That run, from 12:36 UTC, ended at 13:46 UTC (4,183 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed      PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed        PASS  drc          3 of 3 items passed, 4166 s
   PASS  ir           2 of 2 items passed        PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +4.7 ps at SS, +81.9 ps at TT and +119.9 ps at FF, hold +5.3, +12.3 and +5.0 ps, in both modes; 0 DRC violations; IR drop 1.61% (11.3 mV) at 321.6 mW; 38,990 placed cells, 7,166.2 um² in its count, 1,002,087 um of wire; its rows of ``runs/signoff.csv`` were written by ``--record``.
The port registers' clocks, which missed by up to 63.0 ps at FF on the top of runs/023, now stay within their 50 ps at every corner; the mean clock arrival at the port registers is 651.6 ps at SS, 521.2 ps at TT and 453.6 ps at FF, and that of ``ring_clk`` 671.5, 527.8 and 449.2 ps.
