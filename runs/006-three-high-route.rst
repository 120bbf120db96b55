Three-high outline, routed tile, top placement
==============================================

The review of the changed architecture (R16 in ``doc/design_review.rst``) showed that the two-high die of 1,330 x 176 um broke the requirements' outline of about 4:1 and left no room for the 600 ps insertion limit or the wrap link's skew.
The banks now stand three high, and the tile spans the field height.

Tile
----

``make tile-views`` ran the tile from synthesis to GDS and views with no hand steps, at commit 8a094be less the placement change for ``scan_en`` named below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time, s
   * - synthesis
     - 70,942 cells, 10,118 um²
     - 57
   * - floorplan
     - die 84.24 x 252.72 um, 934 rows
     - 9
   * - placement
     - WNS -0.2 ps, utilization 55.0%
     - 82
   * - clock tree
     - clk insertion 281.5 to 322.9 ps at SS before repair, skew 41.3 ps; ring_clk 172.3 to 240.5 ps
     - 136
   * - global route
     - 0 overflow, 24.8% usage, adjustment 0.25 on M2 to M6
     -
   * - detailed route, 8 threads
     - 18,744, 2,013, 956, 72, 27, 2, 0 violations
     - 4,066 with global route
   * - final, extracted
     - SS setup +3.7 ps, hold -60.7 ps; FF setup +32.8 ps, hold -48.5 ps; 76,180 cells, 56.6%, SLVT 4.3%
     - 106

The tree misses the tile's 250 ps share of the insertion (283 ps at SS, mean 270 ps at sign-off).
The ``clk`` port's driver costs 50 to 59 ps, the tree builder puts two buffers ahead of the clock gate and four delay buffers (90 ps) on the free branch to match, and the tree has five levels.
SLVT clock buffers took 37 ps off and a clock gate beside the ``clk`` pin took the skew from 50 to 29 ps on a scratch placement; a shallower tree is still to be built.

``signoff run signoff/eme_tile.toml -j 4`` on that database gave SIGNOFF FAIL.
It passed lock, size, design, equivalence, LVS, DRC (0 violations in the sampled windows), routing, grid, IR (0.31% drop), power (25.2 mW), parasitics, corners, placement, macros, antenna, exceptions, constrained, RTL, coverage and bench; most failures were pending rows that no longer matched anything, since removed.
The real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and step taken
   * - slack
     - hold -61.5 ps at SS, -47.4 ps at FF, on 59 of 24,941 endpoints, all neighbor inputs into the window buffer
     - the SDC held them against data at the mean clock arrival while the capturing registers clock up to 62 ps later; the inputs now carry the sender's 40 ps minimum (commit 48db0fc), not yet through the flow
   * - electrical
     - ``scan_en`` unbuffered to 12,478 scan enables (slew 275.8 ns); 78 neighbor inputs without a port buffer
     - case analysis kept ``buffer_ports`` and ``repair_design`` off ``scan_en``; placement now lifts it for those two commands (placed WNS -0.0 ps, hold +9.8 ps in a scratch run), not yet through routing
   * - clocks
     - ring_clk pin slew 116.4 ps at TT against 60 ps on 89 pins
     - long leaf wires on the ring_clk tree; smaller leaf clusters not yet tried
   * - gatesim
     - both netlists fail at cycle 1, ``layer beat transferred while no frame is due``
     - the bench checked outputs before the first core reset, which random power-up state fails; the bench now judges outputs from the third edge after ``rst_n`` falls, as the interface manual states, and ``--only gatesim`` then ran 8 of 8 gate-level runs to BENCH PASS (489 s), while a copy of the RTL without ``layer_tvalid``'s reset still fails 24 of 24 runs from random starts
   * - mutants
     - 83.3% (25 of 30) and 50% (10 of 20) in the tile's own sample
     - open
   * - structure, crossings, sdc
     - tied east feed slot 7, the ``tile_index`` strap into the ring stage, shift-mode neighbor budgets
     - listed under ``[[allow]]`` and as a static crossing, and the shift SDC takes the func budgets; a rerun of structure and crossings failed only on their old pending rows, since removed

Top
---

The top's global placement diverges on the three-high floorplan.
Overflow falls to 0.3 to 0.4 by iteration 250 to 280, then the wire length grows about 25-fold within 100 iterations and never recovers, with about 23,000 of 35,000 cells pushed to the east strip::

   240 |   0.4304 |  7.553615e+05 |   +0.38% |  6.62e-07
   280 |   0.4971 |  1.131264e+06 |  +34.54% |  4.47e-06
   320 |   0.7549 |  8.728855e+06 |  +44.17% |  1.41e-05

Each of these changed one suspect and still diverged at about the same point:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Divergence
   * - timing-driven, density 0.70 (flow)
     - yes
   * - not timing-driven
     - yes
   * - all eight south-channel rows open under the tiles
     - yes
   * - SRAM channels 13 um with full-width bands, utilization 34.5%
     - yes
   * - 256 x 256 bins instead of 1,024 x 512
     - yes
   * - ``-max_phi_coef 1.02``
     - yes
   * - density 0.92
     - yes
   * - scan enables disconnected from the 10,478 top scan flip-flops
     - yes
   * - the committed flow of commit 225223d (no top scan swap) with three-high banks
     - yes
   * - no free rows east of tile 0's west edge during global placement
     - yes
   * - stop at 45% overflow and legalize
     - converged stop, but WNS -407.2 ps after placement
   * - initial placement only, then legalization
     - detailed placement had not finished after 15 minutes

On the two-high floorplan a run stopped at 25% overflow placed at 52.9% of the placeable rows with WNS -183.5 ps, and the same settings diverged on the next netlist.
The cause is not found; local density is ruled out by the wide-channel run, and the scan enable net by the disconnected run.
The top therefore has no clock tree, routing or sign-off run yet.
One trunk trial on a placed top reached the tile clock pins at 470 ps at SS over 918 um with 10 buffers, which with the tile's 283 ps would exceed the 600 ps insertion limit.

The top's scan stitching ran on a two-high placement with the tile's clock-tree database: ``scripts/scan_shift.py`` shifted a pattern through all 16 chains, ``110283 of 110283 flip-flops shifted``, in about 8 minutes, and failed (103,207 of 110,283) with one top scan input broken on purpose.
``scripts/clock_skew.tcl`` fails on a top without a tree (insertion 11,176.7 ps, skew 8,167.9 ps at SS) and has not yet run on a built one.
