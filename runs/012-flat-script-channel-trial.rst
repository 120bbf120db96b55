Flat timing corrected, equivalence on the routed top, and a channel for every SRAM column
========================================================================================

Runs of 2026-12-24 on record 011's routed top (``8_final``: bounded detailed route, 3,039 violations), and a floorplan trial on a new run of the top from its floorplan stage.

Flat timing judges register paths (commit 5085485)
-------------------------------------------------

Record 011's flat run read setup -876.3 ps and hold -789.0 ps at SS, far below what the flow and sign-off read against the tile views.
Those worst paths ran from input ports to output ports and from ports to registers: the SDC's port delays count from the port clock, which is ideal at the port, while the flat netlist's registers take the whole tree's insertion (up to 989.5 ps at SS), so such paths carry the full insertion as a false error in one direction or the other.
Port budgets are sign-off's to judge against the tile views, which it does.
``scripts/flat_timing.tcl`` now searches only from and to sequential cells (flip-flops, SRAMs and clock gates, ``-from``/``-to`` the list of their pins), and each search takes the worst of the per-group paths that ``find_timing_paths`` returns, where it had taken the first.
It still fails when a netlist, a SPEF, a corner or a group it needs is missing or empty.

On record 011's final (``make top-flat``, both netlists, both SPEF, propagated clocks):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, ps
     - Hold WNS, ps
     - Worst path
   * - SS
     - -156.5
     - -114.0
     - setup: ``lane_head.control_step`` to ``position[7].tile/control_q[0]``; hold the same endpoint group as sign-off's (SRAM read data into ``depth_bank[6].server.depth``)
   * - FF
     - +155.4
     - -141.2
     - hold: ``ingress.beat_data`` into ``depth_bank[1].server.data``, as in sign-off

Across the tile boundaries at SS: control to tile 7 -156.5 ps (setup), return from tile 0 -100.0 ps (hold), wrap link -48.8 ps (setup) and back -15.6 ps; at FF return from tile 0 -77.0 ps and depth select -14.8 ps (hold), the rest positive.
Sign-off against the tile views reads the control path to tile 7 at -13.8 ps at its ``west_control_in[0]`` pin; the cause of the 143 ps between the view's reading at the pin and the flat reading at the register is not yet traced.
The hold figures equal sign-off's at both corners.

Equivalence, RTL and crossings on the routed top (commit 5085485)
-----------------------------------------------------------------

``signoff/eme_top.toml`` now holds ``scan_en`` and the chain inputs of tile 0 (``position[0].tile/west_scan_in*``) at 0 in its ``[[inserted]]`` entry, with its reason: the flow's chains feed tile 0's scan inputs from the top's own last scan flip-flops, the synthesized netlist from the ``scan_in`` ports, and the two agree only with the chains held.
The shift-mode ``[[crossing]]`` entry, which matched nothing, is gone.
Runs with ``--only`` in their own folders on record 011's final: equiv passes (19 s), rtl passes (56 s), crossings passes (32 s); their pending rows are removed.

A channel for every SRAM column (trial, not kept)
-------------------------------------------------

Record 011's detailed route left 2,769 of its 3,039 violations in the depth field's shared channel, where two SRAM columns face one 10 um channel.
The trial floorplan gave each of the six SRAM columns its own 10 um channel on its west side (all banks R0 or MX, pins facing west): map channels at x = 15 to 25, 58 to 68 and 101 to 111 um, depth channels at 145 to 155, 188 to 198 and 231 to 241 um, lane head at 274.6 to 284.6 um, tiles from 285.12 um.
The die grew from 968.5 x 258.4 um to 988.848 x 258.390 um, with 17,029.7 um2 of placeable rows.
It ran from the floorplan stage through the clock tree to the route stage's first global route (4 threads), against the same RTL, SDC and tile views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 011's floorplan (records 010, 011)
     - A channel for every column
   * - placement
     - 52,600 cells after the tree stage
     - 52,900 cells, 6,938.4 um2, 40.7% of the placeable rows; setup -28.0 ps
   * - clock leaves before balancing, SS
     - 494.4 to 682.6 ps
     - 614.5 to 866.9 ps
   * - balance floor
     - 592.2 ps
     - 750.4 ps
   * - after the tree stage
     - setup -13.6 ps, hold -89.5 ps
     - 59,285 cells (1,145 balance buffers, 3,820 hold cells on 1,806 endpoints, against 1,276), setup -82.8 ps (``meas_tvalid`` to the sequencer's registers), hold -54.0 ps
   * - first global route: overflow
     - 12,296 (M6 4,426, M7 3,617, M4 1,761, M5 1,021, M3 1,017), 1.33 m of wire
     - 11,185 (M6 5,381, M7 1,973, M4 1,800, M5 920, M3 756, M2 355), 1.43 m of wire
   * - first global route: timing
     - SS setup -294.6 ps; FF hold -164.5 ps
     - SS setup -333.2 ps, hold -196.9 ps; FF setup +46.4 ps, hold -276.3 ps

Overflow by x: 3,291 at 90 to 110 um (the map field's third channel and the east edge of its second column) and 3,451 at 140 to 160 um (the depth field's first channel, south half, on the ingress ``beat_data`` and ``depth_bank[0].server.data`` nets).
Over an SRAM only M5 to M7 are free (the SRAM's obstructions cover M1 to M4) and horizontal wiring there has only M6, so every extra column edge adds horizontal demand that M6 must carry; the trial moved the congestion rather than removing it.
The tree builder's tree zig-zags along the south channel (y of about 3 um) through twelve and more levels before it turns north, and its latest leaves sit at the lane head (x = 276 to 283 um) and in the channels at 147 to 151 and 234 to 238 um; the wider field made that tree about 150 ps later and its leaves more uneven, so hold grew worse.
The route stage's setup repair on the trial's first global route ran for more than 25 minutes and the run ended with the machine's restart before the stage finished, so it has no detailed route.

Decision: the trial cut overflow by 9%, made the tree later (against a block-wide insertion target already missed) and hold worse at both corners, so the committed floorplan keeps record 011's shared channels.
What the trial shows is that the overflow follows horizontal demand over the SRAM columns on M6, not the channel width alone.

Route-stage repair of test_mode (commit 0547628)
-----------------------------------------------

Record 011's sign-off found the tiles' ``test_mode`` pins at 2.376 ns of slew at SS: the top's ``test_mode`` input is held at 0 by case analysis in the functional SDC, and the route stage's ``repair_design`` does not buffer nets under case analysis.
The route stage now lifts the case analysis on ``scan_en`` and ``test_mode`` around its ``repair_design`` and sets it again after, as the placement stage already did.
Its effect is measured in the clean rebuild below.
