Top global routing
==================

The top was taken through the clock tree with the trunk of run 10 (spine
30 um, channels 6.4 um, tile views of run 07 with the stitched chains) and
then into global routing, which stopped at once::

    [INFO GRT-0019] Found 1599 clock nets.
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (304, 262) usage=3418 limit=3300

The edge at GCell (304, 262) lies at (173.3, 149.3) um, in the middle of
the spine between the deal and the register file. The router stops when
one edge holds 40 times its capacity. The CUGR router, run on the same
database with ``-allow_congestion`` in a session of its own, finished in 30
s with 30,301 nets over capacity and a total overflow of 87,351, with its
bottleneck on M4 at (162, 154) um.

Cause
-----

Every tile's job and beat buses start in the west quarter of the spine,
where the parameter input, ranking, deal and bitstream logic stand (see
the placement picture), and run east to their tile's column. The number of
nets that cross a vertical cut of the die was counted on the placed
database:

.. list-table::
   :header-rows: 1

   * - cut at x (um)
     - nets crossing
   * - 100
     - 1,160
   * - 170
     - 1,797
   * - 250
     - 989
   * - 300
     - 1,284
   * - 450
     - 697

A spine of 30 um offers about 1,860 horizontal tracks on M2, M4 and M6
before the router's derating of 26 to 28%, and the register file and the
deal use many of them for their own wiring. The tile rows offer about
4,000 more tracks on M6, but every tile pin lies on the spine edge, so the
router keeps the buses in the spine.

Fix
---

The spine is widened to 45 um (``YMIR_SPINE_UM``), and the channels to
10.6 um, so that the outline stays at 2:1 and the end strips under 12 um.
That adds about 900 tracks across the spine and lowers the cells' density
there. The buses could also be shared: one beat bus that every tile
watches for its own substreams in place of a bus to each tile would take
about 2,000 nets out of the cut. That is an architecture change and needs
its own review.

The congestion map and the wider spine's result are not yet judged here.
