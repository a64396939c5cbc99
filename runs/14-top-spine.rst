Top with the wider spine
========================

The top was rebuilt from its floorplan with a spine of 45 um, channels of
10.58 um, the registered pop of review row R16 and the west and register
regions filled to 35% (4 threads; tile views of run 07). The die is
626.94 x 313.47 um.

.. list-table::
   :header-rows: 1

   * - stage
     - spine 30 um, regions at 60% (runs 10, 11)
     - spine 45 um, regions at 60%
     - spine 45 um, bus regions at 35%
   * - placed setup WNS at SS (ps)
     - -43.2
     - +0.5
     - +3.6
   * - nets across the busiest cut
     - 1,797 (x = 170 um)
     - not counted
     - 1,280 (x = 313 um)
   * - setup WNS after the tree (ps)
     - -123.9
     - -41.1
     - +2.3
   * - hold WNS after the tree (ps)
     - +9.2
     - not read
     - +7.4
   * - hold buffers after the tree
     - 2,178
     - 8,342
     - 8,662

The clock report of the last run after balancing (149 and 141 delay
buffers in two passes)::

    clock: core_clk registers           late   7739 pins  min   609.7  mean   629.8  max   645.7  spread   36.0 ps
    clock: core_clk registers           early  7739 pins  min   341.9  mean   355.2  max   366.8  spread   24.9 ps
    clock: core_clk port registers      late     32 pins  min   614.7  mean   623.7  max   634.9  spread   20.2 ps
    clock: tile clock pins              late     16 pins  min   412.3  mean   414.9  max   417.5  spread    5.2 ps

With the wider spine, global routing no longer hit the edge limit of run
11, but it did not converge either. With the regions at 60% it ran two
rounds of 30 overflow iterations and was stopped in the third to try the
looser regions. With the bus regions at 35% it was stopped after 64
iterations (about 45 minutes), again without reaching zero. The router
prints no overflow count between rounds, so the trend was not read, and
no congestion map was written for the stopped runs.

What follows
------------

The hold buffers after the tree rose fourfold with the wider spine, and
the stitched chains of the top cross the spine's longer rows. The next
run judges global routing on a congestion map before any change, and
weighs the shared beat bus of ``runs/11-top-route.rst``.
