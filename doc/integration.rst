Integration notes
=================

``eme_top`` is one hard macro with all its signal ports on the west edge.
It takes the measurement stream from the depth front end, which abuts it, and returns the layer stream to the SoC fabric.
Ports, registers and the outcome of every conflict are in the interface manual (``doc/interface.rst``); the arithmetic is in the specification.

Clocks and resets
-----------------

``clk`` comes from the SoC spine and enters at the south-west corner; it must be 1.0 GHz or slower in func mode.
``ring_clk`` is 100 MHz and has no phase relation to ``clk``.
Both resets are active low and may assert at any time.
They must stay low for the minimum lengths in the specification: ``rst_n`` for 40 ``clk`` cycles and 4 ``ring_clk`` cycles, ``ring_rst_n`` for 8 ``ring_clk`` cycles.
The block synchronizes both inside, so the SoC needs no reset synchronizer of its own.

Bring-up
--------

After both resets, the SoC writes the tile registers over the ring, either to each tile or to all tiles with node 15, and then starts frames with ``frame_start``.
The first frame after a core reset clears the whole map, so its layers reflect that frame's measurements alone.
Writes that arrive during a frame's pass one take effect in the next frame.
Reading ``ERROR`` after each frame shows framing faults at the source, and writing ones clears them.

Stream timing
-------------

A frame needs its 2,241 input beats and returns 2,048 layer beats.
With no gaps in the input and ``layer_tready`` held high, frames repeat every 4,222 cycles on the workload run, against a ceiling of 4,400.
Input gaps and layer stalls only stretch the frame.
The source may start the next frame (``frame_start`` and header) as soon as the last beat of the current frame has been accepted; ``meas_tready`` holds the depth and measurement beats until the block can take them.

Physical
--------

The macro spans about 258 um north to south, which three SRAMs high set, and its width follows from the tile width, at present 968.5 um.
Supply is on M8 and M9 straps for bumps on a 50 um pitch for each rail, and the block uses no layer above M9.
The SoC must not route over the block below M9.
Each SRAM dissipates about 3 mW, which the IR-drop budget of the top includes.

The tile is routed and has its GDS, LEF, netlist, SPEF and Liberty views for SS, FF and TT; the top ends at placement, so the block has no routed views yet.
The SDC for ``func`` and ``shift`` is in ``constraints/``.
