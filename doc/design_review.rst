Ymir-LED design review
======================

The plan was read against the requirements by working concrete cases
through it. Each row gives a case that failed on the plan as first written,
the fix that the specification now carries, and the testbench run or
layout run that covers it. R11 to R13 come from a second reading of the
corrected plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With head flags and release both registered at the tile port, the
       flag of vector V+1 shows one cycle after the release of V, so with
       every position coded the block releases every other cycle (500
       vectors per kcycle).
     - serious
     - Each tile reports head complete and next complete. In the cycle
       after a release the top ANDs the next flags.
     - ``test=peak`` (``bench_peak_vectors_per_kcycle`` at least 1000)
   * - R2
     - An escape at position 3 returns four cycles late, in the same cycle
       as position 3 of a later vector decoded by another tile. A lane with
       one return input loses one residual.
     - serious
     - Residuals wait in a result buffer in the decoding tile, indexed by
       VSN. The crossbar moves one released vector at a time, and a vector
       reaches each tile at most once.
     - ``test=workload`` (bit-exact with escapes) and ``test=escapes``
       (escape followed by fully coded vectors)
   * - R3
     - With a fixed slot phase and 15 coded positions a vector, a tile's
       jobs drift against the phase and wait up to three cycles, so latency
       reaches 17.
     - serious
     - Substream state table. The tile starts the oldest queued job whose
       substream is free.
     - ``test=latency`` over every count of coded positions
       (``bench_latency_cycles`` at most 16)
   * - R4
     - A 2-entry latent skid overflows: with ``lat_ready`` low the vectors
       already released still arrive, and two are lost.
     - serious
     - ``lat_out`` is an 8-entry FIFO, and release holds a credit for each
       free entry.
     - ``test=backpressure`` (random and long ``lat_ready`` low, bit-exact)
   * - R5
     - Clearing the pointer at a stage boundary breaks slot order and
       latency. After the last vector at p = 56 with 16 coded, jobs at p = 0
       wait three cycles and tile 8 sees slot 2 then slot 0.
     - serious
     - The pointer runs on across stages, and each job carries its slot.
     - ``test=stages`` (boundaries at every pointer alignment)
   * - R6
     - A substream whose data ends exactly on a beat edge skips the whole
       first beat of the next stage, and a substream with no symbol in a
       stage is never re-initialized.
     - serious
     - A first-of-stage job moves to the next beat edge only when not on
       one. A substream with no symbol in a stage gets no bits for it.
     - ``test=stages`` (a substream ending on a beat edge, stages with fewer
       than 64 coded positions)
   * - R7
     - A write issued just after ``core_rst_n`` falls ends with
       ``apb_pslverr``, yet after the reset the core sees the stale request
       and performs it.
     - serious
     - Either reset clears the handshake at both ends, each end through its
       own synchronizer (see R13).
     - ``test=resets`` and ``test=reset_apb`` (aborted write read back)
   * - R8
     - A 10-zero prefix allows 2054, which wraps in 12 bits, and an
       eleventh zero stops the tile, so release stalls and the block hangs
       without status.
     - serious
     - A prefix over 10 zeros or a value beyond 2047 is a stream error. The
       substream returns 0 from then on and drops its beats until core
       reset. STATUS keeps a sticky flag and the substream number.
     - ``test=errors``
   * - R9
     - The deal loop and a 450 um spine wire in one cycle come to 1,063 to
       1,163 ps with derate and uncertainty against 1,111 ps.
     - serious
     - The deal output is registered in the top and the wire has its own
       cycle. Latency becomes 15.
     - Placed timing of the top at SS, and flat timing across the levels
   * - R10
     - The cell ceilings (44,000 and 30,000) let a tile that no longer fits
       its outline pass the size check.
     - minor
     - No change. The ceiling is twice each level's estimate because
       synthesis settings alone move the count by half. Area is held by the
       utilization and outline checks.
     - Own floorplan check in CI
   * - R11
     - The deal pointer carries over from one image to the next. Image A
       ends at p = 40, so the first symbol of image B, encoded from p = 0,
       is read from substream 40 and every later one from the wrong
       substream.
     - serious
     - An image starts when CTRL.ENABLE goes from 0 to 1 with the block
       idle. That clears the pointer, the stage count and the
       first-of-stage state. Setting ENABLE while not idle is refused.
     - ``test=images`` (three images, the first ending away from p = 0)
   * - R12
     - A start rule that waits for the worst-case 12 bits deadlocks the
       demand-ordered bitstream: a smooth substream with 5 bits left waits
       for a beat that comes after eight beats of a busy substream, whose
       beat places fill while the VSNs run out.
     - serious
     - A step waits only for the bits that it takes. A step short of bits
       is not committed and starts again once its substream holds the bits
       it wanted. The order of beats is defined by vector and rank.
     - ``test=skew``
   * - R13
     - Each reset cleared handshake state asynchronously in the other,
       running domain, so a CDF write strobe could change inside the setup
       window of its registers, and ``apb_pready`` could rise without
       ``apb_pslverr`` for a lost write.
     - serious
     - Each reset reaches the other domain through a synchronizer on
       assertion as well as release, and each end clears its state
       synchronously from it. The minimum reset length of 4 ``pclk``
       cycles covers that delay. The core end's read data and error change
       only with a response, never on a reset, so they are stable until the
       next request. The ``pclk`` end takes the acknowledge through one
       stage more than the synchronized core reset, so it refuses, with
       ``apb_pslverr`` and 0, an access whose acknowledge the reset
       cleared.
     - ``test=resets``, ``test=reset_apb`` (with its sweep of a core reset
       across the end of a read), the bridge's assertion on its read data,
       and the crossings check of sign-off
   * - R14
     - With beats in demand order, each stage start needs a new beat for
       each of the 64 substreams within its first few vectors, and
       ``bs_*`` takes one beat a cycle. The peak case fell to 941 vectors
       per kcycle at one stage boundary, and the sustained workload (stages
       of 256 vectors) to 831.
     - serious
     - Beats are sent in lookahead order, each placed by the first symbol
       that needs the beat two before it, and each tile holds three beats
       a substream. The beats of a new stage then arrive during the
       previous one.
     - ``test=peak`` (with the ``stage_rate`` case) and ``test=workload``
   * - R15
     - A job credit is out for about four cycles in transit as well as
       while its job is queued, so eight credits left about four entries
       for queueing. After escapes the deal stalled on credits in 159 of
       2,048 cycles, and the sustained workload gave 922.5 vectors per
       kcycle.
     - serious
     - The job queue has twelve entries and the top twelve credits a
       tile. The workload then gave 968.8, with 63 of its 66 stall cycles
       waiting for a free VSN.
     - ``test=workload``
   * - R16
     - ``lat_ready`` arrives 500 ps into the cycle at the east edge, and the
       output FIFO's pop went straight to the occupancy, ready and idle
       registers of ``par_in`` at the west edge and to the release credits
       in the middle. After the clock tree that path missed setup at SS by
       116 ps (``runs/10-top-clock.rst``).
     - serious
     - ``lat_out`` registers the pop. ``par_in`` and release see it one
       cycle later, so a credit returns a cycle later and IDLE rises a
       cycle after the last latent leaves. The workload gives 965.1 vectors
       per kcycle.
     - ``test=workload``, ``test=peak``, ``test=backpressure``, and the
       top's placed timing
   * - R17
     - ``lat_data`` and ``lat_channel`` came from an 8:1 selection of the
       output FIFO's entries after the last flop, so the east outputs
       missed their 500 ps budget by 104.4 ps at SS (run 17).
     - serious
     - ``lat_out`` keeps its head entry in a register of its own. The next
       head is formed from flops for a pop and for no pop, and
       ``lat_ready`` only selects between them.
     - ``test=backpressure``, ``test=latency``, and sign-off's port
       budgets on the routed top (met in run 19)
   * - R18
     - Each of the 160 gain words is clocked by its own gate. Behind
       ICGx1 gates the tree builder put three buffers per gate, which
       crowded the register region to 78% and still missed the 60 ps
       clock-pin slew limit (141.8 ps, run 17). ICGx3 gates without a tree
       missed it by more (327.1 ps, run 19), because the placer spread
       each word's flops over the whole region.
     - serious
     - The gates are ICGx3 and drive their words without a tree, and each
       word is placed as one row of flops beside its gate before the rest
       of the top is placed. The gates' test enable is held by
       ``scan_en`` as before.
     - ``test=test_enable``, ``test=workload``, and sign-off's clocks
       check on the routed top
   * - R19
     - The gain lookup ran in one cycle from the deal's channel register at
       the west end, through the 160-word AND-OR tree of the register file,
       to the 32 entries of the release table. On the global routes of run
       21 it missed setup at SS by 215.62 ps, 1,206.9 ps from clock pin to
       D, of which some 490 ps lay after the tree.
     - serious
     - ``regs`` takes the channel from ``rank``, a cycle before the deal
       issues it, and registers the looked-up gain. Gain writes are refused
       while the block is busy, so the registered value equals the one that
       the issue cycle read before; the table entry is written in the same
       cycle as before.
     - ``test=workload`` and ``test=images`` (a gain for each channel,
       bit-exact), ``test=config`` (gain writes refused while busy), and the
       top's timing at global routing (run 22)
   * - R20
     - The answer to a CDF read went in one cycle from the read tile, which
       may stand at either end of the die, through the register file's
       response mux to the bridge's read data register. After one repair
       round at global routing (run 21, side run x3) the path from
       ``tiles[14]`` missed setup at SS by 224.34 ps.
     - minor
     - ``regs`` registers the selected tile's answer and data before the
       response. A CDF read already waits for its tile, so it answers one
       ``core_clk`` cycle later; no other access changes.
     - ``test=config`` (CDF read back from every tile), ``test=reset_apb``,
       and the top's timing at global routing (run 22)
   * - R21
     - ``lat_out`` wrote an entry when all 16 tiles raised ``lane_valid``.
       The AND of 16 pins across the die fed the entries' clock-gate
       enables at the east end in the same cycle, and missed setup at SS
       by 181.91 ps on the global routes of run 21 (side run x1).
     - serious
     - Every tile raises ``lane_valid`` three cycles after it takes
       ``return_valid``, all in the same cycle, from registers reset by the
       same core reset. ``lat_out`` times its write from ``return_valid``
       through three registers of its own, so the enables are formed at
       the east end, and the tiles' ``lane_valid`` outputs are left unread.
       The latents still cross the die in their own cycle (cycle 15).
     - ``test=workload``, ``test=peak``, ``test=backpressure`` and
       ``test=latency`` (bit-exact, latency 15 cycles), and the top's
       timing at global routing (run 22)
   * - R22
     - The core reset from the synchronizer at the west end reached every
       register of ``lat_out`` at the east end in one cycle, through the
       select of its 264-bit head and its clock-gate enables, and missed
       setup at SS by 152.44 ps at 269 endpoints on the global routes of
       run 22.
     - serious
     - ``lat_out`` registers the reset at the east end and resets its own
       registers from that copy, a cycle after the rest of the core, on
       assertion and on release. ``lat_valid`` still drops at once, from
       the reset itself. Nothing leaves the FIFO while ``lat_valid`` is
       low, and nothing reaches it for several cycles after the release.
     - ``test=resets`` (core reset in traffic), ``test=backpressure``, and
       the top's timing at global routing (run 23)
   * - R23
     - The release table's write enables decoded the deal's 5-bit VSN
       after the spine wire from the west end to the release, ahead of the
       32 entries' clock gates, and missed setup at SS by 136.57 ps on the
       global routes of run 22. Registering the write at the release
       instead was rejected: a vector that reaches no tile is complete two
       cycles after its issue, and its gain must stand in
       ``release_gain`` by then.
     - serious
     - The deal registers the VSN one-hot beside its 5-bit form, so that
       each clock gate's enable is the issue valid and one wire.
     - ``test=latency`` (vectors with no coded position, gains
       bit-exact), ``test=peak``, ``test=workload``, and the top's timing
       at global routing (run 23)
   * - R24
     - With two beat places a substream, the first beat of a substream's
       next stage could enter its tile only once the stage's last beat was
       first read. With 4-bit symbols, stages of 256 fully coded vectors
       and every substream at the same point, that last beat holds 16 bits
       of the stage, so the first beats of all 64 substreams became
       admissible in the last 16 vectors of the stage, and ``bs_*`` takes
       one a cycle. ``par_ready`` fell for 36 and 38 cycles after the
       boundaries at 256 and 512, and vectors 240 to 660 took 495 cycles
       (850.5 per kcycle).
     - serious
     - Each tile holds three beats a substream and the top gives three
       credits. Each beat is placed by the first symbol that needs the
       beat two before it, a full beat of data or a whole stage ahead of
       its use.
     - ``test=peak`` with the ``stage_rate`` case: 421 cycles for vectors
       240 to 660 (1000 per kcycle)
