Run 31: both levels on the RTL with three beat places a substream
==================================================================

The flow of main from an empty build folder on a new machine: ``make
tile-abstract``, then ``make top-eco``, with the sign-off runs and own
checks started by hand. The RTL is that of 10419fc (three beat places a
substream) and 288e545 (the APB bridge's read data stable under a core
reset). The tile uses 8 threads; the top 8 up to the tree and 12 from
global routing on.

The tile
--------

Three places a substream add a place of 128 bits to each of the bit
buffer's four slots (5,135 scan flops, 4,627 before). Synthesis
gave 37,473 cells and 5,004.4 um2 (36,148 and 4,759.0 um2 before), so the
die was sized again for the routed cells and taps at 60% utilization, as
the specification derives it: 70.74 x 140.94 um, with a core of
69.66 x 138.78 um (68.58 x 136.62 um before).

::

    stage          time     design area           setup at SS
    synthesis      150 s    5,004.4 um2 of cells
    floorplan       96 s
    placement      503 s    5,397 um2 (56%)
    clock tree     151 s    5,748 um2 (59%)
    global route            5,802 um2 (60%)      -9.7 ps
    detailed route 3,660 s  violations 12,230 1,869 1,453 53 3 3 1 1 0
    finishing      143 s
    ECO          2,186 s    24 cells resized (6 up, 18 Vt), 67 nets routed again (961 472 467 4 0)
                            before -2.9 ps, after +14.4 ps; hold +7.4 ps

Sign-off (``signoff run signoff/ymir_tile.toml -j 6 --record``):
**SIGNOFF OPEN**, 26 checks passed; open: goals, the die area of
9,970.1 um2 against 9,750 um2, under its row in ``signoff/pending``.

- ``slack``: setup +0.1 ps at SS, the input path from ``beat_data[98]``
  to its port register; output setup +41.1 ps. Hold +7.2 ps at FF
  (``bits.slot_places[3]`` into ``bits.slot_places[1]`` on the scan
  input), +15.7 ps at SS.
- ``electrical``: no pin over at any corner (worst slew 297.7 ps against
  320 at SS on a bit buffer flop's scan input).
- ``clocks``: clock-pin slew 22.5 ps at TT, port skew 16.9 ps at FF over
  267 port registers.
- ``ir``: 0.158% (1.10 mV) on VDD; ``power`` 5.572 mW on the workload.
- ``drc``: the deck's 258 rules on 36 of 120 windows, no marker in a
  judged rule (19,227 in 11 stock rules); ``routing``: 0 violations,
  0 opens of 38,808 signal nets.
- ``bench``: 967.4 vectors per kcycle sustained, peak 1000, latency 15.
  ``coverage``: lines 100%, branches 98.9%. ``mutants``: 93.3% (28 of
  30), 95% in control (19 of 20); survivors 12 (job queue readiness),
  17 (``return_valid_port`` inverted) and 106 (the bit buffer's credit
  return).
- 38,755 placed cells, 5,757.0 um2; wire 206.1 mm.

A first sign-off run of the same layout failed ``gatesim``: the bridge's
assertion compared its read data with a register that had not yet been
loaded, at the first ``core_clk`` edge, in Verilator runs that start
registers at random values. The assertion is now armed from the second
edge, and the second run above passed ``gatesim`` (24 of 24).

The testbench then gained the ``credits`` and ``full_queue`` cases, the
tile's own bench of ``lane_valid`` and the check of the beats taken ahead
of ENABLE (be83cf1, dd9660b). A third full run on the same layout and
that testbench (``signoff run signoff/ymir_tile.toml -j 3 --record``,
17:50 to 18:46 on a shared machine) gave **SIGNOFF OPEN** again, 26
checks passed, goals open, with every figure as above but the mutants:
30 of 30 caught (2 more proved equivalent) and 20 of 20 in control, and
96.7% by the design's own bench alone, since only the tile bench sees
``lane_valid``.

Own checks on the tile:

- ``xcheck``: 499 cycles checked, no unknown control output; the run
  without resets was refused.
- ``targets`` (tile): SLVT 17.7% (6,877 of 38,755 cells), utilization
  60.0% (5,802.0 um2 of cells and taps in 9,667.4 um2).
- ``scan-shift`` (tile): chains of 2,567 and 2,568 flops, 5,135 in all.
- ``scan-shift-test``: 5 of 5 cases refused as they must be. The ``cut``
  case now cuts chain 0, since the middle flop's D net comes from a logic
  gate on this tile (it failed on the tiles of runs 28 and 29).

The top
-------

The top's outline follows from the tile: its floorplan reads tile
70.740 x 140.940 um, die 675.000 x 337.500 um and end strips 11.754 um
(``FLW-0903``). Tiles stand on a pitch of 82.656 um, with channels of
11.92 um and a spine of 53.46 um.

A first start of the top, with the bridge's assertion unarmed, was
stopped in global routing so that the top would be built on the RTL that
signs off. The second start took synthesis 132 s, floorplan 62 s,
placement 846 s, the tree 248 s and global routing with its repair
3,691 s, on a machine shared with the tile's sign-off and the testbench
work. The global routing step's own report (``5_1_grt.log``, slow
corner)::

    gate                 setup at SS   TNS        hold      slew misses
    first route          -202.5 ps                -32.1 ps  262
    repair_design        -135.4 ps                -32.1 ps  0
    after repair 1        -34.9 ps   -128.0 ps   +9.6 ps   0
    after repair 2        -28.9 ps   -332.5 ps  +10.1 ps   0
    shift mode                                    +1.8 ps

The first route left 843 gcell edges over capacity (run 29: 626), most on
M4, M6 and M2. After the second repair the 25 endpoints that miss are all
tile to tile, the return crossbar (worst ``tiles[0]`` into ``tiles[12]``
``return_residual[5]``); the beat broadcast that bound run 30 no longer
misses at this step. Run 29 read -11.4 ps at 2 endpoints here.

Detailed routing took 5,887 s and stopped after its tenth round, as set,
with 2 violations left::

    41,600  14,167  11,578  1,264  318  136  90  37  26  23  2

The ECO stage routes its changed nets and their neighbours again, which
in runs 29 and 30 ended at 0. The finishing step then wrote the top's
report, parasitics and GDS (196 s). A first start of the ECO stage was
ended by the end of a working session; ``make top-eco`` started it again
from the finished top, 19:09 to 21:30 for its first round at 12 threads.

The ECO stage's report (``eco_1.log``, slow corner; the figures marked
"with the tiles' uncertainty" count 49 ps more setup uncertainty at the
tiles' clock pins, the flat-timing margin that the stage repairs to)::

    round 1                              setup at SS   TNS        hold      slew
    routed top, tiles' uncertainty       -135.3 ps   -10.237 ns   -3.1 ps   2
    after repair_design (estimate)       -113.5 ps    -9.458 ns   -3.1 ps   0
    after setup repair (estimate)        -141.3 ps    -6.549 ns   -3.1 ps   0
    after hold repair                    -141.3 ps    -6.537 ns  +15.0 ps   0
    routed, tiles' uncertainty            -68.4 ps    -2.803 ns   +6.2 ps   0
    routed                                -52.8 ps    -1.588 ns   +5.9 ps   0

The routed top read -119.3 ps at SS without the tiles' uncertainty before
the ECO (a session of its own on ``final.odb`` and ``final.spef``), against
-28.9 ps on the global routes. The worst path runs from ``tiles[0]``'s
``result_residual[9]`` through the return crossbar into ``tiles[13]``'s
``return_residual[9]``: the tile's port drives 32.0 fF at a 158 ps slew
(439 ps from the clock pin), three buffers carry it to a fanout of 15
crossbar gates, and the last OR3x2 drives 24.0 fF at 157 ps. The top's
own register ``registers/gain_value[3]`` missed by 76.3 ps as well. The
wire scale of the stage measured 1.1793 times the estimate's wire
capacitance on 12,242 nets, and repair_design on the scaled estimate
added 488 buffers on 366 nets for slew. The setup repair resized 1,397
cells (1,050 of them to a faster threshold voltage) and added 114
buffers; hold repair added 142 buffers; 1,436 cells were added in all,
and 3,212 nets with 6,655 neighbours were routed again. The router went
from 45,147 violations to 2 (one M3 and one M4 spacing) in the 20
rounds set, 2 h 1 min; the second ECO round routes the nets again.

The second round (``eco_2.log``, 21:30 to 23:47) started from the first
round's routed database and its extracted parasitics::

    round 2                              setup at SS   TNS        hold      slew
    routed top, tiles' uncertainty        -68.4 ps    -2.803 ns   +6.2 ps   0
    after setup repair (estimate)        -137.0 ps    -1.876 ns   +6.2 ps   1
    after hold repair                    -137.0 ps    -1.876 ns  +15.0 ps   1
    routed, tiles' uncertainty           -104.6 ps    -2.082 ns   +9.1 ps   3
    routed                                -88.6 ps    -1.186 ns   +6.8 ps   3

The wire scale measured 1.1752 over 12,557 nets. Setup repair took the
failing endpoints from 350 to 61 and the TNS from -2.827 to -1.876 ns,
but its worst endpoint from -68.4 to -137.0 ps on the estimate
(``return_residual[6]`` into ``tiles[14]``), and it stayed the worst once
routed: -88.6 ps against the first round's -52.8 ps. Hold repair added
59 buffers. The stage added 371 cells and changed the footprint of 165,
routed 1,032 nets and 2,562 neighbours again, and the router went from
48,372 violations to 0 in 19 rounds (2 h 2 min). Three register-file
inputs (``registers/_09375_/A2`` and two more) ended 0.5 to 1.0 ps over
their 320 ps slew limit. ``make top-eco`` took 16,443 s for both rounds
and the finishing report.

Top sign-off (``signoff run signoff/ymir_led.toml -j 12 --record``,
23:47 to 00:53): **SIGNOFF FAIL**, 24 checks passed; failed: slack,
electrical and clocks, every failing item under its own row in
``signoff/pending``; open: goals (the die area, 227,812.5 um2 against
221,000) and levels (the tile's OPEN). The pending rows of these items were
written after this run, which still read run 30's single setup row. An
``--only lock,slack,clocks,electrical`` run on the same layout with the
new rows (01:30 to 01:40) read each failing item under its row, and those
three checks OPEN, with no row left under which nothing fails.

- ``slack``: setup -88.6 ps at SS, 53 of 19,899 endpoints, 1.186 ns in
  all (36 on the return crossbar into ``tiles[10]`` and ``tiles[12]`` to
  ``tiles[15]``, 11 on the beat broadcast into ``tiles[14]``, 6 on
  ``registers/gain_value``), the worst ``tiles[0]`` ``result_position[2]`` into ``tiles[14]``
  ``return_residual[6]``; +153.7 ps at TT and +225.8 ps at FF. Output
  setup: ``bs_ready`` -13.3 ps at SS, from
  ``resets/core_sync/second_stage``. Hold -7.2 ps at FF in both modes,
  191 of 17,717 endpoints, 0.419 ns in all, every one from an input
  (160 ``par_data``, 25 ``bs_data``, 6 ``bs_substream``); the worst,
  ``par_data[5]`` into ``parameters/entry_one[5]``, captured 67.3 ps
  after ``registers/cfg_valid[4]``, the register that the input budget
  counts from at FF. Hold +24.1 ps at SS and +10.4 ps at TT.
- ``electrical``: 3 pins over at FF, ``registers/_09375_/A2`` at
  321.0 ps and ``registers/_09060_/A2`` at 320.8 ps against 320 ps.
- ``clocks``: port skew 68.6 ps at SS, 61.2 ps at TT and 56.4 ps at FF
  against 55.6 ps; ``latents/head[177]`` is clocked at 563.5 ps at SS
  against a mean of 632.0 ps, and 264 of the 1,188 port registers are
  over at SS. Clock-pin slew 42.8 ps at TT; mean arrival 632.0 ps at SS.
- ``ir``: 0.65% (4.53 mV) on VDD, 0.50% on VSS; ``power`` 97.41 mW, 89.15 mW
  of it in the tiles (5.572 mW each).
- ``drc``: the deck on 463 of the die's 2,312 windows, no marker in a
  judged rule (507,490 in 18 stock rules), 3,948 s. ``lvs``, ``routing`` (0 violations), ``equiv``,
  ``rtl``, ``gatesim`` (24 of 24), ``bench``, ``coverage`` (lines 100%,
  branches 99.6%), ``mutants`` (96.7%, 93.3% by the design's own bench alone, and 100% in
  control; survivor 11,
  the reset value of ``bitstream.credits[21].available``) pass; 36,589
  cells synthesized, 48,908 placed (7,692.9 um2).

Own checks on the top (``make targets targets-test scan-shift
top-image-final views``, 23:47 to 23:59, then ``make flat``):

- ``targets``: top SLVT 15.3% (7,465 of 48,908 own cells, 7,692.9 um2),
  whole design 17.6% of 668,988 cells; outline 675.00 x 337.50 um, 2.000;
  16 tiles in 2 rows and 8 columns; channels 11.92 um, end strips 11.74
  to 11.77 um, spine 53.46 um. ``targets-test`` refused the SLVT tile and
  the top with a 15 um channel.
- ``scan-shift``: top 36 passed, 0 failed: 35 chains, 32 tile chains of
  2,567 and 2,568, top chains of 4,004 and 4,054, the ``pclk`` chain of
  84 (83 before the bridge's third acknowledge register), 90,302 scan
  flops; tile 3 passed.
- ``flat`` (on the sign-off netlists and parasitics of both levels):

  ::

      mode   corner  setup WNS  failing  hold WNS  failing
      func   SS      -85.0      51       22.7      0
      func   FF      201.8      0        -7.1      4
      shift  SS      4560.1     0        22.7      0
      shift  FF      4761.2     0        -7.1      4

  The 51 setup endpoints at SS: 44 across the tile boundary at up to
  -85.0 ps, 7 in the top at up to -27.2 ps, none inside a tile (+0.8 ps).
  The 4 hold endpoints at FF are across the boundary, from ``releaser``
  and ``registers`` into the port registers of ``tiles[5]`` to
  ``tiles[7]``; the top's sign-off reads the same pins at +6.8 ps through
  the tile's timing view.
- ``views``: every view written (23:53 to 23:59).

What changed from run 30 to run 31 at the top: the RTL (three beat
places, the bridge), the die (675.00 x 337.50 um against 657.72 x
328.86 um) and the ECO stage's wire scale (727283e). The tree settings
did not change. The causes of the port skew and of the hold difference
between the ECO stage and sign-off have not been found.
