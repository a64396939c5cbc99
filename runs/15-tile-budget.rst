Tile with a minimum input delay
===============================

The tile was built again from its RTL with three changes that the misses of
runs 12 and 13 called for (8 threads; synthesis 115 s, floorplan 77 s,
placement 472 s, clock tree and repair 203 s, routing 3,098 s, finishing
141 s, ECO 1,526 s):

- the minimum input delay of the port budgets is 30 ps, in
  ``constraints/ymir_tile.sdc`` and in ``signoff/ymir_tile.toml``
  (``input_ns = [0.03, ...]``) for both modes, and the flow repairs input
  hold against 10 ps;
- repair keeps every slew 10% under its limit (``SLEW_MARGIN = 10``);
- the ECO stage repairs setup with 12 ps to spare, since sign-off read the
  input path ``cfg_address[3]`` 6 ps slower than the stage's own extraction.

The clock tree step put in 3,658 hold buffers, about as many as before,
most of them on shift paths. The ECO stage needed no hand hold buffer and
rerouted 130 nets.

Sign-off
--------

``signoff run signoff/ymir_tile.toml -j 8 --record``, first on the ECO with
5 ps of setup margin, then on the ECO with 12 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - first ECO, 5 ps
     - second ECO, 12 ps
   * - verdict
     - FAIL
     - FAIL (slack, electrical pending row)
     - PASS, 26 checks passed
   * - setup at SS (ps)
     - -22.1 (6 endpoints)
     - -0.2 (1 endpoint)
     - +3.8
   * - hold at FF (ps)
     - -16.3 (160 endpoints)
     - +5.2
     - +5.2
   * - pins over the slew limit
     - 22
     - 0
     - 0
   * - power at TT on the workload (mW)
     - 5.82
     - 5.82
     - 5.82
   * - static drop
     - 0.16%
     - 0.16%
     - 0.16% (1.10 mV)
   * - clock latency and skew at SS (ps)
     - 257 and 28
     - 256 and 29
     - 256 and 29
   * - placed cells, cell area
     - 40,319, 5,639 um2
     - 40,385, 5,644 um2
     - 40,385, 5,644 um2

The last run's worst setup path is still the input ``cfg_address[3]``::

    0.8888    1.1651 ^ input external delay
    0.0282    1.1972 ^ hold7517/Y (BUFx2_ASAP7_75t_R)
    0.0301    1.2273 ^ input137/Y (BUFx2_ASAP7_75t_L)
    0.0464    1.2737 ^ hold7518/Y (BUFx2_ASAP7_75t_R)
              1.2761   data arrival time
              1.2799   data required time
              0.0038   slack (MET)

DRC is clean apart from the 19,020 markers in rules that stock blocks also
break, which the command does not judge. Own checks on ``eco.odb``
(``scripts/check_targets.tcl``): SLVT 17.3% of the cells (6,975 of
40,385), passed; utilization 66.7%, failed against the target of 60%.

What follows
------------

The tile is signed off. Its utilization stays open: the hold buffers on
the shift paths between neighbouring flip-flops take about 6 points. The
top now takes this tile's views (``build/ymir_tile``), and the top's flat
timing must show the 30 ps that the tile's inputs expect.
