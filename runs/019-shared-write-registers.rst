Tile sign-off with its new tree, and the top's channel demand cut at its source
===============================================================================

Runs of 2026-12-25.
The tile was carried from its tree stage to sign-off on branch ``tile-clock-share``, in a folder of its own seeded with the signed-off tile's synthesis, floorplan, grid and placement (records 010 and 014), and then merged.
The top trials ran through make (``make top-groute``), each from a work tree of its own with the change under trial, OpenROAD on 4 threads.
They are judged at the route stage's first global route, and none went on to detailed routing.

Tile
----

Commit 24b8746 feeds the tree's input-capture leaf copies through a BUFx4f (record 017).
Its tree stage read ``clk`` at 195.9 to 234.9 ps at SS and setup -5.7 ps, as in record 017.
The detailed route ended with 0 violations (1,020, 26, 4, 3, 3, 0 over the last iterations) in 2,827 s on 8 threads.
The route stage's global route read setup -6.7 ps at SS and hold -2.1 ps at FF, and the ECO stage then stopped:

.. code-block:: text

   before SS setup -6.8 hold 14.4 FF setup 34.0 hold -2.6
   leaf clock_input_2 to BUFx16f_ASAP7_75t_R: setup -1.9 to 2.2 ps
   hold below margin: pass_one.visibility.result[18]$_SDFF_PP0_/QN to pass_one.valid_hold[0][13]$_DFF_P_/SI -2.63 ps
   FLOW-FAIL flavor swap left a hold miss at FF

The miss is a scan link from one register's QN straight to the next one's SI, a path with no data cell for the hold swaps to slow.
The ECO now slows the launching register of such a path instead, whose clock pin load differs by 0.02 fF between flavors (0.540 fF LVT, 0.520 fF RVT), under the same setup checks as every other swap.
Two cells took a slower flavor, and the stage ended at setup +2.2 ps and hold +7.6 ps at SS, setup +34.0 ps and hold +1.6 ps at FF.

``signoff run signoff/eme_tile.toml`` then gave ``SIGNOFF PASS eme_tile: 27 passed`` in 47 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off tile before (record 014)
     - This tile
   * - clock latency at SS, ps (sign-off)
     - 248.6
     - 190.4
   * - clock skew, ps (sign-off)
     - 62.0
     - 51.1
   * - setup slack, ps
     - +1.2
     - +2.1
   * - hold slack, ps
     - +3.2
     - +1.6
   * - cells
     - 76,973
     - 77,157
   * - cell area, um²
     - 11,874.7
     - 11,854.3
   * - power, mW
     - 26.3
     - 25.4

The tree stage, the ``-slack_max`` fix, the leaf copies and the ECO change are on the main line from commit 84e8887.

Bank fences (trials A and B)
----------------------------

Record 015 traced 47% of the first global route's overflow to the depth field's shared channel beside banks 0 and 3, whose cell band was 98% full, 72 um² of it with measurement-bus repeaters.
Trial A drew an exclusive region over that channel row, from the bottom to the top edge of the two banks, for the banks' own registers, the drivers of their input pins and the cone from their read data to the next registers (1,847 cells, 305.9 um²).
Trial B drew a second one over the middle row.
Global placement with a region stopped at once, since it counted every fixed cell of the core into the region's area:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        55943.693 um^2
   [INFO GPL-0019] Utilization:                    -0.573 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The regions were then drawn after global placement, so that the placement stage's legalizations enforced them.
Banks 0 and 3 kept all their write data drivers in the channel, but the measurement bus's BUFx16f repeaters moved to the middle row (235 to 309) and to the depth field's second channel (97 to 171), and 105 of bank 1's and 87 of bank 4's write data drivers left their row.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow, first global route
     - Wire, m
     - SS setup, ps
     - FF hold, ps
   * - record 014
     - 12,296
     - 1.33
     - -294.6
     - -164.5
   * - A, south row fenced
     - 42,070 (M6 22,049, M4 15,012)
     - 1.55
     - -326.6
     - -210.0
   * - B, south and middle rows fenced
     - 33,100 (M6 17,648, M4 10,890)
     - 1.58
     - -224.2
     - -239.5

The bus's repeaters went where its wires then had to turn, and both trials were stopped after their first global route.
Cell room in the band is not what limits the channel, as trial T5 of record 018 also found: its demand is.

Shared write data registers (trial C)
-------------------------------------

Every depth bank writes the same word at the same edge, and banks 0 to 2 face banks 3 to 5 across the shared channel row by row, so banks 3 to 5 now take the write data register of the bank across the channel (commit f6d17d0).
That removes 768 registers and three clock gates, and each shared bit crosses the 10 um channel straight, since the two banks' write data pins stand at the same height.
The change was reviewed as the plan was (``doc/design_review.rst``), and the bench (16 of 16), the tile's bench (8 of 8), coverage, mutants and the four-state simulation pass on it.
Synthesis gives 4,215.1 um² of cells against 4,474.8.

On record 014's tile views the first global route overflows by 6,873 against 12,296:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1023484        219675           21.46%             2 /  1 / 155
   M3             1203084        380560           31.63%             0 /  4 / 217
   M4              959145        213659           22.28%             3 /  1 / 827
   M5             1355246        479706           35.40%             1 /  4 / 262
   M6             1314079        564879           42.99%            10 /  1 / 2975
   M7             1297270        254362           19.61%             1 / 10 / 2437
   Total          7152308       2112841           29.54%            17 / 21 / 6873

``scripts/channel_demand.tcl`` on this trial's tree-stage database puts 1,918 of the overflow in the depth field's shared channel south of y = 88.5 um (5,723 before), 673 in the map field's south row, 242 in the south channel and 2,260 in the feeder strip (M7 1,862, the clock wires under an M7 strap pair that record 015 found).
In the depth channel's south row the SRAM pin nets fell from 57.79 to 39.46 mm of demand, and the measurement bus is now the largest class in its overflowing M2 (47%) and M4 (41%) gcells and 29% of its overflowing M6 demand.

The route stage went on to its end: setup -218.8 ps and hold -223.8 ps at SS, setup -53.0 ps and hold -252.1 ps at FF, against -557.9, -104.4, -178.7 and -117.5 ps in record 014.
Setup misses at the map read select (``map_controller.select_second[0]`` to ``read_data[159]``, -218.8 ps) and at the layer egress's ``shown`` select into ``layer_tdata`` (-209.0 ps).

Placed utilization fell to 48.1% of the placeable rows against the 52% target, since the rows of the SRAM channels stay at the 5.4 um band that the floorplan keeps at the least (``TOP_SRAM_BAND``) while the cells shrank.
The project's utilization check allows 3 points and fails at 48.1%.

Clock detours
-------------

``scripts/clock_detour.py`` compares each clock net's global-route guides with the span of its cells, on trial C's first global route:

.. code-block:: text

   1794 clock nets west of the tile row, 56 with guides over 50 um beyond their span
      195 um beyond, guides   237 um, span    42 um,   2 cells  delaynet_0_clk
      193 um beyond, guides   333 um, span   141 um,  12 cells  net24086
      176 um beyond, guides   317 um, span   141 um,   9 cells  clknet_1_0__leaf_ingress.header_clock
      154 um beyond, guides   210 um, span    56 um,   5 cells  clknet_1_1__leaf_depth_bank\[7\].server.write_register.write_clock
      151 um beyond, guides   239 um, span    88 um,   2 cells  depth_bank\[1\].server.write_register.write_clock
      142 um beyond, guides   243 um, span   102 um,   6 cells  clknet_1_0__leaf_depth_bank\[1\].server.write_register.write_clock

The worst hold path at the end of trial C's route stage captures at ``depth_bank[1].server.data[248]``, whose clock reads 820.4 ps at FF there and 551.9 ps on placement wires.
The clock nets are held to M6 and M7, where M6 is the only horizontal layer over the SRAMs and M7 is the channels' busiest vertical layer, so they lose the congested gcells to the signals and detour.

The new tile's views (trial D)
------------------------------

Trial D is trial C on the views of the tile signed off above.
The tree stage balanced the top's registers to the tiles' new target, 597.1 ps at SS against 646.5 ps, with the trunk reaching the tiles' clock pins at 411.7 ps:

.. code-block:: text

   tree clk SS registers 9622 insertion_min_ps 597.3 insertion_max_ps 682.2 skew_ps 84.9
   tree clk tiles' pins at SS 411.7 ps, target 597.1 ps

The first global route overflowed by 6,652, and the route stage ended at setup -139.4 ps and hold -207.3 ps at SS, setup +26.9 ps and hold -227.3 ps at FF.
Its worst setup paths are ``layer_egress.shown`` into ``layer_tdata`` (-139.4 ps) and ``meas_tvalid`` into the sequencer's position registers (-120.4 ps), and its worst hold paths end at ``depth_bank[1].server.data``, whose clock detours as in trial C.

Measurement ports at the middle of the edge (trial E)
-----------------------------------------------------

The measurement stream's ports stood from y = 5.1 to 119.7 um on the west edge, so the bus entered the depth field in its south row, where banks 0 and 3 have their pins.
Trial E moves them to the middle of the edge (y = 71.7 to 186.2 um), with the layer stream's ports below and above them, so that the bus enters at the middle row and fans out up and down from there.
On trial D's flow otherwise, the first global route overflowed by 5,721 against 6,652, with M2 to M5 at 694 against 1,363:

.. code-block:: text

   M2             1023452        210285           20.55%             2 /  1 / 79
   M3             1203084        376588           31.30%             0 /  2 / 64
   M4              959145        209286           21.82%             4 /  1 / 488
   M5             1355246        472981           34.90%             1 /  2 / 63
   M6             1314079        557040           42.39%            10 /  1 / 2470
   M7             1297270        249543           19.24%             1 /  9 / 2557
   Total          7152276       2075723           29.02%            18 / 16 / 5721

Its first global route read setup -339.9 ps and hold -257.2 ps at SS and hold -261.7 ps at FF; the trial was stopped after it.

Clocks on M5 to M7 (trials F and G)
-----------------------------------

Trial F routes the clock nets on M5 to M7 instead of M6 and M7, on trial D's tree-stage database, and trial G does the same on trial E's.
The overflow fell to 4,311 and 3,131, but almost all of the fall is M7 in the feeder strip (2,307 to 125 in trial F), the clock wires under an M7 strap pair that record 015 found and that detailed routing clears; M2 to M6 changed by under 10%.
The clocks then ran partly on M5, and hold got worse: trial F read hold -336.7 ps at SS and -352.3 ps at FF on its first global route against trial D's -221.2 and -228.9 ps, and -331.1 and -343.9 ps after its slew repair against -208.5 and -239.5 ps.
On trial F's first global route ``depth_bank[1].server.write_gate``'s output net carried 38.6 fF and the leaf buffer below it 166.6 ps, and the capture clock of ``depth_bank[1].server.data[119]`` reached 867.7 ps at FF.
Both trials were stopped, and the clocks stay on M6 and M7.

Layer port selects and gated trees pulled to their registers (trial H)
----------------------------------------------------------------------

Trial H adds two changes to trial E.
The layer egress's port multiplexers take their select from 16 copies of ``shown``, one for each 16 bits, kept apart in synthesis (commit 8da8aba).
Placed setup went from -83.4 ps to -3.1 ps, with the map read select now first and no ``layer_tdata`` path among the 40 worst (-77.1 ps before).
And every buffer below a clock gate was moved to the centre of the registers it clocks before legalization (106 buffers), since the builder had put the upper levels of the depth banks' write trees in the lane head at x = 255.8 um, 40 to 85 um across the SRAM columns from both their gate and their registers, and the root of bank 0's tree in the south channel.
The tree stage then read ``clk`` at 619.8 to 680.6 ps at SS (skew 60.8 ps against 84.9 ps in trial D), and the clock nets with guides over 50 um beyond their span fell from 56 to 35.
But the first global route overflowed by 7,947 against trial E's 5,721 (M6 3,521, M7 3,019, M4 755), 2,387 of it in the depth field's shared channel south of y = 88.5 um, where the depth SRAM pin nets grew from 39.46 to 44.47 mm and the clock classes from 2.09 to 2.90 mm: the pulled buffers took band sites beside the banks' pins, and the clock wires now ran through the congested rows.
It did what it was meant to do for the clock, though.
Trial H's route stage went on to its end, with hold 117.8 ps better at SS and 107.9 ps better at FF than trial D's:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup, ps
     - SS hold, ps
     - FF setup, ps
     - FF hold, ps
   * - slew and load repaired
     - -319.0
     - -138.6
     - +42.6
     - -154.0
   * - setup repaired
     - -76.8
     - -138.6
     - +72.9
     - -154.0
   * - leaves rebalanced
     - -121.9
     - -108.9
     - +72.7
     - -130.9
   * - routed globally
     - -225.4
     - -89.5
     - +97.6
     - -119.4

against trial D's -139.4, -207.3, +26.9 and -227.3 ps at the stage's end.
Its worst setup and hold paths are now input paths, ``meas_tdata[12]`` into ``ingress.beat_data[12]`` (-225.4 ps at SS) and ``meas_tvalid`` into the sequencer's position registers (-219.0 ps), ``meas_tdata[26]`` into ``ingress.beat_data[26]`` (-119.4 ps of hold at FF), whose budgets end at the mean clock arrival while these port registers are clocked away from it; depth bank 1's write registers follow at -112.8 ps of hold at FF.
The pull is not kept, since the route's legality comes first and it raised the overflow by 2,541; the gated trees need room in the channel bands beside their registers before it can serve.

The main line (trial J)
-----------------------

Trial J is the main line at commit d87c861: shared write registers, measurement ports at the middle of the edge, 16 layer port selects, clocks on M6 and M7, and the tile of commit 84e8887.
Placement read 47,432 cells, 47.9% of the placeable rows and setup -3.1 ps, and the tree stage ``clk`` at 616.0 to 677.3 ps at SS (skew 61.3 ps) with the trunk at the tiles' pins at 411.7 ps.
The first global route overflowed by 5,406, with 2.05 m of wire:

.. code-block:: text

   M2             1023492        209887           20.51%             2 /  0 / 85
   M3             1203084        374612           31.14%             0 /  3 / 77
   M4              959145        203201           21.19%             3 /  1 / 458
   M5             1355246        464718           34.29%             1 /  2 / 84
   M6             1314079        555605           42.28%            12 /  1 / 2569
   M7             1297270        244345           18.84%             0 /  9 / 2133
   Total          7152316       2052368           28.70%            18 / 16 / 5406

and read setup -510.0 ps and hold -251.9 ps at SS, setup -41.5 ps and hold -251.3 ps at FF.
The route stage went on to its end:

.. code-block:: text

   slew and load repaired SS setup -352.2 hold -204.2 FF setup -24.0 hold -210.4
   setup repaired SS setup -127.6 hold -204.2 FF setup 107.9 hold -210.4
   leaves rebalanced SS setup -147.3 hold -179.7 FF setup 93.8 hold -194.9
   routed globally SS setup -136.6 hold -245.5 FF setup 137.8 hold -254.5

No ``layer_tdata`` path is among its 20 worst setup paths now, which trial D led with -139.4 ps.
The worst are ``meas_tvalid`` into the sequencer's position registers and the ingress's index (-136.6 to -110.9 ps), and the worst hold paths end at depth bank 1's write registers (-254.5 ps at FF), as in trials C and D.

Narrower SRAM channel bands (trial K)
-------------------------------------

With the cells 5.8% smaller, the bands of the SRAM channels stay at their least width (``TOP_SRAM_BAND``, 5.4 um), so the placed top fills 47.9% of its placeable rows, which fails the project's utilization check (52% within 3 points).
Trial K is trial J with the least band width at 4.6 um, which lets the floorplan size the bands for 52% (4.644 um).
It placed at 51.2% and setup -1.9 ps, but its tree's skew at SS rose to 155.5 ps (606.1 to 761.6 ps) and the first global route overflowed by 8,194 (M6 4,148, M4 861) with 2.26 m of wire, against 5,406 and 2.05 m.
It was stopped, and the bands stay at 5.4 um, so that the utilization check stays failed on the main line.

``scripts/channel_demand.tcl`` on trial J's tree-stage database repeats its first global route (5,400 of overflow by the grid's count) and puts 1,438 of it in the depth field's shared channel south of y = 88.5 um, against 5,723 in record 015, 96 in the map field's south row (1,191 in record 015), 198 in the south channel under the depth field and 1,930 in the feeder strip, nearly all M7 clock wire under its strap pair.
In the depth channel's south row the demand is 82.70 mm against 123.76 mm of supply (91.68 mm in record 015), of which the depth SRAM pin nets take 42.41 mm (57.79) and the measurement bus 12.75 mm (18.72).
Its overflow is now mostly M6 (686 of 1,438), where the depth SRAM pin nets fill 47% of the overflowing gcells' demand, the measurement bus 24% and the map read bus 11%.
``eme_top_hot_layers_019.png`` draws trial J's overflowing gcells layer by layer, as ``eme_top_hot_layers.png`` does for record 015: the M3 and M5 hot spots beside banks 0 and 3 are gone, and M6 over the depth field's first two columns and M7 at the channel's south end remain.
Clock nets with guides over 50 um beyond their span number 39, against 56 in trial C.

Not checked
-----------

No detailed route was run on any trial, since none came near zero overflow, so the top's DRC, LVS, extracted timing, flat timing and block-wide insertion were not measured on the changed design; ``signoff/pending`` keeps record 014's routed figures beside these.
The trials ran side by side and were judged on their first global route; only C, D, H and J went through the whole route stage, and trials C and D only on the RTL before the layer port's select copies.
The side-by-side simulation named in the design review ran in the review and is not a project test.
Survivor 29's argument is written, not a formal proof.
The tile's views of this record were copied into each trial's build folder, so the trials' stamps name ``build/views_br``, not the tile's own folder; their content is that of the signed-off tile.
The handoff views and ``make signoff`` were not rebuilt for the changed top.
