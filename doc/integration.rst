Ymir-LED integration
====================

Ymir-LED is placed in the SoC as one hard block, ``ymir_led``. It holds
sixteen copies of the hardened decode tile ``ymir_tile`` in two rows of
eight, with the spine of top-level logic between the rows. Parameter
vectors and the bitstream enter on the west edge, latents leave on the
east edge, the APB slave sits on the south edge and scan on the north
edge. You integrate it from the views that ``make views`` writes into
``build/views``. The function, the registers and the streams are given in
the Ymir-LED specification and the Ymir-LED interface description.

Figures below name the run that measured them. Outline and pin figures
are those of the committed floorplan: the tile's from its flow settings,
the top's derived from the tile's outline by the top's outline rule
(Ymir-LED implementation, Top, Outline). Run 31 built the tile on this
floorplan and the top's floorplan from it; the pin and tile positions
below were read from run 31's top floorplan. Release 1.0 (run 28, commit
4f79efc) was built on the outline before it, for the tile with two beat
places a substream: 68.58 x 136.62 um for the tile and 657.72 x 328.86 um
for the top.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - tile (``ymir_tile``)
     - top (``ymir_led``)
   * - die
     - 70.74 x 140.94 um (9,970.1 um2)
     - 675.00 x 337.50 um (227,812.5 um2)
   * - core
     - 0.54 1.08 70.20 139.86 (69.66 x 138.78 um)
     - 1.08 1.08 673.92 336.42 (672.84 x 335.34 um)
   * - routing layers
     - M1 to M5
     - M1 to M7, M8 and M9 for power only

Both dies are within the die-area limits of the Ymir-LED specification,
Floorplan (9,970.1 um2 for the tile and 228,542.1 um2 for the top), which
are derived for the tile with three beat places a substream: its routed
cells and taps need 9,667 um2 of core at 60% utilization. The top's height is two
tile rows and the spine, rounded up to whole rows of 0.27 um, plus a
margin of four rows (1.08 um) at each side, and its width is twice its
height. The tile columns stand on a pitch of 82.656 um, so the channels
between them are 11.92 um wide and the end strips 11.74 um (west) and
11.77 um (east). The spine is 53.46 um between the rows. Tile t stands in
column t div 2, at x = 12.816 + 82.656 (t div 2) um. Even tiles stand in
the north row at y = 195.48 um in R0, odd tiles in the south row at
y = 1.08 um in MX, so that every tile faces the spine with its pins.

The ports and their budgets are those of release 1.0. The order of the
beats at ``bs_*`` is not: each later beat is now placed by the beat two
before it in its substream, where release 1.0 placed it by the beat
before it (Streams, below).

Pins
~~~~

Every pin lies on the die edge, on the tracks of its layer. Positions are
those of the committed floorplan, measured from the die's lower left
corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - place
   * - ``core_rst_n``
     - west
     - M4
     - y = 168.4 um, the middle of the spine
   * - ``par_*``
     - west
     - M4, M6 alternating
     - y = 169.1 to 213.6 um, 0.15 um apart
   * - ``bs_*``
     - west
     - M6, M4 alternating
     - y = 147.9 to 168.1 um, 0.15 um apart
   * - ``lat_*``
     - east
     - M4, M6 alternating
     - y = 148.9 to 188.7 um, centred on the spine, 0.15 um apart
   * - ``core_clk``
     - south
     - M7
     - x = 337.5 um, the middle channel
   * - ``pclk``, ``presetn``, ``apb_*``
     - south
     - M7
     - x = 338.5 to 359.5 um, 0.256 um apart
   * - ``scan_in``, ``scan_out`` of chains 4c to 4c + 3
     - north
     - M7
     - over tile column c
   * - ``scan_en``, ``scan_mode``, chains 32 to 34
     - north
     - M7
     - x = 336.5 to 338.3 um, over the middle channel
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - the M9 straps of the power grid

Note that ``core_clk`` enters on the south edge, beside the APB pins, so
that the top's clock trunk starts in the middle channel. The tile's pins
all lie on its spine edge (the south edge of the R0 view) on M3 and M5,
with ``core_clk`` within 0.5 um of the middle of that edge.

Keep-outs
~~~~~~~~~

The top's abstract obstructs M1 to M9 over the whole die, so you must
route nothing across the block. Reach each pin from outside the die on
the pin's own layer. Inside the block, each tile keeps a halo of 1 um
that the top's cells stay out of, and the die keeps its margin of 1.08 um
round the core, so that the power grid ends short of the pins.

Power grid
----------

The tiles have M1 and M2 rails and M5 straps, with an M4 and M5 ring, and
take their supply on their M5 straps. The top adds M6 to M9 over the
tiles, and M1, M2 and M5 where its own cells stand, and joins the tiles'
M5 straps from M6.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a pair
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
   * - M5 (tile)
     - vertical
     - 0.12 um
     - 2.7 um
   * - M5 (top)
     - vertical
     - 0.12 um
     - 2.16 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um
     - 10 um
   * - M9
     - vertical
     - 1.6 um
     - 10 um

The M8 and M9 straps of VDD run 5 um past every multiple of 10 um of the
die, and those of VSS on the multiples of 10 um. The block is fed at bumps
on M9, on a grid of 50 um for each rail: VDD at x = 25 + 50i um, VSS at
x = 50 + 50i um, both at y = 25 + 50j um. The committed die holds 78 VDD
and 72 VSS bumps. Your bump grid must land on these points.

The static drop allowed for each rail is 3% of the supply, shared as 2%
for the top and 1% for the tile.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - top
     - 2% (14 mV at 0.70 V)
     - 0.65% (4.53 mV) on VDD, 0.50% (3.47 mV) on VSS, bumps as sources
     - run 32
   * - tile
     - 1%
     - 0.16% (1.10 mV), fed over its M5 straps
     - run 31

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 1.111 ns in function, 10 ns in scan shift
     - drives the streams and both levels
   * - ``pclk``
     - 10 ns
     - asynchronous to ``core_clk``

The top's own tree carries ``core_clk`` from its pin to the registers and
to each tile's clock pin, ahead of the top's registers by the tile's own
insertion delay. Sign-off measured a mean clock arrival of 635.7 ps at SS
(491.0 ps at TT, 406.7 ps at FF), a skew of 120.7 ps over the block's
registers and 53.9 ps over the 1,188 registers on port paths, against at
most 55.6 ps, and a clock-pin slew of 44.2 ps at TT (run 32). The port
budgets count from the mean clock arrival at the block's registers, so
you must balance your tree so that the registers on your side of
``par_*``, ``bs_*`` and ``lat_*`` are clocked at that arrival. The top's
timing views carry the insertion delay in their arcs.

``pclk`` and ``core_clk`` meet only in the APB bridge and the reset
synchronizers. The paths between them are bounded to two ``core_clk``
periods without clock latency and have no hold check, so you need no
phase relation between the clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - domain
     - minimum length
   * - ``core_rst_n``
     - west, M4
     - core, released through a synchronizer
     - 4 ``pclk`` cycles (40 ns), with both clocks running
   * - ``presetn``
     - south, M7
     - APB, released through a synchronizer
     - 4 ``pclk`` cycles (40 ns), with both clocks running

Both resets are active low and asserted asynchronously. You may assert
them in any order and overlap them, and no order of release is required.
After ``core_rst_n`` rises, give the first access its setup phase at the
third ``pclk`` edge or later, because an earlier one can be refused
(Ymir-LED interface, Access rules). Then write the configuration again,
because CLASS_MAP, GAIN and the CDF have no reset value. An access in the
first ``pclk`` cycle after ``presetn`` rises is served normally. The reset
pins are timed with a maximum delay of one ``core_clk`` period and no hold
check.

Streams
-------

The bitstream fetch unit must send the beats in lookahead order (Ymir-LED
specification, Bitstream beats). The first two beats of every substream
come first, and each later beat is placed by the first symbol that needs
the beat two before it in the same substream. The order runs on from one
image into the next, so the fetch unit may send the next image's beats
while the current image decodes. The beats taken before a core reset are
lost, so after one it must start again from the first beat of the next
image.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. The minimum delay of every interface is
0. The driver of every input is ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - other end
     - outside delay
     - load
   * - ``par_*``
     - west
     - context network, abutted
     - 445 ps
     - 5 fF
   * - ``bs_*``
     - west
     - bitstream fetch, farther away
     - 555 ps
     - 20 fF
   * - ``lat_*``
     - east
     - synthesis network
     - 500 ps
     - 10 fF
   * - ``apb_*``
     - south
     - APB master on ``pclk``
     - 5 ns
     - 10 fF
   * - ``scan_*``
     - north
     - scan controller
     - 40% of the chain's clock period
     - 10 fF

The context network abuts the west edge, so its ``par_*`` registers and
wires must fit in 445 ps of the 1.111 ns period, including the
clock-to-output of its registers. ``par_ready`` is registered, and neither
``par_ready`` nor ``bs_ready`` depends on ``par_valid`` or ``bs_valid`` in
the same cycle. In shift mode the interfaces keep these
budgets.

Scan
----

The block has 35 scan chains, all of scan flip-flops (``SDFH``), with no
chain mixing clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 2t and 2t + 1, inside tile t
     - ``core_clk``
     - 2,567 and 2,568 (run 31)
   * - 32 and 33, the top's flip-flops west and east of the middle
     - ``core_clk``
     - 4,004 and 4,054 (run 31)
   * - 34, the APB bridge
     - ``pclk``
     - 84 (run 31)

All 35 chains, 90,302 flip-flops, shifted their patterns in the scan
shift simulation of run 31's top (82,173 in release 1.0, run 28).
``SDFH`` has only an inverted output, so a chain with an odd number of
inversions returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - function
     - 0
     - 0
     - ``core_clk`` at 900 MHz, ``pclk`` at 100 MHz
   * - shift
     - 1
     - 1
     - both at 100 MHz

``scan_mode`` selects the raw reset pins in place of the synchronized
resets, so that the shift controls them. Hold both resets released during
shift. ``scan_mode`` must stay 0 in function, and ``scan_en`` must change
only in shift. No capture mode is defined or timed.

Performance and power
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - sustained throughput (``test=workload``)
     - at least 950 vectors per kcycle
     - 967.4
     - run 31
   * - peak throughput (``test=peak``)
     - 1000 vectors per kcycle
     - 1000
     - run 31
   * - latency without stalls (``test=latency``)
     - at most 16 cycles
     - 15
     - run 31
   * - power at the sustained workload, TT
     -
     - 97.62 mW, 89.15 mW of it in the tiles (5.572 mW each)
     - run 32

Open items
----------

Run 32 (``runs/32-skew.rst``) signed off both levels on the current RTL:
the tile gave SIGNOFF PASS (27 checks) and the top SIGNOFF PASS (29
checks). Met at the top: setup and hold at every corner in both modes
(+3.3 ps at SS, +3.9 ps at FF), slew, port skew, DRC, LVS and routing,
clock-pin slew (44.2 ps at TT against 60 ps) and the static drop (0.65%
on VDD, 4.53 mV). The views that ``make views`` writes come from run 32's
layout. The open item is the row of the sign-off pending list for flat
timing:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - flat timing across both levels
     - hold -2.0 ps at FF in both modes at 1 endpoint across the tile
       boundary (``releaser/release_gain[7]`` into ``tiles[6]``);
       function setup met at SS (+0.8 ps)
     - run 32
   * - top hold at FF through the mended tile views
     - -2.8 ps at the same endpoint, 1 of 17,717
     - side run 33-v2

Views
-----

``make views`` writes every view from the routed databases of both
levels into ``build/views``, after the flow has built them, and stops at a
view that is missing or empty. ``make views-test`` shows that it stops
at an empty GDS.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - tile
   * - GDS
     - ``ymir_led.gds``, with the tiles' layout merged in
     - ``ymir_tile.gds``
   * - LEF abstract
     - ``ymir_led.lef``
     - ``ymir_tile.lef``
   * - netlist
     - ``ymir_led.v``
     - ``ymir_tile.v``
   * - netlist with supply pins
     - ``ymir_led.pg.v``
     - ``ymir_tile.pg.v``
   * - parasitics at SS, TT and FF
     - ``ymir_led_SS.spef``, ``ymir_led_TT.spef``, ``ymir_led_FF.spef``
     - ``ymir_tile_SS.spef``, ``ymir_tile_TT.spef``, ``ymir_tile_FF.spef``
   * - constraints, function mode
     - ``ymir_led.sdc``
     - ``ymir_tile.sdc``
   * - constraints, shift mode
     - ``ymir_led.shift.sdc``
     - ``ymir_tile.shift.sdc``
   * - timing views
     - ``ymir_led_slow.lib``, ``ymir_led_fast.lib``
     - ``ymir_tile_slow.lib``, ``ymir_tile_fast.lib``,
       ``ymir_tile_typical.lib``

The netlists leave out the fill, tap and decap cells. The top's netlist
instantiates ``ymir_tile`` sixteen times. For flat timing, read both
netlists, link the top, and read each tile's parasitics for its instance.
The three parasitics files of a level come from one extraction, because
the kit has one set of extraction rules.

The shift constraints source the function constraints from the same
folder, so keep the files together. Both read the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``) for the mean clock arrival, and they
expect ``::clock_tree_built`` set to 1 once the tree exists.

The timing views are written in function mode, one corner a session,
without input drivers and without the clock's source latency. The tile's
views hold each setup and hold constraint as a table over the input
transition from 0 to 250 ps and the clock transition from 0 to 40 ps,
with the tile's derates in it, and each data input carries a
``max_transition`` of 250 ps. Each clock-to-output delay is a table over
the clock transition and the load, without the derates, which your
timing applies: the latest arrival in the slow view and the earliest in
the typical and fast views (Ymir-LED implementation, Top, Running the
flow). Views written before the side runs of run 33 left the derates out
of the constraints, held derated arrivals and took the ideal clock
transition, which made hold into a tile 10 ps or more easier
than flat timing. The top's own views are still written by
``write_timing_model`` alone, so their constraints leave out the top's
derates in the same way. The top's views take the routed tile's views for the tiles. Note
that the top's views time the block as its Liberty models see it, so they
leave out the paths inside the tiles, and the open items above apply to
them.
