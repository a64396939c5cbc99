Ymir-LED implementation
=======================

Tile
----

The decode tile ``ymir_tile`` is hardened once and placed sixteen times, so
its outline, pins and grid are set by the top's floorplan. You build it with
``make tile-synth``, ``tile-floorplan``, ``tile-place``, ``tile-cts``,
``tile-route``, ``tile-final``, ``tile-eco`` and ``tile-abstract``, which
writes the timing views and the LEF from the ECO's database
(``build/ymir_tile/eco.odb``, ``ymir_tile.gds``). Each target reruns a
stage only when the hash of its inputs, its part of
``flow/ymir_tile/config.mk`` or the stage before it has changed, and keeps
the stage's database as ``build/ymir_tile/STAGE.odb``. Runs use 8 threads.

Outline
~~~~~~~

The plan's first estimate of 54 x 105 um assumed about 3,400 um2 of cells.
Synthesis of the real RTL gave 5,000 um2, and the scan flops add 0.073 um2
each, so that outline would have been 94% full. The core is sized from the
placed cell area at the specified 60% utilization, and its height follows
from the top's 2:1 outline: with two rows of tiles, a spine and narrow
channels, the tile height is about twice its width plus the spine's share.
The first die, 65.88 x 133.11 um, placed at 60.0% (``runs/04-tile-outline.rst``)
but was routed at 66.7% with 3,658 hold buffers. Once the scan chains were
ordered by clock leaf after the tree, the tree step's hold buffers fell
from 3,564 to 788, and the die was sized again for 60% of the routed cells:
68.58 x 136.62 um, with a core of 67.50 x 134.46 um (run 19). Three beat
places a substream raised the synthesized area from 4,759 to 5,004 um2,
and the die was sized again so: 70.74 x 140.94 um, with a core of
69.66 x 138.78 um, routed at 60.0% (run 31).

Pins
~~~~

Every pin lies on the spine edge, the south edge of the R0 view, on M3 and
M5. The pins are grouped by the port groups of the specification and laid
out from west to east in the order of the tile port table, with
``core_clk`` within 0.5 um of the middle of the edge. The pin script finds
the ports by name pattern and stops when a port belongs to no group.

Power grid
~~~~~~~~~~

The tile has M1 and M2 rails and M5 straps, which are the tile's supply
pins. M4 straps along the rows would lie over the rails and leave no room
for the via stacks from M5 to the rails, so M4 carries only the north and
south sides of an M4 and M5 ring that ties the ends of the M5 straps
(``runs/01-tile-pdn.rst``). The M5 straps stand 2.7 um apart. At 10.8 um the
flow's vectorless analysis gave 11.9% worst drop on the placed tile, and at
2.7 um it gave 1.1%, against the tile's share of 1%. Sign-off, with the
workload's activity at TT (5.8 mW), measures 0.16% (1.10 mV), fed over
the M5 straps (``runs/12-tile-signoff-3.rst``).

Port budgets
~~~~~~~~~~~~

Every tile input is registered at the port and every output comes from a
register, so the paths between two tiles spend most of the period in the
top. The top is given 80% of the period before a tile input (889 ps) and
75% after a tile output (833 ps). Outputs keep more time inside the tile
because the scan flip-flop has only an inverted output, which costs an
inverter and a buffer on every output. The minimum input delay is 30 ps
and the minimum output delay 0, the driver is ``BUFx2_ASAP7_75t_R`` and the
load 10 fF. The shift mode uses the same fractions of 10 ns and the same
minima (``runs/06-tile-budgets.rst``).

The input share was first 85%. With a minimum delay of 0, a port register's
input then needs about 50 ps of hold buffering at FF, which is about 80 ps
at SS, and the setup window at SS left only 60 ps, so hold repair inserted
nothing and 210 inputs missed hold by up to 50 ps
(``runs/08-tile-signoff-1.rst``). The top's paths into a tile are timed
against the tile's Liberty view, which carries the hold buffers, and had far
more than 5% of the period to spare at placement.

At 80% with a minimum of 0, repair still left the port registers short at
FF (-16.3 ps at 160 endpoints in ``runs/12-tile-signoff-3.rst``): a port
register whose clock leaf is late needs about 18 ps more at FF, which costs
about 30 ps at SS, and repair declined it. The minimum input delay is
therefore 30 ps. Every tile input is driven by a register of the top or of
another tile across at least the halo and a stretch of spine, whose clock
to output and wire give that much at FF, and the top's flat timing checks
it against the tile's hold arcs. The flow repairs hold to 20 ps under the
minimum (``post_cts.tcl``).

Flow settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - reason
   * - synthesis
     - ``ASAP7_USE_VT = LVT RVT SLVT``, empty ``ADDER_MAP_FILE``,
       ``SYNTH_ARGS = -noabc``
     - the threshold compares need SLVT to close 1.111 ns at SS. The placed
       tile has 18.2% SLVT cells, under the 35% cap
   * - synthesis
     - ``DFFHQx4_ASAP7*`` kept off
     - it has no scan twin
   * - floorplan
     - scan flop swap of every DFFHQN to SDFH in ``POST_FLOORPLAN_TCL``
     - no scan flop is inferred
   * - placement
     - ``PLACE_DENSITY = 0.68``, setup repair after ``repair_design``
     - placement without setup repair left -77 ps
       (``runs/03-tile-place-repair.rst``)
   * - placement
     - gate after detailed placement: ``check_setup``, every supply pin
       connected, ``check_power_grid`` on both nets
     - CI stops on an unconstrained endpoint, an unmatched constraint or an
       open supply
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING = 1``, the SDC read again in
       ``POST_CTS_TCL``
     - port budgets count from the mean clock arrival once the tree exists
   * - all
     - ``CORNERS = slow fast``, ``HOLD_SLACK_MARGIN = 10``
     - hold is repaired at FF and setup at SS
   * - routing
     - ``MAX_ROUTING_LAYER = M5``
     - the tile's layers

After global placement ``scan_stitch.tcl`` links the scan flip-flops into
two chains of 2,313 and 2,314. The flip-flops are split at their median x
into a west and an east half, and each half into an inner and an outer
column. A chain starts at its ``scan_in`` pin on the south edge, runs north
through its inner column in bands of eight rows, alternating direction
from band to band, and returns south through the outer one. Each
``scan_out`` gets its own buffer. The own floorplan check traces both
chains and fails on a cut chain.

The flow repairs input hold against a minimum input delay 20 ps under the
SDC's in ``post_cts.tcl`` (10 ps against 30 ps), while sign-off reads the
SDC's, because routing moved the port registers' clocks by up to 19 ps at
FF (``runs/09-tile-signoff-2.rst``). Repair keeps every slew 10% under its
limit (``SLEW_MARGIN``), since routing added up to 6% in run 12.

The ECO stage (``make tile-eco``, ``eco.tcl``) works on the routed
database. It reads the flow's parasitics at both corners, around the SDC
as sign-off does, runs ``repair_design``, setup repair with 25 ps to spare
by sizing and pin swaps only (rebuffering times new nets on global routes,
and stopped the stage on RSZ-0074 at this margin) and hold repair, and then puts whole delay buffers (``BUFx2_ASAP7_75t_R``,
about 11 ps at FF) in front of each register still short of hold where
the setup slack at SS pays for twice their delay. It reroutes the nets
whose pins changed or moved, where a swap between threshold-voltage
flavours counts as no change, places fill again, reports on the
parasitics extracted from the new wires and has the flow write the final
report, parasitics and GDS. The timing views are written from its result.
The margin covers the nets that the detailed router moves beside the
changed ones: with 12 ps, run 33's tile came out of routing at -4.9 ps at
SS on a path that repair had left at +5.6 ps, behind a rerouted net of 29
loads, while the stage's report, then read from its estimate, gave
+12.0 ps.

Top
---

The top level ``ymir_led`` holds the sixteen ``ymir_tile`` macros and
36,710 cells of its own logic after placement (5,903 um2, run 14). The
tiles stand in two rows of eight with the spine between them, and the top's logic sits in the spine
in the order in which data flows through it, from the west edge to the east
edge. Every size below follows from the tile's abstract and from three
settings in ``flow/ymir_led/config.mk`` (``YMIR_SPINE_UM``,
``YMIR_CHANNEL_UM`` and ``YMIR_HALO_UM``), so that you only rerun the flow
when the tile changes size.

Running the flow
~~~~~~~~~~~~~~~~

The flow is OpenROAD-flow-scripts with the top's own hooks. You run it from
the project root. Each target reruns a stage only when the content of its
inputs or of the stage before it has changed, and it keeps the database of
each stage in ``build/ymir_led/results/asap7/ymir_led/base``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make top-synth``
     - ``1_2_yosys.v`` and ``1_synth.odb``, the tiles as black boxes
   * - ``make top-floorplan``
     - ``2_floorplan.odb``: outline, tiles, pins, power grid, scan flip-flops
   * - ``make top-place``
     - ``3_place.odb``: placement by function, scan chains, setup repair
   * - ``make top-cts``, ``top-route``, ``top-final``
     - ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``
   * - ``make top-eco``
     - ``6_final.odb`` again after the ECO stage, which sign-off reads
   * - ``make top-check``
     - the floorplan and scan check on ``3_place.odb``
   * - ``make top-check-test``
     - the same check against a broken floorplan and a broken setting
   * - ``make top-image``
     - ``runs/ymir_led-place.png``
   * - ``make top-bumps``
     - ``signoff/ymir_led.power.toml``, the bumps for sign-off, which the
       sign-off configuration includes

The floorplan and scan check reads the database of either stage, which
you name in ``TOP_STAGE`` (``floorplan``, or ``place`` by default). It
exits with 1 when an item fails and with 2 when it cannot run, for example
on a missing database or setting.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - outline
     - the die is 2:1 within 0.01
   * - tiles
     - 16 fixed tiles, the even ones north in R0 and the odd ones south in MX
   * - channels
     - every channel between columns and both end strips are at most 12 um
       wide, and the spine is open
   * - keep-out
     - no placed cell and no row lies within ``YMIR_HALO_UM`` of a tile
   * - pins
     - every port on the edge of its group and on M4 to M7, ``core_rst_n``
       at the spine and ``core_clk`` in the middle channel
   * - layers
     - ``MAX_ROUTING_LAYER`` is M7, no signal wire is on M8 or M9, and both
       supplies have straps on M6 to M9
   * - scan ports
     - ``scan_en``, ``scan_mode`` and exactly 35 chains, two a tile and
       three of the top's own
   * - tile chains
     - ``scan_in[2t + j]`` reaches only pin ``scan_in[j]`` of tile t, and
       ``scan_out[2t + j]`` is driven by its ``scan_out[j]``, through
       buffers at most
   * - scan flip-flops
     - no ``DFFHQN`` is left outside the reset and APB synchronizers, and
       every ``SDFH`` has SE on ``scan_en``
   * - chains 32 to 34, floorplan
     - each ``scan_out`` is held by a tie cell, as stitching needs, and at
       least two scan flip-flops are on ``core_clk`` and one on ``pclk``
   * - chains 32 to 34, placement
     - each runs from ``scan_in`` through scan flip-flops to ``scan_out``

CI floorplans the top in a folder of its own, ``build/ci_top_floorplan``,
without the tile's routed or early views. It writes the LEF and the slow
and fast views of the placed tile, with wires estimated from placement,
into ``tile/`` there. It takes the top's netlist from the CI synthesis,
which has the tile as a black box, and runs the flow's floorplan on it
with ``flow/ymir_led/config.mk`` and ``YMIR_TILE_VIEWS`` set to that
folder. The check must pass on ``2_floorplan.odb`` and fail on three
broken copies, each with the lines below
(``tests/check_floorplan_top/run.sh floorplan``).

.. list-table::
   :header-rows: 1

   * - case
     - change
     - required failures
   * - flipped tile
     - tile 0 turned to MX, ``lat_valid`` moved to the west edge
     - tile 0 in MX, ``lat_valid`` on the west edge
   * - M9
     - settings with ``MAX_ROUTING_LAYER = M9``
     - the routing layer
   * - wide channel
     - column 0 moved 8 um and column 7 1 um east, the scan inputs of tile 3
       crossed, SE of one scan flip-flop left open, ``scan_out[34]`` taken
       off its tie cell
     - the channel west of column 7 and the west end strip over 12 um, rows
       within the keep-out of tiles 0 and 15, chains 6 and 7, the open SE,
       ``scan_out[34]``

``make top-check-test`` runs the first two cases on the placed top.

The tile's views come from ``make tile-abstract`` in ``build/ymir_tile``.
Each corner's view is written in a session of its own, from an SDC
without an input driver, since ``write_timing_model`` would add the
driver's delay to every arc from the clock port. ``write_timing_model``
takes every setup and hold constraint at the input transition of its
session, and the views were written at the ideal one, while the top drove
1,833 of the tiles' 3,408 data inputs over 100 ps in run 27: at 100 ps the
tile's setup constraints are 12 to 34 ps larger (median 29 ps) and its
hold constraints as much smaller. The session therefore writes the view
at each transition of ``TILE_VIEW_SLEWS`` (0, 40, 80, 120, 160, 200 and
250 ps), and ``flow/ymir_tile/view_tables.py`` joins them into one view
whose constraints are tables over the input's transition, with the last
transition as each data input's ``max_transition``. It stops when the
views differ in anything but those values.

``write_timing_model`` also leaves the SDC's derates out of the setup and
hold constraints, gives each output arc the derated latest arrival, which
the top then derates again, and takes every arc at the ideal clock
transition. The top derates a view's delay arcs but not its constraints,
so the views were easy on hold at both sides of the boundary: on run 32's
top, sign-off through them met hold into ``tiles[6]`` at
``release_gain[7]`` with +3.9 ps or more, where flat timing read -2.0 ps.
The session therefore measures every port's slack against the ideal clock
edge with no uncertainty, with the derates and without them, at each
input transition and at each clock transition of ``TILE_VIEW_CLOCK_SLEWS``
(0, 20 and 40 ps), and at two loads on the outputs (``TILE_VIEW_LOADS``,
11.52 and 46.08 fF). ``view_tables.py`` makes each constraint the derated
one, as a table over the input's and the clock's transitions, and each
clock-to-output delay the plain arrival, as a table over the clock's
transition and the load, through the two measured loads with the model's
shape. The slow view takes the latest arrival, since it decides setup at
SS, and the fast and typical views the earliest, since they decide hold.
Before that, the script checks every constraint of the model against the
plain measure (within 1 ps; a multicycle path moves a setup measure by
whole periods) and every output table against the derated latest arrival
(within 15 ps or 5%), and it stops on a constraint or arc without a measure.
On run 31's tile the derates add 15.1 to 50.5 ps to the constraints at SS
and 9.2 to 32.4 ps at FF, and the earliest plain arrivals lie 15.1 to
27.2 ps below the model's outputs at FF (side run 33-v2,
``runs/33-views.rst``). With these views, sign-off of run 32's routed top
reads hold -2.8 ps at FF at the endpoint where flat timing reads -2.0 ps,
and setup +7.6 ps at SS on the path (``tiles[14]`` into ``tiles[11]``)
where flat timing reads +5.9 ps. The slow view gives no earliest arrival,
so hold at SS through it is easier than flat timing by the spread of the
tile's output paths; flat timing checks it.
To run the top before they exist, give another folder that holds
``ymir_tile.lef``, ``ymir_tile_slow.lib`` and ``ymir_tile_fast.lib``, for
example ``make top-place TOP_TILE_VIEWS=build/some/views``. Each run uses 4
threads.

Outline
~~~~~~~

The height is set by the two tile rows and the spine, and the width follows
from the 2:1 ratio. The end strips west and east of the tiles take whatever
width the columns leave. The die keeps a margin of four rows round the core,
so that the power grid ends short of the pins.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - tile (W x H)
     - from the abstract
     - 70.74 x 140.94 um
   * - spine S
     - ``YMIR_SPINE_UM``
     - 53.4 um (53.46 um between the rows)
   * - core height
     - 2H + S, rounded up to whole rows of 0.27 um
     - 335.34 um
   * - die height
     - core height plus two margins of 1.08 um
     - 337.50 um
   * - die width
     - twice the die height
     - 675.00 um (227,812.5 um2, within the goal of 228,542.1 um2, see
       the plan, Floorplan)
   * - column pitch
     - W + ``YMIR_CHANNEL_UM``, rounded to 0.144 um
     - 82.656 um (channel 11.92 um, ``YMIR_CHANNEL_UM`` 11.9)
   * - end strip
     - (core width - 7 pitches - W) / 2
     - 11.75 um (11.74 west, 11.77 east)

The column pitch is a multiple of 0.144 um, so that the tile's M3 and M5
tracks stay on the top's in every column. Tile t stands in column t/2. Even
tiles are in the north row in R0, and odd tiles in the south row in MX, so
that every tile faces the spine with its pins.

Spine
~~~~~

The spine must carry the wires that run east and west and hold the top's
cells. The busiest cut across it is not at the middle but just east of the
deal, where every tile's job buses and the shared beat bus leave the
west-end logic: at
x = 170 um the placed top of run 11 had 1,797 nets across the cut, against
1,227 at the middle. A spine of 30 um offers about 1,860 horizontal tracks
on M2, M4 and M6 before the router's derating, and global routing stopped
there (``runs/11-top-route.rst``). The tile rows offer about 4,000 more
tracks on M6, but every tile pin is on the spine edge.

The spine was therefore widened to 45 um in run 14, which adds about 900
tracks, and the west, release and crossbar regions are filled to 35%
(``YMIR_BUS_REGION_FILL``) rather than 60%, so that the buses leave through
a longer stretch of spine. At 45 um the gain registers' own wiring then
overflowed the register region wherever it stood (1,120 to 2,856 gcell
edges at global routing in run 20, ``runs/20-closure.rst``). Run 21 gives
the spine what the outline leaves. The 2:1 ratio ties the height to the
width, and the width is bound by the plain channels and the end strips,
each at most 12 um: with channels of 11.92 um and end strips of 11.75 um
the spine is 53.46 um, and the die was 657.72 x 328.86 um with the tile of
run 19 and is 675.00 x 337.50 um with that of run 31. A trial at 56.5 um (die 664.20 x 332.10 um) needed end strips of
16.5 um, which the outline check refuses; its global routing left 620
edges over capacity and read setup -181.9 ps, against 2,054 edges and
-525.4 ps at 45 um (``runs/21-spine.rst``). The channels hold repeaters and the APB bridge after a keep-out of 1 um
(``YMIR_HALO_UM``) round each tile.

Placement by function
~~~~~~~~~~~~~~~~~~~~~

Global placement puts each function into a region of the spine. Each
region is as long as its cells need at a fill of 60%, 35% for the west,
release and crossbar regions, and 15% for the registers. The regions are
dropped after global placement, so that repair buffers, legalization and
the clock tree can use the whole spine.

.. list-table::
   :header-rows: 1

   * - region
     - instances
     - place
   * - west
     - ``parameters``, ``bitstream``, ``ranking``, ``dealer``,
       ``resets/core_sync``
     - west end of the spine
   * - registers
     - ``registers``
     - from the west region to the release region
   * - release
     - ``releaser``
     - middle of the spine
   * - crossbar
     - ``crossbar``
     - east of the release region
   * - east
     - ``latents``
     - east end of the spine
   * - apb
     - ``bridge``
     - middle channel, south of the spine

The registers stand between the deal and the release, because they look
up the gain of the channel that rank hands to the deal and the release
stores it at issue (design review R19). Their region reaches the release region at a fill of
0.15 (``YMIR_REGISTER_REGION_FILL``), but the placer packs their cells at
its own density next to the deal all the same. Global routing leaves its
overflow at the register region wherever the region stands, because the
registers' own wiring needs more tracks than the spine offers there
(``runs/20-closure.rst``). The crossbar has a region east of the release
logic, where the placer had put it. The core reset
synchronizer joins the west region, because its output gates ``par_ready``
and ``bs_ready`` within the cycle. In run 19 it stood elsewhere and
``par_ready`` missed its output budget by 145.8 ps from it.

The gain vector is fixed as an array before global placement
(``register_array.tcl``, sourced by ``regions.tcl``). Each word's ICGx3
gate and twelve flip-flops stand in one row, and the words fill every fifth
row of the spine in columns between two taps, five columns of 37 words from
the west edge of the register region (``YMIR_ARRAY_ROW_STEP``). With every
third row global routing left 3,166 gcell edges over capacity in the array
(run 25), with every fourth 858 and with every fifth 353, the register
file's own read logic taking the rows between the words
(``runs/26-layers.rst``). Left to the placer, a word's flops
followed their bits' read trees across the whole region, 74 um of
half-perimeter on average in run 19, so that each gate drove a long clock
net and the shift links between a word's flops crossed the region
(clock-pin slew 327.1 ps, and 2.17 ns at scan inputs). After global
placement ``place_global.tcl`` frees the array again, so that repair may
size its flops and legalization make room for them.

Signal wires are estimated at the platform's resistance (``setrc.tcl``).
Run 25 estimated them at twice that, so that repair at placement and after
the tree sized the long nets for global routes that climbed from M2 to M7
at each branch: setup at global routing went from -170.2 ps (run 24) to
-115.3 ps, but the repeaters that repair added took the overflow from
1,058 to 3,166 gcell edges, most of it where the legalizer had put them,
in the array and in the mouth of the channel north of it. The long nets
are now taken at their cause: global routing assigns the timing-critical
nets to the upper layers (``-resistance_aware``), whose resistance per um
is a quarter of M2's, and the repair rounds on the global routes size and
buffer what is left on the routes' own parasitics
(``runs/22-cross-die.rst``, ``runs/26-layers.rst``).

Pins
~~~~

Pins are placed by a script, on the tracks of their layers, in bus order.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - place
   * - ``core_rst_n``
     - west
     - M4
     - middle of the spine
   * - ``core_clk``
     - south
     - M7
     - middle channel, so that the clock trunk starts at the spine's centre
   * - ``par_*``
     - west
     - M4, M6
     - above the clock, 0.15 um apart
   * - ``bs_*``
     - west
     - M4, M6
     - below the clock, 0.15 um apart
   * - ``lat_*``
     - east
     - M4, M6
     - centred on the spine, 0.15 um apart
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - M7
     - centred on the middle channel, 0.256 um apart
   * - ``scan_in``, ``scan_out`` of chains 2t and 2t+1
     - north
     - M7
     - over the column of tile t
   * - ``scan_en``, ``scan_mode``, chains 32 to 34
     - north
     - M7
     - over the middle channel

The south and north pins use M7 only, because M5 over a tile belongs to the
tile.

Power grid
~~~~~~~~~~

The top adds M6 to M9 above the tiles' M5 straps, and M1, M2 and M5 where
its own cells stand. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a pair
     - purpose
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - cell rails
   * - M5
     - vertical
     - 0.12 um
     - 2.16 um
     - spine, channels and end strips
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - joins the tiles' M5 straps and the top's M5
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - leaves room for the signals over the tiles
   * - M8, M9
     - horizontal, vertical
     - 1.6 um
     - 10 um
     - mesh under the bumps

The bumps of each rail lie on a 50 um grid, with VDD at x = 25 + 50i and
VSS at x = 50 + 50i, both at y = 25 + 50j. The M8 and M9 straps of VDD run
at 5 um past every 10 um of the die and those of VSS on the multiples of
10 um, so that every bump lands on a strap of its own rail. The die holds
78 VDD and 72 VSS bumps. ``make top-bumps`` writes them for sign-off as three
feed points on the strap under each bump, 6 um apart, because a bump of
16 um covers that much of the strap.

The static drop allowed at the top is 2% of the supply, 14 mV at 0.70 V.
With the top's own cells at 14 mW (no workload, an input activity of 0.1)
and no current in the tiles, the drop reaches 3.8 mV (0.55%). The tiles'
current could not be judged at this stage, because the drop analysis takes
each tile's power into one node of its supply pins, which gives a local
drop of about 120 mV at 100 mW a tile. The drop with the tiles is left to
sign-off, with each tile's power from its own run.

Clock plan
~~~~~~~~~~

Each tile's clock tree adds an insertion delay between the tile's clock pin
and its registers. The routed tile's views give 189 to 268 ps at SS and 118
to 159 ps at FF. The registers on both sides of a tile port must stand
within 5% of the period or 30 ps of the mean arrival at every corner, so
the top's tree must reach each tile's clock pin earlier than the
top's own registers by the tile's mean insertion delay.

The stock tree builder did not serve this floorplan. It put the 214 clock
gates on a tree of their own, clustered them over up to 272 um, and then
added delay buffers to balance that tree against the free registers. With
the clock pin on the west edge it gave 404 to 835 ps of latency and 431 ps
of skew at SS before any repair (``runs/10-top-clock.rst``). The top's
tree is therefore built in three steps.

1. ``clock_tree.tcl`` (``PRE_CTS_TCL``) builds a trunk. ``core_clk``
   enters on the south edge in the middle channel, is buffered at the pin
   and taken up the channel to the centre of the spine. From there the
   trunk splits in halves down to the eight tile columns, with the same
   buffers and the same wire length on every path and a repeater on any
   branch longer than ``YMIR_TRUNK_REPEAT_UM`` (60 um). Each column's tap
   drives its two tile clock pins, a chain of
   ``YMIR_REGISTER_CLOCK_LEAD`` buffers to the column's free registers and
   a chain of ``YMIR_GATE_CLOCK_LEAD`` buffers to its clock gates. Every
   register and clock gate goes to the column nearest to it.
2. The stock step then builds the trees below the taps and behind each
   clock gate, and the ``pclk`` tree. The hook passes it the nets through
   ``CTS_ARGS``, because the tree builder fails when it is called twice in
   one session.
3. ``clock_balance.tcl`` (``POST_CTS_TCL``) measures every branch at SS as
   the mean arrival at its registers, counting a tile's pin with the tile's
   mean insertion delay from its slow view. Each branch that ends early
   gets whole delay buffers at its head, in two passes against the latest
   branch. ``clock_report.tcl`` then prints the arrivals at the registers,
   at the port registers and at the tiles' clock pins. Ahead of the
   balance, ``leaf_moves.tcl`` moves each buffer that the tree builder
   added and that drives only registers to the middle of its registers
   when it lies more than ``YMIR_LEAF_REACH_UM`` (20 um) outside their
   box. In run 26 the leaf of the bridge's request synchronizer and nine
   read-data registers, in the channel between ``tiles[6]`` and
   ``tiles[8]``, was driven from the spine 81 um away, and sign-off read
   70.7 ps of clock-pin slew at TT at its 10 registers against 60.

Constraints
~~~~~~~~~~~

``constraints/ymir_led.sdc`` is the flow's SDC and the func mode, and
``constraints/ymir_led.shift.sdc`` runs the same file with both clocks at
10 ns. Port budgets count from the mean clock arrival (``at_mean_arrival``).
The scan ports get 40% of their clock's period.

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - ``scan_mode`` held by case analysis in every session
     - it only selects the raw resets, and left free it would time the
       reset bypass as a crossing
   * - ``scan_en`` held by case analysis in sign-off only
     - the flow leaves it free so that hold is repaired on the shift paths
   * - ``core_rst_n``, ``presetn``: ``set_max_delay`` of one core_clk period,
       no hold
     - asynchronous resets, released through synchronizers
   * - ``pclk`` to ``core_clk`` and back: ``set_max_delay`` of two core_clk
       periods with ``-ignore_clock_latency``, no hold
     - the core acts on a held request only after its toggle has passed
       two synchronizer stages, and the ``pclk`` end takes the read data
       only after the acknowledge has passed three
   * - ``scan_en``: multicycle of 9 for setup, in the flow only
     - it changes only in shift, at 10 ns

Scan
~~~~

After the floorplan every ``DFFHQN`` flip-flop becomes the ``SDFH`` of the
same drive and Vt, with SE on ``scan_en``. The stages of the reset and APB
synchronizers stay plain flip-flops, so that no chain passes through a
crossing, and the reset synchronizers have asynchronous resets that no scan
flip-flop has. After global placement the top's flip-flops are stitched by
place. After the tree the chains are ordered again by clock leaf, and
``chain_ends.tcl`` then gives each chain free-running end flops: a chain
that starts or ends on a register behind a clock gate takes, for that
end, the free flop nearest its ``scan_in`` or ``scan_out`` pin. The end
flops are port registers, and in run 26 chains 32 and 33 began and ended
at gain words whose clocks, through the gate and its balance buffer, came
68 ps after the mean of the port registers at SS: port skew 67.8 ps against
55.6 and hold -17.0 ps at ``scan_in[32]``.

All scan ports stand at the north edge near x = 329 um, and each chain's
last flop drives its ``scan_out`` pin through a buffer that the chain order
adds beside that flop and keeps from repair. In run 27 chain 32's new tail
flop stood 345.6 um from its pin, and the routed port net read 531.6 ps
of slew at SS against 320 (chain 34's 247.1 um net read 125.5 ps).
``port_repeaters.tcl`` therefore gives each port net longer than
``YMIR_SCAN_OUT_REACH_UM`` (200 um) repeaters (``BUFx4``) at even steps
along its path, along the spine to the pin's x and up the channel. On run
27's placement (side run 28-c2) chains 32 and 34 take one repeater each,
and the placement estimate of the slew at ``scan_out[32]`` falls from
1,233 to 385 ps; the routed figure waits for the next run.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - route
   * - 32
     - core_clk
     - west of the median x
     - from the split westward along the lower half of the spine, back
       along the upper half
   * - 33
     - core_clk
     - east of the median x
     - from the split eastward, back along the upper half
   * - 34
     - pclk
     - APB bridge
     - west to east

Routing
~~~~~~~

The top routes signals on M2 to M7. Over the tiles, which use M1 to M5,
only M6 and M7 are free, so nearly all of the top's wiring runs in the
spine and the channels. The beat data are one broadcast register of 128
bits in ``bs_route`` that every tile watches for its own substreams, so the
buses across the spine are the per-tile job, issue, release, result,
return, lane and configuration groups.

The tree builder gives the root net of each gated branch a non-default
rule of double spacing (450 nets at the top). The global router gives such
rules up a few dozen nets at a time where they stand in congestion, and
starts another 30 rounds of rip-up after each, so the first routes never
ended (``runs/14-top-spine.rst``). ``route_setup.tcl``
(``PRE_GLOBAL_ROUTE_TCL``) takes the rule off every clock net before global
routing.

Global routing and its repair are a step of the project's own
(``global_route.tcl``, ``make top-grt``). It first repairs slew and
capacitance on the placement's estimate, since the chains ordered after
the tree bring new shift links and the resizer cannot run in the tree's
own session after them (ORD-2033). That first repair runs with the case
analysis on ``scan_mode`` lifted: both modes hold the port constant, and
the resizer leaves a constant net alone, so in run 26 its 205 um net to
the two reset synchronizers' bypass had no buffer (942.1 ps at SS). It then routes with FastRoute in 15
rounds, may leave overflow for detailed routing (``-allow_congestion``),
and prints a gate report from the global routes at both corners and in
shift mode. On run 19's trial tree CUGR's guides sent the spine nets round
the tiles (setup -1417.6 ps, 55,633 of wire overflow), while FastRoute's
fitted in 12% less wire (-551.6 ps, 1,035 gcell edges over capacity).
FastRoute's resistance-aware layer assignment (``-resistance_aware`` in
``GLOBAL_ROUTE_ARGS``, for the incremental routes too) puts the
timing-critical nets on the upper layers; on run 25's tree it took the
return crossbar's worst path from -115.25 ps to met. Two repair rounds
follow on the global routes (``YMIR_GRT_REPAIR_ROUNDS``): ``repair_design``
in the first, then in each ``repair_timing`` for setup and hold,
``repair_design`` again for the slew misses that sizing and hold buffers
leave, legalization and an incremental route of the changed nets. On run
19 a round took over an hour, and legalization and the incremental route
gave back what it gained (``runs/19-closure.rst``); on the array of run 26
a round takes some ten minutes, and one round left 3 to 8 endpoints
missing again after the incremental route, which the second round takes
(``runs/26-layers.rst``). Placement blockages
over the tiles and their halos keep repair off them. Detailed routing
should start only when the gate shows setup within 5% of the period and
no slew misses, which no run has yet reached.

The ECO stage (``make top-eco``, ``flow/ymir_led/eco.tcl``) works on the
finished top as the tile's does, in ``TOP_ECO_ROUNDS`` rounds (2), each
on the last one's routed database and extracted parasitics: it reads the
parasitics at both corners, gives the resizer a placement estimate as its
parasitics source (below), repairs slew and capacitance (with the case analysis on
``scan_mode`` lifted and the chain-end buffers free), then setup with
``TOP_ECO_SETUP_MARGIN`` (15 ps) and hold with ``TOP_ECO_HOLD_MARGIN``
(15 ps), and legalizes the new and resized cells with the others locked.
A swap between the L, R and SL flavours of a cell counts as no change,
since the kit draws them alike but for the implant layers. Paths captured
at a tile are repaired with ``TOP_ECO_TILE_SETUP_UNCERTAINTY`` at the
tiles' clock pins: 35 ps, the SDC's 33 and 2 ps for the 1.7 ps by which
the tile's view read run 32's worst path into a tile easier than flat
timing (side run 33-v2). The SDC's hold uncertainty is set at those pins
again (``TOP_ECO_TILE_HOLD_UNCERTAINTY``, 8 ps), since a pin's uncertainty
takes the place of the clock's for hold too: set for setup alone, it left
every hold check into a tile without uncertainty, 8 ps easier than
sign-off.

The changed nets, and the nets of the cells within
``TOP_ECO_NEIGHBOUR_UM`` of a changed cell in its row, lose their wires
and are routed again, globally by the incremental router and then by the
detailed router; every other net keeps its wires. Routing only these nets
stopped on pins without access points (DRT-1231) half an hour into the
first round, twice, on run 26's top, and on run 27's (side run 28-e1).
The stage now runs ``pin_access`` ahead of the incremental route, as the
flow's global routing step does, so that the changed nets' guides reach
the access points of the new and moved cells. On release 1.0's top (side
run 29-e1, 5 threads) the router then fell from 41,910 violations to 0 in
nine rounds, and the stage took 6,754 s. The stage then places fill,
connects the supplies, writes the extracted parasitics, reads them back
at both corners for its last report, and has the flow write the final
report, parasitics and GDS again. In 29-e1 that report read setup
-36.4 ps at SS (14 endpoints, return crossbar into tiles 12, 13 and 15),
and sign-off read the same -36.4 ps, against -107.1 ps before the ECO;
hold -1.7 ps at FF (4 endpoints, ``par_valid`` into
``parameters/occupancy[0]``) where the stage read +5.3 ps; and 13 slew
misses: ``scan_out[32]`` as before, and 12 crossbar pins at 375 ps behind
one new clone. The stage has since repaired slew and capacitance with the
flow's 30% margins, setup without gate cloning, and hold with 15 ps in
place of 8, and it is part of ``make signoff``.

In run 29 (10 threads, 4,400 s) the stage added 960 cells and resized
146, routed 2,113 changed nets and 4,759 of neighbours again (42,785
violations after the first round, 0 after the thirteenth), and its report
after extraction read setup -92.2 ps at SS and hold +9.4 ps, which
sign-off read to the digit, against -73.1 ps and -3.75 ps before it. The
worst path and the two transition misses at tile inputs hung on
``wire25285``, a BUFx2 that the stage's slew repair added on the
``beat_data[108]`` broadcast: routed, it drove 42.2 fF at 277.7 ps
(``runs/29-top.rst``). The cause stood in the stage's log: ``EST-0027 no
estimated parasitics. Using wire load models``. ``read_spef`` gives the
timer the routed parasitics but sets no parasitics source for the
resizer, so every net that repair made or changed was timed with no wire
at all. The stage now runs a placement estimate once the fill is removed
and the incremental router has started, and reads the routed parasitics
again over it: every unchanged net keeps its routed parasitics (-92.2 ps
on run 29's top either way, -59.8 ps on the estimate alone), and the
resizer estimates the nets that it changes. Run earlier, the estimate
left the fill's supply nets for the estimator to update and repair
stopped on EST-0104. With the source set, setup repair removes no buffer:
a removal merges two nets' global routes, and it stopped on GRT-0703 on
run 29's top.

In run 30 (``runs/30-top.rst``) the first round repaired to -9.0 ps (with
the tiles' uncertainty) and the router gave -62.6 ps; the second, on those
routed wires, repaired to +13.7 ps and the router gave -38.5 ps at 7
endpoints, hold +13.6 ps and no slew miss, which sign-off read to the
digit (8,517 s for both rounds and finishing). What is left comes from
the estimate: a changed net is timed on it until routed, and extraction
finds 1.165 times its wire capacitance on the top's nets (1.19 on nets of
5 to 20 fF, 1.11 on nets of 20 to 40 fF). On the worst path, the beat
broadcast from ``bitstream/beat_data[64]`` into ``tiles[14]`` through 15
repeaters, the repeater stages take 829.7 ps routed against 770.9 ps on
the estimate. The tile's ECO stage reads its parasitics the same way and
has the same gap (its log warns EST-0027), for which it repairs setup
with 25 ps to spare. A third round with the estimate's signal wire
capacitance scaled by the ratio that the round measures on its own routed
database (side run 30-e1, outside the flow) read +15.3 ps after repair and
-26.4 ps once routed, 41.7 ps apart against 68.2 ps without the scale,
and sign-off read -10.4 ps at 2 endpoints (``runs/30-side.rst``).

On run 27 the stage routed every signal net again on its guides
(``TOP_ECO_REROUTE_ALL`` = 1, now 0). That routing converged (0
violations), but sign-off then read setup -281.5 ps at SS and 63 slew
misses on the return crossbar, against -107.1 ps and 2 before the ECO,
while the stage's own report read +15.4 ps (``runs/27-ends.rst``): the
report read the estimate from before routing, since extraction keeps its
result until it is written, and the new routes of every net were not the
ones that repair had timed.

The skew round follows the repair rounds in ``make top-eco``
(``flow/ymir_led/skew.tcl`` and ``skew_plan.py``, settings
``TOP_ECO_SKEW_*`` in ``flow/ymir_led/flow.mk``). The trunk is built so
that every column sees the same buffers and wire, but the router may not
keep it so: on run 31's routed top the trunk's two west first-level nets
went round the register region (35.9 and 32.4 fF against 9.6 and 10.2 fF
for their east twins), and the west tiles saw the clock 92 to 108 ps after
the east ones at SS. The round measures the routed top in two sessions of
one corner each, as sign-off does: the worst setup slack at SS and hold
slack at FF between clock branches, each branch one tile's clock pin or
the registers of one leaf net of the tree whose sinks are all registers
(1,006 on run 31's top); the clock arrival of the port registers in each
branch; and each input's worst hold slack at FF. The planner gives each
branch the least number of delay buffers (the trunk's BUFx24) at its head
for the most setup slack between branches up to ``TOP_ECO_SKEW_GOAL``
(8 ps), while no hold slack between branches falls below the lesser of its
own value and ``TOP_ECO_SKEW_HOLD_FLOOR`` (10 ps), the port registers stay
within ``TOP_ECO_SKEW_SPREAD`` (90 ps) of each other at each corner, and a
path into a branch that keeps its clock (an output, the pclk domain) loses
no slack below the goal. Each condition is a difference between two
branches' counts, so the least counts follow by raising counts along the
conditions, and the goal by bisection. Each input whose hold slack at FF
is below ``TOP_ECO_SKEW_INPUT_HOLD_FLOOR`` (4 ps) gets BUFx2 buffers
between its port and its input buffer, one for each 9 ps it lacks. The
driver of a pin within 10 ps of the slew limit takes the SL flavour. A
third session adds the buffers, routes the changed nets and their
neighbours again as the repair rounds do, and extracts; a fourth swaps the
cells of the paths that still miss setup at SS to the SL flavour, in up
to three rounds, as long as the worst hold slack at FF stays above the
lesser of its value and the floor. ``TOP_ECO_SKEW_PASSES`` (1) runs the
round again on its own routed result.

A trim follows the passes (``flow/ymir_led/skew_trim.tcl``). Where a path
still misses setup at SS into a branch that the round delayed, one of that
branch's skew buffers takes the regular threshold voltage in place of the
low one, a few ps more; and the clock buffer or gate below the trunk that
lies on the clock paths of the most port registers earlier than
``TOP_ECO_SKEW_PORT_LIMIT`` less ``TOP_ECO_SKEW_PORT_ROOM`` (55.55 and
4 ps) before the mean at SS takes the regular threshold voltage too, one
at a time. A swap is kept only if it gains (setup slack, or the worst port
register's distance from the mean) while the worst setup slack at SS and
the worst hold slack at FF keep their limits. The flavours are drawn
alike, so the trim changes no wire.

Every step that repairs or reports on the routed top or tile reads the
parasitics, then the constraints, then the parasitics again, as sign-off
does: the repair rounds (``eco.tcl`` of both levels), the skew round, the
trim, the tile's views and flat timing. The SDC counts the port budgets
from the register nearest the mean clock arrival, and read before the
parasitics it picks that register from unannotated arrivals. The repair
rounds read them in that order up to run 32, and their first report on
run 32's routed top read hold -46.5 ps at FF at ``par_data[252]``, where
sign-off meets it; in sign-off's order, and with the hold uncertainty at
the tiles' pins, the same report reads hold -2.8 ps and setup +7.6 ps,
sign-off's figures to the digit (side run 33-e1). The flow's own final
report (``6_report``) still reads the SDC that the tree step wrote ahead
of extraction, and one parasitics file for both corners; no step judges
by it. The skew round also reads the kit's sequential views with the
condition taken off the clock gates' clock arcs, as sign-off does.

Detailed routing stops after ten rounds (``DETAILED_ROUTE_END_ITERATION``).
In run 16 it reached 377 violations after the tenth round and 246 after
the seventeenth, three hours in on 7 threads; the rounds after the tenth
gained a few dozen each. What is left is judged by sign-off's routing and
DRC checks on the routed top.

The top is synthesized, placed, given its tree and routed against the
routed tile's views (``TOP_TILE_VIEWS`` in ``flow/ymir_led/flow.mk``). The
tile's early views from its tree database (``make tile-abstract-early``)
let the top start while the tile is routed, but a top routed on them
failed sign-off's macro check in run 19, because the tile's repair changes
the threshold-voltage layers of its abstract after the tree, and their
clock-to-output delays are longer than the routed tile's (406 against
389 ps on average at SS over the 58 output arcs).