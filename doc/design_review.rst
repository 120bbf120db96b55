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
     - ``test=reset_pass_two`` (reset during a layer stall); four-state reset simulation, 37 of 37 control outputs known (runs/008); gate-level runs from random starts, 24 of 24 in the routed top's sign-off (runs/023)
   * - R4
     - Framing by beat count never recovers: a core reset after measurement beat 1,000 while the source keeps sending leaves every later frame 1,048 beats out of step, and a misplaced ``meas_tlast`` does the same.
     - serious
     - Frames begin with ``frame_start``; ``meas_tlast`` is checked at beat 2,240; after a reset or a bad ``meas_tlast`` the ingress discards through the next ``meas_tlast`` and waits for ``frame_start``; sticky error bits record each case.
     - ``test=reset_pass_one``; ``test=framing`` (early and missing ``meas_tlast``, stray ``frame_start``)
   * - R5
     - Top utilization of 52% over the core less tiles and SRAMs needs about 9,000 um² of cells, against about 2,300 um² for 17,000 cells.
     - serious
     - Utilization counts placeable rows only; routing-only regions carry placement blockages; the top's open rows are sized from its cell area.
     - ``make top-utilization`` in ``make signoff``, which holds the placed top to 52% of its placeable rows within 3 points (49.1%, runs/023); ``make top-settings`` in CI, which holds the floorplan's rows to at most 52% before repair (39.6%, runs/024)
   * - R6
     - West feed slot 7 of tiles 1 to 7 had no driver (567 floating inputs), and the die had no room east of tile 7 for ties, loop-backs and the wrap link's turn.
     - moderate
     - East feed slot 7 is tied low inside the tile; an east strip of about 5 um holds tile 7's ties and loop-backs.
     - pin-twin script, 1,117 pairs with 0 mismatches, and four-state simulation, 37 of 37 control outputs known (runs/008); structure check, 6 of 6 in the routed top's sign-off (runs/023)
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
     - ``signoff run`` ir passes at both levels, the tile within its 0.5% in its sign-off (runs/019) and the routed top within its 2.5% at 1.57% on VDD and 1.62% on VSS, estimates on the typical-only SRAM view (runs/023)
   * - R10
     - The one-cycle lane to tile 7 misses by about 150 ps with an RVT buffer pair in each feed-through.
     - moderate
     - Feed-through bound of about 80 ps at SS, one low-Vt stage a tile.
     - tile SDC feed-through bounds (73 to 76 ps placed, runs/002); flat timing of the finished top at SS and FF passes: the feed to tile 7 meets setup at SS by +199.7 ps and the control broadcast into tile 7 by +40.3 ps (runs/026)
   * - R11
     - Insertion delay only just fits: about 300 ps of trunk to tile 7 plus a 250 to 300 ps tile tree, and hold buffers on 4,256 SRAM inputs could push the top past its cell ceiling.
     - moderate
     - Tile tree at most 250 ps; SRAM inputs registered beside their pins and SRAM clocks on the register tree.
     - not met: the trunk reaches the tile pins at 415 ps at SS over 918 um, not about 300 ps, and the tile's tree reads 248.3 ps in its sign-off run (241 to 298 ps to its registers in the flow's report), so the top's registers are balanced to 657 to 758 ps at SS; hold repair after the tree added 7,682 cells, 6,735 of them on scan hops between clock leaves, and about 4,000 once the chains walk leaf by leaf (runs/008); flat on the finished top with all eight tiles, ``clk`` reaches its registers at up to 728.1 ps at SS with 249.6 ps of skew against 600 and 100 ps (runs/026); with its tree rooted at the clock pin the tile reads 190.4 ps in its sign-off run (runs/019)

The review also worked these cases through the plan and found that they hold: the map read-modify-write never meets in a bank for gap-free input with L from 16 to 112; predictive ``meas_tready`` cannot deadlock, since a withheld beat waits at most 15 cycles; the depth lookup is exactly five register edges; lane slot shifting; seam masking by physical column at origins 0, 16 and 37; the pass-two window with WINDOW + 1 rows; a sustained frame at about 4,200 cycles; tile edge track use of about 19%; the wrap link at about 440 ps.

Second reading and changed architecture
---------------------------------------

A second reading of the plan against the requirements found R12 to R15.
After trial synthesis the tile came out at about 71,000 cells, 2.7 times its estimate, and the architecture that followed (the die, the neighbor record, the egress port registers and the ring commit) was reviewed in the same way, with only the requirements, the specification and the interface manual, which gave R16 to R23.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - With a discard that runs through the next ``meas_tlast``, the first frame after power-up is lost whole: the core reset ends with the source idle, the host pulses ``frame_start`` and sends a correct frame, and the discard ends only at that frame's own last beat.
       The same happens after a core reset during pass two and to the good frame after an early ``meas_tlast``, so a host that waits for ``frame_done`` hangs.
     - serious
     - A ``frame_start`` in Discard opens a frame with the next beat, and an early ``meas_tlast`` leads straight to Wait.
     - ``test=restart``: a frame opened at the first edge after a core reset with the source idle, after a core reset in pass two, and right after an early ``meas_tlast``, each of which must give its layers; it fails with ``frame_start`` ignored in Discard
   * - R13
     - A frame cut short in pass one leaves old terrain at new map positions: frame n - 1 at origin row 0, frame n at row 3 cut at measurement beat 1,000, so rows 125 to 127 were never cleared, and frame n + 1 at row 3 sees nothing new to clear and reports world rows 0 to 2 as rows 128 to 130.
     - serious
     - A frame that is abandoned makes the next processed frame clear the whole map.
     - ``test=framing`` and ``test=restart``: exactly this sequence, with the bench requiring the last frame's rows 125 to 127 to be empty apart from the model; it fails when an abandoned frame does not set the whole-map clear
   * - R14
     - Ring parameters change in mid-frame, at a different cell in each tile: the host writes the focal length and then the image centre, and each tile takes each value when its own handshake lands, so a frame can run with a mixed pair or with different sets in different tiles, which no bit-exact model can predict.
     - serious
     - Parameters take effect only through ``COMMIT``: each tile node copies its registers at the commit, the top node signals ``settled`` 24 ``ring_clk`` cycles later, and the next transform load applies the committed set in every tile at one edge; the first frame after a core reset waits for ``settled``.
     - ring unit bench (fails on the previous ring node with mixed staged sets); ``test=jumps`` (new intrinsics committed in frame 1 apply in frame 2 in every tile, a single-tile ``COMMIT`` never applies); ``test=reset_min``
   * - R15
     - With every SRAM input registered beside its pins and the request also captured at the lane head, the depth lookup takes six edges against a limit of five.
     - serious
     - The address register beside each depth bank captures the request straight from the return lane, so the five edges are that register, the SRAM read, the pixel select, the lane head's response register and the tile's capture.
     - flat timing script, ``depth_request_from_tile_7``; ``test=workload`` and ``test=jumps``, where every tile decides 971 to 4,500 cells by the depth comparison and a response one cycle late in tile 7 fails both
   * - R16
     - With tiles 121.8 um wide the die was 1,330 x 176 um, a 7.6:1 strip against about 4:1.
       The trunk to tile 7's clock pin was about 1,260 um, about 885 ps at the 0.7 ps/um measured on repeated wire, which with a 250 ps tile tree exceeds the 600 ps insertion limit, and the 1,000 um wrap link used the whole neighbor budget with nothing left for skew and OCV.
     - serious
     - The SRAMs stand three high, so a tile is 252.72 um tall and 84.24 um wide at 54% utilization, and the die is 968.5 x 258.4 um (3.75:1), with a trunk of about 930 um to tile 7 and a wrap link of about 700 um.
     - tile routed at this outline (runs/006, runs/007); the top places at WNS -7.4 ps on it (runs/007), but its trunk reaches the tile pins at 520 ps at SS, so with the tile's 239 ps the block-wide insertion is about 760 ps against 600: the risk stands (runs/007)
   * - R17
     - The return-slot budget counted 30 ps from tile 0 to the lane head, while the depth request runs on to the address register beside its bank, up to about 150 um further.
     - moderate
     - The request's path to the bank is judged flat, to the register beside the bank, rather than by the tile's return budget alone.
     - flat timing script, ``depth_request_from_tile_7``
   * - R18
     - The position of the top's reset distribution register was not stated, and from the feeder strip it could not reach tile 7 within the tile's 500 ps reset budget.
     - moderate
     - The register is placed by the timing-driven placer, and its paths to every tile's reset input are judged flat at SS and FF.
     - flat timing script (reset synchronizer inputs of every tile)
   * - R19
     - The adjacent-tile links (neighbor, ring, scan) run flop to flop over a few microns, so hold depends on the skew between neighbors.
     - moderate
     - Every tile input but the neighbor inputs has a minimum input delay of 0, so each tile repairs hold against data at the clock edge.
       The neighbor inputs cannot: held against 0, their capture paths missed hold at FF by 28.5 to 39.3 ps with only -4.4 to +14.7 ps of setup slack at SS, which a delay or a later clock only trades between the two checks.
       The sending tile therefore keeps at least 50 ps from its clock to the port at FF and the receiving tile holds against 40 ps, which leaves each link 10 ps for the skew between adjacent tiles.
       The routed trunk clocks tiles 4 to 7 about 26 ps before tiles 0 to 3 at FF, more than that, so the top's flow times every path across a tile edge flat after its hold round and puts hold cells on those that hold by less than 10 ps (stage ``7_links``), since the top's own rounds time those paths against the tile's views, which read them kinder than flat timing.
     - tile sign-off against the 40 ps minimum, hold +1.9 ps at FF (runs/024); flat hold at FF on the finished top: each of the 14 links between neighbors holds by +18.9 ps or more, tile 4 into tile 3 by +43.8 ps, with tiles 4 to 7 clocked 25.9 ps before tiles 0 to 3 (runs/026); the minimum input delay of 0 is not met (``signoff/pending``, neighbor_hold_budget)
   * - R20
     - The egress rule read literally (a register empty for the whole cycle before the one that loads it) gives two beats in three cycles and a frame of more than 5,250 cycles.
     - moderate
     - The specification states the rule by edges: a register drained at one edge is filled at the next.
     - ``test=workload``, ``FIGURE frame_cycles`` 4,222
   * - R21
     - A ring reset during the settle count that follows a core reset stopped the count, so the first frame waited, with ``meas_tready`` low in mid-frame, until software wrote ``COMMIT``.
     - moderate
     - Every tile node resends its committed copy after a ring reset, and the top node restarts the count if the first frame still waits.
     - ring unit bench, 40 such cases a seed, failing on the previous RTL
   * - R22
     - ``ERROR`` did not read 0 from the start of a core reset as stated, and a clear written before the reset and applied after it could erase an error set in the first cycles after the reset.
     - moderate
     - Reads return 0 from the fourth ``ring_clk`` edge after ``rst_n`` falls; the top node drops a clear while it sees the core in reset.
     - ring unit bench, 24 clears a seed across the reset, 16 of which failed on the previous RTL
   * - R23
     - The ring bench never reached the case that sets the settle count, a ``COMMIT`` meeting a handshake that opens at tile 7.
     - moderate
     - The bench checks every commit against the bound and adds commits 5 ring cycles apart and commits timed against an opening handshake.
     - ring unit bench, worst staged-set time 102.4 ns against the 164 ns bound

The second review also found that these hold: the 29-bit record and its key order; the confidence sum, since the tile adds the valid count to the weights; the egress output path through its select, and the 12 credits against 10 FIFO entries and two port registers; the settle bound and the cancel race at the func clock ratio; ring packet order through 19 registers; the south channel's track count for the wrap link, trunks and reset.

Shared depth write registers
----------------------------

The routing count of record 015 found the cell band of the depth field's shared channel 98% full beside banks 0 and 3, and the change that followed lets banks 3 to 5 take the write data register of the bank across the channel (record 019).
It was reviewed from the requirements, the specification and the change alone.
The review found that the synthesis script still asserted 64 SRAM input nets and 4,256 registers, so synthesis would stop, and that the new port was named like the word address. Both were fixed in the same change.
It found that every SRAM write of every bank keeps its address, data, enables and edge in functional mode, by construction and in a side-by-side simulation of the old and new servers over 200,000 cycles with random resets, writes, requests and ``test_mode``.
In scan shift, bank 3 now writes bank 0's chain contents instead of its own, which no frame reads, since each frame rewrites depth words 0 to 191 before its first lookup.
Banks k and k + 3 have their write data pins at the same height, so each shared bit crosses the 10 um channel straight, and the read path, the five-edge depth lookup and the SRAM clock lead are unchanged.
