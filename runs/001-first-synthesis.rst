First synthesis and the choice of WINDOW
========================================

The tile was synthesized flat with ``flow/tile/synth.tcl`` (Yosys, ASAP7 LVT, RVT and SLVT at SS, ``abc -D 1000``) at the commit that added the RTL, once with ``WINDOW = 5`` and once with ``WINDOW = 3``.
The requirements estimate 26,000 cells a tile, and the plan sets a ceiling of 52,000.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - Cells
     - Flip-flops
     - Cell area, um²
   * - 5
     - 102,365
     - 15,218
     - 13,860
   * - 3
     - 71,340
     - 11,784
     - 9,773

Module-level synthesis of the two passes, with the same libraries, gave the split below.

.. list-table::
   :header-rows: 1

   * - Unit
     - WINDOW 3
     - WINDOW 5
     - WINDOW 7
   * - ``eme_pass_one``
     - 35,093
     - 35,093
     - 35,093
   * - ``eme_pass_two``
     - 31,032
     - 60,577
     - 94,944

``WINDOW = 3`` comes nearest the estimate, so it is the tile's setting.
Even so the tile is 2.7 times the estimate and above the plan's ceiling, though within the 1.5 times of the specification's planned 52,000 cells that the synthesized netlist may hold.

The cause is the exact integer arithmetic.
Pass one carries two perspective divisions, the Kalman gain division and fifteen products each cycle, with every operand held through the 16-cycle gain division.
Pass two solves the general weighted plane fit exactly for any mask of valid cells, with three divisions, two square roots and products up to 32 by 22 bits.
Flip-flops are a third of the area, most of them on pipelines that carry operands alongside the divisions.

Area reduction of both passes, without a change to the specification's results, is the next work.
The frame period at this setting is 4,220 cycles on the workload run.
