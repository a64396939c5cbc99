Run 27: clock leaves, chain ends, the scan_mode net and the ECO stage
====================================================================

Run 27 rebuilds the top from run 26's placement (the RTL of a786e95, the
outline of run 21) through the tree, global and detailed routing and
finishing, with the flow at 49dfa35. The tile is unchanged (run 19's
layout, signed off again on the current RTL in run 26). Threads: 8 for
the tree and 10 for routing and finishing. Side runs 27-c1 and 27-c2 ran
the tree step alone on run 26's placement at 4 threads; ECO side runs
26-e1 and 26-e2 ran the ECO stage on run 26's finished top at 4 threads.

What decided run 27
-------------------

Run 26's sign-off (``runs/26-layers.rst``) failed, beyond setup, on
items that each had one cause in the layout:

- Clock-pin slew 70.7 ps at TT against 60, at 10 registers: the leaf of
  ``bridge/request_synchronizer/first_stage`` and nine
  ``bridge/core_rdata`` registers, which stand in the channel between
  ``tiles[6]`` and ``tiles[8]`` at y = 71 to 86 um, was driven by a BUFx8
  that the tree builder left on the spine at y = 139 um, 81.2 um outside
  its registers' box.
- Port skew 67.8 ps at SS against 55.6, at 4 registers, and hold
  -17.0 ps at ``scan_in[32]``: ordered by clock leaf, core chains 32 and
  33 began at ``registers/gain_registers[74]`` and ended at
  ``gain_registers[99]``. A chain's end flops are port registers, and a
  gain word's clock comes through its clock gate and balance buffer, 68 ps
  after the port registers' mean at SS.
- Slew 942.1 ps at SS on the net of ``scan_mode``: both modes hold the
  port by case analysis, the resizer leaves a constant net alone, and the
  net runs 205 um to the two reset synchronizers' bypass unbuffered.
- Grid and IR: three chain-end buffers had their supply pins on no net
  (fixed in b6a3339, first built here).

Changes (49dfa35)
-----------------

- ``flow/ymir_led/leaf_moves.tcl``, ahead of the clock balance: a buffer
  that the tree builder added and that drives only registers moves to the
  middle of its registers when it lies more than 20 um
  (``YMIR_LEAF_REACH_UM``) outside their box. Two leaves moved, by 81.2 um
  (the bridge leaf) and 20.9 um (a clock-gate leaf in column 3).
- ``flow/ymir_led/chain_ends.tcl``, after the chain order by clock leaf:
  a chain that starts or ends on a gated register takes, for that end, the
  free-running flop nearest its ``scan_in`` or ``scan_out`` pin. Chain 32
  now runs from ``registers/cfg_valid[1]`` to ``bitstream/beat_valid[6]``,
  chain 33 from ``releaser/release_gain[8]`` to ``release_gain[10]``
  (4,004 and 4,054 flops, as before). A first version took the first and
  last free flop in chain order (side run 27-c1); its tail stood far from
  ``scan_out[32]``, and the estimate read 783 ps of slew at the port,
  which the chain-end buffer, kept from repair, cannot take.
- ``flow/ymir_led/global_route.tcl``: the first ``repair_design`` runs
  with the case analysis on ``scan_mode`` lifted. On 27-c1's tree the
  resizer found 117 slew misses instead of 116 and put a buffer on the
  port's net (the net's loads went from 2 to 1), where the same step with
  the case analysis held left it.

Tree and global routing
-----------------------

The tree step took 164 s in 27-c2 and gave setup +7.31 ps and hold
+9.90 ps on the placement's estimate, as run 26 did, with 3,314 hold
buffers (run 26: 3,305).

Gate report after the second repair round (``global_route.tcl``, SS setup,
FF hold)::

    gate after repair 2:
    worst slack max -26.82
    worst slack min 10.07
    tns max -41.6
    gate after repair 2: 2 slew and 0 capacitance misses
    gate after repair 2: 2 setup misses by start and end unit
      tiles -> tiles                                2  worst   -26.82 ps

First route: 351 gcell edges over capacity (M4 203, M2 88, M6 60; run 26:
353), setup -129.23 ps, 300 slew misses, before repair. The worst path
after repair is the return crossbar from ``tiles[15]`` to ``tiles[0]``'s
``return_residual[9]``, whose last stage, a BUFx16f, drives 40.3 fF and
reaches the tile's pin at a slew of 236.1 ps. Shift mode on the same
routes: setup +4,395.02 ps, hold +2.30 ps.

Detailed routing and finishing
------------------------------

Detailed routing started from run 27's global routes with the gate met
in setup within 5% (-26.82 ps, 2 endpoints), hold and slew within 2
misses, with 351 gcell edges over capacity after the first route (no
congestion report was kept after the repair rounds). Router violations by
round (``make top-route``, 10 threads)::

    round      0       1      2     3    4   5   6   7   8
    left   39,802  11,439  9,468  536   27   5   4   4   0

The stage took 4,061 s with the fill cells, finishing 135 s.

Sign-off of the routed top before the ECO
-----------------------------------------

A ``signoff run`` of run 27's finished top (every check but ``drc`` and
``mutants``, ``-j 4``) was stopped after 501 s, by mistake, together with
the first ECO start; the checks that had ended gave:

- ``slack``: setup -107.1 ps at SS, from ``ranking/rank_channel[7]`` to
  ``registers/gain_value[9]`` (202 endpoints, 4.388 ns in all); hold
  -5.2 ps at FF, from ``releaser/release_gain[4]`` into the shift input of
  ``releaser/table_entries[12].entry[4]`` (28 endpoints, 43.2 ps in all).
  Run 26: -77.9 ps and -15.4 ps; the hold misses at ``scan_in[32]`` are
  gone.
- ``electrical``: 2 pins over at SS: ``scan_out[32]`` at 531.6 ps and
  ``wire3955/A`` at 326.5 ps. The ``scan_mode`` net is off the list (run
  26: 942.1 ps). Chain 32's new tail flop, ``bitstream/beat_valid[6]``,
  stands at x = 122.1 um, y = 189.3 um, about 345 um (Manhattan) from
  ``scan_out[32]`` at the north edge's middle, and the chain-end buffer
  there, a BUFx2 kept from repair, drives that wire.
- ``grid``: the same six supply pins of the three chain-end buffers on no
  net. ``global_connect`` in ``post_cts.tcl`` skipped them, because it
  skips don't-touch cells (ODB-0383), which the chain order makes them.
- ``structure``, ``equiv``, ``crossings``, ``placement``, ``parasitics``,
  ``corners``, ``macros``, ``lvs``: pass.

A run of its own, ``--only clocks,routing`` (``-j 2``, 1,435 s): routing
passes (no open, no short), and clocks pass: clock-pin slew 46.2 ps at TT
against 60 (run 26: 70.7 ps at 10 pins), port skew 47.4 ps at SS against
55.6 (run 26: 67.8 ps), worst at ``latents/head[181]``; clock skew
111.1 ps. The ``clocks`` row is removed from ``signoff/pending``.

ECO stage
---------

Two side runs of the ECO stage on run 26's finished top, at 4 threads,
each stopped in its detailed routing:

- 26-e1 routed only the changed nets: repair took setup from -77.9 ps
  (sign-off read -77.9 ps) to +15.2 ps and hold from -16.2 ps to +8.0 ps
  (34 hold buffers, 637 nets to route again). The router stopped at once
  on DRT-1231 at the shift enable of ``bitstream/skid_data[110]``; the
  stage cleared that cell's 4 nets and started again, and stopped at 70%
  of the first round on ``latents/fifo_entries[3].stored[3]``, with 4,931
  violations at that point.
- 26-e2 added 55 ps of setup uncertainty at the tiles' clock pins (see
  below) and cleared the nets of every cell within 1 um in the row of a
  changed cell (1,943 nets beside 1,358 changed ones). The router stopped
  on the same FIFO flop at 70% of its first round; the second attempt
  began from the first one's violations (28,611 at half of the first
  round, against 13,760) and was stopped.

The ECO stage therefore routes every signal net again on its guides
(``TOP_ECO_REROUTE_ALL``), with the clock nets' wires kept. It frees the
chain-end buffers for ``repair_design`` and for ``global_connect``.

The tile's timing view is scalar: its setup arcs hold at the ideal input
transition at which it was written. Run 26's flat timing read the beat
broadcast into ``tiles[14]`` at -130.3 ps against -77.9 ps by the view;
flat, the path spends 154 ps inside the tile from its pin to
``beat_data_port[61]``, through three hold buffers and an input buffer,
the first slowed by the pin's 138 ps slew. On run 26's routed top 3,127 of
the tiles' 3,408 input pins see more than 40 ps of slew, 1,878 more than
100 ps and 99 more than 200 ps. The ECO repairs paths captured at a tile
with 88 ps of setup uncertainty at the tiles' clock pins (the SDC's 33 ps
and 55 ps more, the flat gap of run 26's worst path rounded up), a margin
of the flow only.

ECO on run 27 (``make top-eco``, 10 threads, 4,078 s)::

    ECO before repair: setup -130.7 ps (TNS -18.429 ns), hold -5.2 ps, 2 slew misses
        (setup with the tiles' 88 ps; the worst tile path, beat_data[51] of tiles[14])
    after repair_design: 1 buffer in 2 nets, 1 slew miss left (scan_out[32])
    after setup repair:  +14.9 ps; 1,443 cells resized (580 up, 863 Vt), 17 cloned
    after hold repair:   +8.0 ps hold; 91 hold buffers
    routing: 816 changed nets, 109 cells added, 329 resized (Vt swaps not counted);
             every signal net (45,248) routed again:
             41,666  6,715  4,586  406  72  24  23  10  10  0 violations in ten rounds
    after routing, extracted: setup +15.4 ps, hold +4.6 ps, 1 slew miss (scan_out[32], 531.6 ps)

``repair_design`` did not take the slew at ``scan_out[32]``, though the
chain-end buffer was free for it.

Sign-off after the first ECO
----------------------------

``signoff run`` of the ECO's result (every check, ``-j 10``), stopped
after 17 minutes, once its figures had shown the ECO's fault: 46 nets
with no or partial parasitics and 46 LVS opens, all nets of the ECO's new
hold buffers and clones (``net23846`` and on), and 45 signal nets without
wires in the database. The stage had started the incremental router after
repair, so that the nets that repair made had no guides, and the detailed
router, given every net's wires to route again, left them. ``eco.tcl`` now
starts the incremental router ahead of repair, as the tile's ECO stage
does.

The checks that had ended: grid and IR pass (0.67% on VDD, 4.68 mV, and
0.65% on VSS), and their pending rows are removed; clocks, power, gate
simulation, the RTL comparison, equivalence, structure, crossings,
placement, corners, macros, the bench and coverage pass. Timing, with the
45 nets unannotated: setup +15.1 ps at SS, +129.8 ps at TT, +186.7 ps at
FF; hold -1.8 ps at FF, from ``par_valid`` into
``parameters/occupancy[0]`` (12 endpoints); slew 1 pin over,
``scan_out[32]`` at 531.6 ps.

Own checks on the first ECO's result: ``scripts/check_targets.tcl`` met
every target (SLVT 13.5% of the top's 46,438 own cells, outline
657.72 x 328.86 um, widest plain channel 11.92 um); ``scripts/scan_shift.sh``
shifted 35 of 35 chains (82,173 scan flops, 36 passed, 0 failed), as it
did on run 27 before the ECO. Flat timing stopped on the 45 drivers
without parasitics, as it must.

Second ECO
----------

The corrected stage (incremental router ahead of repair) repaired alike
(1,443 cells resized, 17 cloned, 91 hold buffers, 816 nets to route
again) and routed every signal net again: 41,581, 6,685, 4,487, 443, 36,
10, 10, 0 violations in eight rounds; 5,103 s in all with the final
report and GDS. No signal net was left without wires. Its own report
after extraction read setup +15.4 ps and hold +4.6 ps, the same figures as
before routing, so that report did not see the new wires.

``signoff run`` of the second ECO's result (every check but ``drc`` and
``mutants``, ``-j 12``, stopped after 451 s once slack and electrical had
ended): grid, parasitics, structure, equivalence, crossings, placement,
corners, gate simulation and macros pass, but::

    setup  -281.5 ps at SS, tiles[3] result_position[1] -> tiles[13] return_residual[5]
           (76 endpoints, 5.367 ns in all)
    hold   -2.2 ps at FF, par_valid -> parameters/occupancy[0] (24 endpoints)
    slew   63 pins over at SS, worst crossbar/_5548_/B2 739.6 ps; scan_out[32] 522.2 ps at TT

Routing every net again from the database's guides did not give back the
flow's routes on the return crossbar: its nets came out slower and with
slews the guides had not shown. Which guides the database holds for the
nets that the flow's repair rounds changed was not read this run. The
ECO stage is therefore left out of ``make signoff`` again, and run 27's
finished top before the ECO stays the best routed database
(``build/ymir_led`` was restored to it from its copy, ``final.odb``,
through the flow's final report and GDS step).
