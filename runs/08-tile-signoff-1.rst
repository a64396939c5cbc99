First sign-off of the routed tile
=================================

``signoff run signoff/ymir_tile.toml`` was run in full on the database of
run 07 (M5 straps at 2.7 um, chains not yet stitched, input budget 85% of
the period). It took 12 minutes. The verdict was SIGNOFF FAIL with 24
checks passed and three failed::

    FAIL  structure    4 of 6 items passed, 34 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], scan_out[1]
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1]
    FAIL  slack        24 of 30 items passed, 76 s
            fail hold/func/FF: -0.045252 ns (at least 0), issue_mean[11] to issue_mean_port[11]$_DFF_P_/D; 210 of 4705 endpoints miss, by 6.763 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ymir_tile: run once with --record, and commit it

Every layout and function check passed, among them DRC, LVS, routing,
equivalence, gate-level simulation, crossings, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst of func and shift, SS, TT, FF)
     - +6.1 ps
   * - hold slack
     - -50.4 ps (210 endpoints, all port registers)
   * - power at TT on the workload
     - 5.76 mW (clock 2.46 mW, leakage 0.14 mW)
   * - static drop
     - 0.17% (1.16 mV)
   * - utilization
     - 63.4%
   * - clock latency, skew, port skew (SS)
     - 256 ps, 33 ps, 17 ps

Cause
-----

The unread scan inputs and the constant scan outputs are those of the
unstitched chains. The hold misses are all at port registers fed straight
from a tile input. The input window was 0 to 85% of the period from the
mean clock arrival. At FF the input needs about 50 ps of buffering, which
is about 80 ps at SS, while the setup slack of the same path at SS was
61 ps::

    repair_timing -hold -hold_margin 10
    [INFO RSZ-0046] Found 210 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% | -52.482 | -7573.120 | job_position_port[2]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Fix
---

The chains are stitched after global placement
(``flow/ymir_tile/scan_stitch.tcl``), and the own floorplan check traces
both chains and fails on a cut chain. The input budget is lowered to 80% of
the period, which gives hold repair 55 ps more room. The top is timed
against the tile's views, which carry the buffers. A row of
``runs/signoff.csv`` is recorded with the next full run.
