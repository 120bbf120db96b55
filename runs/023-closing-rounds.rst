Closing rounds on the routed top: OR chains split behind late inputs, slew repair on the nets over the limit, clock moves with scan-in holds mended
===============================================================================================================================================

Runs of 2026-12-26 on the main line: record 021's detailed-routed top (``7_route``, unchanged) through the four ECO rounds again with commit 9c414c8's clock moves (``make top-eco``, 04:36 to 06:07 UTC), then a new stage of closing rounds (``7_fix``), the final stage and the top's sign-off run, with ``TOP_TILE_VIEWS=build/views_br`` (record 019's signed-off tile views, byte for byte the same as ``build/eme_tile/views``).
OpenROAD ran on 4 threads and detailed routing on 8.

Where record 022 left the top
-----------------------------

Record 022's sign-off left setup -22.5 ps at SS (9 endpoints), hold -22.5 ps at FF (one endpoint), 75 pins over the 320 ps slew limit at SS and port registers up to 62.2 ps from their clock's mean.
Reading its final top again (its database and extraction, in sessions of their own):

- The setup misses run from ``meas_tvalid`` into ``ingress.index[9]`` to ``[11]`` and into the sequencer's position registers. After the port the beat's acceptance, inverted, enters a chain of six OR gates that synthesis built for the increment's carry (``_32985_`` to ``_32991_`` for the index, ``_33139_`` to ``_33147_`` for the position), each gate adding register outputs that are known early. ``flow/top/eco_skew.tcl`` could not give these registers a later clock: ``ingress.index[10]`` is clocked 18.5 ps after the clock's mean at SS and 40.0 ps after it at FF (the port window is 50 ps), and its scan-in hold in the functional mode was 17.9 ps at FF, which a later clock takes below its margin.
- The slew misses lie on 36 nets: map write data and layer egress nets, each driven by one BUFx16f to registers in both SRAM channels (a load 58 um from its driver read 447 ps, since the nets climb over the SRAMs), the nets from three ``meas_tdata`` input buffers (BUFx2) to repeaters 92 um away, the output buffers of ``meas_tready`` and ``ring_out_valid`` (BUFx3 and BUFx2, 206 and 170 um from their pins), a register output with two loads 44 um away, and one clock pin: ``clkbuf_leaf_21_clk_regs/A``, 117 um from the BUFx16f that drives it and seven leaf buffers beside itself (323.6 ps). ``repair_design`` saw 35 of these nets but placed repeaters only every 151 um by its own wire estimate, so it mended nothing.
- The last FF hold miss (``ingress.shadow[191]`` into ``lane_head.slot[6].low[47]``) has 658.7 ps of setup room on its own path at SS; the pins that its failing paths share carry the lane head's select paths, which have none.
- The ingress's late beat registers (up to 62 ps after the mean at FF) have no earlier leaf of their own clock domain within 40 um: the leaves beside them are behind the depth banks' write clock gates and the ingress header gate.

What changed (commits 4bd2636 to 3455de3)
-----------------------------------------

A stage ``7_fix`` after ``7_eco`` (``flow/top.mk``), three rounds, each on its own extraction:

- ``flow/top/fix.tcl`` (round 1) runs ``flow/top/fix_logic.tcl``: on the worst setup paths below 10 ps at SS, a run of three or more OR gates is split in two by the associativity of OR. The chain's own gates compute the early part, the first of them from a new gate over its side inputs, and each chain node that feeds anything beyond the chain is driven by a new OR2 of the late signal and the early part, so the late signal passes one OR2 in place of the chain. Every net that leaves the chain keeps its function; sign-off's ``equiv`` and ``rtl`` checks judge the final netlist against the synthesised one and the RTL.
- Then ``flow/top/fix_slew.tcl``: only the nets with a pin over 320 ps are open to ``repair_design`` (every other net dont_touch), with repeaters of BUFx6f and up at most 40 um apart; a net short of 40 ps of setup room gets a stronger driver instead (a buffer to BUFx12f, a gate of the least size to its x2 twin), unless its driver is that strong already.
- Then the clock moves of ``flow/top/eco_skew.tcl`` with ``flow/top/fix_skew.tcl``: a register's hold is read on its D pin, and its scan-in margin is the lesser of the shift mode's and the functional mode's, so that a scan-in a move takes below its margin gets hold cells at the scan-in pin, as the shift mode's already did.
- Last, a clock pin over the limit gets a repeater of its driver's kind halfway from that driver (``fix_slew::clocks``). Nothing is judged after it in that session: a clock net split so loses its extracted wires there, and the leaves it feeds then read up to 97 ps early.
- Round 2 is ``flow/top/fix.tcl`` again without clock moves (``FIX_SKEW=0``), for the slew that routing left; round 3 is ``flow/top/eco.tcl`` (flavor swaps, slew repair and hold cells).
- ``flow/top/final.tcl`` reads ``7_fix.odb``.

The stage's trial
-----------------

By hand, on a copy of record 022's ECO database (``7_eco.odb`` as built at commit bc81db7's scripts), from a copy of the scripts:

.. code-block:: text

   round 1 (first version: repeaters on the 36 nets over 320 ps, the repair's own buffer choice)
     OR chains: ingress.index[10] at -22.7 ps and sequencer.position_row[7] at -16.4 ps, 6 gates each, 12 cells
     slew: 3 input buffers BUFx2 to BUFx12f; 134 repeaters on 32 nets
     clock moves: 5 registers (ingress.shadow[191] +87.5 ps at SS, +43.0 ps at FF), 4 scan-in hold cells
     detailed route: 0 violations, 1,225 s
   its extraction: SS setup -5.3, hold +5.4; FF hold -8.5
   round 3 (flow/top/eco.tcl): 16 swaps to SLVT, 13 to slower flavors, 2 slew cells, 3 hold cells; 0 violations, 963 s
   final (flow's extraction): SS setup +3.4, SS hold +5.3, FF hold +1.6, TNS 0; 11 pins over 320 ps at SS
   a second slew pass on that result, every net over 300 ps open to repair: 173 repeaters on 49 nets;
     final: SS setup -12.3, FF hold -17.4, 3 pins over 320 ps
   sign-off's equiv check on the trial's final netlist (with the split chains): PASS, 6 of 6 items

A first run of the trial's round 1 was lost after its detailed route, since its script was edited during the session; the trial then ran from a copy of the scripts.

Three runs of the stage on the main line were stopped:

- The first (commit 4bd2636) opened every net over 300 ps to ``repair_design`` (a margin of 20 ps): 86 nets took 324 repeaters.
- The second (commit 2edf48b) gave only stronger drivers to the nets between 300 and 320 ps (36 drivers resized).
- In both, the map's read data registers read up to 97 ps early once the round had put the clock repeater in (``map_controller.read_data[131]`` at -83.8 ps against +12.9 ps before it, read in a session of its own on the same database), and the clock moves took that for real, with later clocks for 23 registers (up to +81 ps). The cause was the split clock net's lost extraction, not the repeater itself; the repeater now goes in after the clock moves (commit 7831644), and the margin went with the trial's figures above.
- The third was stopped in its first minute for a change of a comment in ``flow/top/fix_slew.tcl`` (commit 3455de3), so that the stage's stamp matches the committed scripts.

The main line
-------------

``make top-eco`` ran the four ECO rounds again at commit 443df84 (commit 9c414c8's clock moves, judged on the D and scan-in pins), from 04:36 to 06:07 UTC.
Then ``make top-final`` ran the stage ``7_fix`` at commit 3455de3 (06:32 to 07:42 UTC) and, once that result was read, the stage ``7_hold`` (below) at commit bc58ca9.
Figures are worst slacks in ps on each round's extraction (the flow's own).

.. code-block:: text

   round                     before: SS setup / hold, FF hold   what it did                                        s
   7_eco_1                   -102.2 / -89.7, -91.9              492 to SLVT, 878 slower, 2,088 hold cells          1,169
   7_eco_2                    -21.0 / -34.8, -49.1              157 to SLVT, 196 slower, 158 hold cells              983
   7_eco_3                    -20.9 / +1.9, -47.7               113 slew cells, 9 clock moves; routed again once   1,069 + 926
   7_eco (round 4)            -45.2 / -5.5, -48.5               48 to SLVT, 29 slower, 35 slew cells, 65 hold      1,149
   7_fix_1                    -22.7 / +5.5, -18.8; 76 slew      2 OR chains (12 cells); 3 drivers to BUFx12f,      1,331 + 830
                                                                135 repeaters on 32 nets; 6 clock moves, 2 scan-in
                                                                hold cells; 1 clock repeater; routed again once
   7_fix_2                     -5.1 / +5.3, -18.3; 7 slew       1 driver to x2, 15 repeaters on 3 nets               889
   7_fix (eco.tcl)             -5.0 / +5.3, -18.3               20 to SLVT, 12 slower, 9 hold cells                  919

The split chains were those of the trial: ``_32985_`` to ``_32991_`` behind ``ingress.index[10]`` (-22.7 ps) and ``_33139_`` to ``_33147_`` behind ``sequencer.position_row[7]`` (-16.3 ps).
The clock repeater went on ``clknet_4_5__leaf_clk_regs``, halfway to ``clkbuf_leaf_21_clk_regs`` (323.6 ps, 116 um from its driver).
The clock moves gave ``ingress.shadow[119]``, ``lane_head.slot[3].low[23]``, ``slot[3].low[36]`` and ``slot[5].low[36]`` later clocks and ``top_ring.port_data[7]`` and ``ingress.beat_data[163]`` earlier ones; ``ingress.shadow[191]`` was not among them.

The final stage on ``7_fix`` read SS setup -16.2 ps and FF hold -18.3 ps, one endpoint each, and the top's sign-off run on it (07:46 UTC, stopped at 08:10 for the stage below, with its timing groups done) gave:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs (7 of 7), equiv (6 of 6, the split chains included), parasitics, corners
   OPEN  slack        setup -16.2 ps at SS on 1 of 25,428 endpoints: lane_head.op[0][7] into lane_head.slot[0].low[43]
                      through the last round's hold cell at its D pin (eco_hold_2319, HB4xp67, 157.1 ps);
                      hold -18.3 ps at FF on 1 endpoint, the same in shift mode: ingress.shadow[191] into lane_head.slot[6].low[47]
   OPEN  electrical   slew: 1 pin over 320 ps at every corner and in both modes, wire34848/A (333.3 ps at SS)

On the same top, flat timing with all eight tiles read SS setup -28.6 ps and hold -7.4 ps, FF hold -18.3 ps (the top's own endpoint) and -8.7 ps on the return from tile 0; utilization (49.1% at placement) and SLVT share (9.4%, 3,784 of 40,214 cells) passed.

Reading the two endpoints and the pin:

- ``lane_head.slot[6].low[47]``'s only failing path offers one cell on each of its four pins; ``eco_hold::best_pin`` takes the first, the register's D pin (150.2 ps of setup room), and the round's estimate then read that cell's cost above the room and took it out again, while the path's first pin (``_26426_/A1``, from ``ingress.shadow[191]``) had 572.0 ps.
- ``lane_head.slot[0].low[43]``'s hold cell went on its D pin in the last round, where it cost 157 ps behind a 77 ps slew.
- ``wire34848/A``: a BUFx16f at the west edge drives it alone across 161 um of the south channel; the second slew pass opened the net to ``repair_design``, which added no repeater on its own estimate.

Stage ``7_hold`` (``flow/top/fix_hold.tcl``, commit bc58ca9) takes hold cells of earlier rounds off the paths that miss setup, puts each endpoint's cells on the pin with the most setup room left after them among those that take the cells it wants, and gives each pin still over the slew limit a repeater halfway from its driver. Its hold part ran first as a trial on a copy of ``7_fix``: ``eco_hold_2319`` out, 2 hold cells, 0 route violations in 930 s, and the final stage read SS setup +3.2 ps, SS hold +5.3 ps, FF setup +156.6 ps, FF hold +0.8 ps, TNS 0, with one pin over the slew limit.

Stage ``7_hold`` on the main line (commit bc58ca9, 08:11 to 08:31 UTC):

.. code-block:: text

   before (its extraction of 7_fix): SS setup -16.2 / hold +5.3, FF hold -18.3; 1 pin over the slew limit
   eco_hold_2319 taken out: SS setup +3.2 on the session's timing
   2 hold cells (4 endpoints below 5 ps, 2 of them layer_egress.held[0] and [1] at 0.0 ps with no setup room)
   repeater fix_repeater_0 (BUFx16f) halfway along wire34848's 161 um
   detailed route: 28 violations after its first pass, 0 at its end, in the round's own session (1,015 s)

   final (flow's extraction): SS setup +3.2, SS hold +5.3, FF setup +156.6, FF hold +0.8, TNS 0
                              40,216 cells, 7,704.2 um2, 56.9% of the placeable rows

Sign-off
--------

``make top-signoff`` (with ``--record``, which wrote ``runs/signoff.csv``) ran on this top at commit 51809e2 from 08:54 to 10:21 UTC, and beside it the project's checks (``make -k top-vt top-utilization top-flat top-skew top-scan-shift``, 08:33 to 09:13 UTC), all with ``TOP_TILE_VIEWS=build/views_br``.
A first sign-off run at commit bc58ca9 (08:33 UTC) found nothing failing under the pending rows of slack and electrical, which then fail as stale; the rows were taken out (commit 51809e2) and the run started again.

.. code-block:: text

   SIGNOFF OPEN eme_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  crossings    10 of 10 items passed, 49 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 808 s
   PASS  electrical   13 of 13 items passed, 809 s
   PASS  slack        42 of 42 items passed, 809 s
   PASS  corners      11 of 11 items passed, 810 s
   PASS  power        4 of 4 items passed, 1874 s
   PASS  bench        16 of 16 items passed, 1876 s
   PASS  macros       11 of 11 items passed, 1909 s
   OPEN  clocks       13 of 16 items passed, 1948 s
   PASS  constrained  19 of 19 items passed, 1949 s
   PASS  sdc          23 of 23 items passed, 1949 s
   PASS  exceptions   3 of 3 items passed, 1949 s
   PASS  routing      6 of 6 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 2105 s
   PASS  coverage     3 of 3 items passed, 2116 s
   PASS  rtl          6 of 6 items passed, 2116 s
   PASS  gatesim      24 of 24 items passed, 2657 s
   PASS  mutants      2 of 2 items passed, 3512 s
   PASS  drc          3 of 3 items passed, 5228 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   clocks: port_skew at SS 56.1 ps (11 of 852 over 50 ps, ingress.beat_data[138]), TT 58.6 ps (34), FF 63.0 ps (35, ingress.beat_data[65])
   ir: 1.57% (11.0 mV) on VDD, 1.62% (11.4 mV) on VSS; power 322.6 mW on the workload at TT

   worst slacks in sign-off, ps:    SS          TT          FF
     setup, func                    +3.2        +104.3      +155.8
     hold, func                     +5.3        +8.6        +0.8
     setup and hold, shift          +250.9 / +5.3, +468.4 / +8.6, +559.4 / +0.8
   the worst setup paths at SS: map_controller.select_second[1] into read_data[158] (+3.2),
     lane_head.op[0][7] into slot[0].low[38] (+3.3); the worst hold at FF: ingress.shadow[115] into
     lane_head.slot[0].low[43] (+0.8), layer_tready into layer_egress.held[1] (+1.4)
   slew: the worst pin _29652_/A2 at 319.6 ps against 320 at SS

The project's checks:

.. code-block:: text

   flat timing, all eight tiles with their SPEF:
     SS  setup -28.6  hold -7.4    control_to_tile_7 -28.6 (lane_head.control_step into tile 7's control_q[0]),
                                   wrap_link -18.9, wrap_link_back -18.3, return_from_tile_0 hold -7.4
     FF  setup +260.4 hold -8.7    return_from_tile_0 hold -8.7, tile 4 into tile 3's window former -8.3
   insertion and skew of clk, flat:
     SS  746.2 ps, skew 264.0 ps   tiles 625.3 to 700.0 ps, top's own registers 482.3 to 746.2 ps (mean 673.5)
     TT  617.9 ps, skew 241.5 ps
     FF  551.1 ps, skew 233.8 ps
   utilization at placement 49.1% (PASS); 56.9% of the placeable rows routed
   SLVT 9.4% (3,784 of 40,216 cells, PASS)
   scan shift: 109,540 of 109,540 flip-flops through 16 chains (PASS)

Against record 022: setup at SS -22.5 ps on 9 endpoints to +3.2 ps, hold at FF -22.5 ps to +0.8 ps, slew misses at SS 75 to 0; the top's sign-off now opens only on the port registers' clock skew.
Flat timing is about where it was (control into tile 7 -28.0 to -28.6 ps; the return from tile 0 -8.4 to -8.7 ps of hold at FF), and the block-wide insertion fell by 6.3 ps at SS.
``make handoff`` then built every view from this top in about 22 minutes (08:34 to 08:56 UTC), and its 12 read-back checks passed.
CI passed from a fresh clone of commit bc58ca9 with an empty HOME: 11 passed, 0 failed, in 1,074 s.

Open, and where the causes lie
------------------------------

- Port-register clock skew: 11 of 852 port registers are over 50 ps from their clock's mean at SS (56.1 ps, ingress.beat_data[138]), 34 at TT (58.6 ps) and 35 at FF (63.0 ps, ingress.beat_data[65]). The late ones are the ingress's beat registers in the depth field's shared channel; within 40 um of them every earlier leaf is behind the depth banks' write clock gates or the ingress header gate, so the clock moves cannot reach them, and their port paths need the late clock for setup (``ingress.beat_data[207]`` had 8.7 ps of setup before its input buffer was made stronger). The change belongs at the tree stage: a leaf of their own, balanced to the port registers' mean.
- Flat timing across the tile boundaries: the top's own timing reads these paths against the tile's timing views with room (read on record 022's final top: control into tile 7 +111.0 ps at SS, the wrap link into tile 0 +4.7 ps, the return from tile 0 +5.9 ps of hold at FF), while flat timing read them 15 to 140 ps worse; the boundary paths need margins at the top beyond the views.
- Block-wide insertion and skew: unchanged in kind; the top's own registers spread over 264 ps at SS.
