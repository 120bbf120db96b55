Integration notes
=================

``eme_top`` is one hard macro with all its signal ports on the west edge.
It contains the streams, the register ring, 16 SRAMs and eight instances of the hardened tile ``eme_tile``.
It takes the measurement stream from the depth front end, which abuts it, and returns the layer stream to the SoC fabric.
Ports, registers and the outcome of every conflict are in the interface manual, and the arithmetic is in the specification.

The macro is not signed off.
The figures below come from the finished top of runs/026 (no route violations; after the ECO, closing and hold rounds, the direct wires between adjacent tiles, the flat hold cells and the SLVT swaps; its sign-off run gives SIGNOFF PASS with 29 checks) unless another run is named; figures marked runs/023 come from the top before the scroll mend and the tile of commit 2293811, and those marked runs/014 from the top before the changes of runs/019 and runs/020, which moved the measurement ports, shared the depth banks' write registers, copied the layer port's select and rebuilt the SRAM clocks, and were not read out again.

Outline
-------

The outline is a rectangle of 968.544 x 258.39 um with its origin at the lower-left corner, which is also the origin of the LEF abstract (``FOREIGN eme_top 0 0``) and of the GDS, and the core spans (1.08, 1.08) to (967.464, 257.31) um (runs/014).
The tiles stand in one row at y = 4.416 um, unrotated, with tile k at x = 264.96 + 87.552 k um, and each measures 84.24 x 252.72 um (runs/014).
The SRAMs fill the west end between x = 15.08 and 254.58 um.

The block routes signals on M1 to M7 and carries its supply mesh on M8 and M9.
The LEF abstract obstructs M1 to M9 from (0, 0.031) to (967.464, 258.179) um, the extent of the block's own shapes, so the SoC routes nothing over the block.

Pins
----

Every signal pin is on the west edge, on M4 and M6 by turns from one pin to the next.
A pin is 0.2 um deep and 0.024 um wide on M4 or 0.032 um wide on M6.
The pin order document lists every pin with its layer and offset, and the table below gives the span of each interface from south to north (runs/019).
The measurement stream stands at the middle of the edge, because its bus fans out from there to every depth bank row, and the layer stream's data bits run below and above it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - y, um (pin centres)
   * - clocks, resets, test
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``
     - 1.596 to 3.792
   * - frame
     - ``frame_start``, ``frame_done``
     - 4.284 to 4.688
   * - layer stream, first part
     - ``layer_tready``, ``layer_tvalid``, ``layer_tlast``, ``layer_tdata[0:146]``
     - 5.148 to 71.248
   * - measurement stream
     - ``meas_tvalid``, ``meas_tready``, ``meas_tlast``, ``meas_tdata[0:255]``
     - 71.724 to 186.204
   * - layer stream, second part
     - ``layer_tdata[147:255]``
     - 186.64 to 234.576
   * - ring in
     - ``ring_in_data[0:7]``, ``ring_in_valid``
     - 235.02 to 238.572
   * - ring out
     - ``ring_out_data[0:7]``, ``ring_out_valid``
     - 239.056 to 242.576
   * - scan
     - ``scan_in[0:15]``, then ``scan_out[0:15]``
     - 243.036 to 256.784

Within a bus the bits rise from bit 0 in the south to the highest bit in the north.

Clocks
------

``clk`` enters at y = 1.596 um on M4 and ``ring_clk`` at y = 2.064 um on M6, next to the south-west corner.
``clk`` runs at 1.0 GHz in func mode and 100 MHz in shift mode, and ``ring_clk`` at 100 MHz in both, with no phase relation between the two.
A root buffer at the corner drives the trunk to the tiles, the top's register tree and the SRAM clocks.

The clock tree misses its targets of 600 ps insertion and 100 ps skew block-wide.
The SoC clock should expect the figures measured flat, with all eight tiles and extracted wires, on the finished top of runs/026:

.. list-table:: ``clk`` from the pin, measured flat
   :header-rows: 1

   * - Corner
     - Latest register, ps
     - Skew, ps
     - Mean at the port registers, ps
   * - SS
     - 728.1
     - 249.6
     - 651.6
   * - TT
     - 615.6
     - 239.0
     - 521.2
   * - FF
     - 562.0
     - 244.7
     - 453.6

At SS the tiles' registers lie at 643.7 to 721.2 ps and the top's own spread from 478.5 to 728.1 ps, and the trunk alone reaches the tiles' clock pins at about 410 ps (runs/026, runs/010).
The port registers are clocked within the 50 ps limit of their mean at every corner in the sign-off run of runs/026 (on the top of runs/023 up to 63.0 ps at FF, 35 of 852 over, and on record 014's top up to 124.6 ps), and the clock slew passes its 60 ps limit at every corner (runs/026).
``ring_clk`` reached its 18 port registers at a mean of 644.6 ps at SS, all within 14.1 ps of it, on record 014's top; in the sign-off run of runs/026 the mean arrival of its port registers was 671.5 ps at SS, 527.8 ps at TT and 449.2 ps at FF.
The timing models state each clock's earliest and latest register arrival as its clock tree path, so an SoC timing run sees this insertion without further setting.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's own port registers, not from the ``clk`` pin.
The SoC's interface registers must therefore be clocked at that arrival (651.6 ps after the pin at SS, 453.6 ps at FF, the sign-off run of runs/026), or the difference must be taken from the budget.
An input delay is the share of the cycle spent outside the block before the pin, and an output delay is the share needed outside after the pin, setup included.

.. list-table:: Budgets in func mode, from the top's func constraints
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``meas_tvalid``, ``meas_tdata``, ``meas_tlast``, ``meas_tready``
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
   * - ``layer_tvalid``, ``layer_tdata``, ``layer_tlast``, ``layer_tready``
     - ``clk``
     - 550 ps, 0
     - 550 ps, 0
   * - ``frame_start``, ``frame_done``
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns, 0
     - 4.5 ns, 0
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``clk``
     - 500 ps, 0
     - 4.5 ns, 0, ten cycles for setup
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4.5 ns, 0
     - 4.5 ns, 0
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1 ns to the synchronizer, no hold check
     -

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that each output sees 10 fF, or 5 fF on ``meas_tready``, with 30 ps of setup and 10 ps of hold uncertainty and 5% OCV.
The minimum delays of 0 put the SoC's hold margin at the mean arrival edge: an input must not change before that edge, and a register that captures an output must need no hold beyond it.
In shift mode every scan port has 4.5 ns on its chain's clock, and the functional ports are bounded to 1 ns with no hold check.

After the top's clock tree every port path met setup and ``meas_tvalid`` missed hold by 7.8 ps (runs/009).
On the routed top the outputs miss setup by 36.7 ps at SS on ``layer_tdata[224]`` and three more bits, pass at TT and FF, and keep at least 48.7 ps of hold, and ``rst_n`` keeps 783.1 ps of recovery at SS (runs/014); on the top of runs/023 every path, the port paths among them, meets setup and hold at SS, TT and FF in the sign-off run, and the outputs' own slacks were not read out.

Supply
------

``VDD`` and ``VSS`` are the only supply pins, each 121 vertical M9 straps 1.6 um wide at an 8 um pitch from y = 1.071 to 257.319 um, centred at x = 6.08 + 8 k um for ``VDD`` and x = 2.08 + 8 k um for ``VSS`` (k = 0 to 120, runs/014).
The SoC places bumps for each rail on a 50 um pitch, ``VDD`` at (25 + 50 i, 25 + 50 j) um and ``VSS`` at (50 + 50 i, 50 + 50 j) um, 95 of each, and each bump feeds the M9 straps of its net under its 16 um pad.
The sign-off configuration of the top holds these sites, which ``make top-bumps`` writes from the grid.

The specification's 3% static drop is shared out as 2.5% in the top and 0.5% in the tile, because the drops of the two levels add.
Both are measured with ideal supplies at the bumps, so the SoC must deliver the nominal voltage there.

.. list-table:: Static drop at the workload
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``eme_top``
     - 2.5%
     - 1.57% (11.0 mV)
     - 1.62% (11.4 mV)
     - runs/023
   * - ``eme_tile``, fed at its M6 pins
     - 0.5%
     - 0.30% (2.09 mV)
     - 0.33% (2.28 mV)
     - runs/014

The block draws 322.6 mW on the workload in the sign-off run of runs/023 (330.3 mW in runs/014, 303.7 mW of it in the eight tiles and sixteen SRAMs, where each SRAM counts as 3 mW).

Resets
------

Both resets are active low, assert asynchronously at any time and release through two-flop synchronizers inside the block, so the SoC needs no reset synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Domain
   * - ``rst_n``
     - 40 ``clk`` cycles and 4 ``ring_clk`` cycles
     - core
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ring

The outcome of each reset alone and of both, and the edge at which each port stops and resumes, are in the specification and the interface manual.
A ``frame_start`` is taken from the fifth ``clk`` edge after ``rst_n`` rises and the first measurement beat from the sixth, and the first ring byte from the fifth ``ring_clk`` edge after ``ring_rst_n`` rises.

Register ring
-------------

The ring is 9 bits wide (``ring_*_valid`` and an 8-bit ``ring_*_data``) on ``ring_clk`` with 4.5 ns on each side of the block.
A packet of four bytes enters at ``ring_in`` and leaves ``ring_out`` 19 cycles later, after the top's node and every tile node, as its acknowledge or read response.
Packets, nodes and registers are in the specification and the interface manual.

Bring-up
--------

After both resets, the SoC writes the tile registers over the ring, either to each tile or to all tiles with node 15, and then starts frames with ``frame_start``.
The first frame after a core reset clears the whole map, so its layers reflect that frame's measurements alone.
Writes that arrive during a frame's pass one take effect in the next frame.
Reading ``ERROR`` after each frame shows framing faults at the source, and writing ones clears them.

A frame needs its 2,241 input beats and returns 2,048 layer beats.
With no gaps in the input and ``layer_tready`` held high, frames repeat every 4,222 cycles on the workload run, against a ceiling of 4,400 (runs/008).
Input gaps and layer stalls only stretch the frame.
The source may start the next frame (``frame_start`` and header) as soon as the last beat of the current frame has been accepted, and ``meas_tready`` holds the depth and measurement beats until the block can take them.

Scan
----

Every flip-flop is on one of 16 chains.
Chain c enters at ``scan_in[c]``, passes the top's flip-flops of the chain, runs through tiles 0 to 7 from west to east, returns west through the tiles' scan feed-through and leaves at ``scan_out[c]``.
Chains 0 to 14 shift on ``clk`` and chain 15 on ``ring_clk``, so no chain mixes clocks.
Shift mode holds ``scan_en`` and ``test_mode`` at 1 with both clocks at 100 MHz, and func mode holds both at 0.
``test_mode`` holds every clock gate open.
The scan flip-flops shift through their inverted output, so a chain with an odd number of flip-flops returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - Part
     - Chains 0 to 14, each
     - Chain 15
     - Run
   * - each tile
     - 767 to 834 flip-flops
     - 481 flip-flops
     - runs/014
   * - the top's own flip-flops
     - 675 to 709 flip-flops
     - 81 flip-flops
     - runs/008

The 16 chains hold 110,293 flip-flops of the top and its eight tiles, and a pattern shifted through all of them on the first routed top (runs/011).
On the top of runs/014 the shift simulation had not finished when the run was recorded.
In shift mode the top's hold misses are the same as in func mode, -140.0 ps at SS and -116.7 ps at FF (runs/014).

SRAM model
----------

The 16 SRAMs are the kit's ``fakeram7_256x256``, 33.25 x 84 um with their pins on M4.
The kit gives them one timing view, at TT (0.7 V, 25 C), and no layout.
The constraints derate its delays by 10% either way at every corner, and each SRAM counts as 3 mW for power and IR drop.
These figures therefore rest on the typical-only view and are estimates:

- every top timing figure on a path into or out of an SRAM, among them the hold miss of -140.0 ps at SS from ``depth_bank[6]``'s read data and the clock lead of the SRAMs over the registers that drive them (runs/014);
- the top's timing models at SS and FF, whose SRAM arcs are the typical ones;
- the top's power of 330.3 mW and its static drop (runs/014).

The GDS holds each SRAM as an empty cell, so the real memory's layout must be merged in before DRC and LVS at the SoC.

Hand-off files
--------------

``make handoff`` writes the views below into ``build/handoff`` (``HANDOFF_OUT``) from the final databases of both levels as they stand, without rebuilding either level.
It then reads every file back: each level's LEF, Liberty, netlist, SPEF and SDC in OpenROAD at each corner, the top flat with the tile's netlist and SPEF in all eight instances at each corner, and both GDS files in KLayout, where the tile inside the top must match the tile's own GDS.
``make pin-order`` writes the pin order document from the same databases.
Names carry the level and, where it matters, the corner.
The top's files are what the SoC needs.
The tile's serve flat analysis of the top and a rebuild of the top from the tile's views.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eme_top.gds``, ``eme_tile.gds``
     - layout with the kit's cells, the top with all eight tiles merged and the SRAMs empty
   * - ``eme_top.lef``, ``eme_tile.lef``
     - abstracts with signal and supply pins, obstructed over the extent of the level's shapes on every layer that it uses
   * - ``eme_top_SS.lib``, ``eme_top_TT.lib``, ``eme_top_FF.lib`` and the tile's three
     - timing models in func mode, each corner written in a session of its own, with the built clock trees and no driving cell on the inputs
   * - ``eme_top.v``, ``eme_tile.v``
     - netlists without supply ports and without taps and fillers, the top with the tiles and SRAMs as cells
   * - ``eme_top_pg.v``, ``eme_tile_pg.v``
     - the same netlists with ``VDD`` and ``VSS`` ports and connections
   * - ``eme_top_SS.spef``, ``eme_top_TT.spef``, ``eme_top_FF.spef`` and the tile's three
     - parasitics, the top's for the top's own nets only, so that flat analysis also reads the tile's under each of the eight instances
   * - ``eme_top_func.sdc``, ``eme_top_shift.sdc``, ``eme_tile_func.sdc``, ``eme_tile_shift.sdc``
     - the constraints of each mode as signed off
   * - ``eme_top_handoff.sha256``
     - checksums of every file above

ASAP7 has one set of extraction rules, so the SPEF files of the three corners hold the same extraction.
The constraints find the mean clock arrival at the port registers with ``at_mean_arrival``, which the sign-off command's ``sdc.tcl`` provides, and an SoC flow without it must replace those terms with its own reference to that arrival.

Not checked
-----------

- Setup and hold pass in the top's sign-off against the tile's timing views, and flat with all eight tiles the register paths pass at SS and FF (setup +11.3 ps at SS, hold +2.7 ps at FF; runs/026); the paths across the tile edges lie inside the macro, so an SoC timing run with the top's timing model does not see them.
- Clock insertion and skew miss their limits as above.
- DRC ran on 505 of the die's 2,522 windows, as the sign-off command draws them; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck, with the SRAMs as their LEF pins.
- The timing models cover func mode only and carry no port budgets, and they were read back for their pins and clock arcs but not compared path by path with the netlist.
- The LEF abstracts were read back but not used in an SoC floorplan.
- The SRAM figures rest on the typical-only view, and the SRAMs have no layout.
