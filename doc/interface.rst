Hawaiite-EME interface
======================

This manual gives what is seen at the ports and registers of ``eme_top`` and ``eme_tile``.
The arithmetic behind the layers and the write-back cells is in the specification (``doc/specification.rst``).

Top ports
---------

Every top port is on the west edge, and ``clk`` enters at the south-west corner.
Every output is driven straight from a register, except ``layer_tdata``.
It comes from one of two port registers through a 2:1 select whose control is a register, so that ``layer_tready`` steers only a few flip-flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz in func, 100 MHz in shift
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``meas_tvalid``, ``meas_tdata``, ``meas_tlast``
     - in
     - 1, 256, 1
     - ``clk``
     - measurement stream, AXI4-Stream
   * - ``meas_tready``
     - out
     - 1
     - ``clk``
     - measurement stream ready
   * - ``layer_tvalid``, ``layer_tdata``, ``layer_tlast``
     - out
     - 1, 256, 1
     - ``clk``
     - layer stream, AXI4-Stream
   * - ``layer_tready``
     - in
     - 1
     - ``clk``
     - layer stream ready
   * - ``frame_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse that opens a frame
   * - ``frame_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse in the cycle after the ``clk`` edge at which the beat with ``layer_tlast`` transfers
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - register ring output
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``ring_clk`` for chain 15
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``ring_clk`` for chain 15
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     -
     - holds every clock gate open, 0 in func

.. list-table:: Port budgets in func mode, from the mean clock arrival at the port registers
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``meas_*``
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``layer_*``
     - 550 ps
     - 550 ps
     - ``clk``
   * - ``frame_*``
     - 500 ps
     - 500 ps
     - ``clk``
   * - ``ring_*``
     - 4.5 ns
     - 4.5 ns
     - ``ring_clk``
   * - ``scan_*`` (shift mode)
     - 4.5 ns
     - 4.5 ns
     - ``clk``

Streams
-------

Both streams follow AXI4-Stream.
A beat transfers in a cycle in which ``tvalid`` and ``tready`` are both high.
The layer stream holds ``layer_tdata`` and ``layer_tlast`` stable while ``layer_tvalid`` is high and ``layer_tready`` is low.
``layer_tlast`` is high on the last beat of each frame, beat 2,047, and low on every other.
Beat formats, frame phases and framing states are in the specification.

The measurement stream may pause between any two beats, and the layer stream may be stalled for any length of time.
Neither changes a result.
During a layer stall, the top holds pass two, and with it the next frame's pass one. The next frame's header and depth beats are still taken.

Reset timing
------------

Each reset input passes a two-flop synchronizer and a distribution register in the top, and one more register stage in the top's logic and in each tile.
Count the rising edges of a domain's clock after its reset input changes as edge 1, 2 and so on.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
     - What is seen
   * - ``rst_n`` falls
     - 3
     - Core registers take their reset values. After this edge ``meas_tready``, ``layer_tvalid`` and ``frame_done`` are low. A measurement beat that transfers at edge 1, 2 or 3 is lost with the abandoned frame, since ``meas_tready`` is still high in the cycle before edge 3.
   * - ``rst_n`` rises
     - 4
     - The local reset releases.
   * - ``rst_n`` rises
     - 5
     - A ``frame_start`` sampled at this edge opens a frame; one sampled at edges 1 to 4 is ignored. ``meas_tready`` is first loaded high, because the ingress starts in Discard, so the first beat can transfer at edge 6.
   * - ``ring_rst_n`` falls
     - 3
     - Ring registers, committed copies, the node and return stages, ``settled`` and the settle count take their reset values. A rise of ``settled`` due at edge 1 or 2 still takes place and ends at this edge. A ``COMMIT`` that the top node took at edge 1 or 2 has started the count, which this edge stops without a rise of ``settled``. After this edge ``ring_out_valid`` is low, so a packet that is leaving ``ring_out`` is cut.
   * - ``ring_rst_n`` rises
     - 5
     - The first ring byte is taken; bytes sampled at edges 1 to 4 are dropped.

A core reset clears the sticky error bits at edge 3.
A read of ``ERROR`` whose byte 3 the top node takes from the fourth ``ring_clk`` edge after ``rst_n`` falls until ``rst_n`` rises returns 0.
In the ring unit bench the latest read that still returned an error bit took byte 3 at the second edge.
Each tile node sees the core reset and sends its committed copy again once the core has left it.
The first frame's transform load then waits for the rise of ``settled``, ``SETTLE`` ``ring_clk`` cycles after the top node sees the core leave reset.
In the ring unit bench it rose 254 to 264 ns after ``rst_n`` rose.
Outputs are unknown at power-up until the third edge after ``rst_n`` falls.

Register ring
-------------

The ring packet is given in the specification.
A node's registers are 16 bits wide.

The ring passes 19 ``ring_clk`` registers: the input port register and the top node, the node registers of tiles 0 to 7, the return registers of tiles 7 to 0, and the output register.
A byte sampled from ``ring_in_data`` at a rising edge appears on ``ring_out_data`` after the 18th following edge, so a packet started in cycle n returns from cycle n + 19.
A node takes a packet only when bits 6 to 4 of byte 0 are 0.
Reads of node 15 and of nodes 9 to 14 return unchanged, and bytes after the fourth in one run of valid cycles pass unchanged and are ignored.
Writes to ``TILE``, ``ID`` and unmapped addresses change nothing, and so does a write to ``COMMIT`` of a single tile.
A write to a parameter register starts no handshake; only a ``COMMIT`` or a reset does.
Ring reads return the ring registers, never the committed copy or the core's sets.

.. list-table:: Tile registers (nodes 0 to 7, and 15 for writes to all tiles)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0x00
     - ``FX``
     - 0x2000
     - horizontal focal length, pooled pixels, unsigned Q8.8
   * - 0x01
     - ``FY``
     - 0x2000
     - vertical focal length, pooled pixels, unsigned Q8.8
   * - 0x02
     - ``CX``
     - 0x2000
     - horizontal principal point, pooled pixels, unsigned Q8.8
   * - 0x03
     - ``CY``
     - 0x1800
     - vertical principal point, pooled pixels, unsigned Q8.8
   * - 0x04
     - ``NEAR``
     - 100
     - nearest depth in front of the camera, mm
   * - 0x05
     - ``MARGIN``
     - 50
     - visibility margin, mm
   * - 0x06
     - ``CLEAR_STEP``
     - 400
     - variance step of a cell that a ray passed through, mm²
   * - 0x07
     - ``DRIFT_STEP``
     - 25
     - variance step of an occluded cell, mm²
   * - 0x08
     - ``CLEAR_LIMIT``
     - 10000
     - variance at which a cell that a ray passed through is cleared, mm²
   * - 0x09
     - ``COMMIT``
     - write-only
     - a write to node 15 copies addresses 0 to 8 of every tile into its committed copy and starts the handshake to the core; the data is ignored, writes to nodes 0 to 7 are ignored, and reads return 0
   * - 0x0F
     - ``TILE``
     - read-only
     - bits 2 to 0: ``tile_index``; bit 3: 0; bits 7 to 4: ``WINDOW``; bits 15 to 8: 0

.. list-table:: Top registers (node 8)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0x00
     - ``ERROR``
     - 0
     - sticky error bits, cleared by writing ones: bit 0 ignored ``frame_start``, bit 1 early ``meas_tlast``, bit 2 missing ``meas_tlast``, bit 3 beat discarded, bit 4 frame number out of sequence, and bits 15 to 5 read 0
   * - 0x01
     - ``ID``
     - read-only
     - 0x4545

Ring resets and handshakes
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Core reset alone
     - The tiles' staged and active sets hold their defaults, and ``ERROR`` reads 0 as given under reset timing. Ring registers and committed copies keep their values and ring traffic continues. Each tile node stays pending while it sees the core in reset, so its committed copy is sent again once the core leaves reset; a handshake that was open completes first. The top node holds ``settled`` low and counts ``SETTLE`` from the edge at which it sees the core leave reset, and the first frame's transform load waits for the rise, so the first frame applies the committed copies.
   * - A clear of ``ERROR`` and a core reset
     - The top node sees the core in reset from the second or third ``ring_clk`` edge after ``rst_n`` falls until the second or third edge after ``rst_n`` rises. A write to ``ERROR`` whose byte 3 it takes after the edge at which it sees the reset, up to and including the edge at which it sees the core leave reset, is dropped, and a clear still in flight when it first sees the reset is withdrawn. No clear taken before the top node sees the core running again takes effect after the reset, so an error set in the first cycles after the reset stays set.
   * - Core reset alone during the settle count
     - The count starts again when the top node sees the core leave reset.
   * - Ring reset alone, node pending and request not yet raised
     - The handshake is lost. The node sends the defaults after the reset.
   * - Ring reset alone, request raised but not yet taken by the core
     - The staged set takes the whole snapshot or stays unchanged, depending on whether the core's synchronizer has already seen the request. The node sends the defaults after the reset.
   * - Ring reset alone, snapshot taken, acknowledge or request fall still in flight
     - The staged set holds the snapshot until the node sends the defaults after the reset.
   * - Ring reset alone, a clear of ``ERROR`` in flight
     - The clear is applied with its whole mask or not at all, depending on whether the core's synchronizer has already seen the request. A clear whose handshake had not yet opened is lost.
   * - Ring reset alone, after it
     - Ring registers read their defaults and the committed copies hold them. Every tile node raises its request with the defaults at the sixth ``ring_clk`` edge after ``ring_rst_n`` rises, so the staged sets end alike. The core keeps its active set in use. The next ``COMMIT`` sends every register, defaults included. ``ERROR`` keeps its bits and reads them again once its synchronizers refill.
   * - Ring reset alone, during the settle count of a ``COMMIT`` or while parameters ready is set, once the transform load of the first frame after a core reset has started
     - The count stops without a rise of ``settled``, and parameters ready is cleared, so an apply that the sequencer has not yet taken is cancelled. No set is applied before the next ``COMMIT`` has settled.
   * - Ring reset alone, while the first frame after a core reset waits, during the settle count or after it
     - The count stops and starts again at the fifth ``ring_clk`` edge after ``ring_rst_n`` rises, so ``settled`` rises at the 29th edge. The first frame applies the defaults in every tile without a ``COMMIT``.
   * - Both resets, in either order or overlapping
     - Ring registers, committed copies and the core's sets end at their defaults, and ``ERROR`` reads 0 as given under reset timing. The tile nodes send the defaults, and ``settled`` rises ``SETTLE`` cycles after the later of the edge at which the top node sees the core leave reset and the fifth ``ring_clk`` edge after ``ring_rst_n`` rises. The first frame applies the defaults.
   * - An error pulse in the same cycle as a clear
     - The error bit stays set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A pass-one map read and a write-back in the same bank and cycle
     - Never happens. The top withholds ``meas_tready`` for the beat whose read would meet a write-back, for at most 15 cycles.
   * - A pass-two map read and a write-back
     - Never happen together. Pass two starts only after the last write-back of pass one, and the next frame's pass one only after pass two has ended.
   * - A depth beat and a depth lookup in the same bank
     - Never happen together, because depth beats are held while pass one runs (see below).
   * - The next frame's header during pass two
     - Taken into the shadow header. It takes effect when the next frame's pass one starts.
   * - The next frame's depth beats before the current pass one has drained
     - Held by ``meas_tready`` until the last depth lookup of the current frame is done.
   * - ``frame_start`` while the current frame's input is still arriving
     - Ignored, and ``ERROR`` bit 0 is set.
   * - ``frame_start`` during the previous frame's pass one drain or pass two
     - Opens the next frame.
   * - ``frame_start`` in the same cycle as a beat transfer
     - The beat belongs to the state before the ``frame_start``. In Discard the beat is dropped and ``ERROR`` bit 3 is set, and the frame opens with the next beat as its header.
   * - ``frame_start`` in the same cycle as the transfer of a frame's last beat, or of a beat that abandons it
     - Ignored, and ``ERROR`` bit 0 is set, because the ingress is still in Open in that cycle. The next frame needs a ``frame_start`` in a later cycle.
   * - ``meas_tlast`` before beat 2,240
     - The frame is abandoned, ``ERROR`` bit 1 is set, and the ingress waits for ``frame_start``.
   * - No ``meas_tlast`` on beat 2,240
     - The frame is abandoned, ``ERROR`` bit 2 is set, and the ingress discards beats through the next ``meas_tlast``.
   * - ``layer_tready`` low during the flush at the end of pass two
     - Pass two stops with the layer stream. No layer is lost or repeated, and ``frame_done`` follows the last beat's transfer.
   * - ``layer_tready`` low while the next frame arrives
     - The next frame's measurement beats are held by ``meas_tready`` until pass two of the current frame has ended. Pass two ends when its last layer has reached the top and one more step has returned none, and like every step that one is decided only while fewer than 12 layer beats are reserved. Up to 11 layer beats of the current frame can therefore still wait in the top while the next frame's pass one runs. They leave first, and the next frame's layers follow them in order.
   * - A core reset while a layer beat waits on ``layer_tready``
     - ``layer_tvalid`` falls at the third ``clk`` edge after ``rst_n`` falls without a transfer, and the frame gives no ``frame_done``.
   * - A ``COMMIT`` while a tile node's handshake is busy
     - The node is marked pending. Its newest committed copy is sent once the handshake completes, within the settle count.
   * - Two packets that address one ring register
     - Every node handles packets in the order in which they entered ``ring_in``, because every node and return stage is a register. Writes take effect in that order, and a read returns the value of the last write that entered before it. This holds for writes to node 15 and to a single tile alike.
   * - A write to a parameter register without a ``COMMIT``, during a frame or between frames
     - The ring register changes at once and reads back at once. Pass one does not see the value before a ``COMMIT`` has carried it to the active set.
   * - A write to a parameter register and a ``COMMIT``
     - The ``COMMIT`` copies every write that entered the ring before it and none that entered after it.
   * - A write to a parameter register while a tile node's handshake is open
     - Changes only the ring register. The handshake carries the snapshot that the node took from the committed copy when it opened.
   * - A ``COMMIT`` during pass one
     - The committed copies and staged sets change during the frame, but the active set changes only at a transform load, so the ``COMMIT`` takes effect in a later frame.
   * - A ``COMMIT`` during the settle count of an earlier one
     - The count starts again. Only the newer set is applied, and the older one never alone.
   * - A ``COMMIT`` near the start of a transform load
     - Applied by that load when the top node took it at least 25 ``ring_clk`` cycles before the load started and no ``COMMIT`` followed it. Not applied by that load when taken after the load started. In between, the load applies either the set of an earlier ``COMMIT`` or none, alike in every tile.
   * - A ``COMMIT`` to a single tile
     - Ignored. It returns on ``ring_out`` unchanged.
   * - A read of ``ERROR`` and an error in the core
     - The read returns the bits that the top node's synchronizers hold at the edge at which byte 3 passes it. The core sets bits 0 to 3 at the ``clk`` edge after the one that samples the event at the port, and bit 4 at the second edge after the header beat transfers. A bit that the core sets at a ``clk`` edge is returned by every read whose byte 3 passes at the fourth ``ring_clk`` edge after it or later until a clear removes it, and by none whose byte 3 passes at the second edge or earlier.
   * - A clear of ``ERROR`` and an error of a bit in its mask
     - The request of a clear rises at the ``ring_clk`` edge after the one at which the top node takes byte 3, unless an earlier clear is still open, and the core applies the clear at the third or fourth ``clk`` edge after that. A bit that the core sets before that ``clk`` edge is cleared, even when it was set after the write was sent. A clear that should erase only what was read must write back the value read.
   * - A clear of ``ERROR`` while an earlier clear is open
     - Its mask is merged with those of any other clears that arrive meanwhile, and they are applied together by one handshake once the earlier one has closed. The waiting request rises at the sixth ``ring_clk`` edge after the earlier one.
   * - A ring packet during ``ring_rst_n`` or in the four ``ring_clk`` cycles after it rises
     - Its bytes are dropped. The remaining bytes of a packet cut in this way form a partial packet, which is ignored.
   * - A ring packet during ``rst_n``
     - Taken as usual. A ``COMMIT`` reaches the staged sets once the core has left reset, and the top node's count runs from then.
   * - A transfer on ``meas_*`` or ``frame_start`` from the third edge after ``rst_n`` falls to the fourth edge after it rises
     - Not accepted. A beat that transfers at the third edge is lost, ``meas_tready`` is low after it, and ``frame_start`` is ignored.
