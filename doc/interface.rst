Hawaiite-EME interface
======================

This manual gives what is seen at the ports and registers of ``eme_top`` and ``eme_tile``.
The arithmetic behind the layers and the write-back cells is in the specification (``doc/specification.rst``).

Top ports
---------

Every top port is on the west edge, and ``clk`` enters at the south-west corner.
Every output is driven straight from a register.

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
     - one-cycle pulse after the last layer beat of a frame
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
Beat formats, frame phases and framing states are in the specification.

The measurement stream may pause between any two beats, and the layer stream may be stalled for any length of time.
Neither changes a result.
During a layer stall, the top holds pass two, and with it the next frame's pass one. The next frame's header and depth beats are still taken.

Register ring
-------------

The ring packet is given in the specification.
A node's registers are 16 bits wide.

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
   * - 0x0F
     - ``TILE``
     - read-only
     - bits 3 to 0: ``tile_index``; bits 7 to 4: ``WINDOW``

.. list-table:: Top registers (node 8)
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0x00
     - ``ERROR``
     - 0
     - sticky error bits, cleared by writing ones: bit 0 ignored ``frame_start``, bit 1 early ``meas_tlast``, bit 2 missing ``meas_tlast``, bit 3 beat discarded, bit 4 frame number out of sequence
   * - 0x01
     - ``ID``
     - read-only
     - 0x4545

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A pass-one map read and a write-back in the same bank and cycle
     - Never happens. The top withholds ``meas_tready`` for the beat whose read would meet a write-back, for at most 15 cycles.
   * - The next frame's header during pass two
     - Taken into the shadow header. It takes effect when the next frame's pass one starts.
   * - The next frame's depth beats before the current pass one has drained
     - Held by ``meas_tready`` until the last depth lookup of the current frame is done.
   * - ``frame_start`` while the current frame's input is still arriving
     - Ignored, and ``ERROR`` bit 0 is set.
   * - ``frame_start`` during the previous frame's pass one drain or pass two
     - Opens the next frame.
   * - ``frame_start`` in the same cycle as a beat transfer
     - The beat belongs to the state before the ``frame_start``.
   * - ``meas_tlast`` before beat 2,240
     - The frame is abandoned, ``ERROR`` bit 1 is set, and the ingress waits for ``frame_start``.
   * - No ``meas_tlast`` on beat 2,240
     - The frame is abandoned, ``ERROR`` bit 2 is set, and the ingress discards beats through the next ``meas_tlast``.
   * - ``layer_tready`` low during the flush at the end of pass two
     - Pass two stops with the layer stream. No layer is lost or repeated, and ``frame_done`` follows the last beat's transfer.
   * - A ring write while the node's handshake is busy
     - The node is marked pending. The newest values of all its registers are sent once the handshake completes.
   * - A ring write to a tile during pass one
     - The ring register changes at once and reads back at once. The core copy changes after the frame's pass one, so the write takes effect in the next frame.
   * - A ring packet during ``ring_rst_n`` or in the four ``ring_clk`` cycles after it rises
     - Its bytes are dropped. The remaining bytes of a packet cut in this way form a partial packet, which is ignored.
   * - A ring packet during ``rst_n``
     - Taken as usual. A tile's core copy receives it once the core has left reset.
   * - A transfer on ``meas_*`` or ``frame_start`` during ``rst_n`` or in the four ``clk`` cycles after it rises
     - Not accepted: ``meas_tready`` is low and ``frame_start`` is ignored.
