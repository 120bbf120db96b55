Top placement on the real tile
==============================

``make top-place top-image top-utilization top-flat`` ran the top (33,367 synthesized cells) with the eight tiles as hardened blocks, read through LEF and Liberty views written from the tile's placed database, one corner per session.
Timing is at SS with the placement wire estimate and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views from
     - Die, um
     - WNS, ps
     - TNS, ps
     - Utilization of placeable rows
   * - 1
     - tile run 1 of record 002 (104.5 um wide, one RVT buffer a feed-through)
     - 1,192.3 x 175.8
     - -1,317.5
     - -44,864
     - 50.8%
   * - 2
     - tile run 5 of record 002 (121.8 um wide, SLVT feed-through buffers)
     - 1,330.6 x 175.8
     - -95.1
     - -2,934
     - 47.9%
   * - 3
     - as 2; egress credit count selected by the port transfer (RTL of commit 261906e less the ingress change)
     - 1,330.6 x 175.8
     - -97.5
     - -2,518
     - 48.0%
   * - 4
     - as 3; frame number checked from the port register (commit 261906e)
     - 1,330.6 x 175.8
     - -96.1
     - -6,243
     - 48.1%

In run 1 nearly all the negative slack was in the return lane from tile 7 to the lane head (-1,317 ps): each tile's return feed-through was one ``BUFx2`` driving about 28 fF across the tile, 350 to 400 ps a tile against the plan's 80 ps.
The control lane to tile 7 (-352 ps) and the depth request from tile 7 (-182 ps) failed for the same reason.
The tile flow then put one SLVT ``BUFx12f`` on each feed-through, a fifth of the way in (record 002), which holds every feed-through to 73 to 76 ps.

Run 2's worst paths::

   -95.1 layer_tready -> layer_egress.reserved[3]
   -94.9 position[7].tile -> position[0].tile        (wrap link)
   -89.5 position[7].tile -> position[0].tile

Flat timing of both netlists at SS (``scripts/flat_timing.tcl``, extracted placement wires, ideal clocks)::

   control_to_tile_7     max slack     87.7 ps
   feed_to_tile_7        max slack     64.1 ps
   return_from_tile_0    max slack    -13.0 ps
   wrap_link             max slack   -113.1 ps
   neighbor_west_to_east max slack    614.8 ps
   neighbor_east_to_west max slack    641.3 ps
   setup_wns_ps -113.1   hold_wns_ps -0.1

The lanes now meet or nearly meet their one-cycle contract.
Two causes remain.
The wrap link runs from tile 7's east edge to tile 0's west edge, about 1,000 um with tiles 121.8 um wide, where the plan assumed about 630 um and 440 ps; it can close only with narrower tiles or a changed neighbor contract, which would need a new design review.
The ``layer_tready`` input arrives 550 ps into the cycle and reached the egress credit registers through the credit adder.
Run 3 forms the count without the port transfer, which then only selects one of two values; that path left the list, and the next one was ``meas_tvalid`` to the frame-number register (-55.1 ps).
Run 4 checks and keeps the frame number one cycle later, from the port register.
Both changes pass all eleven bench runs with the same frame period, and ``ERROR`` bit 4 still reads as the framing run expects.

Run 4's worst paths and flat timing::

   -96.1 position[7].tile -> position[0].tile        (wrap link)
   -82.8 layer_tready -> layer_egress.layer_tdata[134]

   control_to_tile_7     max slack     80.9 ps
   feed_to_tile_7        max slack     58.5 ps
   return_from_tile_0    max slack     -7.4 ps
   wrap_link             max slack   -114.0 ps
   setup_wns_ps -114.0   hold_wns_ps -0.9

``layer_tready`` still reaches the 256 enables of the port data register through one AND gate and its buffer tree (-82.8 ps); only a register stage with a skid entry behind the port would take it off that path, which changes the egress.

Utilization over placeable rows fell from 50.8% to 47.9% (48.1% in run 4), outside the project's 52 +/- 3 check, because the south channel's rows grew with the die while the top's cells did not.
Not run: hold at FF on a built clock tree, routing, and every check after placement.
