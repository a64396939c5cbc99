First full sign-off of the top
==============================

Both levels were rebuilt from a clean build folder: the tile by its flow
and ECO stage, the top against the tile's early views (``make
tile-abstract-early``) up to routing and against the routed tile's views
from finishing on. Threads: tile 8, top 4 to the tree and 10 for routing
and finishing.

Tile
----

Stage times: synthesis 97 s, floorplan 63 s, placement 326 s, tree 146 s,
routing 2,484 s, finishing 144 s, ECO 1,865 s, views 88 s. The full
``signoff run`` gave SIGNOFF PASS with 27 checks passed, and its check
``record`` passed 17 of 17 items against the figures of run 15: setup
+3.8 ps, hold +5.2 ps, 5.823 mW, cell area 5,643.5 um2, wire 162,840 um.
The tile's scan shift simulation passed both chains (2,313 and 2,314
flops), and ``make scan-shift-test`` refused its broken cases.

Top through routing
-------------------

Stage times: synthesis 71 s, floorplan 54 s, placement 369 s, tree 473 s
(8,785 hold buffers), routing 7,398 s. The flow's estimate after the tree
(placement parasitics): setup +0.03 ps, hold +7.77 ps. Clock report::

    clock: core_clk registers           late   7739 pins  min   604.3  mean   621.2  max   644.3  spread   40.0 ps
    clock: core_clk port registers      late     32 pins  min   614.4  mean   622.0  max   634.6  spread   20.2 ps
    clock: tile clock pins              late     16 pins  min   391.3  mean   397.3  max   416.5  spread   25.3 ps

CUGR: wire overflow 60,079 on 26,704 nets, wirelength 1,305,497 um.
Detailed routing, violations after each of the ten rounds::

    45935 15431 13122 2597 1489 1200 894 604 ... 380

The 380 that remain all lie in x = 180 to 240 um, y = 120 to 200 um, 308
of them in one 20 um square at (200, 140): the middle of the register
region, where the picture (``runs/ymir_led-final.png``) shows a grey core
of top-level cells inside the registers' green ring.

Sign-off
--------

``signoff run signoff/ymir_led.toml -j 10 --record``: FAIL. Passed:
lock, size, placement, structure, design, crossings, equiv, bench,
coverage, grid, parasitics, power, corners, macros, gatesim, ir,
constrained, exceptions, sdc, rtl, mutants. Failed::

    electrical  slew: 5,320 pins over at SS, worst 2.707 ns (at most 0.32) at bitstream/_3652_/C;
                capacitance: 43 pins over, worst 151.3 fF (at most 92.16) at place13247/Y
    slack       setup/func/SS -1.827 ns, 1,804 of 19,246 endpoints, TNS -808.6 ns
                (dealer/issue_channel[2] to releaser/table_entries[29].entry[3]);
                output_setup/func/SS -104.4 ps at bs_ready;
                hold/func/FF -47.3 ps, 462 of 17,064 endpoints
                (registers/gain_registers[17].value[5] to gain_registers[118].value[3]/SI)
    clocks      clock-pin slew at TT 141.8 ps (at most 60), 152 of 7,828 pins, at the gain registers
    lvs         39 shorts, at the register region (VDD to a gain register's clock leaf, and so on)
    routing     26 of 30 rules over, the router's 380 violations (361 as sign-off counts them)
    drc         45 markers: M4.S.2 20, V4.S.1-2-3 9, M5.S.2 6, M4.AUX.3 4, M4.S.1 2,
                M6.S.2 2, V5.S.1-2-3 1, V6.S.1-2-3 1, all at the register region

Slack by mode and corner, from sign-off's timing of the top with the tiles
by their Liberty views (ns; TNS from its endpoint counts)::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
    func   SS       -1.827    -808.6     -0.022    -0.170
    func   TT       -1.472    -476.9     -0.039    -1.652
    func   FF       -1.258    -328.0     -0.047    -5.394
    shift  SS       +4.148       0       -0.022    -0.170
    shift  TT       +4.351       0       -0.039    -1.652
    shift  FF       +4.458       0       -0.047    -5.394

Other figures of the run: power 102.52 mW with the sustained workload's
activity (93.17 mW of it the sixteen tiles at 5.823 mW each, leakage of
the top's own cells 0.13 mW); static IR drop 0.74% (5.18 mV) with the
bumps as sources; clock latency 623 ps at SS, skew 115 ps, port skew
45 ps; die 626.94 x 313.47 um (196,527 um2), core 624.78 x 311.31 um
(194,500 um2); the top's own cells 47,462 (7,252.7 um2), wire 1,198,525 um.
The figures are recorded in ``runs/signoff.csv``.

Own checks on the routed top
----------------------------

- Scan shift (``scripts/scan_shift.sh top``): 36 passed, 0 failed, every
  one of the 35 chains and their total of 81,848 scan flip-flops.
- Targets (``scripts/check_targets.tcl``): every target met at the top:
  SLVT 10.5% of its own cells (5,005 of 47,462), 16.8% of all 693,622
  cells; outline 2.000; widest plain channel 11.88 um. At the tile, SLVT
  17.3% and utilization 66.7% (FAIL, target 55 to 65%, 60% planned).
- Four-state reset simulation (``make xcheck``): 499 cycles, no control
  output unknown, and the run without resets refused.
- Flat timing (``make flat``, ``runs/17-flat-timing.rst``): both levels'
  netlists and sign-off's parasitics, 693,622 cells, each mode at SS and
  FF. The top's SPEF has the divider '|' and spells the netlist's escaped
  names with a bare '/'; the first try stopped on the script's own
  annotation check (32,076 loaded drivers of the top without parasitics),
  and the script now reads such a SPEF through a copy with the divider '/'
  and each '/' in a name escaped. Results (ps)::

      mode   corner  setup WNS  setup TNS  failing  hold WNS  hold THS  failing
      func   SS      -1887.8    -868862.9  1969     -21.8     -170.0    22
      func   FF      -1290.2    -344784.3  947      -47.3     -5387.0   457
      shift  SS      +4148.3    0          0        -21.8     -170.0    22
      shift  FF      +4458.5    0          0        -47.3     -5387.0   457

  The worst setup path crosses the tile boundary: tiles[2] result_position
  to tiles[0] return_residual_port, -1887.8 ps at SS. Hold inside the
  tiles is met (worst +18.8 ps at SS, +5.2 ps at FF) and across their
  boundaries too (+71.8 and +17.6 ps). Setup inside one tile misses at 3
  endpoints at SS (-1161.5 ps) and 11 at FF (-605.4 ps), where the tile
  alone meets setup; those paths were not read further.

Causes read from the reports
----------------------------

- The register region's hot spot. In a box of 30 x 42 um at x = 195 to
  225 um, y = 138 to 180 um, cells cover 78% after the tree (own count on
  ``4_cts.odb``): 981 scan flip-flops, 1,081 hold buffers, 160 clock
  gates and 602 BUFx24, of which 436 are the trees below the gain
  registers' clock gates (the tree builder chose BUFx24 as root, sink and
  characterization buffer, so each gate of about eight flip-flops has a
  BUFx24 root and two BUFx24 leaves) and 166 are the balance and trunk
  buffers. The router's shorts, the clock-pin slew and the hold misses
  at the gain registers all lie there.
- No repair after global routing. The slew misses sit on nets that
  placement's estimate passed: bitstream/net15820, a BUFx3 to four sinks
  over 172 um (HPWL), reaches 2.7 ns. CUGR's guides were over capacity on
  26,704 nets, so the router detoured, and the flow's repair between
  global and detailed routing is off (DPL-0036 in run 16), so nothing
  buffered the longer wires. The setup misses follow from the same slews.

Next steps
----------

- Clock buffers: an experiment from the same placement with ``-buf_list
  {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}`` cut the BUFx24 from 1,453 to
  347 and the hot spot's cover from 78 to 70%; skew at the registers rose
  from 40 to 58 ps, and the flow's estimate after the tree was setup
  +0.35 ps, hold +9.68 ps. Routed with the same settings (CUGR wire
  overflow 58,950; 1 h 44 min on 10 threads, 23.8 GB), detailed routing
  left 25 violations after its ten rounds, against 380::

      44584 14526 12048 1763 706 474 378 235 170 78 25

  18 of the 25 still lie in the 20 um square at (200, 140). That database
  was not finished or signed off. The change is not in the committed flow
  yet, so that ``make`` still rebuilds run 17.
- An ECO stage on the routed top: repair_design and repair_timing on the
  routed parasitics, legalization with the tiles' halos kept, an
  incremental route.
- Spreading the register region beyond 35% of its synthesized area, so
  that the tree and hold buffers, which are not in that area, keep it
  under the placement density.
