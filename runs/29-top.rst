Run 29: the top on the tile's view tables, with scan_out repeaters and the ECO
============================================================================

The flow of main from ae76c64 in the build of run 27, staged: the tile's
stages were unchanged and kept; its timing views were written again as
tables over the input transition (0dca3dd); the top ran from synthesis,
since its inputs include the tile's views, with the ``scan_out`` port
repeaters (0af7332), to finishing; then the ECO stage, which is part of
``make signoff`` since ae76c64. The stages ran at their pinned threads (8
up to the tree, 10 for routing, finishing and the ECO). The sign-off runs
and own checks were started by hand, one at a time, in place of ``make
signoff``; this is no run from a clean checkout.

Runtime
-------

::

    stage                        s
    tile views (3 corners, 7 transitions each)  about 130
    top synthesis               78
    top floorplan               55
    top placement              610
    top tree                   202
    top global routing       2,253
    top detailed routing     3,578
    top finishing              123
    top ECO                  4,400 (detailed routing 3,727 of it)

The first start of the ECO stage was stopped by the kernel for memory four
minutes into detailed routing, while two sign-off runs and the own checks
ran beside it; it was started again alone.

Global routing gate
-------------------

From the gate report of ``flow/ymir_led/global_route.tcl``, SS setup and
FF hold on the global routes::

    first route          626 gcell edges over capacity, setup -186.23 ps, hold -10.30 ps, 454 slew misses
    after repair round 1 setup -22.21 ps (6 endpoints), hold +3.38 ps, 0 slew misses
    after repair round 2 setup -11.41 ps (2 endpoints, tiles[1] return_residual[0] and release_valid), hold +10.05 ps, 0 slew misses
    run 28, for comparison: first route 351 edges, -129.23 ps; after round 2 -26.82 ps, hold +10.07 ps

Setup after placement read +0.43 ps and after the tree +0.01 ps (run 28:
+7.35 and +7.31 ps): the tables read the tile's inputs at their real
transitions, which are slower than the ideal one of the scalar views.

Detailed routing, violations by round (56 minutes 43 s, 20.7 GB at its
peak)::

    40,216  13,139  10,329  714  94  24  14  14  0

Sign-off before the ECO
-----------------------

Sign-off without the DRC and the RTL checks (``--only``, 5 jobs,
``build/signoff/run29-final``) on the finished top before the ECO:

- ``slack``: setup -73.1 ps at SS (216 of 19,897 endpoints, 3.671 ns in
  all), the beat broadcast from ``bitstream/beat_data[38]`` into
  ``tiles[14]``; +140.4 ps at TT, +202.3 ps at FF; hold -3.75 ps at FF in
  both modes (2 endpoints, ``releaser/head_channel[7]`` into the shift
  input of ``releaser/table_entries[1].entry[13]``), +19.9 ps at SS.
- ``electrical``: 1 pin over at SS, ``wire13247/A`` at 338.7 ps against
  320. ``scan_out[32]`` is no longer over: the repeaters took it from
  531.6 ps (run 28).
- ``clocks``: pass, clock-pin slew 52.0 ps at TT against 60, port skew
  41.3 ps.
- ``ir``: pass, 0.669% (4.68 mV); ``power`` 101.03 mW on the workload.
- Every other check that ran passed (routing, LVS, equivalence, gate
  simulation, grid, macros, constraints). ``goals`` failed only because the
  RTL bench, left out, gave no bench figures.

The ECO
-------

Repair on the flow's parasitics, with 49 ps of setup uncertainty at the
tiles' clock pins::

    before repair        setup -89.1 ps (TNS -6.311 ns), hold -3.8 ps, 1 slew miss
    after repair_design  0 slew misses
    after setup repair   +15.0 ps
    after hold repair    hold +15.0 ps
    to route again       2,113 changed nets (960 cells added, 146 resized) and 4,759 nets of neighbours

Router violations by round::

    42,785  12,972  10,057  937  244  95  67  29  27  25  14  14  0

Detailed routing took 62 minutes (22.9 GB at its peak). The stage's own
report after extraction read setup -92.2 ps at SS (TNS -1.660 ns), -108.2
ps with the tiles' uncertainty, hold +9.4 ps and 2 slew misses, which
sign-off read to the digit (below). The worst path runs from
``bitstream/beat_data[108]`` through ``wire25285``, a BUFx2 that is not in
the netlist before the ECO and that the stage's slew repair added::

    wire25285/Y (BUFx2_ASAP7_75t_L)   fanout 3   42.2 fF   slew 277.7 ps   delay 126.6 ps
    loads: place17528/A (to tiles[14] and tiles[15]), tiles[8] and tiles[9] beat_data[108]

Repair sized it for the estimated wires of a net that it had made, and
the routed net is longer. The stage repairs on the routed wires of the
nets that it leaves alone; its new nets have only the estimate until the
router has run.

Sign-off after the ECO
----------------------

``signoff run signoff/ymir_led.toml -j 10 --record`` on the top after the
ECO, 21:53 to 22:36 (the DRC ended last, 2,656 s in):
**SIGNOFF FAIL**, 27 checks passed; open: slack, electrical; failed:
record, only because its row in ``signoff/pending`` had nothing left to
fail under it, since the run wrote its own figures to ``runs/signoff.csv``
(the row is removed); not applicable: frozen, antenna, rebuilt, faults.

- ``slack``: setup -92.2 ps at SS in function mode, ``bitstream/beat_data[108]``
  into ``tiles[14]`` (64 of 19,897 endpoints, 1.66 ns in all); the next
  are ``tiles[15]`` on the same net (-88.4 ps) and return-crossbar paths
  between tiles (-77.0, -66.7, -59.4 ps). Setup +132.6 ps at TT and
  +193.0 ps at FF. Hold met at every corner: +22.1 ps at SS, +16.3 ps at
  TT, +5.9 ps at FF, in both modes.
- ``electrical``: ``tiles[8]`` and ``tiles[9]`` ``beat_data[108]`` at
  291.4 and 285.3 ps at SS against the tile view's 250 ps, both loads of
  ``wire25285``; no other slew or capacitance miss.
- ``clocks``: clock-pin slew 52.9 ps at TT against 60; port skew 43.3 ps
  at SS against 55.6 over 1,188 port registers.
- ``ir``: 0.669% on VDD (4.68 mV at ``tiles[12]``), 0.649% on VSS;
  ``power`` 101.08 mW on the workload, 92.61 mW of it in the tiles.
- ``drc``: the deck on 436 of the die's 2,178 windows, nothing in a
  judged rule (481,858 markers in 18 stock rules); ``routing``: 0
  violations; ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``mutants``,
  ``coverage``, ``bench`` (965.1 vectors per kcycle, peak 1000, latency
  15), ``grid``, ``macros``, ``goals``: pass.
- 47,506 placed cells of the top's own, 7,443.4 um2; wire 1.058 m.

The tile (``signoff run signoff/ymir_tile.toml -j 4``, its layout unchanged
since run 19): **SIGNOFF PASS**, 28 checks.

Own checks
----------

Started by hand on run 29's databases, in the order of ``make signoff``:

- ``xcheck``: pass (499 cycles, no unknown control output); its case with
  the resets left unknown was refused.
- ``targets``: every target met: tile SLVT 18.2%, utilization 60.6%; top
  SLVT 13.3% of its 47,506 own cells (17.8% of the whole design's 645,218
  cells), outline 657.72 x 328.86 um (2.000), 16 tiles in 2 rows and 8
  columns, spine 53.46 um, widest plain channel 11.92 um.
- ``targets-test``: the tile swapped to SLVT (76.9%) and the top with a
  15 um channel were refused.
- ``scan-shift``: tile 3 passed (2 chains, 4,627 scan flops); top 36
  passed (35 chains, 82,173 scan flops).
- ``scan-shift-test``: 4 passed, 1 failed: the ``cut`` case fails as in
  release 1.0 (a listed miss); the ``tie`` case was refused as it must be.
- ``flat`` (``make flat``, 1,001 s, two sessions at a time)::

    mode   corner  setup WNS  failing  hold WNS  failing  status
    func   SS       -105.2       74      16.0       0     missed
    func   FF        192.6        0       8.4       0     met
    shift  SS       4515.9        0      16.0       0     met
    shift  FF       4741.3        0       8.4       0     met

  At SS in function mode 2 failing endpoints lie in the top (worst
  -39.0 ps) and 72 across the tile boundary (worst -105.2 ps, the same
  ``beat_data[108]`` into ``tiles[14]`` that sign-off of the top read at
  -92.2 ps against the tile's tables: 13.0 ps apart, within the 15.1 ps
  of side run 28-v1). No path inside a tile misses (+12.8 ps).

Not met: setup at SS and the two transition misses, at the top and in
flat timing. Next: a repair after the ECO's routing that needs no
routing (threshold-voltage swaps keep every pin and wire), or a second
ECO round on the routed wires, for ``wire25285`` and the return crossbar.
