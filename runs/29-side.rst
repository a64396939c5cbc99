Run 29, side runs: the ECO judged by sign-off, scan-shift-test, flat classes
==========================================================================

Side runs beside run 29 (``runs/29-top.rst``), on release 1.0's build
(run 28, commit 4f79efc). None of them changed run 29's build.

29-e1: the ECO with only the changed nets routed again, judged
--------------------------------------------------------------

The ECO stage of 9b13875 (``pin_access`` ahead of the incremental route,
``ECO_REROUTE_ALL`` = 0, 88 ps of setup uncertainty at the tiles' clock
pins for release 1.0's scalar views, setup margin 15 ps, hold margin
8 ps) on release 1.0's finished top, 5 threads, in a scratch clone of
9b13875; then the flow's ``do-6_report do-gds`` and sign-off without the
DRC and the RTL checks (``--only``, 5 jobs). This is side run 28-e2
again, which the kernel had stopped for memory: the same repair and the
same router figures to the digit as far as 28-e2 went. Repair on the
flow's parasitics::

    before repair        setup -130.7 ps (TNS -18.429 ns, with the 88 ps), hold -5.2 ps, 2 slew misses
    after setup repair   +14.9 ps
    after hold repair    hold +8.0 ps; 1 slew miss left (scan_out[32])
    to route again       816 changed nets and 1,559 nets of neighbours

Router violations after each round::

    round    1       2       3      4    5    6    7    8    9
           41,910  11,300  9,310   635   80   28   10   10    0

Detailed routing took 6,061 s (21.2 GB at its peak), the stage 6,754 s.
The stage's report after extraction, and sign-off, at SS::

                              stage (own extraction)   sign-off
    setup, func, SS           -36.4 ps (14 endpoints)  -36.427 ps, 14 of 19,897 endpoints, 0.184 ns in all
    worst setup path          tiles[3] result_valid to tiles[13] return_residual[5]
    hold, func and shift, FF  +5.3 ps                  -1.672 ps, 4 endpoints, par_valid to parameters/occupancy[0]
    slew, SS                  13 pins                  13 pins: scan_out[32] 531.6 ps, 12 crossbar pins at up to 375.5 ps

Before the ECO, sign-off of the same top read setup -107.1 ps (202
endpoints) and hold -5.2 ps (release 1.0). Routing, LVS, equivalence,
gate simulation, clocks, IR drop and the other checks that ran passed.
The goals check failed only because the RTL bench, left out of the run,
gave no bench figures.

The 12 crossbar pins lie on one net, driven by ``clone23858``, a clone
that setup repair made: its loads' wires were estimated in repair and
came out longer when routed. ``scan_out[32]`` was not repaired: its
chain-end buffer's net is the port net that ``port_repeaters.tcl`` has
buffered since 0af7332, in run 29 and not in release 1.0.

Changes from this run (ae76c64): the ECO stage joins ``make signoff``;
``TOP_ECO_REROUTE_ALL`` 0; repair of slew and capacitance with the flow's
30% margins, setup repair without gate cloning, and a hold margin of
15 ps, which covers the 8.6 ps by which sign-off read the input path
below the stage.

29-s1: scan-shift-test with a tie case
--------------------------------------

``scripts/scan_shift.sh test`` of 880ca71 on release 1.0's tile database
(Verilator, 4 jobs)::

    scan-shift: cut: SI of \bits.slot_places[0].place_row[0].data[125]$_DFF_P_ (stage 1157 of chain 0) now from \beat_data_port[125]
    scan-shift: chain 0: length 1296, inverted: PASS
    scan-shift-test: cut: FAIL, refused for another reason than "chain 0: no length: FAIL, scan_out never repeats the pattern"
    scan-shift: tie: SI of \bits.slot_places[0].place_row[0].data[125]$_DFF_P_ (stage 1157 of chain 0) now from 1'b0
    scan-shift: chain 0: no length: FAIL, scan_out never repeats the pattern; broken in the netlist (net 1'b0 has no driver)
    scan-shift-test: tie: refused as it must be
    scan-shift-test: 4 passed, 1 failed

The ``cut`` case fails as in release 1.0 and stays as a listed miss.

29-f1: flat timing, one session at SS
-------------------------------------

``scripts/flat_timing.tcl`` of 880ca71, func at SS, on release 1.0's
sign-off netlists and parasitics (one thread). A failing path that starts
and ends in one tile but passes through the top now counts as crossing
the boundary, and the worst paths inside a tile are reported. Before and
after::

    class     before (release 1.0)              after (29-f1)
    top       54 failing, -107.1 ps             54 failing, -107.1 ps
    tile      1 failing of 145,923, -24.4 ps    0 failing of 145,922, worst +11.1 ps
    across    283 failing of 5,622, -103.5 ps   284 failing of 5,623, -103.5 ps

The one path that release 1.0 counted inside a tile runs from
``tiles[0]`` ``results.result_position[0]`` out through the return
crossbar (``crossbar/place18218`` to ``crossbar/_5888_``) and back into
``tiles[0]`` ``return_residual_port[0]``: a crossing path, of the class
that the ECO repairs. No path that stays inside a tile misses.
