Run 28, side runs: supply pins, scan_out repeaters, tile view tables, ECO
========================================================================

Side runs beside the release run (``runs/28-release.rst``), on run 27's
placement and on its finished top before the ECO. None of them changed
the release's build.

28-c1: the tree step with the chain-end buffers on the grid
-----------------------------------------------------------

The tree step alone (``do-cts``, 4 threads, 199 s) on run 27's placement
with ``post_cts.tcl`` of 51d82fc, which frees the three chain-end buffers
for ``global_connect``. Read back from the tree's database::

    scan_out_buffer_32_end dt=1 loc=122148 189270 A=bitstream/_0272_ VDD=VDD VSS=VSS Y=scan_out_32_port
    scan_out_buffer_33_end dt=1 loc=331290 177660 A=releaser/_0064_ VDD=VDD VSS=VSS Y=scan_out_33_port
    scan_out_buffer_34_end dt=1 loc=327780 83160 A=bridge/_097_ VDD=VDD VSS=VSS Y=scan_out_34_port

Their supply pins are on VDD and VSS, where run 27 left them on no net,
and they stay kept from repair (``dt=1``). The release run is the first
full build with this step.

28-c2: repeaters on the scan_out port nets
------------------------------------------

Cause, from run 27: each core chain's last flop drives its ``scan_out``
pin through a BUFx2 beside that flop, and the scan ports stand at the
north edge near x = 329 um. Chain 32's new tail, ``bitstream/beat_valid[6]``
at (122.1, 189.3) um, lies 345.6 um from its pin. Slew at SS on run 27's
routed top, with the flow's parasitics::

    scan_out[32]   531.6 ps   buffer 345.6 um from the pin
    scan_out[33]    87.7 ps   153.0 um
    scan_out[34]   125.5 ps   247.1 um

``flow/ymir_led/port_repeaters.tcl`` (0af7332) gives each port net over
``YMIR_SCAN_OUT_REACH_UM`` (200 um) repeaters (BUFx4) at even steps
along the spine and up the channel. The tree step on run 27's placement
(4 threads, 215 s) put one on chain 32 at (295.2, 189.0) um and one on
chain 34 at (329.6, 205.2) um, both legal and on the supplies. Slew on
the placement's estimate at SS, before and after::

    pin                      without   with
    scan_out[32]             1233.1    385.2
    scan_out_repeater_32_1/A     -     331.3
    scan_out[34]              761.7    251.0
    scan_out_repeater_34_1/A     -     213.2

The placement's estimate reads these nets 2.3 to 6 times slower than the
routed wires do (scan_out[32]: 1233.1 against 531.6 ps). The routed figure
waits for the next full run. A first version added no repeater, since the
reach was taken in integer database units (345,600 / 200,000 gave 1); it
is taken as a real number now.

28-v1: the tile's timing view as tables over the input transition
------------------------------------------------------------------

Cause, from run 26: the tile's view held each setup and hold constraint
at the ideal input transition, and flat timing read run 26's worst path
into a tile 52.4 ps below the view. On run 27's routed top the tiles'
3,408 data inputs have these transitions at SS::

    over     40     60     80    100    120    150    200 ps
    inputs 3,136  2,845  2,424  1,833  1,339    621    109

The run 19 tile's slow view written at one input transition, against
the ideal one (426 constraints each)::

    transition   setup larger by (min, median, max)   hold smaller by
     60 ps        9.2, 19.8, 21.5 ps                   9.2, 19.8, 21.8 ps
    100 ps       12.3, 28.9, 33.7 ps                  12.4, 29.0, 34.3 ps
    150 ps       15.4, 38.4, 46.7 ps                  15.4, 38.5, 47.8 ps

``flow/ymir_tile/abstract.tcl`` now writes the view at 0, 40, 80, 120,
160, 200 and 250 ps in each corner's session, and
``flow/ymir_tile/view_tables.py`` joins them (0dca3dd): 852 constraints
as tables over 7 transitions, and ``max_transition`` 250 ps on 215 input
pins (about 100 s a corner at 2 threads). Yosys synthesized the top on
the new views and ran to its end. Setup at SS on run 27's routed top with
the flow's parasitics, the scalar view against the tables, and flat
timing of run 27 (``scripts/flat_timing.sh``, func at SS, sign-off's
parasitics of both levels)::

    endpoint                                  scalar   tables    flat
    tiles[14] beat_data[51]                    -75.7    -90.2   -103.5
    tiles[14] beat_data[83]                    -55.6    -86.0    -99.6
    tiles[14] beat_data[61]                    -46.8    -84.1    -99.2
    tiles[15] return_residual[9] (tiles[0])    -65.9   -100.4    -97.4
    tiles[14] beat_data[76]                    -58.8    -82.7    -96.8
    failing tile inputs                          148      261      283 across

The gap to flat timing falls from 28 to 52 ps to 13.3 to 15.1 ps, and
the tables read one path 3.0 ps worse than flat timing. The rest of the
gap was not traced. Five inputs lie over the new limit, at up to
276.0 ps (``tiles[1]`` ``return_residual[10]``). Flat timing of run 27,
func at SS: setup -107.1 ps (338 failing endpoints: 54 in the top, 283
across the boundary, 1 inside a tile at -24.4 ps), hold +14.8 ps.
The flat run of func at FF and of shift was not made here.

The ECO's extra setup uncertainty at the tiles' clock pins falls from 55
to 16 ps with the tables (``TOP_ECO_TILE_SETUP_UNCERTAINTY`` 49 ps). The
top has not been built on the new views yet.

28-e1: the ECO with only the changed nets routed again
-------------------------------------------------------

The ECO stage (``flow/ymir_led/eco.tcl`` of 6a4a46a, the incremental
router started ahead of repair) on run 27's finished top, with
``ECO_REROUTE_ALL`` = 0, 88 ps of setup uncertainty at the tiles' clock
pins (the scalar view) and 6 threads. Repair on the flow's parasitics::

    before repair        setup -130.7 ps (TNS -18.429 ns, with the 88 ps), hold -5.2 ps, 2 slew misses
    after setup repair   +14.9 ps (1,443 cells resized, 863 of them by Vt; 17 clones)
    after hold repair    hold +8.0 ps (91 hold buffers); 1 slew miss left (scan_out[32])
    to route again       816 changed nets and 1,559 nets of neighbours

Half an hour into the first round the detailed router stopped on
DRT-1231 at ``latents/fifo_entries[3].stored[3]`` pin SE, the same flop
on which side run 26-e2 stopped on run 26's top. The stage cleared the
flop's 4 nets and started the router again, which began from the first
attempt's partial wires: 36,813 violations after its first round, then
18,877, 18,194, 16,504 and 16,111 from the tenth round to the twentieth,
where it stopped (6,455 s in all, 21.6 GB at its peak). Routing only the
changed nets does not converge once the router has stopped, so the ECO
stays out of ``make signoff``. The flop's neighbours did not change in
the ECO's legalization; only the fill was taken out round it. The
stage's own report after extraction, on those violations, read setup
-51.5 ps, hold +5.1 ps and 13 slew misses, and then stopped on a report
command whose text had changed on disk under the running session.

28-e2: access points ahead of the incremental route
----------------------------------------------------

Cause, from 28-e1 and 26-e2: the ECO's incremental global router gave
the changed nets guides without the detailed router's access points for
the new and moved cells; the flow's own global routing step runs
``pin_access`` first. Run alone on 28-e1's legalized database
(``pin_access``, 4 threads), the detailed router's pin access found a
preferred access point on every signal pin of
``latents/fifo_entries[3].stored[3]``, SE included, so the flop's place
is not the cause.

The stage as in 28-e1 with ``pin_access`` ahead of
``global_route -end_incremental`` (5 threads, the same repair: setup
+14.9 ps and hold +8.0 ps on the flow's parasitics, 816 changed nets and
1,559 of neighbours). The router did not stop on DRT-1231. Violations
after each round::

    round    1       2       3      4     5     6
           41,910  11,300  9,310   635    80   59 at 40% of the round

The kernel stopped the run for memory 7,332 s in, during the sixth
round, while the release run's sign-off of the top and ``make views``
ran beside it (its share of memory was marked to go first, as it did).
Its timing after routing was therefore not read, and sign-off did not
judge it. ``eco.tcl`` runs ``pin_access`` there since 5cf13bf; the
ECO stays out of ``make signoff`` until a run of it is judged.
