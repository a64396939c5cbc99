Side run 30-e1: a third ECO round with the estimate scaled to the routed wires
==============================================================================

A test of the cause that run 30 left (``runs/30-top.rst``): each ECO round
times the nets that it changes on the placement estimate, and extraction
finds more wire capacitance on the routed nets than the estimate gives.

What ran
--------

A copy of ``flow/ymir_led/eco.tcl`` of 2529945 with one addition, outside
the repository: ahead of its placement estimate, the round writes that
estimate as a parasitics file, sums the total capacitance of every net
that the estimate puts at 5 fF or more in both that file and the routed
parasitics that the round starts from, and sets the estimate's signal
wire capacitance (the platform's ``set_wire_rc -signal`` value) to that
ratio times the platform's; the resistance stays the platform's. On run
30's top the ratio was 1.1654 over 11,248 nets. The round ran as a third
round on run 30's routed top (``eco_2.odb`` and ``eco_2.spef``), with the
stage's settings (10 threads, margins 15 ps, 49 ps at the tiles' clock
pins), in a copy of run 30's build; the flow then finished the top (report
and GDS) and sign-off ran without the DRC, RTL, bench, coverage and
mutation checks (``--only``, 10 jobs).

Result
------

::

    before repair        setup -54.5 ps (with the tiles' uncertainty), hold +13.6 ps
    after setup repair   +15.3 ps
    to route again       193 changed nets (72 cells added, 34 resized), 502 nets of neighbours
    router violations    46,507  13,869  10,583  1,349  277  132  79  24  24  0
    after routing        -26.4 ps with the tiles' uncertainty, -10.4 ps without (TNS -0.020 ns), hold +13.2 ps, 0 slew
    time                 5,390 s (the routing shared the machine with a CI run for 20 minutes)

Repair read +15.3 ps and routing gave -26.4 ps: 41.7 ps apart, against
68.2 ps in run 30's second round without the scale (+13.7 and -54.5 ps).

Sign-off (``build/signoff/e30`` of the scratch build):

- ``slack``: setup -10.4 ps at SS, ``bitstream/beat_data[27]`` into
  ``tiles[14]`` (2 of 19,897 endpoints, 0.020 ns in all; the other is
  ``beat_data[42]`` into ``tiles[14]`` at -9.6 ps); +142.5 ps at TT,
  +203.8 ps at FF. Hold met: +22.3 ps at SS, +20.1 ps at TT, +7.2 ps at
  FF.
- ``electrical``: no slew or capacitance miss (the check failed only on
  the scratch clone's stale pending row).
- ``lvs``, ``ir``, ``clocks``, ``power``, ``gatesim``, ``equiv``,
  ``grid``, ``macros``, ``constraints`` and the rest that ran: pass.

Side run 30-e2: a fourth round
------------------------------

The same round again on side run 30-e1's result (``eco_3.odb`` and its
extracted parasitics; the ratio measured there was 1.1652 over 11,268
nets), at a lower scheduling priority::

    before repair        setup -26.4 ps (with the tiles' uncertainty), hold +13.2 ps
    after setup repair   -37.3 ps (TNS from -0.064 to -0.041 ns): repair made the worst endpoint worse
    to route again       139 changed nets (50 cells added, 24 resized), 334 nets of neighbours
    router violations    47,324  13,173  10,441  1,159  344  220  149  67  66  66  65  65  13  7  3  3  0
    after routing        -11.2 ps with the tiles' uncertainty, +4.8 ps without (TNS 0), hold +12.1 ps, 0 slew
    time                 5,591 s

Sign-off without the DRC, RTL, bench, coverage and mutation checks
(``--only``, 10 jobs, ``build/signoff/e30r4`` of the scratch build):

- ``slack``: every timing item met; the check failed only because the
  scratch clone's pending row had nothing left to fail under it. Setup
  +4.8 ps at SS, +142.3 ps at TT, +202.0 ps at FF; hold +21.9 ps at SS,
  +19.9 ps at TT, +7.9 ps at FF.
- ``electrical``: no slew or capacitance miss (failed only on its stale
  row).
- ``grid``, ``parasitics``, ``corners``, ``macros``, ``gatesim``,
  ``power``, ``equiv``, ``structure`` and the rest that had ended when
  this record was written: pass.

Not done: the scale is not in the flow, no make signoff ran with it, the
DRC did not run on these layouts, and flat timing did not run on them.
Four rounds (two without the scale, two with it) took about 5.5 hours at
10 threads.
