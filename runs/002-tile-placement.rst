Tile placement at 1.0 GHz
=========================

The tile was taken through synthesis, floorplan, power grid, scan stitching, global and detailed placement with ``make tile-place`` (4 threads), and timed at SS with the platform's wire estimate and ideal clocks.
Each row below changed one cause that the previous run's worst paths showed.
Runs 1 to 4 ran on copies of the RTL taken while the passes were being pipelined, so their cell counts also move with the RTL; run 5 is the committed flow on the committed RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesis
     - Synthesized cells
     - Core area, um²
     - WNS, ps
     - TNS, ps
   * - 1
     - working copy before pipelining
     - ``abc -D 1000``
     - 62,575
     - 17,360
     - -526.8
     - -258,017
   * - 2
     - working copy during pipelining
     - ``abc -D 1000``
     - 69,245
     - 19,851
     - -294.8
     - -97,945
   * - 3
     - working copy during pipelining
     - prefix adders, ``&dch`` and ``&nf`` at 700 ps
     - 71,687
     - 20,657
     - -58.4
     - -34,219
   * - 4
     - working copy during pipelining
     - as 3, one SLVT buffer on each feed-through
     - 71,687
     - 20,657
     - +2.3
     - 0
   * - 5
     - 3f686b0
     - as 4, and a ``repair_timing`` pass
     - 70,117
     - 20,290
     - +3.7
     - 0

Run 1 failed inside the arithmetic: the worst endpoints were the final adders of the image multipliers (``product`` registers, -569 ps), the plane-fit products (``e_product``, ``rd_product``, about -450 ps) and the divider stages (about -440 to -520 ps).
The report showed abc turning every adder into a ripple chain of about 45 ps a bit and leaving fanout unbuffered, so one stage of a 40-bit add alone took over 1.4 ns.
The passes were then pipelined (carry-save pairs registered before each final adder, final adders cut into 14-bit pieces, Booth selects registered, one quotient bit a stage in the pixel dividers), which gave run 2.

Run 2's remaining paths were still adders that abc had turned back into ripple chains.
Synthesis then mapped ``$lcu`` to Kogge-Stone adders and ran abc with ``&dch -f; &nf -D 700`` followed by buffering and sizing, which keeps the prefix structure.
That moved run 3's worst paths from the arithmetic to the lane feed-throughs: one RVT buffer took 124 to 138 ps across the tile, against the 80 ps bound.

``flow/tile/feed_through.tcl`` now puts one ``BUFx12f_ASAP7_75t_SL`` on each of the 944 feed-throughs a fifth of the way in from the input pin, and moves the control captures behind their own small buffer.
The feed-throughs then took 73.0 to 76.3 ps.
The last two failing paths of run 4's successor were scan chain ends in func mode, which one ``repair_timing`` pass fixed with three buffers.

Run 5, the committed flow on the committed RTL::

   cells 73347
   cell_area_um2 11197.4
   core_area_um2 20290.2
   utilization_pct 55.2
   setup_wns_ps 3.7
   setup_tns_ps 0.0
   hold_wns_ps -10.2

   3.7 west_feed_in[161] -> east_feed_out[80]
   3.8 west_feed_in[565] -> east_feed_out[484]

The SLVT share is 3.6%.
Hold (-10.2 ps) is not repaired before the clock tree exists.
Not checked here: the clock tree, routing, parasitic extraction and every sign-off check after placement.
The tile's die is 121.8 um wide against the plan's 38 um, because it holds 70,117 cells against the estimated 26,000 (record 001), and the widths in the top follow from it.
