Albiorix-SQM interface
======================

Albiorix-SQM correlates the L1 and L2 P(Y) signals of twelve satellites without
knowing the code. The tracking receiver writes carrier and delay aids over SPI,
and the chip returns the lag sums of the last epoch, each satellite's peak lag
and shape tests, and an alarm pin. This page gives everything that can be seen
at the pins and in the registers. Sizes are given for ``LAGS`` lag lanes per
engine, a package constant (24 in this release).

Pins
----

All inputs and outputs are 3.3 V CMOS through the kit's I/O cells.

================= ===== ======= ==================================================
Pin               Dir   Clock   Function
================= ===== ======= ==================================================
``l1_clk``        in    --      L1 sample clock, 20.46 MHz, forwarded by the front end
``l1_data[3:0]``  in    l1_clk  L1 sample, captured on the rising edge
``l2_clk``        in    --      L2 sample clock, 20.46 MHz
``l2_data[3:0]``  in    l2_clk  L2 sample, captured on the rising edge
``clk_core``      in    --      core clock, 143.22 MHz (25 MHz in scan shift)
``rst_n``         in    async   chip reset, active low
``epoch``         in    async   epoch strobe, active high, normally 10 Hz
``spi_sclk``      in    --      SPI clock, up to 10 MHz, mode 0
``spi_cs_n``      in    spi     SPI chip select, active low
``spi_mosi``      in    spi     SPI data in, sampled on the rising edge
``spi_miso``      out   spi     SPI data out, changed on the falling edge
``alarm``         out   core    peak-shape alarm, active high
``test_mode``     in    static  0 in operation, 1 for scan
``scan_en``       in    static  scan shift enable, 0 in operation
``scan_in[3:0]``  in    core    scan chain inputs, 0 in operation
``scan_out[3:0]`` out   core    scan chain outputs
================= ===== ======= ==================================================

The band clocks, the SPI clock, ``epoch`` and ``clk_core`` are asynchronous to
each other. In operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are held
low.

Samples
-------

Each band clock edge delivers one complex sample of 2-bit I and Q in sign and
magnitude form:

========== =====================
Bit        Meaning
========== =====================
``[0]``    I magnitude (0: 1, 1: 3)
``[1]``    I sign (1: negative)
``[2]``    Q magnitude
``[3]``    Q sign
========== =====================

A band counts its samples from 0 after its reset. Sample ``n`` is stored in
word ``(n / 8) mod 256`` of the band's ring, in bits ``4*(n mod 8)+3`` down to
``4*(n mod 8)``. A word is written when its eighth sample arrives. The ring holds
2,048 samples.

Epoch stamps and band offset
----------------------------

``epoch`` must stay high and low for at least 200 ns each, and its rising
edges must be at least eight blocks (200.2 us) apart. The receiver sends it at
10 Hz, and shorter intervals serve tests. Its rising edge is
synchronized separately into L1, L2 and the core. On the edge each band latches
its sample count (the number of samples captured so far) as its epoch stamp,
and then flips a stamp toggle. The core takes the two stamps only after it has
seen both toggles change for the same strobe.

The band offset ``A`` is the L2 stamp minus the L1 stamp, modulo 2^32. It is
measured at the first epoch after a start (see Resets), or written by the host,
and then frozen. Because the strobe reaches the two bands through separate
synchronizers, one measurement may be one sample off, and a frozen value
therefore does not move between epochs. A host request (``CONTROL.measure``)
measures ``A`` at the next epoch. The new value is applied at the first swap
block of the epoch after the measuring one. A value written to ``OFFSET`` while
``A`` is valid is applied the same way at the next swap block. While ``A`` is
not valid, a written value takes effect at once.

A band clock that stops for a while, or a band reset, changes the true offset.
After a band clock stop the host must request a new measurement. With a
written ``A`` far from the true offset, which blocks run or are dropped is
free, and a measurement restores operation.

Block schedule
--------------

Blocks are numbered on the L1 sample count: block ``k`` holds L1 samples
``512k`` to ``512k + 511``. Satellite ``s`` (0 to 11) is served by engine
``s / 6`` in slot ``s mod 6``. For each block both engines run slots 0 to 5,
and a slot starts only when both engines are ready.

For satellite ``s`` with steered delay ``d`` (see State words), lane ``j`` (0 to
``LAGS-1``) pairs L1 sample ``n`` with L2 sample ``n + A + d + LAGS/2 - j``.
Lane ``j`` therefore tests an L2-minus-L1 delay of ``d + LAGS/2 - j`` samples,
and lane ``LAGS/2`` sits at the steered delay. An L2 signal that lags L1 by
``tau`` samples peaks at lane ``LAGS/2 + d - tau``.

Block ``k`` starts once block ``k - 1`` has started its last slot and all of
these hold:

* ``A`` is valid,
* L1 has completed sample ``512k + 511``,
* L2 has completed sample ``512k + 511 + A + 256 + LAGS/2``.

Its slots then start as the engines are ready.

After a start the first block is ``k0 = floor(W1 / 64) + 1``, where ``W1`` is
the number of L1 words completed when ``A`` becomes valid. That block is the
fresh block. The first block that starts after the core sees an epoch edge is
the swap block. A block that would be both is a fresh block.

A block is dropped when its data may already be overwritten, which the rule
below ensures while ``clk_core`` runs at 130 MHz or more. The scheduler checks
from the start of the last slot of block ``k - 1``. If L1 has completed word
``64k + 156`` before block ``k`` has started, it moves ``k`` to
``floor(W / 64)``, where ``W`` is the number of L1 words completed at that
check, adds the number of blocks passed over to ``DROPPED`` and sets
``EVENTS.dropped``. In normal operation the engines keep up with a core clock
up to 558 ppm slow against the band clocks, and no block is dropped.

The coherent interval is ``COHERENT`` blocks (1 to 32). A block counter
restarts at every fresh or swap block. A block ends a coherent interval (folds)
when the count since the last restart or fold reaches ``COHERENT``, or at the
next block if ``COHERENT`` was written below the count. Blocks passed over by
the drop rule are not counted.

Correlation
-----------

Each satellite has an L1 and an L2 carrier NCO of 24 bits. For block ``k`` and
stored phases ``P1`` and ``P2``, L1 sample ``512k + t`` (``t`` = 0 to 511) is
wiped with phase ``P1 + t*F1`` and L2 sample ``m0 + u`` (``u`` = 0 to
``510 + LAGS``, ``m0 = 512k + A + d - LAGS/2 + 1``) with phase ``P2 + u*F2``,
both modulo 2^24. The wipe-off rotates the sample by ``-2*pi*p/8`` with
``p = phase[23:21]``:

=== == == === === == == == ==
p   0  1  2   3   4  5  6  7
=== == == === === == == == ==
C   2  1  0   -1  -2 -1 0  1
S   0  1  2   1   0  -1 -2 -1
=== == == === === == == == ==

``wI = (I*C + Q*S) >>> 1`` and ``wQ = (Q*C - I*S) >>> 1``, where ``>>>`` is an
arithmetic shift (rounding down). Wiped values lie in -3 to 3.

For every sample pair a lane adds ``wI1*wI2 + wQ1*wQ2`` to its I sum and
``wQ1*wI2 - wI1*wQ2`` to its Q sum. The 16-bit lane sums cannot overflow over
512 samples.

Lag sums
--------

Each (satellite, lane) has a 64-bit lag-sum word at address
``slot * LAGS + lane`` of its engine's accumulator and snapshot memories:

=========== ========== ==============================================
Bits        Field      Format
=========== ========== ==============================================
``[19:0]``  coh_i      signed, saturating
``[39:20]`` coh_q      signed, saturating
``[63:40]`` noncoh     unsigned, saturating
=========== ========== ==============================================

After each block, with lane sums ``(li, lq)`` and the stored word as base:

1. In a fresh or swap block the base is zero. Otherwise it is the stored word.
2. ``coh_i = sat20(base.coh_i + li)`` and ``coh_q = sat20(base.coh_q + lq)``.
3. In a folding block ``noncoh = sat24(base.noncoh + ((coh_i^2 + coh_q^2) >> 12))``
   and both coherent fields are then stored as zero. Otherwise ``noncoh`` is kept.
4. In a swap block the word that was stored before step 1 is copied to the
   snapshot memory at the same address.

A fresh block writes no snapshot. The snapshot is marked valid at the second
swap block after a start, the first that closes a full epoch.

State words
-----------

Each engine's state memory holds four 64-bit words per slot at address
``slot * 4 + word``. Words 0 and 1 belong to the host and words 2 and 3 to the
engine. The host's writes to words 2 and 3, or to addresses 24 to 63, are
ignored.

====== ====== =========== ====================================================
Word   Owner  Bits        Field
====== ====== =========== ====================================================
0      host   ``[23:0]``  ``F1``, L1 carrier step per sample
0      host   ``[47:24]`` ``F2``, L2 carrier step per sample
0      host   ``[63:48]`` ``R``, delay rate, signed, 2^-16 samples per block
1      host   ``[15:0]``  seed of ``P1``, phase bits 23 to 8
1      host   ``[31:16]`` seed of ``P2``, phase bits 23 to 8
1      host   ``[49:32]`` seed of ``D``, delay bits 25 to 8
1      host   ``[63:56]`` reseed request count
2      engine ``[23:0]``  ``P1``
2      engine ``[47:24]`` ``P2``
2      engine ``[63:56]`` reseed echo
3      engine ``[25:0]``  ``D``, delay, signed, 10 integer and 16 fraction bits
====== ====== =========== ====================================================

Unlisted bits read as zero. The steered delay is ``d = D >>> 16``, limited to
-256 to 256.

An engine reads a slot's four words during its preceding slot (for slot 0,
during slot 5 of the block before, or at its start in a fresh block). If the
request count differs from the echo,
the engine loads the seeds in place of ``P1``, ``P2`` and ``D`` (low bits zero)
and copies the count to the echo. After the slot it writes back:

* ``P1' = P1 + 512*F1``,
* ``D' = D + R``, limited to -256 and 256 samples,
* ``P2' = P2 + (512 + d' - d)*F2``, where ``d'`` is the steered delay of ``D'``,
* the echo.

A reseed completed before the read-ahead of its slot takes effect in that
slot. One completed after it takes effect a block later. A reseed is never
lost. After ``rst_n`` or a core reset every engine writes zeros to all 64 state
words before it serves the host or starts a slot, so the idle count is 0 and
the host's first request uses 1.

Peak-shape monitor
------------------

When both engines have written the snapshot of a swap block and the snapshot is
valid, the monitor reads the noncoherent sums ``N[0..LAGS-1]`` of every
satellite. With the ``MONITOR`` fields ``T``, ``Wmin``, ``Wmax`` and ``W``:

* the peak lane ``p`` is the lowest lane with the largest ``N``, and ``P = N[p]``;
* ``E = N[p - W]`` and ``L = N[p + W]``, zero where the lane is outside 0 to ``LAGS-1``;
* the symmetry test fails when ``|E - L| * 256 > T * P``;
* the width test fails when ``(E + L) * 128 < Wmin * P`` or ``(E + L) * 128 > Wmax * P``.

``alarm`` is high when results are valid and any satellite enabled in
``MONITOR.alarm_enable`` fails a test. It is updated once all twelve satellites
are done, and held low until the first valid pass.

A pass uses ``MONITOR`` as it stands when the pass starts, and a write during
a pass applies from the next pass. ``PEAK[s]`` takes its new fields when its
satellite is done, and ``ALARM`` and the valid bits change when the pass ends.
A hold or a start ends a pass at once.

SPI
---

SPI runs in mode 0, most significant bit first. A frame starts when
``spi_cs_n`` falls and ends when it rises, and ``spi_cs_n`` stays high for at
least 100 ns between frames. ``spi_sclk`` must be low when ``rst_n`` rises.
A frame is an 8-bit command, a 16-bit address and 64-bit data words:

========= ======== =============================================================
Command   Name     Frame
========= ======== =============================================================
``0x02``  write    command, address, then data words for address, address+1, ...
``0x0B``  read     command, address, 8 dummy clocks, then data words from address, address+1, ...
========= ======== =============================================================

A write takes effect once its 64th data bit is in, so a word cut short is
dropped. A read's data must be ready by the last dummy clock. If it is not,
the frame returns all ones for that word and ``EVENTS.read_late`` is set. In
a burst, word ``n + 1`` is fetched at the start of word ``n``. Read answers
take at most 20 core cycles in operation, and may be late only in the
64 cycles after a core reset while the state memories are cleared. Any other
command is ignored to the end of its frame. ``spi_miso`` is low outside the
data words of a read.

Registers
---------

Registers are 64 bits wide. Unlisted bits and addresses read as zero, and
writes to them are ignored.

========== =============== ==== ===================================================
Address    Name            Type Fields
========== =============== ==== ===================================================
``0x0000`` ``ID``          RO   ``[7:0]`` LAGS, ``[63:32]`` 0x53514D31
``0x0001`` ``CONTROL``     RW   ``[0]`` core_reset, ``[1]`` l1_reset, ``[2]`` l2_reset, ``[4]`` measure, ``[5]`` hold
``0x0002`` ``STATUS``      RO   ``[0]`` offset_valid, ``[1]`` results_valid, ``[2]`` offset_pending, ``[3]`` running, ``[4]`` bist_busy
``0x0003`` ``OFFSET``      RW   ``[31:0]`` band offset ``A``
``0x0004`` ``COHERENT``    RW   ``[5:0]`` blocks per coherent interval (0 acts as 1, above 32 as 32)
``0x0005`` ``MONITOR``     RW   ``[7:0]`` T, ``[15:8]`` Wmin, ``[23:16]`` Wmax, ``[27:24]`` W, ``[43:32]`` alarm_enable
``0x0006`` ``ALARM``       RO   ``[11:0]`` symmetry fails, ``[27:16]`` width fails, ``[32]`` alarm
``0x0007`` ``EVENTS``      W1C  ``[0]`` dropped, ``[1]`` read_late, ``[2]`` alarm_raised
``0x0008`` ``DROPPED``     RO   ``[31:0]`` blocks dropped
``0x0009`` ``SLOT_CYCLES`` RO   ``[15:0]`` most cycles any engine was busy on one slot, ``[31:16]`` last
``0x000A`` ``BLOCK``       RO   ``[31:0]`` last block started, ``[63:32]`` last swap block
``0x000B`` ``L1_STAMP``    RO   ``[31:0]`` last L1 epoch stamp
``0x000C`` ``L2_STAMP``    RO   ``[31:0]`` last L2 epoch stamp
``0x000D`` ``EPOCHS``      RO   ``[31:0]`` swap blocks
``0x000E`` ``BIST``        RW   write: ``[0]`` start the engines' run, ``[1]`` start the buffers' run; read: see Memory self-test
``0x000F`` ``BIST_CYCLES`` RO   ``[31:0]`` core cycles of the last run, from its start to its end
``0x0010`` ``PEAK[s]``     RO   ``0x0010 + s``: ``[7:0]`` p, ``[31:8]`` P, ``[32]`` symmetry fail, ``[33]`` width fail, ``[34]`` valid
``0x0020`` ``BIST_RESULT`` RO   ``0x0020 + m``: result of memory ``m`` (see Memory self-test)
``0x1000`` ``STATE``       RW   ``0x1000 + 256*e + a``: engine ``e`` state word ``a`` (0 to 63)
``0x2000`` ``SNAPSHOT``    RO   ``0x2000 + 256*e + a``: engine ``e`` snapshot word ``a`` (0 to 255)
========== =============== ==== ===================================================

``CONTROL.measure`` reads 1 until the requested measurement is taken. A write
of 0 withdraws a request that no epoch edge has taken yet.
``CONTROL.hold`` is the scheduler's run control. While it is 1 the scheduler
starts no block, a block in progress runs to its end, and ``STATUS.running``
reads 0 once that block has ended. Results are invalid while it is 1, and
``PEAK`` and ``ALARM`` keep their fields. When ``hold`` returns to 0 the
schedule restarts as after a start with ``A`` valid: the next block is fresh,
and results are invalid until the second swap block after it. No block is
counted as dropped for the time held.

``STATUS.running`` is 1 while a block is in progress, up to the end of its
last slot. Between blocks its value is free, except that it reads 0 while
``hold`` is 1.

``OFFSET`` reads the applied ``A``. A pending value is not shown. While ``A``
is invalid the last applied value stays, which is zero after ``rst_n``, a core
reset or the engines' self-test.

``DROPPED``, ``EPOCHS``, ``BLOCK`` and ``SLOT_CYCLES`` are cleared by
``rst_n``, a core reset and the end of the engines' self-test.
``EVENTS.alarm_raised`` is set when ``alarm`` rises. Reset
values are zero except ``COHERENT`` (1) and ``MONITOR`` (T = 64, Wmin = 32,
Wmax = 224, W = 2, alarm_enable all ones).

Where requests meet
-------------------

=========================================== ===========================================================
Requests                                    Outcome
=========================================== ===========================================================
host write and host-owned state word        the engine uses the word as it stands at its read-ahead
engine write-back and host read, state      order free; the host reads the old or the new word whole
swap write and host or monitor read,        order free per word; the monitor reads only after both
snapshot                                    engines signal the end of the swap block
two engines, buffer read port               engine 0 on even core cycles, engine 1 on odd, fixed latency
band write and core read, one ring word     cannot meet: a block starts only on completed words
host write and status update, one register  ``CONTROL.measure``: the hardware's clear wins over a host write of 1 in the same cycle, and the request is taken again at the next epoch only if written again; ``EVENTS``: a set wins over a clear
host and monitor, one engine's host port    order free, each completes
host and the engines' self-test run         the host's ``STATE`` write is dropped and its ``STATE`` or ``SNAPSHOT`` read returns zero, on time
start and a precondition in the same cycle  the start is refused
self-test and ``CONTROL`` write, same cycle a write that clears ``hold`` or sets a reset bit aborts the run
=========================================== ===========================================================

Memory self-test
----------------

The chip tests its eight SRAMs itself, started and read over SPI in operation
(``test_mode`` low), at the core clock's full rate. The memories are numbered
``m``:

=== ================================== ========== ====================
m   Memory                             Words      Run
=== ================================== ========== ====================
0   engine 0 accumulator               256 x 64   engines
1   engine 0 snapshot                  256 x 64   engines
2   engine 0 state                     64 x 64    engines
3   engine 1 accumulator               256 x 64   engines
4   engine 1 snapshot                  256 x 64   engines
5   engine 1 state                     64 x 64    engines
6   L1 sample buffer                   256 x 32   buffers
7   L2 sample buffer                   256 x 32   buffers
=== ================================== ========== ====================

**Start and preconditions.** A write to ``BIST`` with ``[0]`` set starts the
engines' run, one with ``[1]`` set the buffers' run. A start is taken only if,
in the cycle that the write takes effect, all of these hold:

* ``CONTROL.hold`` is 1 and ``STATUS.running`` is 0,
* ``CONTROL.core_reset``, ``l1_reset`` and ``l2_reset`` are 0, and the
  engines have cleared their state memories after the last reset,
* no run is busy, and exactly one of ``[0]`` and ``[1]`` is set.

A start that lacks any of them is refused: nothing else changes, and ``BIST``
reads ``refused`` with the reasons. A taken start clears ``refused``, its
reasons and the results of the memories in its run.

``BIST`` reads:

========== ================ ========================================================
Bits       Field            Meaning
========== ================ ========================================================
``[0]``    engines_busy     the engines' run is busy
``[1]``    buffers_busy     the buffers' run is busy
``[8]``    refused          the last start was refused
``[9]``    not_held         with it, ``CONTROL.hold`` was 0
``[10]``   running          with it, a block was in progress
``[11]``   in_reset         with it, a reset bit was set or the state clear was not done
``[12]``   busy             with it, a run was busy or both start bits were set
========== ================ ========================================================

``STATUS.bist_busy`` is 1 while either run is busy. The buffers' run is busy
until its sequence has let both bands go, a core cycle after its last result
or its abort.

**Algorithm.** Each memory is tested alone, one after another in the order of
``m``, by a word-oriented March C- with two data backgrounds, then a write-mask
pass. With ``N`` words and background word ``D(a)``:

==== ================== =================================================
Pass Order              Operations at each address ``a``
==== ================== =================================================
0    any (up)           write ``D(a)``
1    up                 read ``D(a)``, write ``~D(a)``
2    up                 read ``~D(a)``, write ``D(a)``
3    down               read ``D(a)``, write ``~D(a)``
4    down               read ``~D(a)``, write ``D(a)``
5    any (up)           read ``D(a)``
==== ================== =================================================

Passes 0 to 5 run with the checkerboard background (``D(a)`` has ones in the
odd bits where ``a`` is even and in the even bits where ``a`` is odd) and are
numbered 0 to 5, then with the solid background (``D(a)`` all zeros),
numbered 6 to 11. The write-mask passes 12 to 15 then run up the addresses;
each writes a word through a bit mask and reads it back at once:

==== ============ ============== =====================
Pass Data written Bits written   Word read back
==== ============ ============== =====================
12   all ones     even bits      ones in the even bits
13   all zeros    odd bits       ones in the even bits
14   all ones     odd bits       all ones
15   all zeros    even bits      ones in the odd bits
==== ============ ============== =====================

Each mask bit is seen both to let a bit change and to keep one from
changing. A memory's test stops at its first failing read. Its content
afterwards is undefined: ones in the odd bits of every word if it passed.

**Buffers.** A buffer's read port is tested by the March above at the core
clock, passes 0 to 15 writing and reading through that port, while the band is
held in reset so that its write port is idle. The write port is then tested by
two fill passes from the band's front end on its own band clock: the band is
released, and its front end writes every word ``a`` (0 to 255) with
``{4{a[7:0]}}`` in fill pass 0 and with its complement in fill pass 1, one word
a band cycle. After each fill pass the band is held in reset again and every
word is read and checked through the read port. A fill pass that has not
ended within 16,384 core cycles ends the buffer's test as not run: its band
clock is taken to be stopped. Through the buffers' run both bands are held in
reset except for their own fill passes, and they restart when it ends.

**Results.** ``BIST_RESULT[m]`` reads:

=========== ============ =========================================================
Bits        Field        Meaning
=========== ============ =========================================================
``[0]``     done         the memory's test has ended (with pass, fail or not_run)
``[1]``     pass         every read matched
``[2]``     fail         a read did not match; the fields below describe the first
``[3]``     aborted      the run was aborted before the memory's test ended
``[4]``     not_run      the fill pass timed out (buffers only)
``[15:8]``  address      the first failing read's word address
``[21:16]`` bit          the lowest failing bit of that word
``[24]``    port         buffers: 0 read port (March), 1 write port (fill pass)
``[28:25]`` pass         the March pass (0 to 15), or the fill pass (0 or 1)
=========== ============ =========================================================

Exactly one of ``pass``, ``fail``, ``aborted`` and ``not_run`` is set once a
run has ended; all fields read zero for a memory that no run has reached since
``rst_n``. For the engines' memories ``port`` reads 0. ``BIST_CYCLES`` counts
core cycles from the taken start to the end of the run, aborted runs included.

**Abort.** A run is aborted by ``CONTROL.core_reset`` and, for the buffers'
run, by ``l1_reset`` or ``l2_reset``; by ``hold`` cleared while it is busy; and
by ``rst_n``, which clears every result. Memories whose test had ended keep
their results.

**While the engines' run is busy** the host's ``STATE`` writes are dropped and
its ``STATE`` and ``SNAPSHOT`` reads return zero, on time. Register reads and
writes go on as before.

**After a run.** When the engines' run ends, done or aborted, the engines,
scheduler and monitor results restart as after ``CONTROL.core_reset``: the
engines clear their state memories, ``A`` is invalid and measured at the next
epoch, the next block is fresh (its base is zero, so no word of the test is
read as a sum), and results are invalid until the second swap block. When the
buffers' run ends, both bands restart as after ``l1_reset`` and ``l2_reset``,
and ``A`` is measured again at the next epoch. A band in its fill pass at an
abort is not restarted, and its count runs on from the fill pass's release.
``CONTROL.hold`` stays as the
host wrote it.

Resets
------

=========================== ======================== =========================================================
Reset                       Minimum length           Effect
=========================== ======================== =========================================================
``rst_n`` low               200 ns                   every register; the SPI frame logic waits for ``spi_cs_n`` high
``CONTROL.core_reset``      8 core cycles            engines, scheduler, monitor results, ``A`` invalid, state memories cleared
``CONTROL.l1_reset``        4 L1 cycles              L1 capture, counter and stamp; ``A`` invalid
``CONTROL.l2_reset``        4 L2 cycles              L2 capture, counter and stamp; ``A`` invalid
``spi_cs_n`` high           100 ns                   SPI frame logic
=========================== ======================== =========================================================

A domain reset is held while its bit is 1, and a bit set over SPI is held far
longer than its minimum. Every reset that makes ``A`` invalid is a start: blocks
stop, ``A`` is measured at the next epoch, the next block is fresh and results
are invalid until the second swap block. After a band reset the block in
progress runs to its end, and a core reset abandons it. A band reset or hold
keeps the ``PEAK`` and ``ALARM`` fields with valid and alarm at 0, and
``rst_n``, a core reset and the engines' self-test clear them. While a band is
in reset, and for
three of its clock cycles after, the core ignores that band's word pointer and
then restarts its count from zero.

No port accepts a transfer while the logic behind it is in reset. During a core
reset, host writes to ``STATE`` are dropped and reads of ``STATE`` and
``SNAPSHOT`` return zero. During a band reset its samples are not captured.
After ``rst_n`` the SPI frame logic ignores every bit until ``spi_cs_n`` has
been high once, so a frame cut by the reset is dropped whole and the next
complete frame is accepted. Its release needs no ``spi_sclk`` edge, but the
core must first see ``spi_cs_n`` high, so ``spi_cs_n`` must stay high for at
least 100 ns after ``rst_n`` rises. A frame that starts earlier may be lost.

Test mode
---------

With ``test_mode`` high, every register is clocked by ``clk_core`` and every
reset comes from ``rst_n`` alone. The reset bits and ``spi_cs_n`` are gated off,
so a shifted pattern never resets a register. Four scan chains run from
``scan_in[k]`` to ``scan_out[k]`` while ``scan_en`` is high. Chain ``k`` passes
through a quarter of the top's registers, the last of them its link register,
and then through chain ``k % 2`` of engine ``k / 2``.

Shift runs ``clk_core`` at up to 25 MHz. The tester changes the inputs
within 2 ns of the falling edge of ``clk_core`` and strobes the outputs 10 ns
before the next rising edge.

In test mode every SRAM's enables are held off, through shift and capture, so
the contents that a self-test left stay and each memory's read data holds its
last read. Every memory input (address, data, write mask and enables) feeds
compacting observe registers on the chains: each observe register takes the
exclusive OR of a group of the memory's inputs at every capture. The engines'
reset synchronizers are bypassed, so ``rst_n`` resets every register of the
engines directly, as it does the top's.

A capture cycle may pulse ``rst_n``. Like the other inputs, it falls and
rises within 2 ns of a falling edge of ``clk_core``, so a release comes at
least 18 ns before the next rising edge. A low level across the capture edge
is released with ``scan_en``. For a pulse that ends before the capture edge,
the tester leaves out the rising edge between the pulse's fall and its rise,
so the release comes at least 18 ns before the capture edge, which then
starts from the reset state.

Engine ports
------------

The hardened engine ``sqm_engine`` is placed twice. Its ports are timed on
``clk_core``.

======================== ===== ============================================================
Port                     Dir   Meaning
======================== ===== ============================================================
``rst_n``                in    core reset; asserts at once and is released inside the engine through a
                               two-flop synchronizer on ``clk_core``, bypassed in test mode
``test_mode``            in    chip ``test_mode``: bypasses the reset synchronizer, holds the SRAMs' enables off
``bist_run``             in    high to run the engine's self-test of its three memories; a fall before
                               ``bist_done[2]`` aborts it
``bist_done[2:0]``       out   memory ``m`` has ended its test (0 accumulator, 1 snapshot, 2 state), in
                               that order; held until ``bist_run`` falls
``bist_fail[2:0]``       out   with ``bist_done[m]``: memory ``m`` failed
``bist_address[23:0]``   out   with ``bist_done[m]``: first failing address, 8 bits a memory, memory 0 lowest
``bist_bit[17:0]``       out   with ``bist_done[m]``: lowest failing bit of that read, 6 bits a memory
``bist_pass[11:0]``      out   with ``bist_done[m]``: March pass of that read, 4 bits a memory
``sched_ready``          out   the engine can start a slot
``slot_start``           in    one-cycle pulse; the fields below are valid with it
``slot_index[2:0]``      in    slot 0 to 5
``block_l1_word[1:0]``   in    ``k mod 4``
``block_l2_base[10:0]``  in    ``(512k + A - LAGS/2 + 1) mod 2048``
``block_fresh``          in    the block is fresh
``block_swap``           in    the block is a swap block
``block_fold``           in    the block ends a coherent interval
``snapshot_done``        out   one-cycle pulse when the swap block's last snapshot word is written
``read_turn``            in    the top takes this engine's read addresses in this cycle
``l1_read_enable``,      out   registered read requests; a word read in a turn cycle ``T`` is
``l1_read_address``            on ``l1_read_data`` in cycle ``T + 2``
``l2_read_*``            out   as for L1
``host_request``         in    held with its fields until ``host_ack``
``host_write``           in    write (state only) or read
``host_address[8:0]``    in    ``[8]`` 0: state word ``[5:0]``, 1: snapshot word ``[7:0]``
``host_ack``             out   one-cycle pulse; ``host_read_data`` is valid with it
``scan_en``              in    scan shift enable
``scan_in[1:0]``         in    scan chain inputs
``scan_out[1:0]``        out   scan chain outputs
======================== ===== ============================================================

A slot is busy from ``slot_start`` until ``sched_ready`` rises again, at most
597 cycles. The buffer read address of any sample reaches its lane accumulator
within seven core cycles.
