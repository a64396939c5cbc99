Run 28: release 1.0, make signoff from a clean checkout
=======================================================

Release 1.0 is commit 4f79efc. ``make signoff`` ran on a fresh clone of
that commit, with ``build/`` a link to an empty folder, from 11:25:40 to
16:36:19 (18,639 s in all), one command, nothing run by hand in between.
It ended in failure at the own check ``scan-shift-test`` (below), so its
last own check, flat timing, did not run; ``make flat`` then ran by hand in
the same clone. The flow ran at its pinned threads (8 for the tile and for the top up to
the tree, 10 for the top's global and detailed routing and finishing), and
sign-off at 12 cores. ``make views`` ran in the same clone once the top
was finished, beside the top's sign-off.

Verdicts
--------

- ``ymir_tile``: **SIGNOFF PASS**, 28 checks passed; not applicable:
  frozen, macros, antenna, rebuilt, levels, faults.
- ``ymir_led``: **SIGNOFF FAIL**. 25 checks passed; failed: grid and ir;
  open (on the pending list): slack, electrical, record; not applicable:
  frozen, antenna, rebuilt, faults.

The design is not signed off.

Runtime
-------

::

    stage                     s
    tile synthesis          129
    tile floorplan          108
    tile placement          497
    tile tree               173
    tile routing          3,702
    tile finishing          169
    tile ECO              1,761
    tile views (3 corners)  about 120
    top synthesis            85
    top floorplan            55
    top placement           859
    top tree                147
    top global routing    2,200
    top detailed routing  4,088
    top finishing           179
    tile sign-off           about 810 (-j 12)
    top sign-off          2,512 (-j 12; DRC ended last, 2,506 s in)
    own checks            1,007 (up to the failed case)
    make flat             1,166 (by hand, after)
    make views              239 (beside the top's sign-off)

The tile's ECO and routing ran slower than in run 19 (routing 41 minutes
there), since side runs shared the machine.

The tile
--------

Every figure equals run 19's, whose layout this run rebuilt from RTL:
setup +8.05 ps at SS and hold +9.16 ps at FF, 37,357 cells, 60.6% utilization in 68.58 x 136.62 um, clock-pin slew
24.2 ps, port skew 18.7 ps, 5.788 mW on the workload, static drop 0.20%
(1.40 mV), DRC clean (20,973 markers in stock rules that sign-off does not
judge), LVS, routing and equivalence clean; bench 965.1 vectors per
kcycle, peak 1000, latency 15 cycles; coverage 100% of lines and 98.9% of
branches; mutants 93.3%, 100% in control.

The top
-------

The top is run 27's layout, built again: the global routes' gate report
and the router's violations by round are the same to the digit::

    first route          351 gcell edges over capacity, setup -129.23 ps, 300 slew misses
    after repair round 2 setup -26.82 ps (2 endpoints, tiles[15] to tiles[0]), hold +10.07 ps, 2 slew
    router violations    39,802  11,439  9,468  536  27  5  4  4  0

The one change from run 27 is that the tree step connects the three
chain-end buffers to the supplies (51d82fc, first built here), so that
every item of the grid and IR checks passes. Sign-off of the top, check by check::

    check        state  items             ended at (s into the run)
    lock         PASS    2 of   2 items         0 s
    design       PASS   14 of  14 items        56 s
    bench        PASS   16 of  16 items       108 s
    coverage     PASS    3 of   3 items       123 s
    mutants      PASS    2 of   2 items       650 s
    gatesim      PASS   24 of  24 items       388 s
    size         PASS    2 of   2 items        29 s
    equiv        PASS    6 of   6 items        97 s
    rtl          PASS    7 of   7 items       683 s
    structure    PASS    6 of   6 items        66 s
    crossings    PASS    7 of   7 items        79 s
    frozen       N/A     0 of   0 items         0 s
    placement    PASS    4 of   4 items        59 s
    macros       PASS    7 of   7 items       385 s
    grid         FAIL    7 of   8 items       236 s
    routing      PASS    6 of   6 items      1212 s
    antenna      N/A     0 of   0 items        22 s
    power        PASS    4 of   4 items       380 s
    ir           FAIL    2 of   3 items       759 s
    drc          PASS    3 of   3 items      2506 s
    lvs          PASS    7 of   7 items       813 s
    corners      PASS   11 of  11 items       387 s
    parasitics   PASS    3 of   3 items       342 s
    slack        OPEN   33 of  36 items       380 s
    clocks       PASS   16 of  16 items       664 s
    electrical   OPEN    7 of  13 items       370 s
    sdc          PASS   21 of  21 items       668 s
    constrained  PASS   19 of  19 items       664 s
    exceptions   PASS    3 of   3 items       664 s
    rebuilt      N/A     0 of   0 items         0 s
    levels       PASS    1 of   1 items         0 s
    goals        PASS    4 of   4 items         0 s
    faults       N/A     0 of   0 items         0 s
    record       OPEN   10 of  18 items         0 s

Failed items:

- ``slack``: setup -107.1 ps at SS in function mode, from
  ``ranking/rank_channel[7]`` to ``registers/gain_value[9]`` (202 of
  19,897 endpoints, 4.388 ns in all); hold -5.2 ps at FF in both modes,
  from ``releaser/release_gain[4]`` into the shift input of
  ``releaser/table_entries[12].entry[4]`` (28 endpoints, 43.2 ps in all).
  On the worst path, x1 drivers that repair sized on the global routes
  drive longer routed wires: ``ranking/_14432_`` (INVx1) reaches 220.5 ps
  of slew into 14.0 fF, and ``registers/_08510_`` (AO21x1) takes 192.0 ps
  into 14.1 fF. The same endpoint read +1.09 ps on the global routes.
- ``electrical``: ``scan_out[32]`` at 531.6 ps of slew at SS (522.2 TT,
  517.4 FF) against 320, and ``wire3955/A`` at 326.5 ps at SS.
- ``grid`` and ``ir``: every item passed; each failed only on its row in
  ``signoff/pending``, which the release's commit still held for run 27
  and which sign-off wants removed. Static drop 0.67% on VDD (4.68 mV).
- ``record``: 8 of 18 recorded figures moved with run 21's outline and the
  routing since (die 216,297.8 um2 recorded as 196,530, core area, wire
  length 1.068 m against 1.199, setup and hold slack, synthesized cells
  36,384 against 34,369, timed and excepted endpoints); the row stays
  open until the top passes and its figures are recorded again.

Passed with figures: ``clocks`` (clock-pin slew 46.2 ps at TT against
60, port skew 47.4 ps at SS against 55.6 over 1,188 port registers, mean
arrival 612.6 ps at SS), ``ir`` items (0.67% on VDD, 4.68 mV at
``tiles[12]``; 0.65% on VSS), ``power`` (101.07 mW on the workload, 92.61
mW of it in the tiles), ``drc`` (the deck on 436 of the die's 2,178
windows, nothing in a judged rule; 474,168 markers in 17 stock rules),
``routing`` (0 violations, no open or short), ``lvs``, ``equiv``, ``rtl``
(116 of 28,258 compare points rest on 20,000 random cycles), ``mutants``
(96.7%, 100% in control; the survivor is the reset value of
``bitstream.credits[21].available``), ``coverage`` (100% of lines, 99.6%
of branches). Timing at the other corners: setup +101.1 ps at TT and
+161.6 ps at FF; hold +14.8 ps at SS and +7.1 ps at TT.

Own checks
----------

Run by ``make signoff`` after the two sign-off runs, in this order:

- ``xcheck``: XCHECK PASS (499 cycles, no unknown control output), and its
  case with the resets left unknown failed as it must.
- ``targets``: every target met at both levels: tile SLVT 18.2%,
  utilization 60.6%; top SLVT 12.3% of its 46,329 own cells (17.7% of the
  whole design's 644,041 cells), outline 657.72 x 328.86 um (2.000), 16
  tiles in 2 rows and 8 columns, spine 53.46 um, channels 11.92 um, end
  strips 11.74 to 11.77 um.
- ``targets-test``: the tile swapped to SLVT (76.9%) and the top with a
  15 um channel were refused.
- ``scan-shift``: tile 2 of 2 chains (2,313 and 2,314 flops); top 35 of 35
  chains, 82,173 scan flops (chains 32 and 33 of 4,004 and 4,054 flops,
  chain 34 of 83), 36 items passed.
- ``scan-shift-test``: **3 passed, 1 failed**. The ``cut`` case feeds the
  shift input of the middle flop of the tile's chain 0
  (``bits.slot_places[0].place_row[0].data[125]``, stage 1,157) from its
  own D net, ``beat_data_port[125]``, and expects the chain to lose its
  length. That net is the port register ``beat_data_port[125]`` through
  an inverter, and since run 19 ordered the chains by clock leaf the
  register stands at stage 139 of the same chain, so the case makes a
  chain of 1,296 flops (139 + 1,157) that still shifts. The check refused
  the netlist, but for another reason (the lengths add up to 3,610
  against 4,627 scan flops), and the test wants the first. The case
  stays in and fails, as a listed miss, until it is built to cut the
  chain whatever its order.
- ``flat``: not run by ``make signoff``, which stopped at the failed case.
  ``make flat`` then ran by hand in the same clone (1,166 s, two
  sessions at a time, sign-off's netlists and parasitics of both
  levels)::

    mode   corner  setup WNS  failing  hold WNS  failing  status
    func   SS       -107.1      338      14.8       0     missed
    func   FF        148.0        0      -5.2      11     missed
    shift  SS       4449.3        0      14.8       0     met
    shift  FF       4688.4        0      -5.2      11     missed

  At SS in function mode, 54 failing endpoints lie in the top (worst
  -107.1 ps, the gain lookup, as sign-off read), 283 across the tile
  boundary (worst -103.5 ps, the beat broadcast from ``bitstream`` into
  ``tiles[14]``, which the release's scalar tile view read at -75.7 ps on
  the flow's parasitics, side run 28-v1) and 1
  inside a tile (-24.4 ps, not traced). The hold misses at FF are the
  top's own (11 endpoints, -5.2 ps).

Since make stopped there, ``make signoff`` now runs every own check even
after a failure (``make -k``) and still ends in failure.

Views
-----

``make views`` wrote every view into ``build/views`` in 239 s from the
release's databases: GDS of both levels (the top's 199.7 MB with the
tiles merged), LEF, netlists with and without supplies, SPEF at SS, TT
and FF, the SDC of both modes, the tile's Liberty at SS, FF and TT and
the top's at SS and FF. The tile's Liberty of this release holds its
constraints at the ideal input transition; the tables of 0dca3dd came
after it.
