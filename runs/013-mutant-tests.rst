Mutant survivors of the top's bench
===================================

The top's mutant sample (the default seed, 30 mutants over all modules and 20 in control logic) still had the five survivors of record 005.
Both runs below are ``signoff run signoff/eme_top.toml --only lock,design,bench,mutants -j 3``, with ``--out build/mut0`` on commit 58b867b and with ``--out build/mut1`` on commit a265155.
The RTL is the same in both, so both draw the same mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/mut0`` (58b867b)
     - ``build/mut1`` (a265155)
   * - bench
     - 16 of 16 items, 12 of 12 runs pass
     - 16 of 16 items, 12 of 12 runs pass
   * - Verilator walltime of the 12 bench runs
     - 19.1 s (``jumps`` 0.66 s)
     - 15.4 s (``jumps`` 0.76 s)
   * - mutants over all modules (bar 26 of 30)
     - 28 of 30
     - 28 of 30
   * - mutants in control logic (bar 14 of 20)
     - 17 of 20
     - 18 of 20
   * - mutants check
     - pass, 1,234 s
     - pass, 1,210 s

The bench check runs every bench run with no mutant, and it passed in both.
Both runs noted ``survivors were not tried for differences that no output uses: the design is too large``, so the command's own proof step did not judge any survivor.

Overflow of the vertical pixel division
---------------------------------------

Mutant 101, drawn as control logic, holds the last overflow stage of tile 2's vertical pixel divider at 0.
The second run catches it in ``test=jumps``.
Record 005 took an overflowing quotient to be all ones, which the row check rejects, and so took the flag for redundant.
That holds only while the numerator's high part stays below 2^23.
Above it a restoring step can carry out of the 24-bit remainder, the remainder wraps, and the quotient of an overflowing division can name any row, also one inside the image.
A bit-level copy of the divider in Python found such quotients once the vertical focal length times the camera-frame ``y`` reaches about 2^37, for example ``FY`` 0x8000 and a camera 8.3 km away.
No case came near that, since every case used a focal length of 0x2400 or less.

The ``jumps`` case now commits ``FX`` and ``FY`` of 0x8000 during its fourth frame and ends with two far frames: a camera at (5,400,000, 0, 8,300,000) mm and then at (0, 5,400,000, 8,300,000) mm, with a flat depth image of 30,000 mm.
Every cell then lies about 50 pixels beyond the right and then the bottom edge of the image, so the model leaves every cell unchanged, while a cell taken as inside is occluded and takes ``DRIFT_STEP`` on its variance.
The mutant's bench from ``build/mut0`` with ``+test=jumps +signoff_mutant=101`` failed on the new case:

::

   BENCH FAIL cycle 25026: frame 5 beat 516 (logical row 32, strip column 4) lane 2: slope 0 roughness 0 step 15 confidence 54, expected slope 0 roughness 0 step 15 confidence 55

A replay of the model with the divider copy in place of its projection, with either axis's overflow flag ignored in every tile, changes 1,435 to 1,575 beats of every lane in the far frames (for the vertical flag, in the second far frame alone).
The horizontal flag alone was already exposed in tiles 4 to 7 by the earlier frames of ``jumps``, but not in tiles 0 to 3.
The model tests check that both far frames leave every cell outside the image and that the new set applies from the fifth frame.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 5
     - bit 5 of ``z`` stuck at 0 in ``x & z`` of the first carry-save level's second group in tile 3's Kalman variance product
     - Changes no output. The ``x`` row of that group is the carry of the digit rows 3 to 5, of which only row 3 has a bit below bit 6 (the +1 of digit 2's negation, at bit 4), so ``x`` is always 0 at bit 5. A Yosys ``sat -tempinduct`` run on the multiplier alone, the original against a copy with the fault, proved the products equal, and the same run with the fault on bit 16 found a difference. Record 005's reading of a one-LSB variance change does not hold for this bit.
   * - 22
     - bit 0 of tile 6's ring snapshot stuck at 1 while the snapshot is held
     - Out of reach at the specified clocks. The held value differs only from the ``ring_clk`` edge after the one that loaded it, and the core takes the snapshot within three ``clk`` cycles of the request. The only late take is after a core reset that cut an open handshake, and the node then stays pending and sends its committed copy again, which overwrites the staged set before ``settled`` rises. Ring reads never return the staged set.
   * - 102
     - the map controller's write-back schedule without its reset
     - Out of reach at the specified reset length. The schedule has 35 stages, its input from the sequencer is held at 0 in reset, and the shortest core reset is 40 ``clk`` cycles, so the schedule is empty whenever a reset ends.
   * - 104
     - the sign of tile 2's vertical image coordinate stuck at 0
     - Redundant with the overflow flag. Camera-frame coordinates lie within ±(2^23 + 2^17) mm, so a negative numerator is above -2^41, its bits 41 to 9 are at least 2^32, and the division always overflows against a 24-bit distance. This is argued from the bounds and was not proved by a tool.

Not run or not checked
----------------------

Coverage and the gate-level runs were not run.
Mutants of the horizontal overflow flag and of other tiles are not in this sample, and were judged only by the model replay above, not by the RTL.
