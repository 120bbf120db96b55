Design review
=============

The plan was reviewed once before design work, by reviewers who had no part in it and worked from the requirements and the plan alone.
Each finding below is stated with the case that fails, and the plan was changed as the fix column says.
The last column names the bench run (``signoff run --only bench`` plusargs) or flow run that covers the finding.
The runs named for R1 to R5 drive exactly the case that the finding describes, so that the unfixed plan would give a wrong or missing output there.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only the transform was held while the next header was taken during pass two.
       With frame n at origin (40, 37) and frame n + 1 at (41, 38), pass two of frame n reads every row one row off and moves the seam mask, and the scroll clear of frame n + 1 loses the old origin.
     - serious
     - The whole header waits in a shadow register and takes effect when pass one starts; the previous origin is kept for the scroll clear.
     - ``test=workload``: back-to-back frames whose origin moves every frame, compared with the model
   * - R2
     - The 216-bit transform cannot reach a tile in one cycle on an 81-bit feed lane.
     - serious
     - Three transform-load cycles before pass one, marked by the load operations of the control broadcast.
     - ``test=workload``: transforms with rotation terms of both signs and translations that use the full 24 bits
   * - R3
     - Pass-two registers are clock-gated by ``step``, which is 0 in reset, so they never see a reset edge and ``layer_tvalid`` is unknown after reset.
       A full layer FIFO that gates its own read side would also hang.
     - serious
     - Gate enable is ``step`` or reset; the FIFO read side, ``frame_done`` and the ``layer_tlast`` count are not gated.
     - ``test=reset_pass_two`` (reset during a layer stall); four-state reset simulation and gate-level runs from random starts, neither run yet
   * - R4
     - Framing by beat count never recovers: a core reset after measurement beat 1,000 while the source keeps sending leaves every later frame 1,048 beats out of step, and a misplaced ``meas_tlast`` does the same.
     - serious
     - Frames begin with ``frame_start``; ``meas_tlast`` is checked at beat 2,240; after a reset or a bad ``meas_tlast`` the ingress discards through the next ``meas_tlast`` and waits for ``frame_start``; sticky error bits record each case.
     - ``test=reset_pass_one``; ``test=framing`` (early and missing ``meas_tlast``, stray ``frame_start``)
   * - R5
     - Top utilization of 52% over the core less tiles and SRAMs needs about 9,000 um² of cells, against about 2,300 um² for 17,000 cells.
     - serious
     - Utilization counts placeable rows only; routing-only regions carry placement blockages; the top's open rows are sized from its cell area.
     - floorplan check in CI; utilization script at freeze (47.9% of placeable rows now, runs/003)
   * - R6
     - West feed slot 7 of tiles 1 to 7 had no driver (567 floating inputs), and the die had no room east of tile 7 for ties, loop-backs and the wrap link's turn.
     - moderate
     - East feed slot 7 is tied low inside the tile; an east strip of about 5 um holds tile 7's ties and loop-backs.
     - pin-twin script (passes); structure check and four-state simulation, not run yet
   * - R7
     - A core reset alone returned the core copies of ring registers to their defaults while the ring kept the programmed values, and a ring write during a busy handshake had nowhere to go.
     - moderate
     - Each ring node sends every register again once the core leaves reset; snapshot register and pending flag.
     - ``test=reset_pass_one`` (non-default parameters written before the reset, frames after it compared with the model); ``test=ring``
   * - R8
     - A 7-bit origin expresses jumps only modulo 128: a jump of +130 rows clears 2 rows and keeps 126 stale ones, and +64 and -64 look alike.
     - moderate
     - 16-bit world cell index per axis; a jump of 128 or more clears the map.
     - ``test=jumps`` (+130 and -64 rows)
   * - R9
     - With single-point bump sources the top reads 2.5 to 3.2% drop against a 2% share, while a tile needs only about 0.2%.
     - moderate
     - Bumps are modelled as the M9 strap points under a 16 um pad; the 3% limit is split 0.5% tile and 2.5% top.
     - ``signoff run`` ir at both levels, not run yet (no routed grid)
   * - R10
     - The one-cycle lane to tile 7 misses by about 150 ps with an RVT buffer pair in each feed-through.
     - moderate
     - Feed-through bound of about 80 ps at SS, one low-Vt stage a tile.
     - tile SDC feed-through bounds (73 to 76 ps placed, runs/002); flat timing at SS (runs/003); FF not run yet
   * - R11
     - Insertion delay only just fits: about 300 ps of trunk to tile 7 plus a 250 to 300 ps tile tree, and hold buffers on 4,256 SRAM inputs could push the top past its cell ceiling.
     - moderate
     - Tile tree at most 250 ps; SRAM inputs registered beside their pins and SRAM clocks on the register tree.
     - skew and insertion script and top cell count after hold repair, not run yet (no clock tree)

The review also worked these cases through the plan and found that they hold: the map read-modify-write never meets in a bank for gap-free input with L from 16 to 112; predictive ``meas_tready`` cannot deadlock, since a withheld beat waits at most 15 cycles; the depth lookup is exactly five register edges; lane slot shifting; seam masking by physical column at origins 0, 16 and 37; the pass-two window with WINDOW + 1 rows; a sustained frame at about 4,200 cycles; tile edge track use of about 19%; the wrap link at about 440 ps.
