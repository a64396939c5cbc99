Runs 22 to 25: single-cycle paths across the die
================================================

Runs 22 to 25 rebuild the top from new RTL, each from synthesis through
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

Run 24: the reset out of the pop
--------------------------------

Run 24 takes the reset out of ``lat_out``'s pop (``not_empty`` and
``lat_ready``); nothing else changed.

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
   * - 24
     - +1.06 ps
     - 646
     - 1,058
     - -170.17 ps
     - -6.8 ns
     - +5.13 ps
     - 336

Its classes (198 endpoints)::

    tiles -> tiles          86  worst -170.17 ps   (release loop)
    bitstream -> tiles      42  worst -101.78 ps   (beat broadcast)
    ranking -> registers     9  worst  -88.42 ps   (gain lookup)
    resets -> port           1  worst  -79.70 ps   (lat_valid)
    dealer -> ranking        1  worst  -42.05 ps
    parameters -> ranking    1  worst  -24.37 ps
    port -> resets           1  worst  -22.85 ps   (core_rst_n, max delay)
    port -> latents         52  worst  -18.97 ps   (lat_ready)
    tiles -> releaser        4  worst  -17.95 ps   (head flags)

The reset class into the FIFO is gone, hold meets at global routing for
the first time, and TNS falls from -58.8 to -6.8 ns. Overflow stays in
the register region's strip (700 of 798 gcells at x = 140 to 160 um).

The worst path is now the release loop: ``tiles[1]``'s ``flag_next`` at
the west end drives 46.4 fF of wire to the first buffer at the release in
the middle (465.3 ps from the tile's clock pin, against 377 ps at a light
load in the tile's view), the AND of the 16 flags, and the broadcast of
``release_valid`` to ``tiles[15]`` at the east end. The tile's outputs
carry no load limit of their own, so repair saw no miss on that net on
the placement's estimate.

Side runs on the estimate and the clock's layers
------------------------------------------------

x7 routed run 23's tree again with the clock nets restricted to M4 to M7
(``set_routing_layers -clock`` before global routing): its figures equal
run 23's to the last digit, so the setting took no visible effect and was
not kept.

x8 took run 23's netlist from the floorplan with signal wires estimated at
twice the platform's resistance (64.6 against 32.3 ohm/um), 6 threads:

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree (on its own estimate)
     - hold buffers
     - overflow (gcell edges)
     - setup at global routing
     - TNS
     - hold
     - slew misses
   * - 23-x8
     - -206.19 ps
     - 2,753
     - 3,206
     - -172.47 ps
     - -2.6 ns
     - -13.69 ps
     - 62

Repair on the stricter estimate sizes and buffers the long nets, so that
TNS at global routing falls from -58.8 to -2.6 ns and the slew misses
from 531 to 62, with 76 setup endpoints left (bridge to bridge -172.47 ps,
tiles to tiles -161.05 ps, beat broadcast -134.06 ps). The overflow
doubles (3,206 edges, 2,046 of its gcells at x = 140 to 180 um), on M6
above all, since the added repeaters stand in the same strip. Its worst
path, the register file's response to the bridge, leaves the register
region through an AND3x2 driving 68.1 fF of wire (369.6 ps of slew), a
net that lies in the overflowing strip.

x9 took run 24's netlist from the floorplan at a placement density of
0.40 in place of 0.55 (the output FIFO's region filled to 0.4 in place of
0.6), 5 threads, to thin the strip of the register region:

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
   * - 24-x9
     - +0.25 ps
     - 720
     - 1,408
     - -233.68 ps
     - -30.1 ns
     - -12.27 ps
     - 78

Against run 24 the overflow grows from 1,058 to 1,408 edges, and spreads
east (1,056 of its gcells at x = 140 to 180 um), and setup and TNS are
worse; the flow keeps a density of 0.55. Spreading the read logic widens
the strip that the buses must cross instead of thinning it.

Run 25: the estimate at twice the resistance
--------------------------------------------

Run 25 is run 24's netlist with the signal wires estimated at twice the
platform's resistance (``flow/ymir_led/setrc.tcl``), at the flow's
placement density of 0.55. Placement took 961 s and the tree 520 s
(run 24: 591 and 162 s), since repair works harder on the stricter
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree (on its own estimate)
     - hold buffers
     - overflow (gcell edges)
     - setup at global routing
     - TNS
     - hold
     - slew misses
   * - 25
     - -207.39 ps
     - 2,852
     - 3,166
     - -115.25 ps
     - -16.9 ns
     - -11.32 ps
     - 60

The gate's own lines::

    gate global route:
    worst slack max -115.25
    worst slack min -11.32
    tns max -16948.6
    gate global route: 60 slew and 0 capacitance misses
    gate global route: 381 setup misses by start and end unit
      tiles -> tiles          88  worst -115.25 ps
      port -> latents        264  worst  -76.80 ps
      bitstream -> tiles      25  worst  -73.63 ps
      dealer -> ranking        1  worst   -7.06 ps
      dealer -> releaser       2  worst   -1.47 ps
      resets -> port           1  worst   -0.77 ps

The worst setup is the best of any run at global routing (run 21:
-215.62 ps), and the slew misses fall from 336 to 60, but the overflow
triples against run 24 (3,166 edges; 1,974 of its gcells at x = 140 to
180 um), as in x8. The worst path runs from ``tiles[1]`` through the
return crossbar in the middle back to ``tiles[0]``, both at the west end
(413.7 ps from the tile's clock pin to ``result_valid``, 894 ps to the
pin of ``tiles[0]`` over some 600 um). The class from ``lat_ready`` into
the latent FIFO's head (264 endpoints, -76.80 ps) carries two hold buffers
(BUFx2, 87.5 ps together) that repair after the tree put on the input,
ahead of the head's select.

Verdict and what was not done
-----------------------------

The gate (setup within 5% of the period, -55 ps, no overflow, no slew
misses) was met by none of runs 22 to 25, so detailed routing was not
started, and the top was not finished or signed off. Run 19's finished
top stays the best routed database, of the RTL before these runs. What
they settled:

- The RTL changes (R19 to R23) remove the gain lookup, the CDF answer,
  the FIFO's write enables, its reset and the release table's enables
  from the setup misses, without a change to the bench's figures.
- On the placement's estimate every run after 22 meets setup after the
  tree; the global routes add 170 to 300 ps to the paths that cross the
  register region's strip, through more resistance, not more wire, and a
  clock that reaches the top's registers later than the tiles' pins.
- An estimate at twice the resistance makes repair size and buffer the
  long nets (TNS -6.8 to -16.9 ns against -58.8 ns in run 23, slew
  misses 60), and the flow keeps it, but its repeaters add to the strip's
  overflow. A lower placement density (x9) spreads the strip rather than
  thinning it.

Next: relieve the strip where the west end's buses cross the register
array, by moving the register region out of their way (for example west
of the input, rank and deal logic, or split from the class map), or by
carrying the buses over the tiles on M6 with planned repeaters; buffer
each tile output at its pin (``flag_next`` drove 46.4 fF of wire from the
tile in run 24); keep hold buffers off ``lat_ready``; then take repair at
global routing again.
