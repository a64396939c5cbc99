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

Not done: the scale is not in the flow, no make signoff ran with it, and
the DRC did not run on this layout. A fourth round with the same scale
was started on this result (side run 30-e2) and had not ended when this
record was written.
