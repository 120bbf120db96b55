Four ECO rounds on the routed top: hold cells per failing branch, slew repair and clock moves
=============================================================================================

Runs of 2026-12-25 and 26 on the main line: record 021's detailed-routed top (``7_route``, unchanged) through a new ECO stage of four rounds, the final stage and the top's sign-off run, with ``TOP_TILE_VIEWS=build/views_br`` (record 019's signed-off tile views, byte for byte the same as ``build/eme_tile/views``).
OpenROAD ran on 4 threads and detailed routing on 8.

What changed (commits fe9cc59, 394035e, bc81db7)
-------------------------------------------------

Record 021 left hold at -62.9 ps at SS and -56.9 ps at FF on endpoints short of setup room, 336 pins over the slew limit at SS and port registers up to 66.9 ps from their clock's mean, and pointed at the capture clocks.
Reading the worst paths again on its extraction showed two different causes:

- ``map_controller.read_data[142]`` meets bank 7's SRAM output, and bank 4's, only in the last gates of the read multiplexer, so the only pins that all its failing paths pass have the setup room of the multiplexer's select paths (110 ps at SS), while each SRAM's own branch has the SRAM's lead as room. The lane head's slot registers are the same case, with several ingress shadow registers meeting in one gate.
- The ingress's shadow registers are clocked behind the ingress header gate about 130 ps before the lane head's slot registers at FF, and no leaf of that gate stands at a later arrival: the whole gated branch lies within 5 ps (measured on record 021's final top).

The ECO stage (``flow/top.mk``) now runs four rounds, each on its own extraction:

- ``flow/top/eco_hold.tcl``: an endpoint whose common pins lack the room takes its cells on each failing path's own branch, on the pin with the most setup room along that path (up to ten paths at each corner). Round 1 left 4 endpoints short of room, against 145 in record 021.
- ``flow/top/eco_skew.tcl`` (round 3): a register whose clock comes too early or too late for a hold, setup or port-window miss takes its clock from another leaf behind the same clock gate, within 15 um of its clock pin, or through one to three cells after its own leaf (HB2xp67 gave 40 ps at SS and 19 ps at FF at a register's clock pin, BUFx2 24 and 12 ps, at 21 ps of clock slew at most). A move by delta shifts setup into the register by +delta, hold into it by -delta, and the opposite on its outputs; it is taken where none of these falls below its margin (10 ps setup, 8 ps hold) or below its value before, no port register leaves 45 ps of its clock's mean, and no register is clocked later than the latest register now, so that the block's insertion does not grow. The scan-in holds of the shift mode come from a session of their own (``flow/top/scan_hold.tcl``).
- ``flow/top/eco.tcl``: ``ECO_SLEW=1`` runs ``repair_design`` on the extracted wires (rounds 3 and 4); a round with clock moves leaves its hold cells to the next round, since OpenSTA crashed (``free(): invalid size``) in the estimate that the hold cells judge setup by once clock pins of extracted nets had moved in the session.
- ``flow/top/eco_route.tcl``, ``eco_retry.tcl``, ``eco_retry.sh``: round 3's detailed route stopped in its third iteration with ``DRT-1231`` at ``map_controller.bank[7].write_data[224]/D``, a pin of a net that the round had not touched, which the router had ripped up and then found no access point for. A second ``detailed_route`` in the same session (tried on a trial copy) ended with 56 violations that none of its 64 iterations cleared. The round now writes ``ECO_OUT_retry.odb`` with that net unrouted, and a new session routes it (up to four); a route that ends with violations is handled alike.

The four rounds
---------------

Rounds 1 and 2 ran through ``make top-eco`` at commit fe9cc59; the recipe stopped at round 3's ``DRT-1231``, and rounds 3 and 4 then ran by the recipe's own commands and environment at commit 394035e (the same scripts, with the new route sessions), after which the stage's stamp was written from the committed scripts.
Figures are worst slacks in ps on each round's extraction.

.. list-table::
   :header-rows: 1

   * - Round
     - Before: SS setup / hold, FF hold
     - Swaps to SLVT / slower
     - Slew repair: cells, nets
     - Clock moves
     - Hold endpoints below 5 ps, cells kept (taken out), short of room
     - Detailed route
     - Time, s
   * - 1
     - -102.2 / -89.7, -91.9
     - 492 / 878
     - --
     - --
     - 1,852, 2,088 (74), 4
     - 3,770 nets, 0 violations
     - 1,245
   * - 2
     - -21.0 / -34.8, -49.1
     - 157 / 196
     - --
     - --
     - 170, 158 (40), 2
     - 285 nets, 0 violations
     - 1,096
   * - 3
     - -20.9 / +1.9, -47.7
     - 85 / 20
     - 113, 210 (325 slew and capacitance misses before)
     - 12 registers: 7 to another leaf, 5 ingress shadow registers behind 8 cells
     - left to round 4
     - stopped by DRT-1231, then a session of its own: 0 violations
     - 1,068 + 965
   * - 4
     - -43.9 / -61.7, -37.4
     - 49 / 37
     - 35, 60 (159 misses before)
     - --
     - 71, 67, 2
     - 133 nets, 0 violations after 29 iterations
     - 1,142

Round 3's clock moves made two shadow registers' scan-in holds miss in the functional mode (``ingress.shadow[200]`` -61.7 ps and ``ingress.shadow[119]`` -56.9 ps at SS on round 3's extraction): the functional mode times the scan-in pins too, and ``flow/top/eco_skew.tcl`` read only the D pin's slacks there, with the scan-in from the shift mode, where these pins have no path. Round 4's hold cells mended them. The judgement on both pins is tried in the trial below.

The final stage read:

.. code-block:: text

                  SS setup  SS hold  FF setup  FF hold  setup TNS  hold TNS   cells   cell area   utilization
   record 021      -25.5    -62.9    +150.7    -56.9     -284.7     -425.6   39,803   7,658.4     56.6%
   four rounds     -22.7     +5.6    +156.0    -22.5     -102.8      -22.5   40,046   7,679.3     56.8%

One endpoint misses hold, at FF: ``ingress.shadow[191]`` into ``lane_head.slot[6].low[47]`` (-22.5 ps), short of setup room on every pin of its path.
Ten endpoints miss setup at SS: ``meas_tvalid`` into ``ingress.index[9]`` to ``[11]`` and the sequencer's position registers (-22.7 ps at worst, ten logic levels after the port's 400 ps budget), and ``lane_head.op[0][7]`` into three slot registers (-10.4 ps at worst).
On the final extraction 75 pins stay over the 320 ps slew limit at SS (record 021: 336): 30 map write data registers and 20 layer egress entry registers at the far ends of long nets, the output ports ``ring_out_valid`` and ``meas_tready``, and the inputs of some repair buffers.

Sign-off
--------

``make top-signoff`` (with ``--record``, which wrote ``runs/signoff.csv``) ran on this top at commit bc81db7 from 02:17 to 03:40 UTC, and beside it the project's checks (``top-vt``, ``top-utilization``, ``top-flat``, ``top-skew``, ``top-scan-shift``, 02:17 to 02:55 UTC), all with ``TOP_TILE_VIEWS=build/views_br``:

.. code-block:: text

   SIGNOFF OPEN eme_top (not signed off): 26 passed; open: slack, clocks, electrical
   OPEN  slack        setup -22.5 ps at SS, 9 of 25,428 endpoints, 101.4 ps in all, meas_tvalid into ingress.index[10];
                      hold -22.5 ps at FF on 1 endpoint, the same in shift mode,
                      ingress.shadow[191] into lane_head.slot[6].low[47]; hold at SS +5.6 ps and at TT +8.0 ps;
                      setup at TT +107.5 ps
   OPEN  electrical   slew: 75 pins over 320 ps at SS, 60 at TT, 56 at FF (57 in shift mode);
                      worst ring_out_valid 488.5 ps, map_controller.bank[7].write_data[91]/D 476.4 ps
   OPEN  clocks       port_skew: 12 of 852 port registers over 50 ps at SS (55.7 ps, ingress.beat_data[126]),
                      33 at TT (58.1 ps), 35 at FF (62.2 ps, ingress.beat_data[65]); clock slew passes
   PASS  routing (6 of 6), drc (3 of 3, 4,849 s), lvs (7 of 7), ir (1.68%, 11.8 mV at 322.6 mW),
         placement, size, structure, crossings, design, equiv, grid, parasitics, corners, exceptions,
         constrained, sdc, macros, bench, rtl, coverage, power, gatesim, mutants, levels, goals

The project's checks:

.. code-block:: text

   flat timing, all eight tiles with their SPEF:
     SS  setup -28.0  hold -7.0    control_to_tile_7 -28.0 (lane_head.control_step into tile 7's control_q[0]),
                                   wrap_link -18.9, wrap_link_back -18.3, return_from_tile_0 hold -7.0
                                   (tile 0's pass_one.projection.pixel[3] into depth_bank[0].server.select_first[3])
     FF  setup +260.4 hold -22.5   return_from_tile_0 hold -8.4, others pass
   insertion and skew of clk, flat:
     SS  752.5 ps, skew 270.1 ps   tiles 625.2 to 699.9 ps, top's own registers 482.3 to 752.5 ps
     TT  621.9 ps, skew 245.2 ps
     FF  554.0 ps, skew 236.4 ps
   utilization at placement 49.1% (PASS); 56.8% of the placeable rows routed
   SLVT 9.4% (3,753 of 40,046 cells, PASS)
   scan shift: 109,540 of 109,540 flip-flops through 16 chains (PASS)

Against record 021: setup at SS -25.5 to -22.5 ps (28 to 9 endpoints), hold at SS -62.9 to +5.6 ps, at TT -54.0 to +8.0 ps, at FF -56.9 ps on 23 endpoints to -22.5 ps on one; slew misses at SS 336 to 75; port registers over 50 ps at SS 22 to 12, the worst 56.5 to 55.7 ps at SS and 66.9 to 62.2 ps at FF.
The block-wide insertion grew by 2.7 ps at SS (749.8 to 752.5 ps), within the latest register that the clock moves allow, as measured flat with the tiles' own wires.
``make handoff`` then built every view from this top in about 24 minutes (03:17 to 03:41 UTC), and its 12 read-back checks passed.
CI passed from a fresh clone of commit fe796ef with an empty HOME: 11 passed, 0 failed, in 974 s.

A fifth and sixth round (trial, not kept)
-----------------------------------------

By hand, in a folder and a worktree of their own, on this top's database: a round with ``repair_design -slew_margin 20`` and the clock moves judged on the D and the scan-in pins' functional slacks (a change of ``flow/top/eco_skew.tcl`` committed after this run), then a round of slew repair and hold cells.
The margin's repair took 275 cells on 518 nets (75 slew misses before it), its route stopped with 2 violations and a session of its own cleared them; it moved 5 registers.
On the next extraction setup read -168.9 ps at SS; after the sixth round's 1,003 swaps to SLVT, 69 slew cells and 112 hold cells the final stage read SS setup -138.2 ps (TNS -4,317.6 ps), SS hold +4.9 ps, FF hold -13.2 ps, and 104 pins over the slew limit at SS.
The worst paths became the map's read multiplexer selects (``map_controller.select_second[2]`` into ``read_data[58]``, -138.2 ps), which were not among the misses before the margin's repair; the margin is not kept, and the slew that is left needs its nets split nearer their drivers instead.

Two more rounds with the committed scripts (trial, not kept)
------------------------------------------------------------

By hand, with the recipe's commands and commit 9c414c8 (the clock moves judged on the D and scan-in pins, ``repair_design`` without a margin), in a folder of its own, from this top's database, 03:43 to 04:17 UTC:
round 5's slew repair found 2 cells to change (75 misses before it), and its clock moves put ``ingress.shadow[191]`` behind one BUFx2 (+11.5 ps at FF) and moved ``ingress.beat_data[163]`` to a leaf 48 ps earlier at FF; its route needed a session of its own.
Round 6 added 2 hold cells (6 endpoints below 5 ps, 2 short of room).
The final stage read SS setup -22.7 ps (TNS -85.8 ps), SS hold +5.6 ps, FF hold -11.6 ps on the same slot register, and 74 pins over the slew limit at SS.
So further rounds of the same kind gain little: the last hold endpoint and the slew that is left need the changes below.

Open, and where the causes lie
------------------------------

- Setup at SS: behind ``meas_tvalid``'s input buffer and a rebuffered wire (113 ps at SS) the path into ``ingress.index[10]`` runs through a chain of eight OR and NAND gates, the index's increment carry, and two more gates, 497 ps from the pin to the register's D (slack -22.5 ps); the index registers are port registers, so their clock cannot move later than the port window, and the path needs fewer levels after the port.
- Hold at FF: one slot register, clocked about 124 ps after its ingress shadow register, with no setup room on its path; a later clock for ``ingress.shadow[191]`` (the trial moved it by 11.5 ps) or an earlier leaf for the slot register.
- Slew: 75 pins at SS, the far ends of the map's write data nets across the SRAM field, the layer egress entries, and two output ports whose BUFx2 output buffers drive 45 fF of wire.
- Port-register skew: the ingress's beat registers in the depth field's shared channel; the clock moves found nearer leaves for two of them only. This is a tree-stage change.
- Block-wide insertion and skew: unchanged in cause (record 021).

Not checked
-----------

``make signoff`` has not run from an empty build folder on this top; the top's stages ran in the build folder as described above, rounds 3 and 4 by the recipe's commands after ``make`` stopped at round 3's ``DRT-1231``.
The clock moves judged a register's scan-in hold from the shift mode only, which let two of them break it in the functional mode; the fix is committed after this run and has run only in the trial above.
