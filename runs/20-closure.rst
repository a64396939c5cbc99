Run 20: gain array, register region and slew limits at the top
================================================================

Run 20 rebuilds the top from synthesis on the routed tile of run 19. The
tile is unchanged. Its chain-ordering script changed after run 19 (the
kept buffer at a shared chain end), so a side run of the tile's tree step
with the new script was compared with run 19's: the two tree databases are
byte-equal (SHA-1 ce456ee6), since no tile chain end shares a net with
logic, and the tile's stage stamps were brought up to the new script
without routing it again. Threads: 8 up to the tree, 10 from global
routing on.

Causes taken from run 19
------------------------

Three causes were read from run 19's databases and reports before this run.

- Each gain word's twelve flops were spread over the whole register
  region: on the placed top the half-perimeter of a gate's flops was 74 um
  on average (52.9 x 37.0 um at word 46), because the placer follows each
  bit's read tree. The ICGx3 gates that drive their words without a tree
  then gave 327.1 ps of clock-pin slew, and the chain order by clock leaf
  made shift links across the region: sign-off found 6,147 slew misses,
  1,125 of them at gain register scan inputs (2.17 ns at worst).
- The tile's timing views carry no transition limit on their inputs, so
  repair never saw the slew at a tile pin. On the worst release path the
  placement estimate already gave 552 ps at ``tiles[0]``'s
  ``release_valid``, and the routed wires 955 ps::

      net                          placement estimate    routed (SPEF)
      tiles[3] flag_head output    21.8 fF  139.5 ps     48.9 fF  324.7 ps
      place12625 to the tiles      55.0 fF  552.4 ps     76.8 fF  955.6 ps
      path slack                   +86.1 ps              -278.2 ps

- The top was placed and routed on the tile's early views, so sign-off's
  macro check found the routed tile's LEF different.

Changes
-------

- ``constraints/ymir_led.sdc`` sets the cells' 320 ps transition limit on
  every pin, and placement repairs slew and capacitance with margins of
  30% (``SLEW_MARGIN``, ``CAP_MARGIN``).
- The gain vector is placed as an array before global placement
  (``register_array.tcl``): each word's ICGx3 and twelve flops in one row,
  the words in every third spine row between taps. ``place_global.tcl``
  frees it after global placement: with the cells left fixed, repair sized
  a word's flop to SDFHx4 and legalization stopped on the overlap
  (DPL-0033).
- The core reset synchronizer is placed with the west region.
- The top is built on the routed tile's views (``TOP_TILE_VIEWS``).
- Repair of slew after the chain order runs at the start of the global
  routing step, on the placement estimate. In the tree's own session,
  ``repair_design`` after the chain order stopped with ORD-2033.

Placement of the register region
--------------------------------

Four placements were judged at global routing. Each row is one full
placement, tree and global route of the top:

.. list-table::
   :header-rows: 1

   * - register region
     - setup after the tree
     - hold buffers
     - overflow (gcell edges)
     - setup at global routing
     - TNS
     - slew misses
   * - run 19, no array, next to the deal
     - -175.05 ps
     - 3,652
     - 1,117
     - -322.72 ps
     - -126.0 ns
     - 4,374
   * - A: array next to the deal, fill 0.35
     - -38.75 ps
     - 3,285
     - 1,866 (1,855 at x = 160 to 240 um)
     - -576.27 ps
     - -255.7 ns
     - 657
   * - B: array east of the crossbar, fill 0.35
     - -2.04 ps
     - 3,135
     - 2,856 (1,942 at x = 360 to 440 um)
     - -1117.87 ps
     - -195.2 ns
     - 1,007
   * - C: array in every other gap east of the crossbar, fill 0.15
     - -32.48 ps
     - 3,655
     - 1,120 (969 at x = 400 to 480 um)
     - -832.36 ps
     - -270.0 ns
     - 777
   * - D: array next to the deal, region to the release, fill 0.15
     - -36.02 ps
     - 3,136
     - 2,054 (1,764 at x = 160 to 240 um)
     - -525.38 ps
     - -222.0 ns
     - 606

The overflow follows the register region wherever it stands, so the
cause is the region's own wiring and not only the buses that pass it. The
registers' nets (8,794, without supplies) come to 221,011 um of
half-perimeter in a region of about 100 x 45 um, about 49 um of wire per
um2, while the six routing layers offer about 30 tracks per um after the
router's derating. The worst paths at global routing are beat bus nets
that cross the region and are detoured round it (92.9 fF on a 104 um
span in A, 117.5 fF in B, with 0.7 and 1.3 ns of wire delay). Attempt C
therefore spreads the region over the spine east of the crossbar at a
fill of 0.15, with the array's four columns in every other gap between
taps, and the release and crossbar regions at a fill of 0.35.

Spreading the region brought the overflow back to run 19's figure (1,120
against 1,117 gcell edges) and cut the slew misses at global routing from
4,374 to 777, but the worst setup path became the gain lookup itself. The
deal's channel register at the west end drives the word select decode of
an array now 175 um long, and one select net, detoured through the
region's remaining overflow, carries 89.9 fF with 844.5 ps of wire delay::

    dealer/issue_channel[7]$_DFF_P_/QN              738.5
    registers/place13971/Y (BUFx6f)         89.9 fF   1229.3
    clone21191/Y (BUFx4)                            2073.8   (844.5 ps)
    releaser/table_entries[12].entry[11]/D          2476.3   slack -832.36 ps

Hold misses of about 80 ps stand at the release's registers in all three
placements at global routing (``release_gain``, ``channel_delay``,
``head_channel``), against +9.98 ps after the tree on the placement's
estimate. They were not traced in this run.

Clock-pin slew at the gain registers
------------------------------------

The array does what it was for. The same script (TT libraries, wires
estimated from placement, clock wires on M5) read the clock pins of the
gain registers and gates on run 19's finished top and on attempt C's tree
database::

    run 19, finished top     2,080 pins  worst 147.5 ps  886 over 60 ps   (all 8,307 clock pins: 224.6 ps, 975 over)
    run 20 C, after the tree 2,080 pins  worst  33.9 ps    0 over 60 ps   (all 8,307 clock pins:  47.7 ps,   0 over)

Sign-off had read 327.1 ps at TT on run 19's routed wires. No attempt of
this run was routed, so sign-off's figure for the array is still open.

Chain ends
----------

On attempt C's tree database each of the 35 ``scan_out`` ports sits on a
net with exactly one driver and no other load (own query on the
database), so the doubly driven chain ends of run 19 are gone at the
tree. Sign-off's structure check and the scan shift simulation need a
routed top and were not run.

Attempt D
---------

D puts the array back next to the deal, where the lookup path is
shortest, and lets the register region reach the release region at a
fill of 0.15. The placer packed the registers' cells next to the deal at
its own density all the same (``PLACE_DENSITY`` 0.55; the region's east
half stayed nearly empty), so D routed much as A did. Its worst path is
again a beat bus net detoured round the register region (88.4 fF, 622.5
ps of wire delay from ``place14925`` to ``place14924``), then the gain
lookup at -461.5 ps. D is what the flow now builds.

Verdict and what was not done
-----------------------------

No attempt met the gate (setup within 5% of the period, no slew misses),
so detailed routing was not started and the top was not finished or
signed off in this run. Run 19's finished top stays the best routed
database. What run 20 settled:

- The register region's own wiring, not the buses passing it, causes the
  overflow: it follows the region to any place in the spine.
- The array takes the gain registers' clock-pin slew from 147.5 to
  33.9 ps (estimated) and the top's slew misses at global routing from
  4,374 to 606 to 1,007.
- Repair at global routing stays off: in run 19's side run of one round,
  ``repair_design`` alone took 2,023 s (1,100 buffers) and
  ``repair_timing`` 3,743 s.

Next, at the cause: lower the registers' wiring (the gain vector is read
by two 160-way selections, the lookup at issue and the APB read), or give
the region cell padding so that the placer spreads it; route the beat bus
over the tile rows on M6, as the plan intends for the long buses; and
trace the hold misses of about 60 to 80 ps at the release registers.

``runs/ymir_led-place.png`` shows placement D. ``runs/ymir_led-final.png``
is still run 19's finished top.
