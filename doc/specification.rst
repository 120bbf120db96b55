Hawaiite-EME specification
==========================

Hawaiite-EME keeps a 128 x 128 elevation map of 4 cm cells around a legged robot.
For each camera frame it fuses a binned height measurement into every cell, ages or clears cells against a pooled depth image, and returns four 8-bit terrain layers for every cell.
It is one hard macro of the perception SoC in ASAP7, built as two levels: the top ``eme_top``, which holds the 16 SRAMs, the stream interfaces and the feeders, and eight instances of one hardened tile, ``eme_tile``, in a single row.

The core clock ``clk`` runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).
The register ring runs on ``ring_clk`` at 100 MHz, asynchronous to ``clk``.
The block has two modes, ``func`` and ``shift``.
Ports and registers are listed in the interface manual (``doc/interface.rst``).

Map
---

A cell is 32 bits.
Bits 15 to 0 hold a signed height in mm, where ``0x8000`` means no data.
Bits 31 to 16 hold an unsigned variance in mm².
A cell with no data always has variance 0.

Physical rows and columns run from 0 to 127.
Tile k owns physical columns 16k to 16k + 15, and c = column mod 16 is the strip column.

Each header gives the map origin as the world cell index of the map's south-west cell, 16 bits per axis (``ox`` for columns, ``oy`` for rows).
The physical origin is ``px = ox mod 128`` and ``py = oy mod 128``.
Logical column ``lc`` is physical column ``(px + lc) mod 128`` and logical row ``r`` is physical row ``(py + r) mod 128``.
The map frame has its origin at the south-west corner of logical cell (0, 0), x pointing along logical columns, y along logical rows and z up, all in mm.
The centre of logical cell (lc, r) lies at x = 40 lc + 20 and y = 40 r + 20.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
     - Address
   * - Map bank b
     - fakeram7_256x256
     - 8
     - tile k's cell in bits 32k + 31 to 32k
     - physical row p with p mod 8 = b at address (p div 8) x 16 + c
   * - Depth bank k
     - fakeram7_256x256
     - 8
     - 16 pixels of 16 bits, pixel i at bits 16 (i mod 16) + 15 to 16 (i mod 16)
     - tile k's copy of the pooled image, pixel i at word i div 16, words 0 to 191

The pooled depth image is 64 x 48 pixels.
Pixel (u, v) has index i = 64 v + u and holds the unsigned depth along the camera axis in mm, where 0 means no return.
All eight depth banks hold the same image.
Every depth bank registers its own address, enables and pixel select, and banks 0 to 2 and 6 and 7 register the write data beside their pins.
Banks 3 to 5 face banks 0 to 2 across the depth field's shared channel, row by row, and take their write data from the register of the bank opposite, which is loaded on the same write.
SRAM contents are undefined after power-up.

Frame
-----

A frame begins with a ``frame_start`` pulse.
The measurement stream then brings 2,241 beats: one header beat, 192 depth beats and 2,048 measurement beats, with ``meas_tlast`` on the last.
Measurement beats, like layer beats, come in logical row order (r = 0 to 127), and within a row in strip column order (c = 0 to 15).
In pass one the logical row and column of a cell therefore never exceed 127.
Lane k of a beat, bits 32k + 31 to 32k, belongs to physical column 16k + c.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 16 (3i + j) + 15 to 16 (3i + j)
     - rotation term R(i, j), Q2.14, i and j from 0 to 2
   * - 144 + 24 i + 23 to 144 + 24 i
     - translation term t(i), signed, mm
   * - 231 to 216
     - ``ox``, world cell index of logical column 0
   * - 247 to 232
     - ``oy``, world cell index of logical row 0
   * - 255 to 248
     - frame number

Depth beat j carries pixels 16 j to 16 j + 15 in the layout of a depth bank word and is written to word j of all eight depth banks.
A measurement lane holds a height and a variance in the layout of a map cell.
A measurement height of ``0x8000`` means that the cell was not measured.

.. list-table:: Phases of a frame
   :header-rows: 1

   * - Phase
     - Length
     - Work
   * - Header
     - 1 beat
     - taken into the shadow header
   * - Depth load
     - 192 beats
     - written to the depth banks
   * - Transform load
     - 3 cycles
     - the 216 transform bits reach every tile, 72 bits a cycle
   * - Pass one
     - 2,048 beats and a drain of L cycles
     - scroll clear, fusion, projection, depth lookup, visibility update, write-back
   * - Pass two
     - 2,048 steps and the flush
     - plane fit and layer output

A transform load starts at the ``clk`` edge after the one at which the frame's last depth beat transfers, or later while the previous frame's pass two has not ended or, on the first frame after a core reset, parameters ready is not set.
Here ``HALF = (WINDOW - 1) / 2``.
The header takes effect when the frame's pass one starts, so the header of the next frame can be taken while pass two of the current frame runs.
Depth beats of the next frame are taken once the current frame's pass one has drained, because its last depth lookups read the banks until then.
Pass one of a frame starts only after the previous frame's last layer has left the tiles, because write-back cells and layers share the return lanes.
A sustained frame, with no gaps in the measurement stream and ``layer_tready`` held high, repeats at most every 4,400 cycles.

Framing
~~~~~~~

The ingress has three states.

.. list-table::
   :header-rows: 1

   * - State
     - ``meas_tready``
     - Behavior
   * - Wait
     - low
     - a ``frame_start`` opens a frame
   * - Open
     - by flow control
     - counts accepted beats from 0 to 2,240 and checks ``meas_tlast``
   * - Discard
     - high
     - accepted beats are dropped; a beat with ``meas_tlast`` leads to Wait, and a ``frame_start`` opens a frame

The ingress starts in Discard after a core reset.
In Open, a beat with ``meas_tlast`` before beat 2,240 abandons the frame and leads to Wait.
Beat 2,240 without ``meas_tlast`` abandons the frame and leads to Discard.
A ``frame_start`` is ignored while the current frame's input is not complete, that is in Open.
Once the last beat of a frame has been accepted, the next ``frame_start`` opens the next frame while the current one is still in pass one or pass two.
A beat accepted in the same cycle as an opening ``frame_start`` still belongs to the previous state.

An abandoned frame sends no layers and gives no ``frame_done``.
The cells that its pass one had already written keep their values, and the next frame clears the whole map.

The sticky error bits in the top's ``ERROR`` register record an ignored ``frame_start``, an early ``meas_tlast``, a missing ``meas_tlast``, each beat discarded, and a frame number that is not the previous frame's number plus 1 (modulo 256).
The frame number is not checked on the first frame after a core reset or after an abandoned frame.
It is checked when the header beat is accepted, also on a frame that is abandoned later or whose header carries ``meas_tlast``.
The sticky bits live in the core domain, so a core reset clears them.

Pass one
--------

Pass one visits every cell once, in the order of the measurement beats.
For each cell the tile applies the steps below in order and writes the result back to the same map address.

Arithmetic helpers
~~~~~~~~~~~~~~~~~~

All arithmetic is on integers.
For n >= 0 and d > 0, ``rdiv(n, d) = floor((2 n + d) / (2 d))`` rounds to nearest with ties away from zero.
For a signed n, ``rdiv(n, d) = sign(n) rdiv(|n|, d)``.
``rshift(n, k) = rdiv(n, 2^k)``.
``rsqrt(m)`` for m >= 0 is ``s + 1`` where ``m - s² > s`` and ``s`` otherwise, with ``s = floor(sqrt(m))``.
It rounds the square root to nearest.
``sat255(x) = min(x, 255)``.

Scroll clear
~~~~~~~~~~~~

Let ``dx`` and ``dy`` be the differences between this frame's and the previous frame's origin, taken modulo 2^16 as signed 16-bit numbers.
The whole map is cleared when ``|dx| >= 128`` or ``|dy| >= 128``, on the first frame after a core reset, and on the first frame after an abandoned frame.
Otherwise a cell at logical column lc and logical row r is cleared when it entered the map with this frame:

* ``dx > 0`` and ``lc >= 128 - dx``, or ``dx < 0`` and ``lc < -dx``;
* ``dy > 0`` and ``r >= 128 - dy``, or ``dy < 0`` and ``r < -dy``.

A cleared cell becomes (no data, variance 0) before fusion.

Fusion
~~~~~~

Let (h, v) be the map cell and (z, w) the measurement lane.
If z is no data, the cell is unchanged.
If h is no data, the cell becomes (z, w).
Otherwise it takes a one-dimensional Kalman update:

::

   K  = 0                                if v + w = 0
        rdiv(v * 2^15, v + w)            otherwise
   h' = h + rshift(K * (z - h), 15)
   v' = rshift(K * w, 15)

K lies between 0 and 2^15, so h' lies between h and z and v' is at most w.

Projection
~~~~~~~~~~

A cell that holds no data after fusion is written back as it is.
Otherwise its point p = (40 lc + 20, 40 r + 20, h') is taken into the camera frame:

::

   q(i) = rshift(R(i,0) p(0) + R(i,1) p(1) + R(i,2) p(2), 14) + t(i)      i = 0, 1, 2

The cell lies in front of the camera when ``q(2) >= max(NEAR, 1)``.
It is then divided into pooled-image coordinates, in 1/256 pixel:

::

   uq = rdiv(FX * q(0), q(2)) + CX
   vq = rdiv(FY * q(1), q(2)) + CY

The cell is inside the image when ``0 <= uq < 64 * 256`` and ``0 <= vq < 48 * 256``.
Its pixel is then (uq div 256, vq div 256), and d is the depth at that pixel.
``FX``, ``FY``, ``CX``, ``CY`` and ``NEAR`` are tile registers.

Visibility
~~~~~~~~~~

A cell behind the camera, outside the image, or at a pixel with d = 0 is written back as it is after fusion.
Otherwise, with the tile register ``MARGIN``:

* When ``q(2) + MARGIN < d``, a ray passed through the cell.
  Its variance becomes ``min(v' + CLEAR_STEP, 65535)``, and the cell is cleared to (no data, 0) when that is ``CLEAR_LIMIT`` or more.
* When ``q(2) > d + MARGIN``, the cell is occluded.
  Its variance becomes ``min(v' + DRIFT_STEP, 65535)``.
* Otherwise the cell is unchanged.

Latency and bank access
~~~~~~~~~~~~~~~~~~~~~~~

The read of a cell's map word and its write-back are L cycles apart at the SRAM, where L is fixed between 16 and 112 (``eme_pkg::MAP_LATENCY``).
A map bank serves one row for 16 consecutive beats, so gap-free input never brings a read and a write-back to one bank in one cycle.
With gaps it can, and the top then withholds ``meas_tready`` for the beat whose read would meet a write-back in its bank.
The beat waits at most 15 cycles.
The tiles never stall in pass one.

The depth lookup takes exactly five cycles from a tile's request register to the response register in the same tile:
the depth address register beside bank k, the SRAM read, the pixel select register beside the bank, the response register at the lane head, and the tile's capture.

Pass two
--------

Pass two reads the map one word a step in the order of the layer beats and returns one layer word a step for each tile.
For the cell at logical row ρ and strip column c of tile k, with physical column pc = 16k + c and logical column ``lc0 = (pc - px) mod 128``, the window holds the cells at logical row ρ + y and logical column lc0 + x for x and y from -HALF to HALF.
A window cell is valid when its logical row and logical column both lie in 0 to 127 and its height is not no data.
Columns beyond the map's column seam and rows beyond its first and last logical rows are therefore invalid.

Let n be the number of valid cells, and ``zmin`` and ``zmax`` their lowest and highest heights.
When n = 0, all four layers are 0.
Otherwise each valid cell gives a relative height ``e = min(z - zmin, 1023)`` and the sums below run over the valid cells:

::

   n, Sx = Σ x, Sy = Σ y, Sxx = Σ x², Sxy = Σ x y, Syy = Σ y²
   Se = Σ e, Sxe = Σ x e, Sye = Σ y e, See = Σ e²

   A = n Sxx - Sx²        B = n Sxy - Sx Sy      C = n Syy - Sy²
   P = n Sxe - Sx Se      Q = n Sye - Sy Se      R = n See - Se²
   D = A C - B²

These give the least-squares plane e = a x + b y + c with ``a = (C P - B Q) / D`` and ``b = (A Q - B P) / D``, in mm per cell.

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - Bits of the layer word
     - Value
   * - Slope
     - 7 to 0
     - 64 times the tangent of the plane's inclination
   * - Roughness
     - 15 to 8
     - root-mean-square residual, mm
   * - Step height
     - 23 to 16
     - highest minus lowest valid height, 2 mm units
   * - Confidence
     - 31 to 24
     - valid share of the window, weighted by variance

When n < 3 or D = 0, slope and roughness are 0.
Otherwise:

::

   gx    = C P - B Q                     gy = A Q - B P
   sx    = sign(gx) min(255, rdiv(8 |gx|, 5 D))
   sy    = sign(gy) min(255, rdiv(8 |gy|, 5 D))
   slope = sat255(rsqrt(sx² + sy²))

   E     = C P² - 2 B P Q + A Q²
   msr   = floor((R D - E) / (n² D))
   rough = sat255(rsqrt(msr))

Step height and confidence are defined whenever n > 0:

::

   step  = sat255(rdiv(zmax - zmin, 2))
   conf  = sat255(rdiv(KW Σ (4096 - min(v, 4095)), 2^20))      KW = rdiv(255 * 256, WINDOW²)

``R D - E`` is n D times the residual sum of squares, so it is never negative.
A cell is 40 mm wide, so a slope of 64 is a gradient of 40 mm per cell.

``WINDOW`` is the RTL parameter that sizes the tile.
It is odd, from 3 to 7.
The macro is built with WINDOW = 3.

Step and clock gating
~~~~~~~~~~~~~~~~~~~~~

Pass two is the only phase that the layer stream can stall.
The top advances it by a registered ``step`` broadcast that reaches every tile in the same cycle.
Every pass-two register in the tiles and the top is clock-gated by ``step``, with the gate enabled by ``step`` or reset, so that gated registers see their reset.
The layer FIFO's read side, ``frame_done`` and the ``layer_tlast`` count are not gated by ``step``.
A step is decided only while fewer than 12 layer beats are reserved, which counts the steps in flight, the 10 FIFO entries and the two port registers.
The port registers take turns at ``layer_tdata``.
At each edge the oldest FIFO entry moves into the port register that is not showing, or into the showing one when it is empty, provided that register was empty throughout the cycle before that edge.
A register drained at one edge is therefore filled at the next, one beat a cycle leaves at full rate, and ``layer_tready`` selects the turn and never enables the data registers.
A pass-two map read is issued only once its step is decided, so the SRAM output is captured in the next cycle whatever happens later.

The first 2,048 steps each read one map word.
Pass two then goes on with flush steps, which read no map word and feed no data, until all 2,048 layers have returned and one further step returns none.
The row field counts on past 127 during the flush steps.
With WINDOW = 3 pass two takes 2,123 steps, of which 75 are flush steps.

Tile interfaces
---------------

The tiles run in lockstep.
Every tile sees every broadcast, lane and neighbor word in the same cycle.
The top ties ``tile_index`` to each tile's position.

Feed and return lanes
~~~~~~~~~~~~~~~~~~~~~

Each edge carries eight lane slots.
West feed slot 0 and west return slot 0 are the tile's own lanes.
West feed slot j + 1 leaves the tile as east feed slot j, and east feed slot 7 is tied low inside the tile so that every neighbor's west slot 7 is driven.
East return slot j leaves the tile as west return slot j + 1.
Feed-throughs are unregistered.

.. list-table:: Feed slot, 81 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - map cell
   * - 63 to 32
     - measurement
   * - 79 to 64
     - depth response
   * - 80
     - valid: the slot carries a map cell for this cycle

.. list-table:: Return slot, 46 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - write-back cell in pass one, layer word in pass two
   * - 43 to 32
     - depth request, pixel index
   * - 44
     - depth request valid
   * - 45
     - valid: bits 31 to 0 carry a write-back cell or a layer word

During a transform load, bits 71 to 0 of feed slot 0 carry one third of the transform: header bits 71 to 0 with ``OP_LOAD0``, 143 to 72 with ``OP_LOAD1`` and 215 to 144 with ``OP_LOAD2``.

Control broadcast
~~~~~~~~~~~~~~~~~

.. list-table:: Control broadcast, 39 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``step``: pass-two step
   * - 3 to 1
     - operation: 0 idle, 1 to 3 transform load, 4 pass one, 5 pass two
   * - 11 to 4
     - logical row of the feed cell; in pass two up to 128 + HALF
   * - 15 to 12
     - strip column of the feed cell
   * - 22 to 16
     - ``px``, physical column of logical column 0
   * - 23
     - pass one: the cell's logical row entered the map, or the whole map is cleared; operation 3: apply, the tiles load their active parameter set from the staged set
   * - 30 to 24
     - pass one: first logical column that entered the map
   * - 38 to 31
     - pass one: end of that range, exclusive; 128 when the whole map is cleared

A pass-one cell is one whose feed slot is valid while the operation is 4.
The operation stays 4 from the first measurement beat until the last write-back has left the tiles.
A pass-two step is a cycle with ``step`` high while the operation is 5.

Neighbor exchange
~~~~~~~~~~~~~~~~~

``west_neighbor_out`` and ``east_neighbor_out`` are 29-bit registers.
At a pass-two step whose feed cell has strip column c, the tile loads ``west_neighbor_out`` with that cell's window record when c < HALF, and ``east_neighbor_out`` when c >= 16 - HALF.
The neighbor takes the word at the next step straight into its window buffer.

.. list-table:: Window record
   :header-rows: 1

   * - Bits
     - Field
   * - 28
     - valid: the step carried a map word and its height is not no data
   * - 27 to 12
     - height key, the height with its sign bit inverted, so that keys order as heights
   * - 11 to 0
     - weight, 4095 - min(variance, 4095)

The sending tile forms the record ahead of its register, so the receiving tile needs no logic between its port and its buffer.
Over the wrap link, tile 7's east neighbor is tile 0.

Register ring
-------------

The ring carries 9 bits: a valid bit and a byte.
It runs from ``ring_in`` through the top's node, then through the nodes of tiles 0 to 7, and returns from tile 7 through every tile to ``ring_out``.
Every node and every return stage is a register, so packets leave ``ring_out`` in the order they entered, after a fixed delay.

A packet is four bytes on consecutive valid cycles, and at least one cycle without valid separates two packets.
A cycle without valid ends a partial packet, which is then ignored.
A node takes no write from it, but a read still replaces the bytes 2 and 3 that pass the node.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - bit 7: 1 to write, 0 to read; bits 6 to 4: 0; bits 3 to 0: node (0 to 7 tile, 8 top, 15 all tiles, for writes)
   * - 1
     - register address
   * - 2
     - data bits 15 to 8
   * - 3
     - data bits 7 to 0

A node takes a write when byte 3 passes.
On a read, the addressed node replaces bytes 2 and 3 with the register's value.
Packets continue round the ring unchanged otherwise, so each packet returns on ``ring_out`` as its acknowledge or read response.
Unmapped addresses read as 0 and ignore writes.

Ring registers live in the ``ring_clk`` domain.
Their addresses, reset values and formats are listed in the interface manual, and all of them are unsigned.
The tiles' pass-one registers (addresses 0 to 8) reach pass one only through a commit, so that every frame runs with one complete set, the same in every tile.

Parameter commit
~~~~~~~~~~~~~~~~

Each tile holds its pass-one parameters in four sets.
Pass one reads only the active set.

.. list-table::
   :header-rows: 1

   * - Set
     - Clock
     - Loaded from
     - Loaded when
     - Reset by
   * - ring registers
     - ``ring_clk``
     - the ring
     - a write to the register
     - ``ring_rst_n``
   * - committed copy
     - ``ring_clk``
     - the ring registers
     - the node takes a ``COMMIT``
     - ``ring_rst_n``
   * - staged set
     - ``clk``
     - the committed copy
     - a handshake delivers it
     - ``rst_n``
   * - active set
     - ``clk``
     - the staged set
     - an apply
     - ``rst_n``

Every set resets to the defaults given in the interface manual.
A write to ``COMMIT`` (address 9) of node 15 copies the ring registers of every tile into its committed copy, at the ``ring_clk`` edge at which the tile's node takes the write.
Its data is ignored.
A write to ``COMMIT`` addressed to a single tile (node 0 to 7) is ignored, so that all tiles commit with the same packet.
A write to a parameter register changes only the ring register.

The top node sees every packet before the tiles do.
It keeps a ``settled`` register and a count of ``SETTLE`` = 24 ``ring_clk`` cycles (``eme_pkg::SETTLE``), both in the ring domain.
When the top node takes a ``COMMIT`` to node 15, at the edge at which byte 3 passes it, ``settled`` falls and the count starts.
``settled`` rises at the 24th edge after that, unless a newer ``COMMIT`` has started the count again.
While the top node sees the core in reset, it holds ``settled`` low and the count at its start, so the count runs from the edge at which it sees the core leave reset.
A ring reset clears ``settled`` and stops the count.
At the first ``ring_clk`` edge after the ring reset, which is the fifth edge after ``ring_rst_n`` rises, the count starts again if the top node sees the sequencer's first frame still waiting.
Otherwise only a ``COMMIT`` starts it again.

The frame sequencer samples ``settled`` through a two-flop synchronizer and keeps the flag *parameters ready*.
The flag is set when the sequencer sees ``settled`` rise, and cleared when it sees ``settled`` fall.
A core reset clears it, and after a core reset it is set only once the sequencer has seen ``settled`` low and then high.
The sequencer also keeps the flag *first frame*, which a core reset sets and the first transform load after it clears.
The top node samples this flag through a two-flop synchronizer.
The flag cannot change in the last 7 ``ring_clk`` cycles of a ring reset, because ``settled`` is low throughout the reset and the first transform load waits for it, so the sample at the end of the reset is exact.
In the cycle in which the sequencer starts a transform load, it takes the flag as the frame's apply and clears the flag.
The apply is broadcast in bit 23 of the control broadcast with operation 3.
A tile that captures operation 3 with bit 23 set loads its active set from its staged set at the next ``clk`` edge, the edge at which it takes the last third of the transform.
Without an apply the active set stays as it is.

After a core reset the sequencer starts the first transform load only once parameters ready is set, so the first frame runs with the committed copies that the tile nodes send again.
A ring reset while the first frame waits returns the committed copies to their defaults, every tile node sends them, and the count starts again, so the first frame runs with the defaults.
The first frame therefore never waits for a ``COMMIT``.
Later frames do not wait, and without a new ``COMMIT`` they keep the active set.

A frame therefore runs with the committed copy of the newest ``COMMIT`` whose rise of ``settled`` reached the sequencer after the previous transform load started, provided that no later ``COMMIT`` and no ring reset came before its own load started.
Otherwise it keeps the set of the previous frame, or the defaults after a core reset.
A ``COMMIT`` that the top node takes at least 25 ``ring_clk`` cycles before a transform load starts, with no ``COMMIT`` after it, is applied by that load.
One taken after the load started is not.
For one taken in between, the load applies either the set of an earlier ``COMMIT`` or none, alike in every tile.

``SETTLE`` covers the slowest tile.
Tile 7's node takes a ``COMMIT`` 8 ``ring_clk`` cycles after the top node.
A handshake that opened there at the same edge closes within 8 cycles.
The core raises the acknowledge within 4 ``clk`` cycles of the request, the acknowledge synchronizer and the request register take up to 4 ``ring_clk`` edges, the core drops the acknowledge within 4 ``clk`` cycles, and its synchronizer takes up to 3 more edges before the next request can rise.
The core takes the new request within 4 ``clk`` cycles.
Tile 7's staged set therefore holds the committed copy no later than 16 ``ring_clk`` cycles and 4 ``clk`` cycles after the top node took the ``COMMIT``, and 24 cycles leave more than 7 ``ring_clk`` cycles of margin.
After a core reset the same bound holds from the edge at which a tile node sees the core leave reset, which is within one edge of the top node's.
The ring unit bench checks this bound after every ``COMMIT``, including pairs 5 ``ring_clk`` cycles apart and commits that reached tile 7's node at the edge at which a handshake opened there.
No staged set reached its committed copy later than 102.4 ns after the top node took the ``COMMIT``, or after the edge at which the nodes saw the core leave reset.

A ``COMMIT`` that reaches the top node while parameters ready is set must cancel the apply before any tile's staged set moves.
The fall of ``settled`` clears parameters ready within 3 ``clk`` edges.
A staged set changes at the earliest 2 ``ring_clk`` cycles and 2 ``clk`` cycles after the top node took the ``COMMIT``, because tile 0's node takes it one cycle after the top node, raises its request at the next edge, and its core side takes the snapshot at the third ``clk`` edge after that.
A tile loads its active set at the 10th ``clk`` edge after the cycle in which the sequencer took the apply.
An apply taken before the fall was seen therefore loads staged sets that the new ``COMMIT`` has not reached in any tile, provided that 12 ``clk`` cycles are shorter than 2 ``ring_clk`` cycles and 2 ``clk`` cycles.
This needs a ``ring_clk`` period longer than five ``clk`` periods.
In func mode it is ten, which leaves 10 ns, and shift mode runs no frames.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

Each tile node moves its committed copy to the staged set by a four-phase handshake.
A ``COMMIT`` marks the node pending.
At the next edge at which no handshake is open, the node loads its snapshot register from the committed copy and raises the request.
The core side takes the snapshot into the staged set and raises the acknowledge, the ring side then drops the request, and the core side drops the acknowledge.
Request and acknowledge each cross through a two-flop synchronizer, and the snapshot stays stable while the request is high.
A ``COMMIT`` that arrives while a handshake is open marks the node pending, so that the newest committed copy is sent once the handshake completes.
The core side takes a snapshot in any cycle, during pass one too, because pass one reads only the active set.

The ring side of each tile node samples the core reset through a two-flop synchronizer.
The node stays pending while it sees the core in reset, so that its committed copy is sent again once the core leaves it.
A ring reset also leaves every tile node pending, so that the node raises its request with the defaults at the sixth ``ring_clk`` edge after ``ring_rst_n`` rises.
The staged sets then end alike, whichever handshakes the reset cut.
The 8-cycle minimum of the ring reset lets the core drop its acknowledge before the node's acknowledge synchronizer, which the reset clears, samples it again.

The top's sticky error bits reach the ring domain through a two-flop synchronizer each, and a write of ones to ``ERROR`` clears those bits in the core by the same kind of handshake.
The top node samples the core reset in the same way for its count and for this clear.
While it sees the core in reset, it drops the clear's request and mask and ignores writes to ``ERROR``.
The reset clears the bits anyway, and a clear that outlived the reset could erase an error set in the first cycles after it.
The core-reset samplers and the first-frame sampler in the ring domain are not reset by ``ring_rst_n``.
A ring reset therefore neither hides a core reset nor looks like one, and a rise of ``rst_n`` during a ring reset is still seen.
``settled`` reaches the sequencer through a two-flop synchronizer.
Each of its levels lasts at least one ``ring_clk`` cycle, which is longer than a ``clk`` cycle, so no change is lost.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain.
Each asserts asynchronously and releases synchronously through a two-flop synchronizer in the top.
The released reset then passes one register stage in the top and one in each tile, so every register of a domain leaves reset at the fourth rising edge of its clock after its reset input rises.
Functional registers use synchronous reset, because ASAP7's scan flip-flops have no reset pin.
No port accepts a transfer while the logic behind it is in reset, which includes those four edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outcome
   * - ``rst_n`` alone
     - 40 ``clk`` cycles and 4 ``ring_clk`` cycles
     - The frame in progress is abandoned, the ingress starts in Discard, and the next frame clears the map. Layer output stops from the third ``clk`` edge after ``rst_n`` falls. The ring keeps its registers and committed copies. The staged and active sets return to their defaults, each tile node sends its committed copy again once the core has left reset, and the top node counts ``SETTLE`` from then. The first frame waits for that count and applies the committed copies.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - Ring registers and committed copies return to their defaults and a packet in flight is lost. A handshake in flight either completes with its snapshot or is dropped, never leaving a mix, and every tile node then sends the defaults to its staged set. The core keeps running on its active set. The top node's count stops without a rise of ``settled``, and parameters ready is cleared, so an apply that the sequencer has not yet taken is cancelled. If the first frame after a core reset is still waiting, the count starts again when the ring reset ends and that frame applies the defaults. Otherwise the next ``COMMIT`` sends every register again.
   * - both
     - each its own
     - both of the above, in the order in which they end. In every order the tile nodes send the defaults, ``settled`` rises, and the first frame applies the defaults.

The core reset is as long as four ``ring_clk`` cycles so that every ring node sees it, each tile node sends its committed copy again, and the top node restarts its count and withdraws a clear of ``ERROR``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps setup, 10 ps hold
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 30 ps setup, 10 ps hold

The two clocks are asynchronous.
The handshakes, the reset samples, the error bits, the first-frame flag and ``settled`` are the only crossings.
Shift mode holds ``scan_en`` and ``test_mode`` at 1, and func mode holds them at 0.

Timing budgets
--------------

The tiles share one layout, so each tile port carries the budget of the worst position.
The lane from the lane head to tile 7 sets the feed and control budgets: 60 ps from the lane head register, 30 ps to tile 0 and seven feed-throughs of 80 ps bring the own lane to tile 7 650 ps into the cycle.
The own return slot needs the same 560 ps back, 30 ps to the lane head and 10 ps of setup there, so 600 ps of the cycle lie outside the tile.
The control broadcast is captured and fed through, so ``east_control_out`` leaves 80 ps after the 650 ps arrival, within the 30 ps setup uncertainty of the cycle.
The wrap link between tile 7 and tile 0 runs about 700 um along the south channel, and repeaters on such a wire took 0.7 ps/um at placement, about 490 ps.
The budget allows 700 ps for it, which leaves about 200 ps for clock skew and OCV between the two ends of the die.
Of the remaining 270 ps of a neighbor transfer, the sending tile gets 160 ps from its clock to the port and the receiving tile 110 ps from the port to its register, so ``*_neighbor_out`` has an output delay of 810 ps and ``*_neighbor_in`` an input delay of 860 ps.
For hold, the sending tile keeps at least 50 ps between its clock and a neighbor port at FF and the receiving tile holds against 40 ps, which leaves each link 10 ps for the clock skew between adjacent tiles.
Every other tile input holds against data that changes at the tile's mean clock arrival.

.. list-table:: Tile port budgets at SS, in ps from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Budget
   * - feed slots 1 to 7, return slots 0 to 6, scan return: input to output
     - 80
   * - own feed slot and control broadcast: input delay
     - 650
   * - own return slot: output delay
     - 600
   * - ``east_control_out``: output delay
     - 240
   * - neighbor ports: input delay
     - 860
   * - neighbor ports: output delay
     - 810
   * - scan chains 0 to 14 in func: input and output delay
     - 705
   * - ``rst_n``: input delay
     - 500
   * - ``tile_index``: input delay
     - 100
   * - ring ports, scan chain 15: input and output delay on ``ring_clk``
     - 4,500

The crossings between ``clk`` and ``ring_clk`` are bounded by one ``clk`` period without clock latency and carry no hold check.
Each such path starts at a register that holds its value for at least two ``clk`` periods: the snapshot, the request and acknowledge, the error bits, ``settled`` and the sampled core reset.

Floorplan
---------

The outline is a strip with the SRAMs and feeders at its west end and the tile row to the east, as the data flow runs: the streams and the ring enter at the west edge, the map and depth fields sit beside the feeders, and the lane head joins the fields to tile 0.
A south channel of about 3.3 um runs the full length and carries the clock trunks, the wrap link and the reset distribution.
From west to east:

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - Feeder strip
     - 14 um
     - stream and ring ports, ingress and egress registers, layer FIFO, reset synchronizers
   * - Map field
     - 119.75 um
     - map banks in three columns, three SRAMs high; the first two columns face a shared 10 um channel and the third faces its own, and the channels hold the bank registers and the read select
   * - Depth field
     - 119.75 um
     - depth banks in the same arrangement, pixel select registers in the channels; banks 3 to 5 take the write data register of the bank across the shared channel
   * - Lane head
     - 10 um
     - lane registers, depth server capture and launch, control broadcaster
   * - Tile row
     - 8 tiles of 84.24 um on an 87.552 um pitch, with 3.3 um channels
     - tiles abutting in one row; the channels hold only straight-across wires
   * - East strip
     - about 5 um
     - ties for tile 7's east return inputs, ring and scan loop-backs, the wrap link's turn

The SRAM is 33.25 x 84 um with all its pins on the west edge on M4, turned towards its channel.
Bank b of a field stands in column b div 3 and row b mod 3, and the middle bank of each column is mirrored so that its control pins meet those of the bank below.
Three SRAMs with a core margin and the south channel set the die height, and a tile spans the field height, 252.72 um.
The tile's width follows from its cell area at 54% utilization, 84.24 um at 70,942 synthesized cells.
The tile's planned size is its synthesized count, about 71,000 cells at WINDOW 3, against a first estimate of 26,000, because both passes carry exact integer divisions and products every cycle.
No logic is added or removed to move that count.
With tiles of that size the die is 968.5 x 258.4 um, a 3.75:1 strip.
The top's own cells sit in placeable rows only (feeder strip, lane head, the central band of each SRAM channel and the south channel), sized from the top's cell area for 52% utilization; the rest carries placement blockages.

Tiles route and supply on M1 to M6, with supply pins on M6.
The top routes signals on M1 to M7, only M5 to M7 over the SRAMs, and carries its supply mesh on M8 and M9, joined to the tiles' M6 by M7 straps and to the SRAMs' M4 pins by M5 straps.
The 3% static drop is shared out as 0.5% inside a tile, fed at its pins, and 2.5% in the top, with 3 mW for each SRAM.
Each supply bump, on a 50 um pitch for each rail, is modelled as the M9 strap points under its 16 um pad.

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen at commit f404394, with 99.8% of lines and 98.9% of branches covered by the top's bench.
From there on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.
The outlines at freeze, and the utilization they give, measured on the placed design (scan inserted, before the clock tree) with the routed figure beside it:

.. list-table::
   :header-rows: 1

   * - Level
     - Die, um
     - Core, um
     - Utilization
     - Target
   * - ``eme_tile``
     - 84.24 x 252.72
     - (1.08, 0.27) to (83.16, 252.45)
     - 55.5% of the core placed, 57.4% routed (runs/014)
     - 54%
   * - ``eme_top``
     - 968.544 x 258.39
     - (1.08, 1.08) to (967.464, 257.31)
     - 50.7% of the placeable rows placed, 57.7% routed (runs/014)
     - 52%

Clock plan
----------

``clk`` enters at the south-west corner, where a root buffer drives the trunk to the tiles, the top's register tree and the SRAM clocks.
The trunk runs east in the top rows of the south channel as a balanced binary tree in x, with one tap under each tile's clock pin (south edge, centre).
Every tap sees nine SLVT buffers and about 918 um of wire, routed on M6 and M7.
The top's registers, those behind its clock gates included, hang on one tree that the tree builder grows from the port, with leaf clusters of up to 30 registers within 25 um.
Leaves that come earlier than the third quartile of the leaves are delayed to it, and a chain of buffers ahead of the tree's root then clocks the top's registers when the tiles' registers are clocked: at the tiles' pins plus the tile's own insertion, which the tile's timing view states.
Each SRAM clock runs from the root by repeaters along the south channel and up the SRAM's channel, with delay cells that clock the SRAM about 150 ps ahead of the registers that drive it at SS.
Its 50 ps hold on every input and 218 ps clock-to-output leave a window of about 45 ps at FF to 180 ps for that lead.
``ring_clk`` has the same structure with its own trunk and tree.

Insertion delay is at most 600 ps and skew at most 100 ps across the block for ``clk`` at every corner.
The trunk reaches the tiles' clock pins at 415 ps at SS, and a tile's own tree takes 241 to 298 ps, so the top's registers are balanced to 657 to 758 ps at SS (runs/008), above the limit.

Scan
----

Every flip-flop is on a scan chain.
Sixteen chains run through all eight tiles, west to east, and return west through the scan feed-through.
The top loops them at tile 7 and adds its own flip-flops.
Chain 15 carries the ring domain, so no chain mixes clocks.
Once the top's clock tree is built, its chains walk the top's flip-flops leaf by leaf, so that only the hops from one clock leaf to the next cross the tree's skew.
Clock gates are ICGs whose test enable is ``test_mode``.
