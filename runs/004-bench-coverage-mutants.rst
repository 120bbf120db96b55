Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/eme_top.toml --only lock,design,bench,coverage,mutants -j 4`` ran on the RTL of commit 3f686b0 with the split ``/*verilator split_var*/`` arrays.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - 11 of 11 runs pass, ``bench_frame_cycles`` 4,219 to 4,222, about 10 s of simulation in all
   * - coverage
     - lines 99.8% (904 of 906), branches 99.1% (322 of 325)
   * - mutants
     - 28 of 30 over all modules (93%, bar 85%), 15 of 20 in control logic (75%, bar 70%), 859 s

A run half an hour earlier, on a working copy in which a new carry-save array in the plane fit was flagged by Verilator as circular logic, simulated at about 3 us of design time a second against 40 afterwards, and its bench runs took 158 s.
Marking that array ``split_var``, like the divider and compressor arrays before it, brought the whole bench back to about 10 s.

Seven mutants survive, and each still wants a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Likely reason, from reading the RTL (not confirmed by a run)
   * - compressor bit in tile 3's Kalman variance product stuck at 0
     - no workload cell sets that carry-save bit with the other two operands needed
   * - bit 0 of tile 6's ring snapshot stuck at 1
     - every value written to that tile's registers has an odd low bit, or the bit changes no layer
   * - ``OP_LOAD1`` missing from tile 3's pass-one-active decode
     - a core copy would change only if a handshake landed in that one cycle
   * - overflow stage 6 of tile 2's vertical pixel divider stuck at 0
     - no cell of tile 2 overflows the vertical division at that step
   * - map controller's write-back schedule not reset
     - stale entries after a reset only withhold ``meas_tready``, which the bench does not time
   * - sign of tile 2's vertical image coordinate stuck at 0
     - no cell of tile 2 projects above the image with the other conditions for a visible difference
   * - depth bank 0's enable held high in reset
     - a read during reset changes no output

None of these has been answered yet, and the list stands in ``signoff/pending`` as ``mutant_survivors``.
The gate-level runs (``gatesim``) need a final netlist and were not run.
