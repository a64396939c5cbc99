Run 30: the top ECO in two rounds, with a parasitics source for repair
======================================================================

The flow of main at 2529945 in the build of run 29, staged: every stage
up to the top's finishing was unchanged and kept; the ECO stage ran again
from the finished top of run 29 (``build/ymir_led/final.odb``), now in two
rounds. The sign-off run and own checks were started by hand in place of
``make signoff``; this is no run from a clean checkout.

Cause of run 29's miss
----------------------

Run 29's ECO stage read setup +15.0 ps after repair and -92.2 ps once its
nets were routed. Its log warned ``EST-0027 no estimated parasitics.
Using wire load models`` at each repair: ``read_spef`` gives the timer
the routed parasitics but sets no parasitics source for the resizer, so
every net that repair made or changed was timed with no wire at all
(``wire25285``, a BUFx2 sized so, drove 42.2 fF at 277.7 ps once routed).
Three changes to ``flow/ymir_led/eco.tcl`` (633f218 to 2529945):

- a placement estimate ahead of ``read_spef`` sets the source; the routed
  parasitics then replace the estimate on every net, and the resizer
  estimates only the nets that it changes. On run 29's routed top the
  worst setup slack read -92.2 ps from the parasitics file alone and
  -92.2 ps so (-59.8 ps on the estimate alone);
- the estimate comes after the fill is removed and the incremental
  router starts: ahead of them, the first start stopped in
  ``repair_design`` on ``EST-0104 inconsistent parasitics state``;
- setup repair removes no buffer: with the source set, a removal merges
  two nets' global routes, and the second start stopped on ``GRT-0703``
  (no segment at a pin position). Run 29's stage removed none.

The stage runs in rounds (``TOP_ECO_ROUNDS`` = 2 in
``flow/ymir_led/flow.mk``): each reads the last one's routed database and
its extracted parasitics.

Runtime
-------

::

    round 1   4,210 s (10 threads)
    round 2   4,189 s
    finishing (report, GDS)  113 s
    stage in all   8,517 s

The ECO
-------

Each round repairs with 49 ps of setup uncertainty at the tiles' clock
pins (in place of the SDC's 33 ps) and reports without it after routing::

    round  before    after repair   cells added, resized   nets routed again (changed + neighbours)   after routing         hold     slew
    1      -89.1 ps  -9.0 ps        859, 117               1,961 + 4,406                              -62.6 ps (TNS -0.397)  +9.5 ps  0
    2      -78.6 ps  +13.7 ps       142, 38                352 + 943                                  -38.5 ps (TNS -0.119)  +13.6 ps 0
    run 29 -89.1 ps  +15.0 ps       960, 146               2,113 + 4,759                              -92.2 ps (TNS -1.660)  +9.4 ps  2

Router violations by round::

    round 1   43,098  12,862  10,112  753  152  46  20  16  13  11  5  0
    round 2   45,607  13,118  9,819  1,222  333  111  45  14  10  10  6  5  5  0

The first round's repair could not reach its margin (-9.0 ps, with the
uncertainty): timed with wires, the long broadcast nets leave less to
gain than run 29's stage believed. After routing, the first round's worst
endpoints were the beat broadcast into ``tiles[14]`` and ``tiles[15]``
(-62.6 ps at ``beat_data[31]``); the return crossbar no longer missed.
The second round took the broadcast from -84.7 to +13.7 ps, mostly by
resizing the repeaters on it, and the router then gave -38.5 ps.

Why the second round still misses: a resized cell's nets are routed
again and, until then, timed on the placement estimate. On run 30's
routed top, extraction finds 1.165 times the estimate's wire capacitance
in sum over the 11,248 nets that the estimate puts at 5 fF or more (1.19
on nets of 5 to 20 fF, 1.11 on nets of 20 to 40 fF), while its resistance
reads 0.82 to 1.13 times the estimate's. On the worst path the 15
repeater stages from ``bitstream/beat_data[64]`` to ``tiles[14]`` take
829.7 ps on the routed wires and 770.9 ps on the estimate (the last nets
at 45.4 fF routed against 34.1 fF estimated).

Worst path after the second round, at SS, routed (from the stage's own
session on ``eco_2.odb`` and ``eco_2.spef``; cap in fF, slew and time in
ps)::

     cap   slew  delay   time
     3.3   20.0   19.9  729.2 v bitstream/_2736_/Y (INVx4_ASAP7_75t_R)
    15.6   21.8   36.8  766.0 v wire20690/Y (BUFx16f_ASAP7_75t_R)
    18.6   30.2   54.5  820.5 v wire20689/Y (BUFx12f_ASAP7_75t_R)
    ...
    45.4   45.4   38.3 1400.9 v wire26136/Y (BUFx16f_ASAP7_75t_R)
    21.1   19.1   73.7 1474.7 v place17153/Y (BUFx12f_ASAP7_75t_SL)
     7.3   21.5   76.4 1551.1 v rebuffer20841/Y (BUFx6f_ASAP7_75t_SL)
           31.2    7.8 1558.9 v tiles[14].decode_tile/beat_data[64] (ymir_tile)
                            -38.5   slack (VIOLATED)

Sign-off after the ECO
----------------------

``signoff run signoff/ymir_led.toml -j 10 --record``, 02:13 to 03:05 (the
DRC ended last, 3,127 s in): **SIGNOFF FAIL**, 27 checks passed; open:
slack; failed: electrical, only because its row in ``signoff/pending``
had nothing left to fail under it (the row is removed); not applicable:
frozen, antenna, rebuilt, faults, record. The run wrote its figures to
``runs/signoff.csv``.

- ``slack``: setup -38.5 ps at SS in function mode,
  ``bitstream/beat_data[64]`` into ``tiles[14]`` (7 of 19,897 endpoints,
  0.119 ns in all), the stage's own figure to the digit. Setup +148.8 ps
  at TT and +214.2 ps at FF. Hold met at every corner: +22.1 ps at SS,
  +20.0 ps at TT, +8.7 ps at FF (``par_data[126]`` into
  ``parameters/entry_zero[126]``), in both modes.
- ``electrical``: no slew or capacitance miss at any corner (worst slew
  ``registers/place14314/A`` 279.8 ps against 320 at SS). Run 29's two
  tile inputs behind ``wire25285`` are within the view's 250 ps.
- ``clocks``: clock-pin slew 51.2 ps at TT against 60; port skew 40.4 ps
  at SS against 55.6 over 1,188 port registers.
- ``ir``: 0.669% on VDD (4.68 mV at ``tiles[12]``), 0.649% on VSS;
  ``power`` 101.10 mW on the workload.
- ``drc``: the deck's 258 rules, nothing in a judged rule (482,086
  markers in 18 stock rules); ``routing``: 0 violations, 0 opens of
  48,807 signal nets; ``lvs``, ``equiv``, ``rtl``, ``gatesim``,
  ``mutants``, ``coverage``, ``bench`` (965.1 vectors per kcycle, peak
  1000, latency 15), ``grid``, ``macros``, ``levels``, ``goals``: pass.
- 47,547 placed cells of the top's own, 7,505.3 um2; wire 1.058 m.

The tile's sign-off of run 29 stands (layout unchanged since run 19,
SIGNOFF PASS, 28 checks).

Own checks
----------

Started by hand on run 30's databases:

- ``targets``: every target met: tile SLVT 18.2%, utilization 60.6%; top
  SLVT 13.2% of its 47,547 own cells (17.8% of the whole design's 645,259
  cells), outline 657.72 x 328.86 um (2.000), spine 53.46 um, widest plain
  channel 11.92 um.
- ``targets-test``: the tile swapped to SLVT and the top with a 15 um
  channel were refused.
- ``scan-shift``: tile 3 passed (2 chains); top 36 passed (35 chains,
  82,173 scan flops).
- ``xcheck`` and ``scan-shift-test`` were not run again: their inputs
  (the RTL, the tile's database) did not change since run 29.
- ``flat`` (``make flat``, 1,058 s)::

    mode   corner  setup WNS  failing  hold WNS  failing  status
    func   SS        -51.9       11      16.0       0     missed
    func   FF        198.0        0       9.2       0     met
    shift  SS       4517.5        0      16.0       0     met
    shift  FF       4742.1        0       9.2       0     met

  All 11 failing endpoints cross the tile boundary; the worst is the
  same ``beat_data[64]`` into ``tiles[14]``, 13.4 ps below sign-off's
  figure on the tile's tables. Nothing in the top (+17.3 ps) or inside a
  tile (+12.8 ps) misses.

Not met: setup at SS at the top and in flat timing. Next: the estimate's
wire capacitance scaled to the routed nets' (side run 30-e1), or a third
round.
