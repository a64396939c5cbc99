Ymir-LED verification
=====================

Test cases
----------

The test cases come from a bit-exact model of the block, seen from its
ports. The model decodes a case from the same files that the testbench
reads, and a matching encoder writes the bitstream of each case from
residuals that the generator chooses. Each case is a folder
``tests/cases/NAME`` with four files, and the testbench replays it against
the RTL.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/ymir_model.py``
     - decoder model, registers, case file reading and writing
   * - ``model/ymir_encoder.py``
     - range encoder, escape strings, deliberate stream faults, beats in
       lookahead order
   * - ``model/gen_cases.py``
     - writes every case
   * - ``model/test_model.py``
     - self-test of the model, the encoder and the cases

You regenerate every case with ``python3 model/gen_cases.py``. It reads
NUM_CLASSES from ``rtl/ymir_pkg.vh``, so you must regenerate the cases when
that value changes. The seeds are fixed, and ``python3 model/gen_cases.py
--check`` fails when a committed case file differs from what the generator
would write. The case files must never be edited by hand.

``python3 model/test_model.py`` needs only the Python 3 standard library.
It decodes every committed case and compares the latents and every
expected read, round-trips random streams with random tables, class
counts, stage lengths and stream faults through the encoder and the
model, and checks that a flipped bit or a misplaced beat is caught. It
ends with a line such as ``53 passed, 0 failed`` and exits non-zero on any
failure.

Case files
~~~~~~~~~~

Each file is ``$readmemh`` text with one hex word a line. Lines that start
with ``//`` are comments, and the first line of every file says that it is
generated. The first word is the number of entries that follow, written in
the same width as the entries.

.. list-table::
   :header-rows: 1

   * - file
     - width
     - entry
   * - ``ops.hex``
     - 48 bits, 12 digits
     - ``{op[3:0], addr[11:0], data[31:0]}``
   * - ``par.hex``
     - 296 bits, 74 digits
     - ``par_data`` of one vector
   * - ``bs.hex``
     - 136 bits, 34 digits
     - ``{2'b00, substream[5:0], data[127:0]}``
   * - ``lat.hex``
     - 264 bits, 66 digits
     - expected ``{lat_channel[7:0], lat_data[255:0]}``

The operations run in order.

.. list-table::
   :header-rows: 1

   * - op
     - action
     - expected outcome
   * - 0
     - APB write of ``data`` to ``addr``
     - no ``apb_pslverr``
   * - 1
     - APB write of ``data`` to ``addr``
     - ``apb_pslverr``, nothing written
   * - 2
     - APB read of ``addr``
     - ``apb_prdata`` equal to ``data``, no ``apb_pslverr``
   * - 3
     - APB read of ``addr``
     - ``apb_pslverr`` (``data`` is 0)
   * - 4
     - send the next ``data`` vectors of ``par.hex``
     - all their latents have left ``lat_*`` and STATUS.IDLE is 1 before
       the next operation

The testbench sends ``bs.hex`` in order from the start of the case,
whenever ``bs_ready`` allows, independently of the operations. The beats
are in lookahead order, and the model checks for every case that the stream
never blocks with three beat places a substream. ``lat.hex`` holds every
latent vector of the case in output order, across all operations.

Every case except ``config`` starts with its configuration: THRESHOLD,
STAGE_VECTORS, the eight CLASS_MAP words, GAIN of the channels that it
uses, the CDF of all NUM_CLASSES classes, then CTRL = 1. A later image is
started with CTRL = 0, the writes that change, and CTRL = 1. Every case
ends with a STATUS read of the exact expected value.

Tables and residuals
~~~~~~~~~~~~~~~~~~~~

Each class table is a discretized Laplacian distribution of the residual,
with a scale that grows with the class, plus an escape width set for the
wanted escape rate. Residuals are drawn from the table itself, so the cost
of a symbol is close to the entropy of its class. An escaped magnitude has
an Exp-Golomb prefix of 0 to 10 zeros, with short prefixes more common.
Means are drawn around zero, and gains lie between 0.5 and 2.0 unless a
case says otherwise.

A lopsided table puts nearly all its weight on residuals -7 and -6. Its c1
lies between 600 and 3400, its c2 is one below a multiple of 128 (3711,
3839 or 3967), and the other thirteen entries are crowded between c2 and
4095, with three of them repeated, so at least three symbols have zero
width. Nearly every step with such a table decodes -7 or -6, so t1 and t2
decide the new C and R, with R and C over their whole range. Entries of
the form 128m - 1 give long carry chains in the products R c at a stage
start, where R is 0xFFFF. A mirrored table has the same widths in reverse
order, with its weight on residuals 6 and 7 and its low entries crowded
near 0.

A stream fault is an escape whose string the decoder must refuse. A
prefix fault is the complete string of a magnitude from 2055 to 4088,
whose prefix has eleven zeros, so a decoder that misses the eleventh zero
reads on and delivers a residual other than 0. A magnitude fault is the
string of a magnitude from 2048 to 2054. In both cases the encoder goes
on writing the substream as if nothing had happened, so beats for it keep
arriving after the error and the tile must drop them. A cut fault ends
the string at the eleventh zero, and the encoder writes nothing more for
that substream.

Cases
~~~~~

The counts below are for NUM_CLASSES = 6. Data bits are the stage data
before padding, and beat bits include the padding to the beat edge. The
data bits of ``errors`` include the data written after each fault.

.. list-table::
   :header-rows: 1

   * - case
     - vectors
     - beats
     - APB operations
     - skipped
     - escaped
     - data bits a vector
     - beat bits a vector
   * - ``workload``
     - 2304
     - 965
     - 263
     - 29.7%
     - 2.06%
     - 34.2
     - 53.6
   * - ``peak``
     - 512
     - 130
     - 135
     - 0
     - 0
     - 24.2
     - 32.5
   * - ``latency``
     - 120
     - 64
     - 111
     - 59.2%
     - 0
     - 23.3
     - 68.3
   * - ``escapes``
     - 391
     - 512
     - 119
     - 0.4%
     - 5.86%
     - 89.8
     - 167.6
   * - ``errors``
     - 255
     - 508
     - 115
     - 34.2%
     - 1.30%
     - 63.7
     - 255.0
   * - ``stages``
     - 336
     - 1559
     - 127
     - 38.9%
     - 1.83%
     - 98.9
     - 593.9
   * - ``images``
     - 396
     - 576
     - 359
     - 11.3%
     - 1.14%
     - 51.6
     - 186.2
   * - ``skew``
     - 384
     - 204
     - 111
     - 0
     - 0
     - 31.6
     - 68.0
   * - ``config``
     - 24
     - 181
     - 306
     - 52.9%
     - 3.31%
     - 137.3
     - 965.3
   * - ``stage_rate``
     - 700
     - 512
     - 135
     - 0
     - 0
     - 68.1
     - 93.6
   * - ``credits``
     - 320
     - 144
     - 111
     - 0
     - 0
     - 36.4
     - 57.6
   * - ``full_queue``
     - 128
     - 256
     - 111
     - 0
     - 50.00%
     - 207.8
     - 256.0

``workload`` is the sustained workload. THRESHOLD 19 skips positions with
a scale index below 19, every class is used, STAGE_VECTORS is 256, and the
channels cycle over 0 to 159 with gains from 0.75 to 1.75. The exceptions
are channels 2 mod 8, with gains below 8.0 (0x000 to 0x7FF), and channels
6 mod 8, with gains from 8.0 (0x800 to 0xFFF). Vector v has VSN v mod 32,
so the release table entries of VSNs 6, 14, 22 and 30 always hold a gain
with bit 11 set, and a few latents saturate. These gains come from a
generator of their own, so the vectors and the bitstream do not depend on
them. The vectors are sent in one operation, so you measure throughput
from vector 256 on.

``peak`` codes every position (THRESHOLD 0) without an escape. Its tables
have low entropy, so the whole case needs only 130 beats for 512 vectors.

``latency`` covers every count of coded positions from 0 to 16 at least
three times and all 64 pointer values at issue, without escapes. It is one
stage of 128 vectors, and each of its 64 beats belongs to a different
substream, so every beat is held in the tiles before ENABLE is set and no
vector waits for the bitstream.

``escapes`` holds every prefix length from 0 to 10 with both signs, and
the magnitudes 8 and 2047. It then sends an escape at position 3 followed
by six fully coded vectors, for prefixes of 0, 3, 6 and 10 zeros. Next it
holds up each tile in turn with 20 fully coded vectors that carry an
escape of ten zeros on the position dealt to that tile. Such a job takes
seven steps, so the tile falls behind, its twelve queue entries fill and
the deal waits for its credits while the other tiles run ahead. The case
ends with 30 vectors whose escapes come from the tables. Large residuals
with gains up to 2.0 saturate some latents at both limits.

``errors`` gives every tile two stream faults, a prefix fault on slot
(t + 1) mod 4 and a magnitude fault on slot (t + 3) mod 4, so each slot
takes each kind in four tiles. The fault on substream 62 (tile 14) comes
first, at vector 27, and the next one is more than 32 vectors later, so
the first error is settled before another can be raised, and STATUS reads
0x3E03 (ERROR_SUBSTREAM 62). The other 31 faults follow in random order,
at most one a vector, up to vector 127, and the case runs four stages of
32 vectors past the last one. Every faulted substream except 41 then
receives three to six more beats, which its tile must drop, giving each
place back to the top. The faulting jobs and every later job of the 32
substreams deliver residual 0, and the other substreams decode on.
Substream 41 takes a cut fault, and its stage data ends exactly on a beat
edge at the eleventh zero, so a decoder that reads on past that zero waits
for a beat that never comes.

``stages`` runs five images. The first has STAGE_VECTORS 1 and visits all
64 pointer values, so a stage starts at every alignment. The next three
have STAGE_VECTORS 3, 5 and 7 and random counts of coded positions, so
many stages leave some substreams without a symbol. The last has
STAGE_VECTORS 40 with every position coded, and its first stage is built
so that substream 5 has exactly 128 bits of stage data and substream 58
exactly 256. Every image is longer than 32 vectors, so the VSNs wrap.

``images`` runs three images with new THRESHOLD, STAGE_VECTORS, CLASS_MAP,
GAIN and CDF between them. Image A codes 1,000 positions in 80 vectors and
ends with the pointer at 40. Image B codes every position of 256 vectors
in stages of 50. It has reversed classes, one table with four zero-width
symbols, one whose escape has the smallest width of 1, lopsided tables in
the middle classes and a mirrored one in the last class. Two of its
vectors are on channels 200 and 255, which take gain 0. Image C has
STAGE_VECTORS 0, which stands for 65536, so its 60 vectors form one stage.
It also rewrites the gains of channels 0 to 9.

``skew`` codes every position from pointer 0, so position 0 always falls
on tile 0 and position 1 on tile 1. Position 0 uses a class that costs
0.02 bits for a zero residual, and position 1 a class of 3.9 bits. The
other classes are lopsided, so tiles 2 to 15 each decode 384 steps with
them. In the first and last of its three stages, a few costly residuals
at the start put the stage data of substreams 0, 16, 32 and 48 within 11
bits of a beat edge, and the remaining 21 jobs of each stage start with
fewer than 12 bits left in the beat. A decoder that waits for 12 bits
before a step hangs in the last stage, because no further beat of these
substreams exists.

``config`` reads every register at its reset value, checks the field
widths with ones in the unused bits, reads back CLASS_MAP and GAIN
(gains of 0 and 0xFFF included), and
reads CDF entries of every class through each of the 16 values of
CDF_READ_TILE. It then checks the refused accesses: writes to STATUS and
PARAMS, CLASS_MAP entries of NUM_CLASSES or more, CDF addresses with a
class of NUM_CLASSES or more, unmapped addresses, and writes of every
configuration register while ENABLE is 1. A CDF address with entry 15 or
with a class of NUM_CLASSES or more is outside the register map, so reads
of it are refused as well. The case ends with a short decode in which a
CTRL write of 1 while ENABLE is 1 does not start a new image.

``stage_rate`` codes every position (THRESHOLD 0) without an escape, with
the uniform table ck = 256k in every class and STAGE_VECTORS 256. Each
substream then has 271 or 272 bits of data in a full stage, so the last
beat of its stage holds only 15 or 16 of them. The 700 vectors cross the
stage boundaries at vectors 256 and 512. The peak run takes it after its
own case.

``credits`` codes every position (THRESHOLD 0) in one stage (STAGE_VECTORS
0), so vector v feeds slot v mod 4 of every tile and position t feeds tile
t. Class 0 costs 0.02 bits for a residual of 0, and class 1 about 11 bits
for a residual of 7. In tiles 0 to 7, slot 1 takes 149 bits, so it frees
one beat early in the stage, and slot 2 later takes 544 bits over five
beats. Slots 0 and 3 hold 17 bits and free nothing. Tiles 8 to 15 do the
same one slot on. Each tile so frees a beat of slot 2 (or 3) while slot 1
(or 2) was the last slot whose credit went back and no other slot has one
pending, and its fourth beat can enter only once that credit returns. A
tile that holds the credit back stops the bitstream. The skew run takes it
after its own case.

``full_queue`` also codes every position in one stage, so vector v feeds
slot v mod 4 of every tile. In tiles 0 to 7, every job of slots 1 and 2 is
an escape of ten zeros, which takes seven steps, and the jobs of slots 0
and 3 take one step each. Tiles 8 to 15 do the same with slots 2 and 3.
The two quick slots drain, so each queue fills with the jobs of the two
slow slots alone, and their steps keep both busy for half of the cycles
while the drained slots stand idle and ready. The youngest entry of a full
queue then often belongs to slot 2 or 3 while no older entry can start,
and a queue that starts it anyway runs two jobs of one substream at once.
The escapes run takes it after its own case.

Model behaviour
~~~~~~~~~~~~~~~

The model decodes the jobs in vector and rank order. It accepts a beat
from the stream as soon as its substream has a free place, three places a
substream, and it frees a beat when its last bit is taken. A step that
needs bits that are not held while the beat at the head of the stream has
no free place is reported as a deadlock. Beats of a substream in error are
dropped at once. A stream error is raised by the step that yields the
eleventh zero of a prefix, or by the last step of an escape whose
magnitude is above 2047, and that step takes its renormalization bits
before the error is raised. The model keeps the first error in decoding
order in ERROR_SUBSTREAM, and the cases space their errors so that it is
also the first in time.

Testbench
---------

The testbench ``tb/ymir_led_tb.sv`` drives ``ymir_led`` through its ports
alone, as instance ``dut``. It replays one case for each run and compares
every latent vector, every APB response and the stream handshakes in every
cycle in which the interface defines them. It holds no model of the
decoder, so bit-exactness rests on ``lat.hex``.

You build it with Verilator and run it from the project root, for example:

.. code-block:: sh

   verilator --binary --timing -Irtl -Irtl/top -Irtl/tile -Irtl/lib \
       --top-module ymir_led_tb tb/ymir_led_tb.sv rtl/lib/*.v rtl/tile/*.v \
       rtl/top/*.v -o bench
   obj_dir/bench +test=workload +period_ns=1.111

Behavioural models of ``ICGx1_ASAP7_75t_R`` and ``ICGx3_ASAP7_75t_R``
must be added for a standalone build, because the clock gates are kit
cells.

Plusargs
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - ``workload``
     - the run. Any other name replays the case of that name
   * - ``+case=NAME``
     - see the runs
     - the case folder under ``tests/cases``
   * - ``+seed=N``
     - 1
     - seed of the random pacing, the reset times and the ``pclk`` phase
   * - ``+period_ns=P``
     - 1.111
     - ``core_clk`` period
   * - ``+limit_us=T``
     - 200
     - simulated time after which the run fails

``pclk`` runs at 10 ns with a seed-dependent phase of 1 to 9 ns that is
never a multiple of the ``core_clk`` period. Inputs change 0.1 ns after
the clock edge and outputs are sampled at the edge, so that no input
races a gated clock inside the design.

Runs
~~~~

The sign-off entries are the first twelve runs below, and the last is an
extra bench of the same top (``[[extra_bench]]`` in the sign-off
configuration), which counts for coverage and mutants only. With its test
enable high, every gated register word loads its data in the RTL, while
after layout it shifts its scan chain, so gate simulation cannot run it.
The CPU times are from one Verilator build of the RTL on this machine and
add up to about 31 seconds. Those of the peak and reset_apb runs were
measured beside a layout run and scaled by the workload run's time, and so
were those of the escapes and skew runs with their second cases.

.. list-table::
   :header-rows: 1

   * - plusargs
     - case
     - pacing and purpose
     - CPU s
   * - ``+test=workload``
     - ``workload``
     - every stream at full rate, ``FIGURE vectors_per_kcycle``
     - 2.3
   * - ``+test=peak``
     - ``peak``, then ``stage_rate``
     - full rate, ``FIGURE peak_vectors_per_kcycle``, which must be 1000,
       and one latency for every vector. Then, from a core reset, the
       ``stage_rate`` case with ``bs_valid`` high in every cycle, the first
       64 beats taken before CTRL.ENABLE is set, and a vector accepted in
       every cycle from vector 240 to vector 660
     - 1.8
   * - ``+test=latency``
     - ``latency``
     - one vector at a time, ``FIGURE latency_cycles``, which must not
       exceed 16
     - 1.4
   * - ``+test=escapes``
     - ``escapes``, then ``full_queue``
     - full rate. Then, from a core reset, the ``full_queue`` case at
       full rate
     - 1.9
   * - ``+test=errors``
     - ``errors``
     - full rate, STATUS.ERROR and ERROR_SUBSTREAM
     - 1.0
   * - ``+test=stages``
     - ``stages``
     - full rate
     - 1.4
   * - ``+test=images``
     - ``images``
     - full rate
     - 2.9
   * - ``+test=skew``
     - ``skew``, then ``credits``
     - full rate. A deadlock ends it through the watchdog. Then, from a
       core reset, the ``credits`` case at full rate, where a beat credit
       that a tile holds back ends it through the watchdog
     - 2.3
   * - ``+test=config``
     - ``config``
     - full rate
     - 2.7
   * - ``+test=backpressure +seed=2``
     - ``stages``
     - random source gaps, ``lat_ready`` low for 41 to 150 cycles at a
       time, ``bs_valid`` low for up to 400 cycles
     - 2.2
   * - ``+test=resets +seed=3``
     - ``stages``
     - each reset in mid-traffic, a core reset released with ``scan_mode``
       low and then high, then reconfiguration and a short decode
     - 2.9
   * - ``+test=reset_apb +seed=4``
     - ``latency``
     - a reset in each ``pclk`` cycle of a write, then a short decode.
       Then, from a core reset, ``core_rst_n`` swept across the end of a
       read, and another short decode
     - 4.1
   * - ``+test=test_enable``
     - ``latency``
     - four ``core_clk`` cycles in shift mode at 10 ns after a write to
       STAGE_VECTORS, after which all 160 GAIN words and 8 CLASS_MAP words
       must read that write's data, then both resets and the whole case
     - 4.0

A run ends with ``BENCH PASS`` only when nothing failed. Each failure
prints a ``BENCH FAIL:`` line with the time and core cycle, and the run
stops after 12 of them.

Checks in every run
~~~~~~~~~~~~~~~~~~~

The case files are opened first, and a missing file, a count above the
bench limits, a file shorter or longer than its count, or a latent count
that differs from the vector count stops the run. The operations of
``ops.hex`` run in order. A RUN offers its vectors, then polls STATUS
until every latent vector has left and IDLE reads 1. The beats of
``bs.hex`` are offered from the end of reset, independently of the
operations.

.. list-table::
   :header-rows: 1

   * - port or register
     - check
   * - ``lat_*``
     - each transfer equals the next entry of ``lat.hex``. ``lat_data``
       and ``lat_channel`` hold while ``lat_valid`` is high and
       ``lat_ready`` low, and ``lat_valid`` never falls without a transfer.
       ``lat_valid`` is never high while no accepted vector is left inside
   * - ``par_ready``
     - low from 3 core cycles after a CTRL write that clears ENABLE
       completes, and from core reset until a write sets ENABLE
   * - ``par_ready``, ``bs_ready``, ``lat_valid``
     - low at every ``core_clk`` edge while ``core_rst_n`` is low, and
       never unknown after reset
   * - ``bs_ready`` before ENABLE
     - ahead of the first write that sets CTRL.ENABLE after a core reset,
       once ``bs_ready`` has been low for 16 cycles or every beat is taken,
       the beats taken equal those ahead of the first beat that would be
       the fourth held in its substream, plus the two that the bitstream
       skid buffer holds, or every beat when no substream reaches four
   * - ``apb_pready``
     - high within 200 ``pclk`` cycles of every access phase
   * - ``apb_pslverr``, ``apb_prdata``
     - as each operation expects. A refused read gives 0
   * - STATUS polls
     - IDLE is 0 when vectors were inside for the whole access and 1 when
       none was. ERROR never clears and ERROR_SUBSTREAM never changes
       before core reset. Reserved bits read 0
   * - registers after reset
     - CTRL, THRESHOLD, STAGE_VECTORS and CDF_READ_TILE read 0, STATUS
       reads 0x1, PARAMS lies from 6 to 10, an unmapped read and a write to
       STATUS are refused
   * - end of case
     - every vector of ``par.hex`` was run, every beat was taken, and
       STATUS is idle with the error bits of the last STATUS read in
       ``ops.hex`` (none when there is none)

A watchdog stops the run when no transfer happens at ``par_*``, ``bs_*``
or ``lat_*`` and no checked APB access completes for 20,000 core cycles.
STATUS polls do not count as progress, so a hang while polling is caught.

Figures
~~~~~~~

``vectors_per_kcycle`` counts the vectors accepted per 1000 cycles in
which ``par_valid`` is high, from vector 256 to vector 2303. In a case of
fewer than 2,304 vectors the first eighth is taken as warm-up and the rest
is measured, which applies to ``peak_vectors_per_kcycle``. A vector's
latency is the number of cycles from the edge that accepts it to the edge
after which its latents are first presented at ``lat_*``.
``latency_cycles`` is the largest latency of the latency run, in which
each vector is offered 3 to 12 cycles after the previous one has left.

Reset runs
~~~~~~~~~~

STAGE_VECTORS serves as the probe register of the resets and reset_apb
runs. The testbench keeps the value that it must read, or the two values
that it may read after an access that presetn cut short, and every read
settles it.

The resets run has four parts. The first three assert their reset at a
random time, and every reset lasts at least the minimum of 40 ns.

1. ``core_rst_n`` alone, while vectors, beats and latents are in flight.
   Writes of STAGE_VECTORS go on through the reset and must all be
   refused. Reads follow from the end of the reset, with the outcomes of
   the table below, and they must read 0, so that a refused write which
   lands late shows.
2. ``presetn`` alone during a STATUS read, with vectors in flight. The
   decode must go on bit-exact, and the first access after the reset is
   served. ENABLE is then cleared and a write to STAGE_VECTORS is cut by
   presetn in one of its first four cycles.
3. Both resets, overlapping, during configuration writes.
4. ``core_rst_n`` alone with ENABLE at 0, released 0.1 ns after a
   ``core_clk`` edge, first with ``scan_mode`` low and then with it high.
   With ``scan_mode`` low, ``bs_ready`` is still low after the first edge
   that follows the release and high after the second. With ``scan_mode``
   high, the synchronizer is bypassed, so ``bs_ready`` falls and rises
   with ``core_rst_n`` between edges. ``scan_mode`` returns to 0 four
   edges after the release.

After each core reset the registers are read at their reset values, the
configuration is written again and a short decode from the first vector
is compared.

The reset_apb run measures a write to STAGE_VECTORS (7 ``pclk`` cycles).
For presetn alone, ``core_rst_n`` alone and both, it asserts the reset
within each cycle of such a write and in the cycle after it, and starts a
read in the first ``pclk`` cycle after the release.

.. list-table::
   :header-rows: 1

   * - reset
     - interrupted write
     - first read after the release
   * - ``presetn``
     - not performed when cut in its setup phase, performed when
       ``apb_pready`` was already high, either otherwise
     - served
   * - ``core_rst_n``
     - refused when cut in its setup phase, refused or served otherwise.
       The register reads 0 afterwards
     - refused with its setup phase at the first ``pclk`` edge after the
       release, refused or served at the second, served after that
   * - both
     - aborted. The register reads 0 afterwards
     - as for ``core_rst_n``

Every read is repeated 5 to 20 ``pclk`` cycles later and must give the
same value.

The reset_apb run then measures a read of STAGE_VECTORS and asserts
``core_rst_n`` during 50 more such reads, at offsets from 50 ns before the
end of the measured read to 10 ns after it in steps of 1.211 ns, so that
the reset falls at a new phase of ``core_clk`` each time. The register
holds a known value that is not 0 (0xFFFF and down). Each read must
complete with ``apb_pslverr`` and 0 or be served with the register's
value. An assertion in ``apb_bridge`` checks in every run that the read
data and error held at the core end change only at a ``core_clk`` edge
that takes a response, so that they cannot move between the acknowledge
toggle and their capture on ``pclk``. A zero-delay simulation cannot show
a capture in that window go wrong at the port, so the assertion is the
check that fails when a core reset changes them.

The testbench fails a refused read after a core reset only when its setup
phase is at the fourth ``pclk`` edge after the release or later, one edge
later than the rule above, and it does not check that a read at the first
edge is refused.

Review findings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - finding
     - run that covers it
   * - R1, release every other cycle
     - ``test=peak``, at least 1000 vectors per kcycle
   * - R2, residuals colliding at a lane
     - ``test=escapes`` and ``test=workload``, bit-exact at full rate
   * - R3, fixed slot phase
     - ``test=latency``, every count of coded positions, at most 16 cycles
   * - R4, latent skid overflow
     - ``test=backpressure``, long ``lat_ready`` low periods, bit-exact
   * - R5, pointer cleared at stage boundaries
     - ``test=stages``, boundaries at every pointer alignment, and
       ``test=latency``, all 64 pointer values
   * - R6, beats misplaced at stage boundaries
     - ``test=stages`` and ``test=skew``
   * - R7, stale APB request after one reset
     - ``test=resets`` and ``test=reset_apb``
   * - R8, stream errors
     - ``test=errors``, STATUS and zero residuals, other substreams bit-exact
   * - R9, deal loop and spine wire in one cycle
     - ``test=latency`` for the 15-cycle pipeline. The timing itself is
       covered by placed timing, not by the testbench

Results
~~~~~~~

The table gives the runs on the RTL as first delivered.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figure
   * - ``test=workload``
     - pass
     - 831.2 vectors per kcycle (goal 950)
   * - ``test=peak``
     - fail
     - 941.2 vectors per kcycle (needs 1000)
   * - ``test=latency``
     - pass
     - 15 cycles (limit 16)
   * - the other nine runs
     - pass
     -

The shortfall in both throughput runs sits at stage starts. In the
workload, 307 of the 423 cycles with ``par_ready`` low fall in the first
48 vectors of a stage. Each stage start needs a fresh beat for each of
the 64 substreams, and ``bs_*`` takes one beat a cycle, so the new beats
enter over about 60 cycles while the first vectors of the stage wait for
them. With STAGE_VECTORS at 256, this caps the workload near 840 vectors
per kcycle. The peak case crosses one stage boundary at vector 256, which
gives its 941.

Tile bench
~~~~~~~~~~

Each tile raises ``lane_valid`` three ``core_clk`` cycles after
``return_valid``, and ``lat_out`` times its latent write from
``return_valid`` on that promise, so the top leaves every ``lane_valid``
unread. The testbench may not reach inside ``dut``, so the top bench
cannot see it. ``tb/ymir_tile_tb.sv`` places ``ymir_tile`` alone as
``dut`` and drives its return path with single returns, runs of up to 20
cycles and gaps, for 2,000 cycles after reset, with every other input at
rest.

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ``lane_valid``
     - equal in every cycle to ``return_valid`` three cycles before
   * - ``result_valid``, ``beat_credit_valid``, ``job_credit``,
       ``error_valid``, ``cfg_rvalid``
     - low in every cycle, since no job, beat, release or access is given

It is the tile's ``[[extra_bench]]`` in the sign-off configuration
(``+test=lane``), so it counts for coverage and mutants but not at a
release, and it takes well under a second. It is the only check that sees
the tile's ``lane_valid``, so at a release a mutant of the tile's return
path that changes ``lane_valid`` alone survives.

Surviving mutants
~~~~~~~~~~~~~~~~~

On the RTL of run 31 with the checks above, sign-off's mutation check
caught every tile mutant (30 of 30, 20 of 20 in control) and 29 of 30 at
the top. The top's survivor inverts the reset value of one substream's
``available`` flag in ``bs_route`` (substream 21), not its credit count.
The flag is read only through ``forward``, which ``head_valid`` holds low
during the same reset and the cycle after it, and from the first edge
after the release the flag loads from the unchanged count, so no output
can differ. This follows from the RTL only: sign-off did not try to prove
the mutant equivalent, because the design is too large for its proof. A
mutant that gives the same substream two credits instead of three fails
both the ``bs_ready`` check ahead of ENABLE (151 beats taken against 194
in ``test=peak``) and the stage-rate case (456 cycles against 421).

Scan shift simulation
---------------------

The scan shift simulation shifts a pattern through every scan chain of a
level's netlist and checks that each ``scan_out`` gives it back after
exactly the length of its chain. You run it from the project root:

.. code-block:: sh

   scripts/scan_shift.sh tile
   scripts/scan_shift.sh top
   scripts/scan_shift.sh test

.. list-table::
   :header-rows: 1

   * - command
     - netlists
   * - ``scan_shift.sh tile [TILE]``
     - the tile, by default ``build/ymir_tile/final.odb``
   * - ``scan_shift.sh top [TOP [TILE]]``
     - the top, by default ``build/ymir_led/final.odb``, with the tile's
       netlist as the model of all 16 tile macros
   * - ``scan_shift.sh test [TILE]``
     - broken copies of the tile netlist, each of which must be refused

An argument may be a database (``.odb``) or a netlist (``.v``). The
environment variables ``SCAN_TILE`` and ``SCAN_TOP`` replace the default
sources, ``SCAN_BUILD`` the run folder (``build/scan``), ``SCAN_TIMEOUT``
the limit of the simulation in seconds (1800) and ``SCAN_SIMULATOR`` the
simulator (``verilator`` or ``icarus``).

Netlist and models
~~~~~~~~~~~~~~~~~~

OpenROAD writes the netlist from the database without the fill, tap and
decap cells, which have no function. Yosys builds the cell models from the
typical Liberty files of the LVT, RVT and SLVT libraries of the kit, and
the script adds a model of each clock gate that the netlist uses, because
the Liberty reader leaves them out. The clock gate model latches ENA or SE
while CLK is low and gives CLK and the latched value at GCLK. The netlist
and the Verilator build are made again only when their inputs change.

Verilator builds the bench with 4 jobs. At the top, the tile is compiled
once as a hierarchical block and serves all 16 instances, which keeps the
build to a few minutes. Icarus is four-state, so it also fails a chain
whose ``scan_out`` is unknown after the flush, but it takes about 90 s for
the tile and much longer for the top.

Bench
~~~~~

The bench holds ``scan_en`` and ``scan_mode`` at 1 and ``core_rst_n`` and
``presetn`` released. With ``scan_mode`` high the reset synchronizers pass
the raw resets, so no flop is held in reset during the shift.
``core_clk`` and ``pclk`` run together at 100 MHz. In every cycle the
bench drives the next bit of an independent pseudo-random pattern into
each ``scan_in`` and random values on every other input, and it samples
every ``scan_out`` before the rising edge. The run lasts as many cycles as
the longest chain plus 272.

Before the run, the chains are traced in the netlist from each
``scan_out`` back to a ``scan_in``, through buffers, inverters, scan flops
from QN to SI and, at the top, the tile macros. The trace gives the
length of each chain and its number of inversions. SDFH has only a QN
output, so a chain of odd length returns its pattern inverted.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - pattern
     - ``scan_out`` repeats the pattern of its own ``scan_in`` at exactly
       one delay, over at least the last 256 cycles, with no unknown value
   * - length
     - the delay equals the number of scan flops that the trace counts
   * - polarity
     - the pattern comes back inverted exactly when the chain has an odd
       number of inversions
   * - tiles
     - at the top, chain 2t + j passes through chain j of tile t and no
       other tile
   * - coverage
     - the lengths add up to the scan flops of the level, so that every
       scan flop is on a chain. At the top these are its own scan flops
       and 16 times those of the tile

The script prints each chain's length and PASS or FAIL as it goes, and ends
with a line such as ``ymir_led: 36 passed, 0 failed``. It exits non-zero
on any failed check, and also on a missing file, a tool error, a bench
that does not build, a simulation that stops early or a run past
``SCAN_TIMEOUT``.

Broken inputs
~~~~~~~~~~~~~

``scan_shift.sh test`` traces the tile netlist, writes broken copies of it
and requires each run to fail for its own reason. It ends with a line such
as ``scan-shift-test: 5 passed, 0 failed``. On the tile of release 1.0
(run 28, run 19's layout built again) it ended with 3 passed and 1
failed: the ``cut`` case takes the middle
flop's D net, which since the chains were ordered by clock leaf is the
port register ``beat_data_port[125]`` at stage 139 of the same chain
through an inverter, so chain 0 still shifts, over 1,296 flops, and the
check refuses the netlist because the lengths do not add up instead of
the reason that the case wants (release 1.0, run 28). The case is kept
as a listed miss. The ``tie`` case, added after the release, cuts the
same flop's SI whatever the chain order. On the same tile database
(side run 29-s1) the test ended with 4 passed and 1 failed: ``tie``
was refused with ``chain 0: no length: FAIL, scan_out never repeats the
pattern; broken in the netlist (net 1'b0 has no driver)``, and ``cut``
failed as in the release.
On run 31's tile the middle flop's D net comes from a logic gate, so the
``cut`` case cuts chain 0 and the test ended with 5 passed and 0 failed.
Whether ``cut`` cuts the chain still depends on the chain order.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - required failure
   * - ``cut``
     - SI of the middle flop of chain 0 taken from the flop's own D net
     - chain 0 never repeats its pattern
   * - ``tie``
     - SI of the middle flop of chain 0 tied low
     - chain 0 never repeats its pattern
   * - ``skip``
     - SI of the middle flop of chain 1 taken from the QN two stages back
     - the lengths add up to one flop fewer than the tile holds
   * - ``timeout``
     - the ``skip`` bench with a limit of 1 ms
     - the simulation is stopped
   * - ``missing``
     - no netlist
     - the file is missing

Results
~~~~~~~

The runs below were made on databases taken from the flow while it was
being rebuilt, with Verilator. The final top database did not exist yet,
so the top was run as placed, with its chains 32 to 34 stitched, and with
the routed tile as the model of its tiles.

.. list-table::
   :header-rows: 1

   * - level and database
     - chain lengths
     - result
     - build
     - shift
   * - tile, placed and stitched
     - 2313, 2314
     - 3 passed, 0 failed
     - 102 s
     - 0.2 s
   * - tile, after clock tree synthesis
     - 2313, 2314
     - 3 passed, 0 failed
     - 112 s
     - 0.2 s
   * - tile, routed (``final.odb``)
     - 2313, 2314
     - 3 passed, 0 failed
     - 97 s
     - 0.2 s
   * - top, placed, with the routed tile
     - 2313 and 2314 in each tile, 3866, 3866, 83
     - 36 passed, 0 failed
     - 163 s
     - 7 s
   * - broken inputs, from the routed tile
     -
     - 4 passed, 0 failed
     - 203 s in all
     -

Icarus gave the same lengths and polarities on the tile after clock tree
synthesis (90 s of simulation). On the top it shifted about 1,000 cycles in
15 minutes and was stopped, so the top has been checked with Verilator
alone.
