Runs 22 and 23: single-cycle paths across the die
=================================================

Runs 22 and 23 rebuild the top from new RTL, each from synthesis through
placement, the tree and global routing, on the outline of run 21 (die
657.72 x 328.86 um, spine 53.46 um, channels 11.92 um). The tile is
unchanged (run 19, SIGNOFF PASS). Threads: 8 up to the tree and 10 for
global routing. Figures come from the gate report of
``flow/ymir_led/global_route.tcl`` (``estimate_parasitics
-global_routing``, SS for setup, FF for hold), which since run 22 also
counts the setup misses by the top-level instance at each end of the path
and prints the worst path of the eight worst classes.

Run 22: three paths registered
------------------------------

Run 21's gate was decided by single-cycle paths that crossed the die with
logic after the wire. Run 22 changes the RTL of the top at three places
(design review R19 to R21):

- the gain lookup takes rank's channel a cycle before issue and is
  registered in ``regs``;
- ``regs`` registers the read tile's CDF answer before the response;
- ``lat_out`` times its write from ``return_valid`` through three
  registers of its own, as every tile does, and no longer ANDs the 16
  tiles' ``lane_valid``.

Throughput (965.1 vectors per kcycle) and latency (15 cycles) are
unchanged on the bench.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree
     - hold buffers
     - overflow (gcell edges)
     - setup at global routing
     - TNS
     - hold
     - slew misses
   * - 21
     - -42.63 ps
     - 2,950
     - 1,604
     - -215.62 ps
     - -74.4 ns
     - -8.92 ps
     - 395
   * - 22
     - -0.24 ps
     - 3,287
     - 1,368
     - -219.49 ps
     - -46.0 ns
     - -37.23 ps
     - 589

The gain lookup, the CDF answer and the FIFO's enables no longer appear
among the misses. Run 22's gate lists these classes (581 endpoints)::

    tiles -> tiles         130  worst -219.49 ps   (return crossbar)
    bitstream -> tiles     126  worst -205.69 ps   (beat broadcast)
    resets -> latents      269  worst -152.44 ps
    dealer -> releaser      22  worst -136.57 ps   (table write enables)
    ranking -> registers    10  worst  -94.88 ps   (gain lookup)
    port -> resets           1  worst  -74.44 ps   (core_rst_n, max delay)
    tiles -> releaser       10  worst  -60.23 ps   (head flags)
    tiles -> bitstream       8  worst  -57.49 ps   (beat credits)
    resets -> port           1  worst  -50.38 ps
    dealer -> ranking        1  worst  -29.44 ps
    parameters -> ranking    3  worst  -15.04 ps

Where the time goes
-------------------

Setup met within 0.24 ps after the tree, on the placement's estimate, and
missed by 219.49 ps on the global routes. The same database read both ways
(run 22's global routing database, SS) shows where the 220 ps go, on the
beat broadcast from ``bitstream/beat_data[117]`` to ``tiles[14]``:

.. list-table::
   :header-rows: 1

   * - 
     - placement estimate
     - global routes
   * - launch clock at the register
     - 642.8 ps
     - 697.9 ps
   * - capture clock at the tile's pin
     - 372.0 ps
     - 382.9 ps
   * - stage ``place16210`` (BUFx6f, 133 um net, fanout 3)
     - 59.6 ps, 35.8 fF
     - 226.8 ps, 40.6 fF
   * - arrival at the tile pin
     - 1,571.1 ps
     - 1,798.4 ps
   * - slack
     - +9.7 ps
     - -205.7 ps

The loads are nearly equal, so the routes are not much longer than the
estimate; their resistance is. The global route of that net climbs from
M2 to M7 and back at each branch (132 guide boxes over all seven layers
for a net of three sinks), where the estimate takes one layer's average
resistance. The clock is the second part: the top's registers, at the end
of a tree of some 700 ps, are clocked 55 ps later on the global routes
than on the estimate, while the tiles' clock pins near the trunk move by
11 ps, so each path into a tile loses about 44 ps.

Run 22's overflow (1,368 gcell edges, all of them horizontal) stands in a
strip at x = 140 to 160 um (941 of 1,047 gcells), across the whole height
of the spine, inside the register region: the buses that leave the west
end for the tiles cross the array and its read logic there. 11,304 of the
overflowing nets' names are in ``registers``.

Run 23: two more paths
----------------------

Run 23 takes two classes of run 22 at their cause (design review R22,
R23): ``lat_out`` resets its own registers from a copy of the core reset
registered at the east end, and the deal registers the VSN one-hot for
the release table's write enables.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree
     - hold buffers
     - overflow (gcell edges)
     - setup at global routing
     - TNS
     - hold
     - slew misses
   * - 23
     - +0.97 ps
     - 2,957
     - 1,583
     - -299.84 ps
     - -58.8 ns
     - -7.34 ps
     - 531

Its classes (568 endpoints)::

    ranking -> registers    12  worst -299.84 ps   (gain lookup)
    tiles -> tiles         153  worst -278.12 ps   (return crossbar)
    resets -> latents      270  worst -197.26 ps
    resets -> port           2  worst -136.45 ps   (lat_valid)
    tiles -> releaser       31  worst -134.95 ps   (head flags)
    port -> resets           1  worst -118.80 ps   (core_rst_n, max delay)
    bitstream -> tiles      99  worst -117.05 ps   (beat broadcast)

The table write enables left the list. The reset class did not: its worst
path no longer runs into the FIFO's reset, but into ``lat_valid`` and from
there through the pop into the head's select and clock gate, since the pop
was formed from ``lat_valid``. The next RTL takes the reset out of the
pop (nothing leaves while ``lat_valid`` is low, and the FIFO is reset a
cycle later).

The gain lookup, which run 22 missed by 94.88 ps, misses by 299.84 ps in
run 23 with the same RTL: the decode line of the channel drives its word's
gates through a net of 71.3 fF and a stage of 427.0 ps, inside the
overflowing strip of the register region. Run to run, the paths that pass
through that strip move by some 200 ps with the placement, so the gate
cannot be judged path by path until the strip no longer overflows.
