Bench after the second review
=============================

The second reading of the plan (R12 to R15 in ``doc/design_review.rst``) and the review of the changed architecture (R16 to R23) led to directed tests, the parameter commit, two follow-ups in the ring, and two timing changes in the RTL.
The runs below judged them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - all bench runs, Verilator
     - commit e4a1a76 (before the model's power-up change)
     - 12 of 12 runs pass, ``FIGURE frame_cycles 4222``, about 13 s of simulation
   * - ``signoff run --only lock,design,bench``
     - working copy equal to commit cd92428
     - lock 2/2, design 14/14, bench 16/16, ``bench_frame_cycles`` 4,222
   * - ``signoff run --only mutants``
     - working copy during the commit change
     - 28 of 30 over all modules, 17 of 20 in control logic, pass
   * - ring unit bench
     - commit e4a1a76
     - seeds 1 to 4 pass, about 200,000 checks a seed; worst staged-set time after a ``COMMIT`` 102.4 ns against the 164 ns bound
   * - ``make four-state``
     - working copy during the commit change
     - 37 of 37 control outputs known from the fourth edge after release up to cycle 600, pass, 114 s
   * - model tests
     - commit 225223d
     - 54 pass

Each new check was seen to fail on a deliberate fault in a scratch copy of the RTL, never in ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Failure seen
   * - ``test=restart``
     - ``frame_start`` ignored in Discard
     - ``frame 0 was not processed: 0 layer beats after 20001 cycles``
   * - empty rows after a cut frame (``framing``, ``restart``)
     - an abandoned frame does not set the whole-map clear
     - 384 empty-window failures, frames 2, 4 and 5 differ in every beat
   * - commit in ``jumps`` and ``ring``
     - RTL without the commit rule
     - jumps frame 1 differs in 802 beats and frame 3 in 159; ``ring`` fails on the single-tile ``COMMIT``
   * - ring reset during the settle count (``reset_min``)
     - the ring reset does not stop the count
     - both seeds fail at frame 1, lane 0
   * - depth latency (``workload``, ``jumps``)
     - tile 7's depth response one cycle late
     - lane 7 mismatches in both runs
   * - ring unit bench, commit rule
     - the ring node and core before commit 2dd1863
     - mixed staged sets, active sets changed without an apply
   * - ring unit bench, stale ``ERROR`` clear
     - the ring node before commit e4a1a76
     - 16 of 24 clears across a core reset erase a newer error
   * - four-state simulation
     - reset taken off ``layer_tvalid``'s register, or off the egress full flags
     - ``layer_tvalid X at cycle 4`` and ``at cycle 5``

Five mutants of the sample survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason found
   * - compressor bit in the Kalman variance product
     - the fault moves a variance by one LSB in about 0.2% of the cells, which the 8-bit confidence layer almost never shows; it needs a unit-level test of the product
   * - bit 0 of tile 6's snapshot
     - the core takes the snapshot about three ``clk`` cycles after the request, within the ``ring_clk`` cycle that loaded it, so the held value is never read at the func clock ratio
   * - overflow stage of tile 2's vertical pixel division
     - an overflowing quotient is all ones, which the row check already rejects, so the flag looks redundant; not yet confirmed by the pass-one design
   * - sign of tile 2's vertical image coordinate
     - a negative numerator always overflows the 6-bit quotient, so the same row check rejects it; the flag looks redundant in the same way
   * - write-back schedule not reset
     - the schedule has 35 stages and the shortest core reset is 40 cycles, so it is always empty when the reset ends

The last three point at logic that may serve no function, which the pass-one and map-controller design must settle; they stay in ``signoff/pending`` under ``mutant_survivors`` until then.
