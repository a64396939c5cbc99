Tile ECO on the routed database
===============================

The ECO stage ran on the routed tile of run 12 (8 threads, 1,682 s, of
which detailed routing took most). The first attempt stopped in detailed
routing on a pin that had lost its access point after its neighbours
moved::

    [ERROR DRT-1231] Pin reconstruction.gain_read\[3\]$_DFFE_PP_/SI does not have access point

With the untouched cells locked during legalization it ran through::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0094] Found 8 endpoints with setup violations.
    [INFO RSZ-0046] Found 195 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0962] ECO: 144 hold buffers put in by hand, 57 endpoints left for want of setup slack.
    [INFO FLW-0961] ECO: 390 nets to route again.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of the result (``signoff run signoff/ymir_tile.toml --record``)
was stopped after 20 of its checks, to make room for the next ECO run, so
power, drop, DRC, gate-level simulation, the RTL match and mutants were
not judged on this database. The checks that ran gave:

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - after the ECO
   * - electrical (slew)
     - 22 pins over 320 ps
     - passed
   * - setup at SS, func
     - -22.1 ps, 6 endpoints
     - -33.7 ps, 102 endpoints (``beat_data`` port registers)
   * - hold at FF
     - -16.3 ps, 160 endpoints
     - -16.6 ps, 57 endpoints
   * - LVS
     - passed
     - ``gds/wires``: 8 wires of the database missing from the GDS, on M2

Cause
-----

The hand-placed hold buffers were allowed where the setup slack at SS
covered twice their delay at FF (22 ps a buffer). A ``BUFx2_ASAP7_75t_R``
with its wire takes about 30 ps at SS, so the input paths of the
``beat_data`` port registers lost setup. The endpoints left out were those
with less setup slack, among them ``release_gain_port[0]`` (hold -17.7 ps,
setup +62.4 ps). The missing GDS wires are the router's patches, which
``extract_parasitics`` dropped before the database was written.

Fix
---

The stage now counts 30 ps a buffer at SS with 10 ps to spare, writes the
database before extraction, extracts its own input parasitics, starts from
the flow's final database each time (``build/ymir_tile/final.odb``) and
writes ``eco.odb`` and ``ymir_tile.gds`` beside it, from which the timing
views are written.

The corrected stage was run again from the flow's final database. With
the flow's parasitics and 30 ps a buffer at SS it put in 13 hold buffers
by hand and left 157 port registers short of hold for want of setup
slack::

    [INFO FLW-0962] ECO: 13 hold buffers put in by hand, 157 endpoints left for want of setup slack.
    [INFO FLW-0961] ECO: 159 nets to route again.

Its result has not been through sign-off yet.

``signoff run signoff/ymir_tile.toml --only slack,electrical,lvs`` on that
result gave::

    fail setup/func/SS: -0.042881 ns (at least 0), bits.head[0]$_SDFF_PN0_/QN to loop.s3_window[7]$_DFF_P_/D; 14 of 9332 endpoints miss, by 0.2076 ns in all
    fail hold/func/FF: -0.014678 ns (at least 0), release_gain[0] to release_gain_port[0]$_DFF_P_/D; 137 of 9332 endpoints miss, by 0.6185 ns in all
    fail slew/func/FF: 38 pins over; worst place5870/A 0.3591 ns (at most 0.32), _43284_/A2 0.325 ns (at most 0.32)

LVS passed, so the missing patches are mended. Setup and slew are worse
than in run 12, and hold is about the same: the ECO does not close the
tile. The other checks were not run on this database.
