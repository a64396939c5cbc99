Ymir-LED specification
======================

Ymir-LED is the latent entropy decoder of the learned-image codec. It takes
the mean and scale that the context network predicts for each latent,
decodes the residual of every coded position from 64 range-coded
substreams, and sends reconstructed latents to the synthesis network. It is
built in ASAP7 at 900 MHz as one hardened decode tile (``ymir_tile``),
placed sixteen times, and a top level (``ymir_led``) that holds the input,
deal, return and output logic, the registers and the APB bridge. All
storage is flip-flops. There are no SRAM macros.

The ports and registers that you see from outside are given in the
interface description. This document gives the function exactly enough to
write a bit-exact model from it, then the pipeline, the clocks and resets,
and the floorplan.

Parameter vectors
-----------------

A parameter vector holds 16 positions of one channel and is 296 bits wide.

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``par_data``
     - format
   * - mean of position i
     - 18i+17 to 18i+6
     - signed, 12 bits, 4 fraction bits
   * - scale index of position i
     - 18i+5 to 18i
     - unsigned, 6 bits
   * - channel
     - 295 to 288
     - unsigned, 0 to 159

A position whose scale index is below THRESHOLD is skipped and its residual
is zero. Every other position is coded. Its scale class is
CLASS_MAP[scale index]. The coded positions of a vector are ranked in
position order, so the coded position with the lowest index has rank 0. The
count of coded positions is n, from 0 to 16.

A channel number above 159 selects gain 0 and is otherwise carried through.

Substreams and the deal
-----------------------

The bitstream is split into 64 substreams. Substream s belongs to tile
s mod 16 as its slot s div 16, so tile t owns substreams t, t+16, t+32 and
t+48.

The deal pointer p (6 bits) is cleared by core reset and when CTRL.ENABLE
changes from 0 to 1. The coded position of rank r in a vector goes to
substream (p + r) mod 64, and p then advances by n. A vector therefore
reaches tiles p mod 16 onward, at most one job a tile, and the jobs of any
one tile arrive in slot order 0, 1, 2, 3, 0 and so on. Each job carries its
slot, its scale class, its position, the vector sequence number (VSN) and a
first-of-stage flag.

An image is everything that is decoded between one 0-to-1 change of
CTRL.ENABLE (or a core reset) and the next. An image is cut into decoding
stages of STAGE_VECTORS vectors each, counted at issue, with vectors that
have no coded position included. A job is first-of-stage when it is the
first job of its substream in the current stage. At the start of an image
the stage count and the first-of-stage state of all 64 substreams are
cleared.

Range decoder
-------------

Each substream is an independent range-coded stream. Its decoder state is a
range R (16 bits) and a code value C (16 bits), with C < R and, between
symbols, R in [2^15, 2^16).

Symbols are drawn from an alphabet of 16. Symbol k, for k from 0 to 14, is
the residual k - 7. Symbol 15 is the escape. The probability table of a
scale class is a CDF of 15 entries c1 to c15 (12 bits each), with c0 = 0
and c16 = 4096 implied. The entries must not decrease. A symbol of zero
width (ck = ck+1) is never decoded.

One decoding step works as follows.

1. Form the thresholds tk = floor(R * ck / 4096) for k from 1 to 15, with
   t0 = 0 and t16 = R.
2. The symbol s is the number of thresholds t1 to t15 that are not above C.
3. Set C = C - ts and R = ts+1 - ts.
4. Renormalize: while R < 2^15, set R = 2R and C = 2C + b, where b is the
   next bit of the substream. A step so takes 0 to 12 bits, because every
   decodable symbol leaves R of at least 8.

At the start of a stage the decoder sets R = 0xFFFF and loads C from the
next 16 bits of the substream. This happens ahead of the first step of the
substream's first-of-stage job.

The encoder that matches this decoder keeps a low end L and the same R. To
code symbol s it forms the same thresholds, adds ts to L and sets R to
ts+1 - ts, then renormalizes by doubling L and R together, with a carry
into bits already written. At the end of a stage it writes L out in full,
16 bits beyond the last renormalization, so the decoder takes exactly the
bits that the encoder wrote, 16 plus one per renormalization shift.

Escapes
-------

Symbol 15 is followed by a bypass string. Its first bit is the sign (1 for
negative). Then comes an order-0 Exp-Golomb code of m = \|r\| - 8: z zero
bits, a one, and z more bits u, most significant first, so that
m = 2^z - 1 + u. The string is 2 + 2z bits long, and it is padded with
zero bits to a multiple of 4.

The string is decoded four bits a step through the same step, with the
uniform table ck = 256k, so each step yields a symbol whose four bits, most
significant first, are the next four bits of the string. Padding bits are
ignored. An escape therefore costs its substream one to six more steps,
and its tile as many issue cycles.

The residual is r = 8 + m, negated when the sign is 1.

Stream errors
-------------

A stream error is raised when the prefix has more than 10 zeros (at the
step that yields the eleventh), or when a completed escape gives \|r\|
above 2047. The job that raises it, and every later job of that substream,
returns residual 0 without decoding. The substream's beats are accepted
and dropped from then on, so the bitstream does not block. This lasts until
core reset. STATUS.ERROR is set, and STATUS.ERROR_SUBSTREAM keeps the
substream of the error raised first in time. Where errors are raised in one
cycle by several tiles, the lowest substream number is kept. Other
substreams keep decoding.

Bitstream beats
---------------

A beat carries 128 bits and the substream number in ``bs_substream``. The
bits of a substream are its beats in arrival order, and within a beat bit
127 comes first.

The encoder starts every substream's data for a stage on a new beat and
pads the last beat of a stage with zeros. A substream that receives no
symbol in a stage receives no bits for it. A first-of-stage job moves its
substream's bit pointer to the next beat edge, dropping the rest of the
current beat, or leaves it where it is when it already stands on an edge.

Each tile holds three beats for each of its substreams, and the top holds
three beat credits for each substream. A beat is freed when the bit pointer
passes its end, when a first-of-stage job drops it, or at once while the
substream is in error. The top forwards a beat only when its substream has
a free place, so the input port waits (``bs_ready`` low) while the beat at
its head has none.

Beats must arrive in lookahead order. A decoding step needs a beat when
it takes one of the beat's bits, counting the 16 bits of a stage start as
taken by the step that loads them. Each beat is placed by the first symbol
that needs the beat two before it in the same substream (the first two
beats of a substream come first of all), in the order of vector, then rank.
Beats placed by the same symbol keep the order of the symbols that need
them, and then stream order. That is exactly when the tile frees the place
that the beat will take, because the step that first takes a bit of beat
k - 2 passes the end of beat k - 3. The order runs on across images, so the
next image's beats may arrive while the current image decodes. Sending them
only after the current image's last beat is also allowed.

The order cannot deadlock. Every beat ahead of the one at the head of the
port is placed by an earlier symbol, so every symbol up to the one that
frees the head's place has its bits and can finish.

Three places are needed for full rate across stage boundaries. With two, a
substream's first beat of the next stage could enter only once the stage's
last beat is first read. When that beat holds few bits of the stage (16
bits with 4-bit symbols and stages of 256 vectors), the first beats of all
64 substreams become admissible within the last 16 vectors of the stage,
while the port needs 64 cycles to take them, and ``par_ready`` would fall
for 37 or 38 cycles after each boundary. With three, that beat becomes
admissible when the stage's second-to-last beat is first read, a full beat
of the substream's data (or a whole stage) before it is needed. The next
stage's beats then arrive spread over the previous stage.

A step never waits for bits that it does not take. A step whose
renormalization or stage start needs more bits than its substream holds is
not committed: the substream state is left as it was, the job stays queued,
and the tile starts it again once the substream holds at least the number
of bits that the step wanted. Jobs of the other substreams go on meanwhile.

Reconstruction
--------------

The residual of every position, zero for a skipped one, is turned into a
latent by the lane of the same index:

1. x = mean + 16 * r (signed, 4 fraction bits).
2. y = x * g, where g is GAIN[channel] (unsigned 12 bits, 8 fraction bits).
3. Shift y right by 8 bits, rounding half to even: with q = floor(y / 256)
   and the remainder e = y - 256q, the result is q + 1 when e > 128, q + (q
   mod 2) when e = 128, and q otherwise.
4. Saturate to -32768 to 32767.

The latent is signed 16-bit with 4 fraction bits. Latent i is
``lat_data[16i+15:16i]`` and ``lat_channel`` is the vector's channel.
Vectors leave in the order in which they were accepted.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``par_in``
     - top
     - 2-entry skid buffer, registered ``par_ready``
   * - ``rank``
     - top
     - skip mask, class map, prefix ranks, compaction, count n and its
       thermometer
   * - ``deal``
     - top
     - pointer, job credits, VSN allocation, stage count, issue, job rotation
       by p
   * - ``bs_route``
     - top
     - bitstream skid, beat credits for each substream, beat broadcast
   * - ``ret_xbar``
     - top
     - on release, 16 result entries to 16 lane inputs, selected by position
   * - ``release``
     - top
     - AND of the tiles' head or next flags, output credits, gain lookup,
       release broadcast
   * - ``lat_out``
     - top
     - 8-entry output FIFO at the east edge
   * - ``regs``
     - top
     - core-domain registers, gain vector (160 x 12), class map, CDF write
       and read broadcast
   * - ``apb_bridge``
     - top
     - APB slave on pclk, request and acknowledge handshake to core_clk
   * - ``reset``
     - top
     - reset synchronizers, scan bypass
   * - ``job_queue``
     - tile
     - 12-entry job buffer, oldest-ready issue, credit return
   * - ``bit_buffer``
     - tile
     - 3 beats for each substream, bit window for renormalization
   * - ``cdf_store``
     - tile
     - NUM_CLASSES x 15 entries x 12 bits, clock gated for each class
   * - ``decoder``
     - tile
     - four-stage loop, substream state table, escape sequencing, stream
       errors
   * - ``result_buffer``
     - tile
     - 32 x (residual, position, valid, complete), head and next flags
   * - ``lane``
     - tile
     - 32-entry mean FIFO, reconstruction, lane output register

NUM_CLASSES is set in one package file (``rtl/ymir_pkg.vh``), so the tile
is instantiated without a parameter override. The range allowed is 6 to
10. Throughput does not depend on it.

Tile operation
--------------

Each tile interleaves its four substreams through a four-stage decode loop.
It keeps each substream's state (R, C, escape progress, error) in a
four-entry table. In each cycle it starts the oldest queued job whose
substream is not in the loop and whose bits are present, so a job never
waits for a fixed phase. A substream takes a step at most every four
cycles, and the tile starts at most one step a cycle.

A job leaves the job queue when its last step commits, and the tile then
returns one job credit to the top. The top holds twelve credits for each
tile, one for each queue entry. A credit is out for about four cycles
while its job travels to the tile and the credit travels back, on top of
the time that the job spends queued, so eight entries would leave only
about four for queueing and stall the deal after escapes.

Each tile writes the residual of a finished job, with its position, into a
32-entry result buffer indexed by VSN. Every tile sees every issue, and
marks the entry complete at once when the vector does not reach it. Each
tile reports two registered flags: head complete and next complete. The
top releases the oldest vector when all 16 tiles report it complete. In
the cycle after a release it uses the next flags, so that a release can
fire every cycle. On release every tile presents its result entry, the
return crossbar sends each residual to its position, and lane i, which
holds the means of the vectors in flight in a 32-entry FIFO written at
issue, forms latent i.

The top holds 32 VSNs, so at most 32 vectors are between issue and
release. The release-to-output path cannot stall, so ``lat_out`` is an
8-entry FIFO and release holds a credit for each free entry, with a
registered credit-available flag. ``lat_out`` registers each pop before it
reaches release and ``par_in``, because ``lat_ready`` arrives late at the
east edge and both stand far to the west. A credit therefore returns one
cycle after the pop, and IDLE rises one cycle after the last latent leaves.

Three paths would otherwise cross the die with logic in one cycle (see
the design review, R19 to R21). The register file looks up the gain of
the channel that rank hands to the deal, a cycle before issue, and
registers it; the release table takes it with the channel at issue, and
gain writes are refused while the block is busy, so the value is the
same. ``lat_out`` writes an entry three cycles after release raises
``return_valid``, the cycle in which every tile raises ``lane_valid``, so
that its enables are formed at the east end. The register file registers
the read tile's CDF answer before the response, so a CDF read answers one
``core_clk`` cycle later than it would unregistered. Two more follow
from run 22 (R22, R23): ``lat_out`` resets its own registers from a copy
of the core reset registered at the east end, a cycle after the rest of
the core, and the deal registers the VSN one-hot for the release table's
write enables.

Pipeline and latency
--------------------

Latency counts from the ``core_clk`` edge that accepts a vector at
``par_*`` to the edge that first presents its latents at ``lat_*``. The
limit is 16 cycles without stalls, and a vector with a coded position
takes 15. A vector with an escape takes four more cycles for each step of
its longest escape. A vector with no coded position is marked complete at
issue and leaves after about 11. Each row is one cycle of logic,
registered at its end.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - where
   * - 1
     - parameter register
     - top, west
   * - 2
     - skip, class, rank, compaction
     - top, west
   * - 3
     - deal: issue, pointer, credits, rotation, VSN, registered in the top
     - top, west
   * - 4
     - spine wire to the job register at the tile port
     - top to tile
   * - 5 to 8
     - decode loop: thresholds and compares, select and update,
       renormalize, residual
     - tile
   * - 9
     - result buffer write, head and next flags registered at the port
     - tile
   * - 10
     - release: AND of 16 flags, registered at every tile port
     - top
   * - 11
     - result buffer read, registered at the tile port
     - tile
   * - 12
     - return crossbar, registered at the lane tile's port
     - top to tile
   * - 13
     - mean plus residual, multiply
     - tile
   * - 14
     - round, saturate, lane output register
     - tile
   * - 15
     - latent FIFO head at the east port
     - top, east

Every path across a tile port is registered on one side of the port only.
Cycles 4, 10, 12 and 15 carry wires along the spine (up to 450 um), so they
hold no logic beyond the release AND and one mux level. The deal loop and
the spine wire never share a cycle.

The deal loop
-------------

The deal loop sets the clock. In each cycle it decides whether the vector
issues, which depends on credits at the tiles that the pointer makes it
reach, and then advances the pointer and every credit counter. It is kept
short as follows.

- Rank computes n and a 16-bit thermometer of n a cycle early.
- Each tile's credit counter (4 bits, one increment and one decrement a
  cycle) keeps a registered credit-available flag, computed from the
  counter's next value, so no compare lies in the loop.
- The reached mask is the thermometer rotated by p mod 16 (four mux
  levels). The vector issues when no reached tile lacks credit and a VSN is
  free.
- The stall drives the pointer, the 16 credit counters, the rank register
  and the read side of the parameter skid buffer, about 600 loads. Its
  buffer tree is part of the loop's budget. ``par_ready`` is registered, and
  the skid buffer absorbs the vector in flight.

The range arithmetic follows the same idea. Normalized R lies in
[2^15, 2^16), so its top bit is a constant row of every product. Each
compare of C with a threshold is done on the product in carry-save form:
C is not below tk exactly when 4096 C + 4095 - R ck is not negative. The
partial products and the code value are reduced in carry-save form and
resolved by a prefix adder, whose top bit is the compare and whose bits 27
to 12, inverted, are exactly C - tk. So all fifteen differences are kept
and the update needs no threshold multiplier. "Increasing Adder Efficiency
by Exploiting Input Statistics" (chapters 3 and 5) and "Comparative
Analysis of Dynamic Power Consumption of Parallel Prefix Adder" (sections 5
and 6) show that a sparse carry tree with few black cells switches less
where slack allows, so the carry trees are chosen by their slack.

Tile ports
----------

All tile ports lie on the tile's spine edge. Inputs marked "tile" are
registered right at the tile's port, and outputs marked "tile" come
straight from a register.

.. list-table::
   :header-rows: 1

   * - group
     - port
     - direction and width
     - registered
     - meaning
   * - clock and reset
     - ``core_clk``
     - in, 1
     -
     - core clock
   * -
     - ``core_rst_n``
     - in, 1
     - tile
     - synchronous reset, low
   * - issue in
     - ``issue_valid``, ``issue_vsn``, ``issue_mean``
     - in, 1, 5, 12
     - tile
     - a vector issues. Every tile sees it. ``issue_mean`` is this lane's
       mean
   * - job in
     - ``job_valid``, ``job_slot``, ``job_class``, ``job_position``,
       ``job_first``
     - in, 1, 2, 4, 4, 1
     - tile
     - the vector reaches this tile. Comes with ``issue_valid``
   * - job credit out
     - ``job_credit``
     - out, 1
     - tile
     - one job left the queue
   * - beats in
     - ``beat_valid``, ``beat_slot``, ``beat_data``
     - in, 1, 2, 128
     - tile
     - a beat for this tile's substream ``beat_slot``
   * - beat credit out
     - ``beat_credit_valid``, ``beat_credit_slot``
     - out, 1, 2
     - tile
     - one beat place freed
   * - flags out
     - ``flag_head``, ``flag_next``
     - out, 1, 1
     - tile
     - head VSN complete, next VSN complete
   * - release in
     - ``release_valid``, ``release_gain``
     - in, 1, 12
     - tile
     - release the head VSN, with its channel's gain
   * - result out
     - ``result_valid``, ``result_position``, ``result_residual``
     - out, 1, 4, 12
     - tile
     - the released entry, valid when this tile decoded a job of it
   * - return in
     - ``return_valid``, ``return_residual``
     - in, 1, 12
     - tile
     - this lane's residual of the released vector
   * - lane result out
     - ``lane_valid``, ``lane_latent``
     - out, 1, 16
     - tile
     - this lane's latent
   * - configuration in
     - ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_wdata``
     - in, 1, 1, 8, 12
     - tile
     - CDF write or read. The address is the class times 16 plus the entry
       (0 to 14 for c1 to c15)
   * - read data out
     - ``cfg_rvalid``, ``cfg_rdata``
     - out, 1, 12
     - tile
     - read data, some cycles after the read
   * - error status out
     - ``error_valid``, ``error_slot``
     - out, 1, 2
     - tile
     - a pulse when a substream enters error
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in 1, in 2, out 2
     -
     - two chains

The tile's ``result_*`` outputs of an entry that is not this tile's carry
``result_valid`` low, and the crossbar then gives lane i the residual of the
one tile whose valid result has position i, or zero.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``core_clk``
     - clock
     - 1.111 ns in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - clock
     - 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - reset
     - asserted low asynchronously, released through a synchronizer in the
       top
   * - ``presetn``
     - reset
     - APB domain, the same way
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 100 MHz

The tiles have ``core_clk`` only. Tile logic uses synchronous resets,
because no ASAP7 scan flip-flop has an asynchronous reset. The
synchronized core reset is registered again at each tile port. The top's
clock tree reaches each tile's clock pin earlier than its own registers by
the tile's insertion delay, so that the registers on both sides of a tile
port stand within the port-register skew limit at both corners.

The only crossings are in ``apb_bridge`` and ``reset``. An APB request is
held in ``pclk`` registers and announced by a toggle, which the core end
takes through a two-stage synchronizer. The acknowledge toggle returns
through a two-stage synchronizer and one more ``pclk`` register, three
stages in all. The read data and error are held in ``core_clk`` registers
that change only with a response, never on a reset, so they are stable from
the acknowledge toggle until the next request.

Each reset reaches the other domain only through a synchronizer, on
assertion as well as release, and each end clears its handshake state
synchronously from that signal. A request aborted by one reset therefore
never lands later, and no register is cleared asynchronously by the other
domain's reset. A core reset clears the acknowledge toggle after
``core_rst_n`` falls, and the synchronized core reset follows
``core_rst_n`` to the ``pclk`` end through two stages. The ``pclk`` end
therefore sees the reset no later than an acknowledge that the reset made,
and refuses the access instead of taking that acknowledge.

- ``core_rst_n`` alone: the whole core domain returns to its reset state.
  ``par_ready``, ``bs_ready`` and ``lat_valid`` are low from the assertion
  until the core reset is released, and all vectors, beats, latents and
  errors in flight are lost. Registers in the core domain return to their
  reset values, so the configuration must be written again. An APB access
  that finds the core in reset, or is pending when the reset reaches the
  ``pclk`` end, completes with ``apb_pslverr``.
- ``presetn`` alone: the APB end returns to idle at once. The core end
  drops an access that it has not yet performed. An access that it has
  already performed stays performed. The core keeps decoding.

The minimum length of each reset is 4 ``pclk`` cycles (40 ns), with both
clocks running. That covers the other domain's two-stage synchronizer,
the release path of the top's synchronizer and the tile port register,
after which every pipeline register and handshake in the core domain is
clear. You may assert the resets in any order and overlap them.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Clock gates (``ICGx1`` behind the
``clock_gate`` wrapper) take ``scan_en`` as their test enable, and gate
each CDF class, each result buffer and mean FIFO entry, each beat
register, each ``lat_out`` entry and each group of gain registers. Scan
chains never mix clocks. Each tile has 2 chains, and the top has 2 on
``core_clk`` and 1 on ``pclk``, 35 in all. ``scan_mode`` selects the raw
reset ports in place of the synchronized resets, so that the scan shift
controls them.

Floorplan
---------

The outline is a 2:1 rectangle, long east to west. The tiles stand in two
rows of eight with the spine between them, so data enters at the west end
of the spine, is dealt along it, and leaves at its east end. Tile t stands
in column t div 2 from the west, in the north row when t is even. North-row
tiles are placed R0 with their pins facing south, and south-row tiles MX,
so that one layout serves every placement.

The top's logic is placed in the spine by function: ``par_in``,
``bs_route``, ``rank`` and ``deal`` at the west end, ``ret_xbar`` muxes
beside the tile pair that each feeds, ``release`` at the middle, and
``lat_out`` at the east end. ``regs`` stands between ``deal`` and
``release``, because the gain of each issued vector is looked up in it and
stored in the release table within one cycle. The core reset
synchronizer stands at the west end with the input ports, whose ready flags
it gates. The APB pins and ``apb_bridge``
are at the middle of the south edge and reach the spine over the south row
on M7. Columns are separated by plain channels of at most 12 um for
repeaters and vertical routes. The long spine buses ride over the tile
rows on M6 and drop to repeaters in the spine and the channels.

The gain vector is placed as an array before the rest of the spine. Each
word is one row of twelve flip-flops beside its clock gate, which drives
them without a tree, and the words fill every fifth row of the spine in
columns between the taps, from the west edge of the register region. The
read and lookup trees are placed round the array, and the other four rows
of five are left to them and to repair.

The tile uses M1 to M5 and its pins are on M3 and M5. The top routes on M1
to M7, over the tiles on M6 and M7. M8 and M9 carry power only.

The outline follows from the tile. The routed tile's cells and taps,
placed at 60% utilization, fix the tile's core area, and its height is
about twice its width so that two rows of tiles and the spine give the
top its 2:1 shape. The top's width is eight tile widths, seven channels
and two end strips, and its height is two tile heights, the spine and a
margin of four rows on each side. The end strips count as plain channels, so with the
2:1 ratio the 12 um limit on channels and end strips bounds the width, and
the spine takes the height that this leaves. The outline is locked once the RTL is
frozen:

.. list-table::
   :header-rows: 1

   * - Level
     - Die area
     - Basis
   * - ``ymir_tile``
     - at most 9,970.1 um2
     - the routed tile's cells and taps (5,802.0 um2, with three beat
       places a substream) at 60% utilization: core 69.66 x 138.78 um,
       die 70.74 x 140.94 um
   * - ``ymir_led``
     - at most 228,542.1 um2
     - 2:1, two rows of eight such tiles, every channel and end strip at
       12 um: 676.08 x 338.04 um

Power grid
----------

Tiles have M1 and M2 rails and M4 and M5 straps, with the M5 straps as
pins. The top adds M6 to M9, joins the tiles' M5 pins from M6, and is fed
on M9 at bumps on a 50 um grid for each rail. The 3% static drop allowed
for each rail is shared as 2% for the top and 1% for the tile.
