Hold across the tile edges timed flat, and the ECO route's retries against a macro
=================================================================================

Runs of 2026-12-27 on the build folder of record 024: the tile of commit 2293811 and the top of the current sources up to its detailed route (``7_route``, no violations), unchanged since.
OpenROAD ran on 4 threads and detailed routing on 8; the trials' detailed routes ran on 6, beside the main line.

The third ECO round's route retries
-----------------------------------

Record 024's run of ``make top-final`` stopped with its third ECO round's route retry running.
It was resumed from that retry with the same commands and files.
The round's own detailed route and each retry session, which routes again only the nets that a violation names, ended with one violation, the same in kind each time:

.. code-block:: text

   session 1 (round 3):  Metal Spacing  inst:map_controller.bank\[1\].sram.macro net:net36678  (48.3300, 129.6720) - (48.3430, 129.6900) on M2
   session 2 (retry):    Metal Spacing  inst:map_controller.bank\[2\].sram.macro net:net36678  (48.3300, 178.6500) - (48.3430, 178.6680) on M2
   session 3 (retry):    Metal Spacing  inst:map_controller.bank\[1\].sram.macro net:net36678  (48.3300, 158.0580) - (48.3430, 158.0760) on M2

``net36678`` is a net of round 3's slew repair: ``wire36678`` (BUFx3) at y = 182.5 um drives three loads down the SRAM channel between the map banks' two columns (x = 48.33 to 58.33 um), from y = 120.4 to 19.4 um, all at x = 52.7 to 53.5 um.
Each retry session took 35 minutes, and the fourth was stopped.
Where a violation names a macro, the next session now routes every signal net again on the global-route guides that the database keeps (51,357 nets, all with guides; commit 67ac5a9), and ``make top-final`` started again from the ECO stage's first extraction at 02:26 UTC.

The ECO stage again, with that change
------------------------------------

``make top-final`` from the ECO stage's first extraction (02:26 UTC), on record 024's route stage, unchanged:

.. code-block:: text

   extraction of 7_route: SS setup -84.2, hold -38.1; FF setup +98.6, hold -61.6
   round 1: 304 cells to SLVT, 816 to slower flavors, 1,211 hold cells; 0 route violations, 1,940 s   (as in record 024)
   round 2: 82 cells to SLVT, 24 hold cells; 0 route violations, 1,672 s; SS setup -179.7            (as in record 024)
   round 3: 219 slew cells, 2 clock moves; its route left the same violation as in record 024
            (bank 1's edge, net36678), 2,595 s; retry session 2 routed all 48,809 signal nets
            again on their guides: 0 violations, 32 minutes in the router, 2,225 s
   extraction after round 3: SS setup -20.7, hold +7.1; FF setup +106.5, hold -17.5
   round 4: 7 cells to SLVT, 26 to slower flavors, 55 slew cells, 52 hold cells; 0 route violations, 1,746 s
   extraction after round 4: FF hold -9.1 before the closing rounds, 131 pins over the slew limit;
            shift mode's scan-in pins worst +4.9 ps

Round 3 read SS setup -28.8 ps and FF hold -57.1 ps inside its session, after its slew repair and before its route, as in record 024, whose figures those are; the extraction of the routed round reads -20.7 ps and -17.5 ps.
The closing rounds (``7_fix``) started at 05:32 UTC.
Their first round split no OR chain, added 185 slew cells and made 4 clock moves, and read SS setup +3.8 ps, SS hold +7.1 ps, FF setup +117.3 ps and FF hold +0.7 ps on its own estimate before routing, with 14 pins still over the slew limit.
Its route ended with one violation of the same kind, ``net36898`` against map bank 0's edge at (48.330, 67.491) um on M2, so its retry session routes every signal net again; that session was running when this record was written.
The hold round, stage ``7_links``, the final stage, the sign-off and the flat checks have not run on this top.

Five detailed-route sessions of ECO rounds on this top have now ended on M2 within 13 nm of the map SRAMs' east edge at x = 48.33 um, on two nets that ECO rounds added in the channel beside it (``net36678`` of round 3, four sessions, and ``net36898`` of the first closing round); a routing blockage on M2 along that edge, set at the route stage, would keep the router off that track from the start, at the cost of a new route stage.

Hold across the tile edges, timed flat
--------------------------------------

Stage ``7_links`` (commits bb41017 and f9f1fef) takes the hold round's database, extracts it, writes it as a netlist, times it flat with all eight tiles at SS and FF (``flow/top/flat_hold.tcl``) and lists every register path that crosses a tile edge and holds by less than 10 ps.
``flow/top/links.tcl`` then puts each endpoint's HB4xp67 cells on the pin that all its listed paths pass with the most setup room against the views: the capturing tile's input port, or a top cell's input along the path.

Its lists on the route stage's database, before any ECO round:

.. list-table::
   :header-rows: 1

   * - Capturing tile and its inputs
     - Paths below 10 ps at FF
     - Worst, ps
   * - tile 0, ``west_feed_in``
     - 447
     - -64.8
   * - tile 0, ``west_control_in``
     - 156
     - -35.8
   * - tile 0, ``west_scan_in``
     - 15
     - -28.8
   * - tile 1, ``west_feed_in``
     - 211
     - -32.6
   * - tile 1, ``west_control_in``
     - 63
     - -11.4
   * - tile 2, ``west_feed_in``
     - 36
     - -5.9
   * - tile 3, ``east_neighbor_in`` (from tile 4)
     - 174
     - -11.1

1,102 paths into 200 endpoints at FF; at SS no path across a tile edge held by less than 10 ps (452 inside one level).
Each sta session took about 10 minutes.
The feed and control paths are the top's own misses before its ECO rounds, which those rounds see and mend; the neighbor link is the one that they do not see (record 024).

Trial 1, the stage as at commit bb41017, on the route stage's database: 237 cells at 191 pins, routed with no violations.
Flat after it, every tile edge held at FF with +7.5 ps or more (tile 3's east edge +38.0 ps, all links between neighbors +19.2 ps or more, the wrap links +320.2 and +384.8 ps), and 13 paths across a tile edge still held by less than 10 ps.
But the cells for the feed inputs of tiles 1 and 2 stood 26.1 to 90.5 um from their pins, since those pins face the 3.3 um channel between the tiles, which has no room for cells, and the legalizer put the cells on the rows below the tiles or beside tile 0.
A feed slot into tile 1 then missed setup at SS by 980.4 ps flat (``lane_head.slot[1].low[58]`` into ``feed_q[58]``).
The cells for tile 3's neighbor inputs stood 10.7 to 12.9 um from theirs, on the rows below the tiles.
Since commit f9f1fef a chain whose cells land over 20 um from their pin is taken out before routing and its endpoints are listed; on the same database 18 pins lose their cells (16 feed inputs of tile 1, one control input of tile 1, one feed input of tile 2).

Trial 2, the stage as at commit f9f1fef, on the same database and lists: 219 cells at 173 pins, routed with no violations; 18 endpoints listed without cells.
Flat after it (``scripts/flat_timing.tcl`` on the trial's extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Before the stage
     - After trial 2
   * - tile 4 into tile 3, hold at FF
     - -11.1 ps
     - +37.2 ps or more (tile 3's east edge, worst +37.2 ps on the link from tile 3 into tile 4)
   * - the other 13 links between neighbors, hold at FF
     - +18.9 to +36.9 ps
     - none below +10 ps in the stage's list; +18.9 to +37.2 ps where a link is a tile edge's worst path
   * - wrap links, hold at FF
     - +310.2 and +374.0 ps
     - +308.7 and +374.5 ps
   * - paths across a tile edge below 10 ps at FF
     - 1,102
     - 128, all into the feed inputs of tiles 0 to 2: tile 1's at -22.8 ps (``lane_head.slot[1].low[38]``), tile 2's at -8.4 ps, tile 0's at +5.7 ps or more
   * - register setup at SS, whole top
     - -98.4 ps (the wrap link back)
     - -84.2 ps (inside the top, before its ECO rounds)
   * - wrap links, setup at SS
     - -12.7 and -98.4 ps
     - -12.5 and -52.8 ps
   * - register hold at FF, whole top
     - -64.8 ps (a feed slot into tile 0)
     - -61.6 ps (inside the top, before its ECO rounds)

The before column is flat timing of the route stage's database in the same sessions' way (``scripts/flat_timing.tcl``, this session).
The wrap link back, whose cells were not touched, read 45.6 ps better at SS after the trial, whose detailed route moved wires around it; the stage judges no setup by flat timing, so that gain is the router's, not the stage's aim.
The feed inputs of tiles 1 and 2 that kept their misses are those whose cells had no room within 20 um; on the main line the top's own ECO rounds reach them first, against the views.
The trials' databases stay outside the build folder and are not used further.

CI
--

``.ci/run`` from fresh clones with an empty HOME, beside the layout runs: commit bb41017, 12 passed, 0 failed, 2,061 s; commit ba0278f, 12 passed, 0 failed, 1,904 s.
The flow's new files (``flow/top/flat_hold.tcl``, ``flat_hold.sh``, ``links.tcl``, ``netlist.tcl``) and the changed ``flow/top/eco_route.tcl`` run only in the top's layout stages, which CI does not run.
