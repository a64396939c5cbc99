Second sign-off of the routed tile
==================================

The tile was rebuilt with its chains stitched after global placement and
an input budget of 80% of the period (run 4 of the flow, 8 threads), and
``signoff run signoff/ymir_tile.toml --record`` was run in full. The
verdict was SIGNOFF FAIL with 24 checks passed and two failed::

    FAIL  electrical   12 of 13 items passed, 72 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    FAIL  slack        28 of 30 items passed, 72 s
            fail hold/func/FF: -0.008902 ns (at least 0), beat_data[76] to beat_data_port[76]$_DFF_P_/D; 104 of 9332 endpoints miss, by 0.306 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - setup slack (ps)
     - +6.1
     - +5.8
   * - hold slack (ps)
     - -50.4 (210 endpoints)
     - -8.9 (104 endpoints, FF only)
   * - cell area (um2)
     - 5,358
     - 5,646
   * - power at TT (mW)
     - 5.76
     - 5.80
   * - timed endpoints
     - 9,522
     - 18,780

The timed endpoints doubled because the scan inputs now start real paths.
The flow inserted 3,595 hold buffers, most of them on the shift paths
between neighbouring flip-flops.

Cause and fix
-------------

The last flip-flop of each chain drives a functional net, and the stitch
connected the port to that net after the port buffer had gone, so the
port met logic directly. The stitch now puts a buffer in front of each
``scan_out`` that has none.

The hold misses are input port registers. After a repair with a margin of
10 ps at the clock tree stage, routing left them up to 9 ps short at FF. A
margin of 25 ps for every endpoint was tried next and stopped the flow at
the buffer limit (RSZ-0060, 7,573 hold buffers, most on shift paths). The
flow now repairs input hold against a minimum input delay of -20 ps in
``post_cts.tcl`` alone, while sign-off keeps 0.
