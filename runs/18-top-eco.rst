Top: smaller tree buffers and the ECO stage
===========================================

Run 18 rebuilds the top from run 17's placement with two changes: the
trees below the trunk are built from BUFx8 and BUFx4 only (commit
8dfc82b), and a scripted ECO stage repairs the routed top (``make
top-eco``, ``flow/ymir_led/eco.tcl``). Threads: 4 for the tree, 10 for
routing, finishing and the ECO stage.

Tree and routing
----------------

The tree and routing databases of this run are those of the clock buffer
experiment recorded in run 17: it ran the committed flow's scripts with
the change of commit 8dfc82b, from run 17's placement (the same
``3_place.odb``, byte for byte) and at the same thread counts, and its
results were installed as the flow's with the stage stamps that make
computes for them. A rebuild of those two stages from the committed files
was not run again in this run.

- Tree: BUFx24 1,453 to 347; the register region's hot spot 78 to 70%
  covered; skew at the registers 40 to 58 ps; the flow's estimate after
  the tree setup +0.35 ps, hold +9.68 ps.
- CUGR: wire overflow 58,950 on 26,704 nets; detailed routing 1 h 44 min
  on 10 threads, violations after each of the ten rounds::

      44584 14526 12048 1763 706 474 378 235 170 78 25

The finished top of this run, before the ECO stage, is pictured in
``runs/ymir_led-final-18.png`` (the same script as ``make
top-image-final``; cells by unit, tiles hatched). The grey core of tree
and hold buffers inside the register region is smaller than in run 17's
picture.

Why the routed top misses setup
-------------------------------

Read from the finished top before the ECO stage (``final.odb`` and its
parasitics, slow corner):

- The worst path, ``dealer/issue_channel[2]`` to
  ``releaser/table_entries[29].entry[5]``, -2055.0 ps, spends 412.5,
  672.9 and 516.8 ps in three wires. ``net13467`` (a BUFx5 to 11 sinks)
  is routed from the spine up the channel at x = 239.7 um and along the
  die's top edge at y = 313 um, outside the core, and back: its
  extraction holds two resistors of 4.2 kOhm, each a run of 135 um of M3
  in the channel. ``registers/net12383`` goes down to the bottom edge the
  same way (4.1 kOhm at x = 237.2 um).
- On a path from ``tiles[1]`` through the crossbar, ``crossbar/net16628``
  has an HPWL of 92 um and 217 um of wire, 161 um of it on M3, with
  87 fF and 15.5 kOhm: 586 ps of wire delay.
- The top's extraction holds 809 resistors over 2 kOhm (sign-off's of run
  17: 846), the tile's none. The tile routes on M1 to M5 only, so the
  detours are the top's: nets of the spine that leave it through the
  channels and round the tiles.
- The same misses show at global routing already. The flow's global
  route step, run again on this run's tree database with a report hook
  (``estimate_parasitics -global_routing``, CUGR as in the flow), reads
  setup -1638.85 ps (TNS -594.6 ns), hold -136.31 ps and 2,452 slew
  misses. The flow's routing step has no timing report (metrics are off),
  so this was not seen before detailed routing.

ECO stage
---------

``flow/ymir_led/eco.tcl`` reads the finished top with the flow's
parasitics at both corners and the routed tile's views, then:

1. ``repair_design``, ``repair_timing -setup -setup_margin 12`` and
   ``repair_timing -hold -hold_margin 8``, with the flow's cells kept off;
2. moves each new cell that lies over a tile or its halo to the nearest
   free edge (332 cells), since legalization cannot reach them (the
   DPL-0036 stop of run 16);
3. legalizes with the other cells locked, and drops the wires of each net
   whose pins changed or moved (8,598 nets; 2,129 cells resized);
4. routes globally again by CUGR and runs detailed routing, and where the
   router stops on a pin without an access point (DRT-1231), drops the
   wires of that cell's nets and runs it again.

The repair, in the stage's own estimate (slow and fast corners in one
session, flow parasitics)::

    before repair          setup -2055.0 ps  TNS -750.1 ns  hold -110.7 ps  5,130 slew  42 capacitance
    after repair_design    setup -1565.6 ps  TNS -344.2 ns  hold -110.7 ps    713 slew   3 capacitance
    after setup repair     setup  -962.8 ps  TNS  -87.9 ns  hold -110.7 ps    633 slew   3 capacitance
    after hold repair      setup  -962.8 ps  TNS  -88.0 ns  hold   +8.0 ps    633 slew   3 capacitance

repair_design inserted 490 buffers in 748 nets; setup repair resized 4,367
cells (2,259 of them to another threshold voltage), swapped pins on 597
and cloned 70; hold repair inserted 2,115 buffers. The worst remaining
setup endpoint is ``tiles[5].decode_tile/return_residual[10]``.

Routing the changed nets
------------------------

None of three ways of routing the changed nets has ended clean:

- Incremental global routing of the 8,598 nets (``global_route
  -end_incremental``) ran for over 45 minutes, first with its default
  rounds and then with five, in FastRoute's maze routing, and was stopped.
  Without ``-allow_congestion`` it would have stopped on GRT-0116, since
  the other nets' guides leave the grid over capacity.
- The committed stage routes every net globally again by CUGR (62,421 of
  wire overflow) and then runs detailed routing. The router stopped twice
  on a scan-enable pin without an access point
  (``ranking/rank_position[24]``, ``registers/gain_registers[40].
  value[11]``); the retry dropped those cells' nets and went on. Its
  rounds then left 158,555, 77,992 and 74,025 violations (29, 27 and
  11 minutes), against 44,584, 14,526 and 12,048 in the flow's own
  routing of the whole top, and it was stopped as not converging. The
  fresh guides of every net no longer match the wires that the nets
  keep.
- An experiment kept the other nets' guides: ``global_route
  -end_incremental -use_cugr -allow_congestion``, with wires dropped only
  where a pin's shape moved, so that a change of threshold voltage alone
  no longer counts (6,868 nets to route again instead of 8,598). The
  incremental step still routes by FastRoute (a backtrace of the running
  session showed ``FastRouteCore::mazeRouteMSMD`` under
  ``GlobalRouter::updateDirtyRoutes``), so it was stopped after 10
  minutes, like the first way.

So ``make signoff``, ``scan-shift`` and ``targets`` still read the
finished top of ``top-final``; ``make top-eco`` stands as a target of its
own until its routing converges.

FastRoute's guides
------------------

The flow's global route step was run again on this run's tree database
with FastRoute in place of CUGR (``-allow_congestion``, 2 threads, beside
the other runs). After its 50 rounds it left 165 gcell edges over
capacity, at most 3 tracks on any edge, and 1,229,398 um of wire, against
CUGR's 58,950 of wire overflow and 1,295,650 um::

    Layer   Resource   Demand   Usage   Overflow
    M2      1541862    435495   28.24%   1
    M3      1826100    462070   25.30%   0
    M4      1446372    400444   27.69%  65
    M5      1310229    221092   16.87%  36
    M6      1885760    257512   13.66%  44
    M7      3224929    106546    3.30%  19

It took 3 h 23 min, and then the step stopped on GRT-0116 in its
incremental route after power recovery, which the flow calls without
``-allow_congestion``, so no database and no timing report came of it.
The table shows that the top's wiring fits its layers at about 17% use:
the spine's detours come from CUGR's guides, not from a want of tracks.

Next steps
----------

- Global routing by FastRoute with guides that detailed routing can keep,
  judged at global routing by the same timing report before detailed
  routing: its last few edges over capacity cleared (a layer adjustment
  of 0.20, which the router itself proposes, or more rounds), and in far
  less time than 3 h 23 min.
- The ECO stage's routing of the changed nets: a route that keeps the
  other nets' guides and ends, with wires dropped only where pin shapes
  move.
