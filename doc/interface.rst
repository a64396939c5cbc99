Ymir-LED interface
==================

Ymir-LED has three streaming interfaces on ``core_clk``, an APB slave on
``pclk``, and scan. This page gives what you see at the ports and in the
registers. The coding format and the meaning of each field are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     - async
     - core reset, low
   * - ``par_valid``
     - in
     - 1
     - west
     - core_clk
     - parameter vector valid
   * - ``par_ready``
     - out
     - 1
     - west
     - core_clk
     - parameter vector accepted when high with ``par_valid``
   * - ``par_data``
     - in
     - 296
     - west
     - core_clk
     - 16 positions (mean, scale index) and channel
   * - ``bs_valid``
     - in
     - 1
     - west
     - core_clk
     - beat valid
   * - ``bs_ready``
     - out
     - 1
     - west
     - core_clk
     - beat accepted when high with ``bs_valid``
   * - ``bs_data``
     - in
     - 128
     - west
     - core_clk
     - beat, bit 127 first
   * - ``bs_substream``
     - in
     - 6
     - west
     - core_clk
     - substream of the beat
   * - ``lat_valid``
     - out
     - 1
     - east
     - core_clk
     - latent vector valid
   * - ``lat_ready``
     - in
     - 1
     - east
     - core_clk
     - latent vector taken when high with ``lat_valid``
   * - ``lat_data``
     - out
     - 256
     - east
     - core_clk
     - 16 latents, signed, 4 fraction bits
   * - ``lat_channel``
     - out
     - 8
     - east
     - core_clk
     - channel of the latent vector
   * - ``pclk``
     - in
     - 1
     - south
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - south
     - async
     - APB reset, low
   * - ``apb_paddr``
     - in
     - 12
     - south
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - pclk
     - APB controls
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - south
     - pclk
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - pclk
     - access refused, with ``apb_pready``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - north
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35 each
     - north
     -
     - chains: 2t and 2t+1 in tile t, 32 and 33 on ``core_clk`` and 34 on
       ``pclk`` in the top

All three streams follow the usual valid and ready rules. A source keeps
its data stable and its valid high until the transfer, and the block does
the same on ``lat_*``. ``par_ready`` and ``bs_ready`` do not depend on
``par_valid`` or ``bs_valid`` in the same cycle.

Streams
-------

``par_ready`` is high while CTRL.ENABLE is 1, the core is out of reset and
the skid buffer has room. It falls within three cycles after the CTRL write
that clears ENABLE, and every vector accepted before that is decoded and delivered.

You must send the beats in the lookahead order of the specification
(Bitstream beats). The first two beats of every substream come first, each
later beat is placed by the first symbol that needs the beat two before it
in the same substream, and the order runs on from one image into the next.
``bs_ready`` does not depend on ENABLE. It is low while the beat at the
head of the input has no free place in its tile and during core reset.
Beats of a substream in error are accepted and dropped.

A vector with every position coded and no escape is accepted in every
cycle, stage starts included, while ``lat_ready`` is high and ``bs_valid``
is high with the beats in lookahead order, provided that the bitstream
needs no more than one beat a cycle. Every substream with a symbol in a
stage takes at least one beat of it, so stages shorter than 64 fully coded
vectors cannot run at that rate. The latents of such a vector appear 15
cycles after it was accepted, and latents leave in the order in which
vectors were accepted. ``lat_out`` holds 8 vectors, so with ``lat_ready``
low the block accepts at most 8 plus the 32 VSNs in flight before
``par_ready`` falls.

Registers
---------

Registers are 32 bits wide, at word addresses. Bits not listed read 0 and
are ignored on write. APB accesses are APB3 without strobes. An access to
a core register takes several ``pclk`` cycles while the request crosses to
``core_clk`` and back, so you must wait for ``apb_pready``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0x1
     - bit 0 IDLE, bit 1 ERROR (sticky), bits 13:8 ERROR_SUBSTREAM
   * - 0x008
     - THRESHOLD
     - RW
     - 0
     - bits 5:0, positions with a lower scale index are skipped
   * - 0x00C
     - STAGE_VECTORS
     - RW
     - 0
     - bits 15:0, vectors a decoding stage. 0 stands for 65536
   * - 0x010
     - CDF_READ_TILE
     - RW
     - 0
     - bits 3:0, the tile that answers CDF reads
   * - 0x014
     - PARAMS
     - RO
     - NUM_CLASSES
     - bits 3:0 NUM_CLASSES
   * - 0x040 + 4j, j = 0 to 7
     - CLASS_MAP
     - RW
     - none
     - scale index 8j+e in bits 4e+3:4e
   * - 0x400 + 4ch, ch = 0 to 159
     - GAIN
     - RW
     - none
     - bits 11:0, gain of channel ch, 8 fraction bits
   * - 0x800 + 64c + 4k, c < NUM_CLASSES, k = 0 to 14
     - CDF
     - RW
     - none
     - bits 11:0, entry c(k+1) of class c. Written to all tiles

IDLE is 1 when nothing that was accepted at ``par_*`` is still inside the
block, from ``par_in`` to ``lat_out``. It rises one cycle after the last
latent is taken at ``lat_*``. Beats held in the tiles do not count.

CLASS_MAP, GAIN and CDF have no reset value. You must write every entry
that an image uses before you set ENABLE.

Access rules
------------

The outcome where requests meet on one register or resource is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to THRESHOLD, STAGE_VECTORS, CDF_READ_TILE, CLASS_MAP, GAIN or
       CDF while ENABLE is 1 or IDLE is 0
     - ``apb_pslverr``, nothing written
   * - CTRL write that sets ENABLE while it is 0 and IDLE is 0
     - ``apb_pslverr``, nothing written
   * - CTRL write that sets ENABLE while it is 0 and IDLE is 1
     - starts an image: the deal pointer, the stage count and the
       first-of-stage state are cleared
   * - CTRL write that sets ENABLE while it is 1, or clears it
     - accepted at any time. Clearing it stops new vectors only. An image
       cut short leaves its beats in the tiles, so you must reset the core
       before the next image
   * - CLASS_MAP write with an entry of NUM_CLASSES or more
     - ``apb_pslverr``, nothing written
   * - CDF read or write at a class of NUM_CLASSES or more, or at entry 15
       (offset 0x3C in a class)
     - ``apb_pslverr``, nothing written, reads give 0
   * - write to STATUS or PARAMS, any access to another address
     - ``apb_pslverr``, reads give 0
   * - read of any register while decoding
     - allowed. STATUS gives its value in the cycle the core takes the
       request
   * - an error raised in the cycle that STATUS is read
     - the read may show it or not. The flag stays set
   * - STATUS.ERROR after a stream error
     - set three ``core_clk`` cycles after the tile raises it
   * - errors in several tiles in one cycle
     - ERROR_SUBSTREAM keeps the lowest substream number
   * - any access while the core is in reset, or pending when the core
       reset reaches the APB end
     - completes with ``apb_pslverr``. Reads give 0, and nothing is written
   * - a read that meets a core reset
     - completes with ``apb_pslverr`` and reads 0, or is served with the
       register's value, never a mix of the two
   * - ``presetn`` during an access
     - the access ends without a response. A write cut in its setup phase
       is never performed, one whose ``apb_pready`` had risen is
       performed, and one cut between may be performed or not
   * - an access in the first ``pclk`` cycle after ``presetn`` rises
     - served normally
   * - an access in the first cycles after ``core_rst_n`` rises
     - an access whose setup phase is at the first ``pclk`` edge after the
       release completes with ``apb_pslverr``. One at the second edge
       completes with ``apb_pslverr`` or is served, and later ones are
       served

Resets
------

Both resets are asynchronous in assertion and must last at least 4
``pclk`` cycles (40 ns) with both clocks running. The specification gives
what each reset alone does. After ``core_rst_n`` the configuration
registers must be written again.
