The main line's top detailed-routed, hold cells after routing, and its sign-off
==============================================================================

Runs of 2026-12-25 on the main line: record 020's trial S (commit 3ffcb0f) through its route stage, then the detailed route, the ECO of commits 017444e and eff24d5 and the final stage, all through make with ``TOP_TILE_VIEWS=build/views_br`` (a copy of record 019's signed-off tile views, byte for byte the same as ``build/eme_tile/views``, which the sign-off configuration names).
OpenROAD ran on 4 threads and detailed routing on 8.

Detailed route
--------------

The route stage's last global route still had 343 overflowing gcell edges (its congestion report), one track over along clock runs in the feeder strip and the south channel and on M6 over the map field's second SRAM column (record 020).
``make top-route`` with the flow's own settings (64 iterations, no violations allowed) ended with none, in 1,239 s:

.. code-block:: text

   violations after iterations 0, 1, 2, 3 and on: 15,372  2,091  1,263  37  8  8  0
   wire 1,025,669 um (M2 107,647  M3 207,880  M4 108,869  M5 220,794  M6 283,735  M7 96,741)

Extracted, the routed top read SS setup -102.2 ps and hold -89.7 ps, FF setup +150.6 ps and hold -91.9 ps, against -80.8, -55.1, +144.3 and -59.1 ps on the route stage's global-route wires.

Hold cells after routing (``flow/top/eco_hold.tcl``)
----------------------------------------------------

Record 020 found that hold cells sized on one global route miss on the next, so they now go in after detailed routing, on the extracted wires, in the ECO stage after its flavor swaps.
Each endpoint below 5 ps takes a chain of HB4xp67 at one input pin of its hold path, the pin with the most setup room; the first cell is counted at 80 ps plus 0.65 times the slew that reaches the pin at SS (on global-route wires one took 270 ps behind a 31 fF wire with 302 ps of slew, and 103 to 111 ps where the slew was 34 ps), each further cell at 130 ps.
After insertion and legalization (every other cell LOCKED) each chain's setup cost is read on estimated wires and subtracted from its pin's extracted slack; while that leaves the pin below zero and below its slack before, the chain loses its last cell.
The touched nets lose their wires, and an incremental global route and a detailed route follow.

Three things were found on the way:

- The route stage's 982 clock delay nets share their cells' names, and in the SPEF OpenSTA read their nodes as pins of those cells (STA-1652). The extraction and the ECO session now rename such nets first, as the tile's flow does.
- OpenSTA crashed (segmentation fault in its required-time search) in its next timing read after a cell was destroyed in the session, and once after a second SPEF file was read into the edited netlist. Cells taken out of a chain are now only disconnected until the last timing read; no second SPEF is read.
- With one round and the worst path's pin, 1,996 cells took hold to -35.0 ps at SS and -61.8 ps at FF after extraction (243 endpoints at FF), but 214 of those endpoints were the lane head's slot registers, whose worst path had met from one ingress shadow register while another's branch into the same gate still missed: ``lane_head.slot[3].low[54]`` met from ``ingress.shadow[126]`` and then missed by 61.8 ps from ``ingress.shadow[54]``. Each endpoint now takes its cells on a pin that all of its failing paths pass (up to ten paths at each corner), and the stage runs rounds, each on its own extraction.

The ECO stage as committed runs two rounds (``flow/top.mk``), each with its swaps first; a third round was tried by hand:

.. list-table::
   :header-rows: 1

   * - Round
     - Before, SS setup / hold, FF hold, ps
     - Swaps to SLVT / slower
     - Endpoints below 5 ps
     - Hold cells kept (taken out for setup)
     - Endpoints short of setup room
     - Nets routed again
     - Violations after its detailed route
     - Time, s
   * - 1
     - -102.2 / -89.7, -91.9
     - 492 / 878
     - 1,852
     - 2,043 (46)
     - 145
     - 3,731
     - 0
     - 1,220
   * - 2
     - -20.9 / -62.6, -56.7
     - 134 / 240
     - 222
     - 179 (24)
     - 27
     - 324
     - 0
     - 940
   * - 3 (trial, not kept)
     - -25.5 / -62.9, -56.9
     - 98 / 20
     - 49
     - 11 (13)
     - 21
     - 11
     - 0
     - about 600

The third round ran by hand with the recipe's commands and environment in a folder of its own, from the two-round database, while the sign-off run below was reading the two-round top.
The final stage (fillers, extraction, timing) read:

.. code-block:: text

                        SS setup  SS hold  FF setup  FF hold  setup TNS  hold TNS   cells   utilization
   two rounds (main)     -25.5    -62.9    +150.7    -56.9     -284.7     -425.6   39,803    56.6%
   three rounds (trial)  -20.3    -62.9    +158.6    -56.9      -79.7     -317.9   39,814    56.6%

The third round's swaps gained 5.2 ps of setup and its 11 cells left the worst hold where it was; the top's sign-off run takes over an hour and a half, most of it DRC, and a second one did not fit this session, so the main line stays at two rounds and the sign-off below is that of the two-round top.

After two rounds 23 endpoints missed hold at FF and 3 at SS, and 27 missed setup at SS.
The hold misses left are short of setup room: ``map_controller.read_data[142]`` (-56.9 ps at FF, -62.9 ps at SS, from bank 7's SRAM) and 17 lane head slot registers (-15 to -31 ps), whose capture clock comes about 146 ps after the ingress shadow registers' at FF; one HB4xp67 costs 105 to 130 ps at SS and gives 35 to 48 ps at FF, so where setup has 110 to 190 ps of room a second cell does not fit.
The setup misses are ``meas_tvalid`` into the ingress's index and the sequencer's position registers (ten logic levels after its 400 ps budget) and the lane head's select ``lane_head.op[0][6]`` and ``op[0][7]`` into the slot registers.
These need the capture clocks moved, not the data slowed (as record 020 concluded), which is a tree-stage change.

Slew repair on the routed top (trial, not kept)
-----------------------------------------------

A sign-off run of the two-round top (below) counted 336 pins over the 320 ps slew limit at SS, the worst at the map banks' write data registers behind one BUFx16f (``wire18959``) that drives 65 fF across six banks: 628 ps at ``map_controller.bank[1].write_data[211]``.
A stage after the ECO ran ``repair_design`` on the three-round trial's extracted wires (EST-0027: no estimated parasitics), found 130 nets over, inserted 113 buffers and resized one, legalized only those, and routed their 212 nets again: on estimated wires 45 slew and capacitance misses were left, and setup read -13.0 ps at SS.
Its detailed route did not converge: it ended after its 64 iterations with 2 violations, both M2 spacing between one new net (``net36150``) and the SRAMs of map banks 0 and 1 at x = 48.33 um.
It is not kept; the slew misses stay open (``eme_top:electrical``), and the next step is to run that repair ahead of the hold rounds, on the first extraction.

Sign-off of the two-round top
-----------------------------

The sign-off steps of ``make signoff`` ran on the build folder, each up to date by its stamp, with ``TOP_TILE_VIEWS=build/views_br``, in three parts: the tile's views and sign-off steps from 19:19 to 20:25 UTC beside the top's ECO, at commit 017444e (the tile's inputs are the same at eff24d5); then at commit eff24d5 the top's sign-off run (``top-signoff``, with ``--record``, which wrote ``runs/signoff.csv``) from 20:33 to 22:00 UTC, and beside it from 21:38 the build step (``top-final``, up to date) and the project's checks (``top-flat``, ``top-skew``, ``top-utilization``, ``top-vt``, ``top-scan-shift``).

.. code-block:: text

   SIGNOFF STEP PASS tile-views, tile-signoff, tile-pins, tile-settings, tile-vt, tile-scan-shift, four-state
   SIGNOFF PASS eme_tile: 27 passed; setup +2.1 ps, hold +1.6 ps (as in record 019)
   SIGNOFF STEP PASS top-final
   SIGNOFF FAIL eme_top (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical
   SIGNOFF STEP FAIL top-flat, top-skew
   SIGNOFF STEP PASS top-utilization, top-vt, top-scan-shift

Routing, DRC and LVS failed only on their pending rows: each found nothing under its row (``nothing fails under the pending row eme_top:drc: remove the row``); the rows are removed.
With the rows removed, ``signoff run signoff/eme_top.toml -j 4 --only routing,lvs,drc --out build/signoff/eme_top.rows`` on the same top (22:02 to 22:50 UTC) gave ``PASS routing 6 of 6``, ``PASS lvs 7 of 7`` and ``PASS drc 3 of 3`` (2,831 s).
DRC ran on 505 of the die's 2,522 windows (4,753 s, most of the run's 97 minutes); LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck), with the SRAMs as their LEF pins and the tiles traced to their pins.
The rest of the top's checks:

.. code-block:: text

   OPEN  slack        setup -25.5 ps at SS, 28 of 25,428 endpoints, lane_head.op[0][7] into lane_head.slot[0].low[48];
                      hold -62.9 ps at SS (3 endpoints), -54.0 ps at TT (3), -56.9 ps at FF (23),
                      bank 7's SRAM into map_controller.read_data[142]; the same in shift mode
   OPEN  electrical   slew: 336 pins over 320 ps at SS, 179 at TT, 164 at FF (627.9 ps at
                      map_controller.bank[1].write_data[211])
   OPEN  clocks       port_skew: 22 of 852 port registers over 50 ps at SS (56.5 ps), 35 at TT and FF (66.9 ps);
                      clock slew passes
   PASS  placement, size, structure, crossings, design, equiv, grid, parasitics, corners, exceptions,
         constrained, sdc, macros, bench, rtl, coverage, ir (1.68%, 11.8 mV at 322.6 mW), gatesim,
         mutants, levels, goals

The project's checks on the same top:

.. code-block:: text

   flat timing (scripts/flat_timing.tcl), all eight tiles with their SPEF:
     SS  setup -31.7  hold -62.9   control_to_tile_7 -31.7, wrap_link -18.9, wrap_link_back -18.3,
                                   feed_to_tile_7 +130.3, return_from_tile_0 hold +1.0, neighbour links pass
     FF  setup +260.4 hold -56.9   return_from_tile_0 hold -4.6, others pass
   insertion and skew of clk (scripts/clock_skew.tcl), flat:
     SS  749.8 ps, skew 267.2 ps   tiles 625.6 to 700.2 ps, top's own registers 482.6 to 749.8 ps
     TT  619.6 ps, skew 242.9 ps
     FF  551.8 ps, skew 234.2 ps
   utilization at placement 49.1% (PASS, within 3 points of 52%); 56.6% of the placeable rows routed
   SLVT 9.0% (3,597 of 39,803 cells, PASS)
   scan shift (scripts/scan_shift.py): 109,540 of 109,540 flip-flops of the top and its tiles through 16 chains (PASS)

Against record 014's routed top: setup -344.1 to -25.5 ps, hold at FF -116.7 to -56.9 ps on 23 endpoints against 1,194, route violations 3,070 to 0, shorts 229 to 0, slew misses at SS 743 to 336, block-wide insertion at SS 964.9 to 749.8 ps and skew 414.2 to 267.2 ps.

Hand-off views and CI
---------------------

``make handoff`` built every view from these final databases in 24 min 40 s (22:03 to 22:28 UTC), and its read-back checks passed: LEF, Liberty and netlists of both levels at SS, TT and FF in the functional mode and at SS in shift mode, the top's models against its flat timing at SS, TT and FF, and the GDS (16 SRAM instances, each tile's layout the same as the tile's own GDS).
``make pin-order`` now reads the top's routed database; the table did not change.
CI passed from a fresh clone of commit fc037ea with an empty HOME: 11 passed, 0 failed, in 989 s.

Not checked
-----------

``make signoff`` has not run from an empty build folder on this top; its steps ran on the build folder as described above.
The third ECO round and the slew repair ran outside make, in a folder of their own.
The DRC deck of the sign-off run covers 505 of the die's 2,522 windows, as the sign-off command draws them.
