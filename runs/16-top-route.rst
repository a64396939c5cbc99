Top routing
===========

The top was routed from the clock tree's database of run 14 (spine 45 um,
tile views of run 07, whose LEF is the same as the signed-off tile's of
run 15), by the flow's routing steps called directly (7 threads).

Why global routing did not end
------------------------------

The congestion map of a CUGR trial on that database (``-allow_congestion``,
the router's own heat map at 0.57 um a gcell) showed the wiring in the
spine and channels at 50 to 80% of capacity, nothing over the tiles, and
only 114 gcells over capacity, at most 136%, at the tiles' pin edges. The
stopped FastRoute runs of run 14 had printed one warning for each clock
net whose non-default rule they gave up::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_registers\/gain_registers\[127\].gated_clk

The tree builder gives the root of every gated branch a rule of double
spacing: 450 nets at the top. FastRoute gave them up a few dozen at a time
and ran another 30 rounds of rip-up after each, so it could not end in an
hour. With the rules taken off before global routing
(``flow/ymir_led/route_setup.tcl``), FastRoute ended after its 30 rounds
(63 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1541777        447626           29.03%             1 /  0 / 19
    M4             1446372        391452           27.06%             2 /  0 / 45
    M6             1885760        252095           13.37%             2 /  0 / 123
    Total         11235167       1861244           16.57%             6 /  2 / 192

The flow's repair at global route then took 28 minutes for 529 buffers
and stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  ranking/wire25543
    [ERROR DPL-0036] Detailed placement failed.

The buffer stood on a wire over a tile, more than the placer's 100 rows
from any row. The beat data, which run 11 counted among the buses to be
shared, are already one broadcast register in ``bs_route``; that proposal
is withdrawn.

The route
---------

Global routing is now CUGR with ``-allow_congestion`` (29 s) and no repair
between global and detailed routing. The flow's timing estimate from
CUGR's routes is not usable: it gave -1.4 ns, from wires of about 80 fF
whose guides run about 110 um (``registers/net13607``, 233 to 298 um along
the spine's edge), so the top is judged on the routed database.

Detailed routing
----------------

Detailed routing of that global route ran on 7 threads at about 19 to
20 GB. The violations after each of its rounds were::

    44552 15781 13587 2330 1338 936 700 651 518 436
    377 375 346 324 281 267 246

after about three hours for the 17 rounds. The session that ran it ended
during the 18th round, so no routed database of this run was written and
the top had no sign-off run. Two settings follow from it for the next
route (``flow/ymir_led/config.mk``, section Routing): detailed routing
stops after ten rounds, where the count had fallen to a few hundred and
fell by a few dozen a round, and routing and finishing take ten threads
once the tile is done. The leftover violations are then judged by
sign-off's routing and DRC checks on the routed top.
