Third sign-off of the routed tile
=================================

The tile was routed again with a port buffer on each ``scan_out`` and with
input hold repaired against a minimum input delay of -20 ps in the flow
(8 threads; routing 2,853 s). ``signoff run signoff/ymir_tile.toml
--record`` gave SIGNOFF FAIL with 24 checks passed and two failed::

    FAIL  electrical   7 of 13 items passed, 69 s
            fail slew/func/SS: 22 pins over; worst loop.s3_slot[0]$_DFF_P_/D 0.3323 ns (at most 0.32), _43382_/A1 0.331 ns (at most 0.32)
    FAIL  slack        25 of 30 items passed, 73 s
            fail setup/func/SS: -0.022116 ns (at least 0), bits.head[2]$_SDFF_PN0_/QN to loop.s3_window[0]$_DFF_P_/D; 6 of 9332 endpoints miss, by 0.08775 ns in all
            fail hold/func/FF: -0.016277 ns (at least 0), release_gain[0] to release_gain_port[0]$_DFF_P_/D; 160 of 9332 endpoints miss, by 0.8657 ns in all

The port buffers passed, and so did structure, equivalence, the RTL match,
gate-level simulation, crossings, routing, DRC (19,202 markers in 11 rules
that stock blocks also break, which the command does not judge), LVS,
coverage, mutants, power and drop.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 12
   * - setup slack (ps)
     - +5.8
     - -22.1
   * - hold slack at FF (ps)
     - -8.9 (104 endpoints)
     - -16.3 (160 endpoints)
   * - pins over the slew limit
     - 0
     - 22
   * - power at TT (mW)
     - 5.80
     - 5.82
   * - static drop
     - 
     - 0.16% (1.10 mV)
   * - utilization
     - 
     - 66.7%
   * - clock latency and skew at SS (ps)
     - 
     - 257 and 28

The flow could not use the extra 20 ps on most port registers. A hold
path that needs 18 ps more at FF takes about 30 ps at SS, and repair
declined where that would eat into setup::

    release_gain_port[0]  hold at FF -17.7 ps   setup at SS +62.4 ps

The port register sits behind a loaded leaf of the clock tree (40 ps on
its last buffer at FF against about 20 ps on the others), which moves it
40 ps after the mean arrival.

Fix
---

The last misses are repaired on the routed database by an ECO stage
(``flow/ymir_tile/eco.tcl``, ``make tile-eco``). It reads the flow's
parasitics at both corners, runs ``repair_design`` and setup and hold
repair, then puts whole delay buffers in front of each register still
short of hold where the setup slack can pay for two of them, reroutes the
nets whose pins changed, and lets the flow write the final report and GDS
again.
