Side runs 33-v1, 33-v2 and 33-e1: the tile's timing views and the ECO stage's reading
======================================================================================

Run 32's top signs off, but flat timing of the same netlists and
parasitics reads hold -2.0 ps at FF at one endpoint across the tile
boundary, ``releaser/release_gain[7]`` into ``tiles[6]``
``release_gain_port[7]``, where sign-off, which times the tiles by their
views, met every hold check with +3.9 ps or more. These side runs find why
the view and flat timing differ, and why the ECO stage's repair rounds
read hold otherwise than sign-off. None of them changes the layout: each
works on run 32's routed top and run 31's routed tile in run 31's build
folder.

Cause in the views
------------------

A session of the tile alone at FF (run 31's routed tile, the flow's
parasitics, the tile's SDC without drivers) times ``release_gain[7]`` into
``release_gain_port[7]`` with the input at the ideal clock edge::

    hold constraint at a 17.8 ps input         with derates    without    view
    release_gain[7], falling                   129.3 ps        118.4 ps   119.2 ps

``write_timing_model`` leaves the SDC's derates (0.95 early, 1.05 late)
out of the setup and hold constraints. The top derates the view's delay
arcs but never its constraints, so a hold check into a tile missed 5% of
the tile's clock latency and data delay, 10.9 ps here. The outputs err the
other way: each clock-to-output table is the derated latest arrival
(``result_residual[9]`` at 10 fF: 244.0 ps, the derated latest arrival
244.0 ps, the plain earliest 222.3 ps), which the top derates again, so a
hold check out of a tile read 0.95 x 244.0 = 231.8 ps where flat timing
reads 211.2 ps. Every arc is also taken at the ideal clock transition,
while the top drives ``tiles[6]``'s clock pin at 17.6 ps at FF, which adds
2.1 ps at 8.8 ps and 4.4 ps at 20 ps to this hold constraint.

The mend (``flow/ymir_tile/abstract.tcl``, ``view_tables.py``): the
session measures every port's slack with and without the derates, at each
input transition, at clock transitions of 0, 20 and 40 ps, and at two
loads, and the views take the derated constraints and the plain arrivals,
as tables over the clock's transition too. The slow view takes the latest
arrivals and the fast and typical views the earliest::

    corner   derates add to the constraints   outputs move (11.52 fF, ideal clock)   view against measures
    SS       15.1 to 50.5 ps                   -35.1 to -6.6 ps (latest)              0.00 ps, 13.4 ps
    TT       11.3 to 39.1 ps                   -37.8 to -19.9 ps (earliest)           0.00 ps, 10.4 ps
    FF        9.2 to 32.4 ps                   -27.2 to -15.1 ps (earliest)           0.00 ps,  8.8 ps

Sign-off with the new views
---------------------------

Run 32's routed top, unchanged, against views written by the mended
session: 33-v1 with the derates only, 33-v2 with the clock's transition
as well (``signoff run signoff/ymir_led.toml --only slack,clocks`` and
``--only slack,clocks,electrical``, 6 jobs). Flat timing is run 32's
(``make flat``), which does not read the views::

    path (ps)                                  flat    old views   33-v1   33-v2
    hold FF  release_gain[7] into tiles[6]     -2.0    +8.0 or more  +1.1    -2.8
    hold FF  return_valid into tiles[7]        +3.1                          +3.0
    hold FF  cfg_wdata[7] into tiles[5]        +3.6                          +3.1
    hold FF  cfg_wdata[10] into tiles[5]       +4.4                          +3.9
    setup SS tiles[14] into tiles[11]          +5.9    +3.3          +8.2    +7.6
    setup SS tiles[0] into tiles[12]           +7.7                  +8.9    +8.8

The old views' hold figure is 33-e1's session with run 31's views (it
equals sign-off on the paths into a tile); run 32's sign-off listed only
its worst five hold paths, on the top's own inputs at +3.9 ps and more.

A third run (``--only slack``) on the views as the committed script
writes them, each table on one line, read the same figures and matched
each of the two ``signoff/pending`` rows (OPEN).

33-v2 reads the flat miss at the same endpoint, in both modes (``slack``
FAIL: hold -2.8 ps at FF, 1 of 17,717 endpoints in func and 1 of 17,699 in
shift), and every other figure within 0.8 ps of flat timing on the
paths above; setup at SS on the two worst paths into a tile is 1.7 and
1.1 ps easier than flat timing. ``clocks`` and ``electrical`` pass. The tile's views
carry no earliest arrival at SS, so hold at SS out of a tile is still read
easier than flat timing by the spread of the tile's output paths.

The ECO stage's reading (33-e1)
-------------------------------

The start of a repair round (``eco.tcl`` up to its first report) on run
32's routed top with the flow's parasitics, with 33 ps at the tiles' clock
pins so that its setup compares with sign-off's::

    eco.tcl                                   setup SS   hold FF    worst hold endpoint
    run 32 (SDC, then parasitics)             -23.5 ps   -46.5 ps   par_data[252] into parameters/entry_one[252]
    parasitics, SDC, parasitics               +7.6 ps    +5.2 ps    tiles[6] release_gain[7]
    and the SDC's hold uncertainty at tiles    +7.6 ps    -2.8 ps    tiles[6] release_gain[7]
    sign-off 33-v2                             +7.6 ps    -2.8 ps    tiles[6] release_gain[7]

Read ahead of the parasitics, the SDC picks the register that the port
budgets count from without the routed wires, and input hold read 46.5 ps
short. The uncertainty that the stage sets at the tiles' clock pins for
setup took the place of the clock's for hold, so hold into a tile was read
without the SDC's 8 ps. With both mended, the round's report equals
sign-off's on this top. Its session loads both corners, while sign-off
picks the reference register one corner at a time (``bitstream/
head_data[107]`` at SS and TT, ``registers/tile_rdata[0]`` at FF), so
hold on the top's own inputs still differs: ``par_data[252]`` reads
+7.2 ps in the round and +3.9 ps at sign-off, within the stage's 15 ps
hold margin.

The tile's ECO stage (33-t1)
----------------------------

``make tile-final`` then ``make signoff`` from a clean clone (``build/``
linked to an empty folder) rebuilt the tile to its finished database
identical to run 31's (the parasitics differ only in their date line), and
the tile's ECO stage, now reading the SDC between the parasitics, repaired
from -0.69 ps to +12.0 ps on its estimate and routed 284 nets again. Its
report after routing still read the estimate. A sign-off run of that tile
(``--out build/signoff/preview34-tile``, 4 jobs) passed every check but
``slack``: setup -4.9 ps at SS at 2 of 10,352 endpoints,
``loop.s2_range[6]`` into ``loop.s3_difference[23]``, a path that read
+5.6 ps before the ECO and that repair did not touch. Only the wire from
``place5267`` (29 loads) to ``_37843_`` changed, and the NOR2's delay rose
from 107.9 to 116.4 ps. The stage rerouted every net of a cell that took
another threshold voltage; counted as no change, as at the top, 44 nets
were routed again and the path still came out at -4.86 ps, since the
detailed router moves untouched nets beside the changed ones. Run 31's
tile had lost 14.3 ps the same way (+14.4 ps on the estimate, +0.1 ps at
sign-off). With 25 ps to spare, setup repair rebuffered and stopped the
stage on a net whose global route reached 1 of its 5 pins (RSZ-0074,
``make signoff`` of 1acae09). The stage now repairs setup with 25 ps to
spare by sizing and pin swaps only, counts a flavour swap as no change,
and reports on the extracted parasitics.

What changed in the flow
------------------------

- Tile views: derated constraints and plain arrivals, over the clock's
  transition (``TILE_VIEW_CLOCK_SLEWS``, ``TILE_VIEW_LOADS``).
- The tile's ECO stage: setup margin 25 ps by sizing and pin swaps
  only, flavour swaps not rerouted, report on the extracted parasitics.
- ``eco.tcl`` of both levels, ``skew.tcl`` and ``skew_trim.tcl`` read the
  parasitics, the constraints and the parasitics again. The top's stage
  sets the SDC's hold uncertainty at the tiles' clock pins
  (``TOP_ECO_TILE_HOLD_UNCERTAINTY``, 8 ps), and its setup uncertainty
  there falls from 49 to 35 ps, since the gap to flat timing that the
  extra 16 ps covered is now 1.7 ps.

What was not run
----------------

The top has not been laid out with these changes; the views are the
top's synthesis inputs, so the whole top is built again. No full sign-off
ran on run 32's layout with the new views, and flat timing was not run
again, since its inputs did not change.
