A scroll of -128 cells, the neighbor links' hold budget, and the top's floorplan checks
=======================================================================================

Runs of 2026-12-26 from an empty build folder.
OpenROAD ran on 4 threads and detailed routing on 8.

A scroll of exactly -128 cells
------------------------------

The sequencer took a 16-bit origin difference of -128 (0xFF80) for a partial scroll, since its whole-map clear looked only for bits 15 to 7 that were neither all zeros nor all ones, and the partial range ``0 - difference[6:0]`` was then empty.
The new bench case ``scroll`` (run after ``jumps`` as ``test=jumps,then=scroll``) fills every cell with NEAR at 65535, moves the origin by dx = -128 and dy = +2 with a frame that measures nothing, fills again, then moves by dx = -3 and dy = -128.
On the previous sequencer (a private copy of ``rtl/eme_sequencer.sv`` at commit adcb856):

.. code-block:: text

   BENCH FAIL frame 1: 2032 of 2048 layer beats differ, lanes 11111111
   BENCH FAIL frame 2: 2032 of 2048 layer beats differ, lanes 11111111
   BENCH FAIL frame 3: 2048 of 2048 layer beats differ, lanes 11111111

A copy mended on x alone still failed frame 3, so each axis is tested on its own.
With the mended sequencer (commit 263e771) the 12 bench runs pass at WINDOW 3 and at WINDOW 7, the model's 64 tests pass, and the sign-off bench passes 16 of 16 items (20.9 s of its 40 s).

The neighbor links' hold budget
-------------------------------

Held against a minimum input delay of 0 (commit d6b5c0b), the tile's tree stage read SS setup -5.7 ps, SS hold -24.7 ps, FF setup +40.1 ps and FF hold -35.5 ps.
Its hold repair found 3,424 endpoints and inserted 3,850 buffers, and stopped with the window former's neighbor registers still missing.
Read on the tree stage's database, port by port:

.. list-table::
   :header-rows: 1

   * - Ports (58 of each)
     - Hold at FF, ps
     - Setup at SS, ps
   * - ``*_neighbor_in``, minimum input delay 0
     - -39.3 to -28.5
     - -4.4 to +14.7
   * - ``*_neighbor_out``, minimum output delay -40
     - +12.9 to +25.7
     - -4.6 to +29.7

A neighbor input reaches its register through its input buffer and one or two gates (24 ps at FF, 64 ps at SS on the longest), and the capture registers clock up to 48.6 ps after the port's reference at FF.
A delay on the path or a later capture clock gives FF hold only at about 1.6 ps of SS setup for each ps, and no input had the setup slack for that: the window of 0 to 860 ps leaves the receiving tile less than the register's setup and hold times, the uncertainty and the derated clock need.
The sending side has room, so the budget moves there (commit 2293811): the sending tile keeps at least 50 ps from its clock to the port at FF, the receiving tile holds against 40 ps (sign-off budget [0.040, 0.860]), and each link has 10 ps for the skew between adjacent tiles.
The run was stopped in its route stage.

The top's tree stage puts the tiles' clock pins close together, read on the tree-stage database with one corner a session:

.. list-table::
   :header-rows: 1

   * - Top
     - Tile pins at FF, ps
     - Spread
     - Largest between neighbors
   * - trial, on the tile views of the first run's tree stage
     - 372.8 to 374.9
     - 2.1
     - 0.5
   * - main line, on the tile's routed views
     - 372.4 to 374.6
     - 2.2
     - 0.7

The tile with the new budget, from its global placement (commit 2293811):

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup, ps
     - SS hold, ps
     - FF setup, ps
     - FF hold, ps
   * - tree (27 hold buffers)
     - -5.7
     - +15.3
     - +40.1
     - +0.9
   * - global route
     - -6.6
     - +9.7
     - +32.4
     - -2.0
   * - flavor swaps (26 to SLVT, one leaf slower, 6 hold cells slower)
     - +2.5
     - +7.2
     - +33.9
     - +2.7
   * - final
     - +2.5
     - +7.2
     - +33.9
     - +2.7

The detailed route ended with 0 violations; the final tile has 77,146 cells, 11,853.5 um² and 57.3% of its core.

``make tile-signoff`` (with ``--record``, which wrote the tile's rows of ``runs/signoff.csv``) on this tile, 20:47 to 22:13 UTC:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1303 s
   PASS  clocks       16 of 16 items passed, 4086 s
   PASS  sdc          23 of 23 items passed, 4088 s
   PASS  ir           2 of 2 items passed, 4677 s
   PASS  drc          3 of 3 items passed, 4961 s
   PASS  mutants      2 of 2 items passed, 5144 s
   SIGNOFF PASS eme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +1.6 ps at SS and hold +1.9 ps at FF in both modes, clock latency 190.5 ps and skew 51.6 ps at SS, IR drop 0.43%; the routed tile has 3,372 SLVT cells of 77,146 (4.4%, ``scripts/vt_share.tcl``).
``make -k tile-pins tile-settings tile-vt tile-scan-shift`` passed, 12,478 of 12,478 flip-flops shifting through 16 chains.

The top's floorplan checks
--------------------------

``scripts/top_settings.tcl`` and ``scripts/sram_channels.tcl`` on the main line's power-grid database (``make top-settings``):

.. code-block:: text

   tile channel 0-1: 3.312 um   (and the six others the same)
   keep-outs: 24 macros against 7226 rows and 14591 placed cells
   utilization 39.6% (5360.2 um2 of cells in 13530.5 um2 of placeable rows)
   pins: 576 signal ports on the west edge, clk at y 1.596, measurement bus from pin 158 to 416
   scan: 9716 scan flip-flops, 4 in reset synchronizers, 16 chains through 224 tile links
   top settings: 0 failures
   channel at x 48.330 to 58.330 um: 10.000 um, faced by 6 banks
   channel at x 91.580 to 101.580 um: 10.000 um, faced by 2 banks
   channel at x 168.080 to 178.080 um: 10.000 um, faced by 6 banks
   channel at x 211.330 to 221.330 um: 10.000 um, faced by 2 banks
   PASS every SRAM channel within 10.0 um

Each check failed on copies of the database made bad for it: a bank turned or moved 2 um, a tile unfixed and moved, ``frame_done`` moved to the north edge, a halo blockage or the M9 straps deleted, a chain cut between two tiles, a plain flip-flop added, every other row removed, and a copy of the flow scripts routing to M8.
``top-channels`` has not yet run on a final top.

CI from a fresh clone with an empty HOME: 12 passed, 0 failed, at commit 263e771 in 1,911 s beside the tile's route stage, and at commit e10ef09 in 1,583 s beside the top's route stage.

The top on these sources
------------------------

``make top-final`` from an empty top build at commit 263e771, on the signed-off tile's views (``build/eme_tile/views``), from 20:46 UTC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, s
     - Figures
   * - synthesis, floorplan, power grid
     - 15, 16, 96
     - 26,488 cells synthesized
   * - global placement, placement
     - 301, 145
     - 48,070 cells, 49.0% of the placeable rows; SS setup +1.0 ps, hold +10.1 ps
   * - tree
     - 323
     - 50,769 cells; SS setup +1.4 ps, hold -27.3 ps
   * - route stage
     - 3,122
     - first global route SS setup -273.9, hold -21.7, FF hold -32.9 ps; at its end SS setup -73.6, hold -32.8, FF setup +57.4, hold -49.5 ps, 759 overflowing gcell edges

Record 020's trial S, the main line's route stage before these changes, ended at SS setup -80.8 and hold -55.1 ps and FF hold -59.1 ps.

The detailed route ended with 0 violations in 1,717 s; the extracted top read SS setup -84.2 ps and hold -38.1 ps, FF setup +98.6 ps and hold -61.6 ps before the first ECO round.

The ECO rounds (``flow/top/eco.tcl``, each on its own extraction):

.. code-block:: text

   round 1: 304 cells to SLVT, 816 to slower flavors, 1,211 hold cells at 1,178 pins; 0 route violations, 1,611 s
   its extraction: SS setup -553.9, hold -1.4; FF setup +70.2, hold -10.3
   round 2: swaps to SS setup -179.7; 24 hold cells
   round 3: after its slew repair SS setup -28.8, hold -21.8; FF hold -57.1; 219 slew cells, 2 clock moves;
     its detailed route left violations, and its retry stage (flow/top/eco_retry.tcl) was running at 23:54 UTC

The setup miss after round 1 is a feed slot from tile 0 into tile 1 (``lane_head.slot[1].low[60]`` to tile 1's ``west_feed_in[60]``, -553.9 ps): its hold cell ``eco_hold_852`` (HB4xp67) stands on the lane head's rows at x = 263.2 um, just west of tile 0, since the 3.3 um channel between tiles 0 and 1 has no rows, so its nets cross tile 0 there and back and the cell drives 59.2 fF with 1,437 ps of slew.
Round 3's slew repair took SS setup from -179.7 to -28.8 ps.

The neighbor links flat
-----------------------

The routed top before its ECO rounds (its ``7_route`` database written as a netlist, with its extraction), flat with the eight tiles' netlists and extraction and propagated clocks, the worst path through each tile's neighbor inputs:

.. list-table::
   :header-rows: 1

   * - Link
     - Hold at FF, ps
     - Setup at SS, ps
   * - tile k-1 into tile k's ``west_neighbor_in``, k = 1 to 7
     - +18.9 to +36.9
     - +684.8 to +733.7
   * - tile k+1 into tile k's ``east_neighbor_in``, k = 0 to 6, but tile 4 into tile 3
     - +21.0 to +29.0
     - +721.2 to +728.6
   * - tile 4 into tile 3
     - -11.1
     - +741.6
   * - wrap link, tile 7 into tile 0
     - +310.2
     - -12.7
   * - wrap link back, tile 0 into tile 7
     - +374.0
     - -98.4

The miss from tile 4 into tile 3 (``west_neighbor_out[11]`` into ``window_former.east_hold[0][11]``) has two causes, read against the same path from tile 3 into tile 2.
Tile 4's launch register is clocked 24.5 ps earlier than tile 3's at FF (478.9 against 503.4 ps, early), so the routed trunk puts tile 4's pin well ahead of tile 3's, where the tree stage's estimate had them 0.3 ps apart.
And the two tiles meet across the trunk's root split, so the common clock path credits 31.8 ps against 45.8 ps between tiles 3 and 2.
The link's 10 ps allowance covers neither.

The top's own timing, against the tile's views, reads the same link at +14.9 ps, 26.0 ps better than flat: the FF view gives 193.1 ps from tile 4's clock pin to ``west_neighbor_out[11]`` where flat timing gives 175.5 ps, and 127.0 ps of hold at tile 3's ``east_neighbor_in[11]`` where flat timing needs 135.5 ps.
Timed alone at FF from an ideal clock edge with the 5 fF port load, as its views are written, the tile reads 179.4 ps from its clock pin to that port (121.9 ps of it to the register's clock).
At the top's clock slew and load the view gives 13.7 ps more than that, while flat timing gives 3.9 ps less (122.5 ps of it to the register's clock), so the view's arc, not the tile, is where the 17.6 ps arise.
The FF view holds one table for each clock-to-output arc, indexed by load alone (``west_neighbor_out[11]`` falls 203.3 ps after the clock at 1.44 fF), and that is the late figure: the top's early cell derate of 0.95 turns it into 193.1 ps for hold, where the tile's early figure is 175.5 ps.
The ECO rounds, which judge the top against those views, therefore see no miss on this link.

Not run
-------

The top of the current sources did not reach its closing rounds, final stage or sign-off in these runs, so its sign-off, the flat timing and skew scripts on its final database, ``make top-channels``, ``make handoff`` and ``make signoff`` from an empty build folder are not run on it.
The neighbor links' flat figures above are those of its route stage, before the ECO rounds.
