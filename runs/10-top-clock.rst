Top clock tree
==============

The first clock tree step of the top ran the stock tree builder on the
placed top (tile views of run 07, ``core_clk`` on the west edge). It gave::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 230 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1232 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 271.6 um.
    [INFO CTS-0101]  Average sink wire length 502.31 um
     403.75  835.35 latency
             431.60 skew

and timing repair then inserted over 2,500 hold buffers, so the run was
stopped. The 230 macro sinks are the 16 tiles and the 214 clock gates. The
tree builder balances the gates' tree against the free registers' tree
with chains of delay buffers, and leaves long unbuffered branches in both.

Trials
------

The trials ran the tree on the same placed top in a separate session
(3 threads), without the tiles' pins except where stated, and read the
arrivals at SS.

.. list-table::
   :header-rows: 1

   * - tree
     - latency (ps)
     - skew (ps)
   * - stock, pin west
     - 388 to 815
     - 427
   * - stock, pin in the middle channel
     - 354 to 815
     - 461
   * - stock, gates clustered within 40 um, levels balanced
     - 276 to 672
     - 397
   * - own trunk to eight column taps, stock trees below
     - 405 to 815
     - 410
   * - trunk with a buffer at the pin, gates on their own chain
     - 509 to 683 (port registers 510 to 584)
     - 333
   * - the same, then branches balanced by delay buffers
     - 653 to 708 (port registers 654 to 678)
     - 55

The trace of the latest register in the fourth trial showed where the time
went: 193 ps from the pin to the spine's centre, because the port's weak
driver faced 150 um of wire, and 150 ps more behind a clock gate than at a
free register::

    clock_trunk/Y                                   ( 302.9  151.5)   193.4
    ...
    ranking/rank_gate/gate/GCLK    ICGx1_ASAP7_75t_R (  57.5  152.6)   687.0
    clkbuf_leaf_2_ranking/rank_clk/Y                 (  12.8  147.4)   813.6

With the balance, the sixteen tile pins stand at 452 to 459 ps, so that the
tiles' registers (mean insertion 217 ps at SS) are at about 672 ps, against
675 ps for the mean of the top's registers. At FF the top's registers are at
365 to 393 ps and the tiles' at about 403 ps. The balance added 813 delay
buffers in the trial.

What was not checked
--------------------

The trials estimate the wires from placement, and they did not time the
design. The tree of the routed top is judged by sign-off.

Clock tree stage of the flow
----------------------------

In the flow, on the top placed with channels of 6.4 um, the trunk and the
balance (154 and 146 buffers in two passes) gave at SS 585 to 620 ps at
the registers (36 ps of skew), 590 to 613 ps at the port registers and 377
to 402 ps at the tile pins; at FF 326 to 354 ps and 222 to 236 ps. Timing
repair after the tree left a setup WNS of -124 ps and inserted 2,178 hold
buffers. The worst path ran from ``lat_ready`` at the east edge through
the output FIFO's pop to ``parameters/idle`` at the west end::

    500.00 1098.91 v input external delay
    ...
     1   12.60   72.28   44.76 1660.84 ^ parameters/_2888_/Y (OA22x2_ASAP7_75t_SL)
                               -116.39   slack (VIOLATED)

The eight worst endpoints were the occupancy, ready and idle registers of
``par_in``, and the next were the release credits (-16 ps). ``lat_out`` now
registers the pop before it goes west. The sustained workload then gives
965.1 vectors per kcycle (968.8 before), peak 1000 and latency 15, and the
mutants are caught as before (29 of 30, 20 of 20).
