Run 32: the skew round on run 31's routed top
=============================================

``make top-eco`` in run 31's build folder: the skew pass of 132fd80, then
the trim of 9b73dda and cf72c2d, each time with the finishing report. The
tile, the top's flow up to its two ECO repair rounds and their results are
those of run 31 (``runs/31-build.rst``), kept by their stamps. Measure sessions 6 threads each, side
by side; the apply and touch sessions 12 threads.

Cause of run 31's setup miss and port skew
------------------------------------------

A session of its own on run 31's sign-off layout and parasitics (the
sign-off's libraries and SDC, one corner) read the clock arrival at the
trunk buffers and the tiles' clock pins. At SS::

    trunk level        west          east
    first level        286.1 ps      221.1 ps    (from 127.9 ps at the root)
    column taps        411.5-427.0   322.1-328.8
    tile clock pins    445.7-463.1   354.7-362.4 (tiles[0] to [7], [8] to [15])

The two west nets of the first level, ``clock_trunk_west_repeater_net``
and ``clock_trunk_west_net``, carry 35.9 and 32.4 fF against 9.6 and
10.2 fF for their east twins: the router took them 30 um north and south
round the register region on M6 and M7 (the flow's routed top before the
ECO had 32.9 and 30.0 fF, so the detour is the flow's router's, not the
ECO's). The clock balance after the tree measures on placement estimates
and did not see it. The east tiles therefore see the clock 92 to 108 ps
before the west ones at SS (70 to 86 ps at FF), so that every path from a
west tile or west register into an east tile lost that much: the worst,
``tiles[0]`` into ``tiles[14]``, missed by 88.6 ps. The latents unit's
registers, at the east end, are clocked at 563 to 583 ps against a mean of
632.0 ps, hence the port skew of 68.6 ps.

The worst slack between the branches at SS shows both directions:
``tiles[0]`` into ``tiles[14]`` -88.6 ps and ``tiles[14]`` back into
``tiles[0]`` +106.1 ps, so no clock skew between the two tiles can give
both more than +8.75 ps.

Cause of the hold difference between the ECO stage and sign-off
---------------------------------------------------------------

The SDC counts the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``). The ECO stage (``eco.tcl``) reads the SDC
before the parasitics, so that register was chosen from unannotated
arrivals; sign-off reads the parasitics first. Sessions of their own on
the same database gave the worst hold at FF as -7.2 ps with sign-off's
libraries and the flow's parasitics, and as -7.2 ps with the flow's
libraries (clock-gate conditions taken off) and sign-off's parasitics; the
skew round's fast session, reading the parasitics first, reads -7.2 ps to
the digit, and ``eco.tcl``'s order +6.8 ps. ``eco.tcl`` is unchanged, so
that rounds 1 and 2 stay as built; its hold report for inputs is not
sign-off's.

The skew round
--------------

Measures (``eco_skew_slow.log``, ``eco_skew_fast.log``, 03:57 to 03:59):
1,006 leaf branches, 16 tile branches, 215 registers and gates that keep
their clock, 90 in the ``pclk`` domain; 11,592 setup pairs at SS and as
many hold pairs at FF; 1,292 port registers. Setup -88.6 ps at SS (TNS
-1.199 ns), hold -7.2 ps at FF, 279 inputs with hold slack below 4 ps at
FF.

Plan (``eco_skew.log``): setup -5.2 ps at SS between branches with 18
buffers: ``tiles[14]`` 4, ``tiles[12]`` 3, ``tiles[10]`` and
``tiles[13]`` 2, ``tiles[15]`` 1, and 1 on each of five leaves of the
register file (``gain_value`` among them) and one leaf of the latents
unit. 287 hold buffers at 279 inputs. ``registers/wire20211`` (the driver
of the three slew pins) to the SL flavour. With the new nets estimated:
setup -13.3 ps (``bs_ready``, which no branch moves), hold +6.8 ps in the
session's two corners, no slew miss. 305 buffers added, 597 nets and 723
nets of their neighbours routed again.

The planner's spread condition holds the port registers within 90 ps of
each other, not within 55.6 ps of the mean: the latents unit's port
registers at 563 to 576 ps at SS are within 90 ps of the latest port
register (654 ps) but more than 55.6 ps before the mean, so the plan
delayed only the one leaf below 564 ps.

Apply session (``eco_skew.log``, 03:59 to 06:00): the 305 buffers were
legalized with every other cell locked, and 597 changed nets with 723
nets of their neighbours lost their wires. The detailed router went from
49,135 violations to 0 in 14 rounds (1 h 49 min at 12 threads)::

    49,135  15,243  12,453  1,981  846  319  218  171  133  70  29  19  19  0

After extraction, in the session's two corners: setup -21.2 ps at SS (TNS
-0.084 ns; ``bs_ready`` -21.2, ``bitstream/credits[14]`` -16.9,
``registers/gain_value[0]`` -11.5, ``bitstream/credits[62]`` -8.9,
``tiles[1]`` ``release_valid`` -5.1 ps), hold +7.1 ps, no slew or
capacitance miss.

Touch session (``eco_skew_touch.log``): the first round swapped 50 cells
of the failing paths to the SL flavour, and the worst setup slack went
to -3.4 ps (TNS -0.004 ns) at 2 endpoints, ``tiles[12]``
``return_residual[5]`` -3.36 ps and ``tiles[15]`` ``return_residual[8]``
-0.29 ps, both through the return crossbar, whose cells were SL already;
hold stayed at +7.1 ps. The second round found no cell left to swap.
``make top-eco`` took 7,544 s for the round and the finishing report.

Trim (``eco_trim.log``, ``skew_trim.tcl``, 9b73dda and cf72c2d; it reads
the skew pass's database and parasitics in its two corners and changes no
wire)::

    step                                                  setup at SS  port skew at SS
    before                                                -3.4 ps      -67.5 ps, 260 registers past 51.5 ps
    clock_skew_10 (tiles[12]) BUFx24 L to R               -0.3 ps
    clock_skew_17 (tiles[15]) BUFx24 L to R               +3.3 ps
    clkbuf_0_latents/head_clk BUFx8 L to R                +3.3 ps      -57.7 ps
    clkbuf_0_clock_column_7_gate_lead_0_net BUFx8 L to R  +3.3 ps      -55.8 ps
    clkbuf_3_5__f_clock_column_4_register_lead_3_net      +3.3 ps      -53.9 ps, 60 registers past 51.5 ps
      BUFx8 L to R

Hold stayed at +7.1 ps in the session's two corners. The port-skew search
then found no low-threshold clock cell left on the early registers' paths
that gained. The trim and the finishing report took 308 s.

A first sign-off run of the skew pass's layout before the trim (started
06:05, stopped at 06:19 so that the trim could run) read setup -3.4 ps at
SS at 2 endpoints and found nothing failing under the pending rows of
output setup, hold and slew. A second, on the layout with the two setup
swaps only (started 06:23, stopped at 06:39), found nothing failing under
the setup row either, and read port skew 67.5 ps at SS and 59.8 ps at TT
(258 of 1,188 port registers over), met at FF.

Sign-off
--------

Tile (``signoff run signoff/ymir_tile.toml -j 3 --record``, 05:19 to
06:05, on run 31's tile and the die-area goal of 9,970.1 um2 that the
limits now hold): **SIGNOFF PASS**, 27 checks passed. Every figure is
run 31's: setup +0.1 ps at SS, hold +7.2 ps at FF, die 9,970.1 um2, IR
0.16%, 5.572 mW, bench 967.4 / 1000 / 15.

Top (``signoff run signoff/ymir_led.toml -j 9 --record``, 06:45 to 08:00,
on the trimmed layout, with the pending rows of the met items removed):
**SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna,
rebuilt, faults, record.

- ``slack``: setup +3.3 ps at SS (``tiles[14]`` ``result_position[1]``
  into ``tiles[11]`` ``return_residual[4]``), +163.6 ps at TT, +229.7 ps
  at FF; output setup +44.2 ps at SS (``lat_valid``); hold +3.9 ps at FF
  (``par_data[252]`` into ``parameters/entry_one[252]``), +24.7 ps at SS,
  +14.5 ps at TT; shift met.
- ``electrical``: no pin over at any corner (worst 260.2 ps at FF, the
  register-file pin that missed in run 31).
- ``clocks``: port skew 53.9 ps at SS, 51.6 ps at TT, 50.3 ps at FF
  against 55.6 ps, 0 of 1,188 port registers over; clock-pin slew 44.2 ps
  at TT; mean arrival 635.7 ps at SS; skew over all registers 120.7 ps.
- ``drc``: the deck's 258 rules on 463 of the die's 2,312 windows, no
  marker in a judged rule (507,849 in 18 stock rules), 4,420 s; ``lvs``,
  ``routing`` (0 violations, 0 opens of 50,451 signal nets) pass.
- ``ir``: 0.65% (4.53 mV) on VDD, 0.50% on VSS; ``power`` 97.62 mW,
  89.15 mW of it in the tiles.
- ``bench``, ``coverage`` (lines 100%, branches 99.6%), ``mutants``
  (96.7%, 93.3% by the design's own bench alone, 100% in control;
  survivor 11 as in run 31), ``equiv``, ``rtl``, ``gatesim`` (24 of 24),
  ``crossings``, ``grid``, ``goals`` (die 227,812.5 um2 against
  228,542.1) pass. 36,589 cells synthesized, 49,213 placed
  (7,721.7 um2); wire 1,086.5 mm.

Own checks on the top (``make targets targets-test scan-shift
top-image-final views``, 06:45 to 06:54, then ``make flat``, 06:54 to
07:19):

- ``targets``: top SLVT 15.3% (7,516 of 49,213 own cells), whole design
  17.6% of 669,293 cells; outline 675.00 x 337.50 um, 2.000; channels
  11.92 um, spine 53.46 um; ``targets-test`` refused both broken inputs.
- ``scan-shift``: top 36 passed (35 chains, 90,302 flops), tile 3
  passed. A first start of it, side by side with the sign-off run and
  CI, stopped as its Verilator build's make exited with 2 after linking;
  started again, it passed.
- ``flat`` (on the sign-off netlists and parasitics of both levels)::

      mode   corner  setup WNS  failing  hold WNS  failing
      func   SS      0.8        0        22.7      0
      func   FF      206.6      0        -2.0      1
      shift  SS      4560.8     0        22.7      0
      shift  FF      4760.0     0        -2.0      1

  Setup at SS: +23.0 ps in the top, +0.8 ps inside a tile, +5.9 ps
  across the boundary. The hold miss is ``releaser/release_gain[7]`` into
  ``tiles[6]`` ``release_gain_port[7]``, across the boundary; the top's
  sign-off meets it through the tile's timing view. It stands under its
  pending row (``top_flat_timing``).
- ``views``: every view written.

``xcheck`` and ``scan-shift-test`` were not run again: their inputs (the
RTL and the tile) are run 31's, where both passed.

What is left
------------

- The flat hold miss above.
- The planner's spread condition (pairwise, 90 ps) is not sign-off's
  (from the mean, 55.6 ps); the port skew was met by the trim with
  1.7 ps to spare.
- ``eco.tcl`` still reads the SDC before the parasitics, so its hold
  report for inputs is not sign-off's; changing it would rebuild its two
  rounds and give another layout than this one.
