Albiorix-SQM verification
=========================

Testbench
---------

The self-checking testbench ``tb/sqm_tb.sv`` drives the chip's pins: both
sample bands with their clocks, the SPI bus, the epoch strobe and
``rst_n``. Each run replays one case file from ``tests/cases/``, which
``tests/cases/generate.py`` writes from the reference model
(``model/sqm_model.py``). A case holds the SPI frames, resets and clock stops
of the run and the expected value of every word that it reads, for each
framing of the band starts that the chip may see. The testbench compares
each read word and the alarm pin with the model, and a run passes only with
no miss and at least one check.

The SPI master keeps the rule of the interface specification (section SPI)
that ``spi_sclk`` is low when ``rst_n`` rises. While ``rst_n`` is low it
holds ``spi_sclk`` low and resumes half a period after the release, so a
frame cut by ``rst_n`` ends after the reset with its remaining clocks. The
assertion ``a_sclk_low_at_release`` checks the rule at every rising edge of
``rst_n`` after the first fall. Before the master held the clock, 14 of the
releases in the ``reset_pin`` case came while ``spi_sclk`` was high, and the
assertion failed on each of them.

The sign-off command runs the testbench on the RTL of both levels (the
engine as ``dut.u_engine0`` of the chip) and on the synthesized and routed
netlists. The engine also has a unit testbench of its own
(``tests/unit/engine``), which drives its ports directly.

Memory self-test
----------------

The self-test is checked at three levels, each written from the interface
specification (section Memory self-test).

* ``tests/unit/march`` holds ``sqm_march`` to a reference March that the
  bench computes from the specification's tables, on a behavioural memory
  with faults (stuck cells, coupling, a mask bit held off, two stuck bits),
  at read latencies 2 and 3 and data widths 64 and 32: 100 checks each. It
  was seen to fail on six mutated copies (encoder order, down passes,
  mask-pass data, a late strobe, a fail that does not stop the run).
* ``tests/unit/engine_bist`` runs ``sqm_engine`` alone on the kit's SRAM
  models: all three memories pass in 16,154 core cycles, each memory's
  ``bist_done`` bit rises after the one before it with that memory's result
  fields already loaded, a fall of ``bist_run`` stops the run, host requests
  during it are answered with zero after the usual three cycles and touch no
  memory, and test mode holds the macros idle while the observe registers
  capture.
* The chip testbench's ``bist`` run plays, over the pins, the refusals
  (hold 0, a reset bit, both start bits, a block in progress, a run busy),
  ``STATUS.running`` and a refused start in the last slot of a held block,
  reads while busy, all eight memories passing with both band clocks
  running, the restart after each run (``A`` invalid and measured again, the
  state cleared, the snapshot as the March left it), aborts by a core reset
  and by hold released after some memories have ended (those keep their
  results), a stopped ``l1_clk`` (L1 not run, L2 passes), and
  after each a full synthetic-delay run that peaks at the programmed lag in
  every slot. BIST_CYCLES is held to bounds that the case generator derives
  from the algorithm: one cycle for each March operation, 256 band cycles
  and 256 reads for each fill pass, the 16,384-cycle time-out where a band
  clock stops, and a margin for the handshakes.

Every fault kind is injected by a bench of its own, ``tb/sqm_bist_faults_tb.sv``
(``make bist``), and a few faults also run in the sign-off bench, through
the SRAM models described below. The fault bench forces pins of the SRAM
models or deposits into the arrays of the kit's cores inside them, never
into the design, runs the self-test over SPI and holds memory,
address, bit, port and pass of every result to the reference model. A
second run without the injections must report exactly the faulted memories
wrong. Each fault kind is injected in each memory kind:

=============================== ====================== ====================== ==========================
Fault                           1P 256x64              1P 64x64 (state)       2P 256x32 (buffers)
=============================== ====================== ====================== ==========================
stuck cell                      snapshot, both         state                  L2
                                accumulators (bits 42
                                and 37)
transition (cannot rise, fall)  accumulator            state                  L2
two addresses, one word         snapshot               state                  L1
coupling between words          accumulator            state                  L1
write-mask pin                  even held off, even    odd held on, even      port A held off, port B
                                held on (pass 13)      held on (pass 13)      odd and even held on
data pin at the macro           ``A_DIN[17]``, more    data pin               port A and port B
address pin at the macro        accumulator            ``A_ADDR[3]``          port A and port B
=============================== ====================== ====================== ==========================

The stuck bits 42 and 37 in the accumulators, added in run r20, make every
bit of an accumulator's failing bit number read 1 in some result. The
enables (``MEN``, ``WEN``, ``REN``) are not forced. A port-A mask pin
held on cannot be seen, because the wrapper ties port A's mask high, and it
does nothing for the same reason.

The algorithm detects, by construction: stuck-at and transition faults of
every cell (each bit is written and read as 0 and 1 in both backgrounds),
address decoder faults that map two addresses to one word or leave one
unreached (the up and down passes), inversion and idempotent coupling
between words, stuck data and address pins of both ports through the
functional path, and each write-mask bit both letting a bit change and
holding one. It does not detect coupling between bits of one word beyond
what the checkerboard and solid backgrounds exercise, pattern-sensitive or
retention faults, or faults on the read enables.

SRAM models and faults in the sign-off bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off bench may not reach inside the design, so the faults that it
needs are put in by the SRAM models. Each macro kind has a model of the
macro's name in ``tb/sram/``, which both levels' sign-off configurations
name as the macro's model beside the kit's behavioural core. The model
instantiates the kit's core as the kit's top does with ``FUNCTIONAL``
defined, with the same instance name and parameters, and passes every pin
through. The fault bench runs on the same models. Only when the plusarg
``+sram_fault`` names a fault does a model change anything, and it then
acts at the core's pins, never on the core's array:

============== ========================================== ==================================================
Kind           Form of the fault                          Action at the core's pins
============== ========================================== ==================================================
stuck cell     ``stuck:M:ADDRESS:BIT:VALUE``              a read of ``ADDRESS`` returns ``VALUE`` in ``BIT``
coupling       ``coupling:M:ADDRESS:BIT:VALUE:OTHER:OB``  after a write that raises ``ADDRESS.BIT``, reads of
                                                          ``OTHER`` return ``VALUE`` in ``OB`` until a write
                                                          of ``OTHER`` that enables ``OB``
data pin       ``data_pin:M:PORT:BIT:VALUE``              ``BIT`` of the port's write data is held at
                                                          ``VALUE``
============== ========================================== ==================================================

Several faults are separated by commas. ``M`` is the number of the
memory's ``BIST_RESULT`` word. The model keeps the coupling's aggressor bit
as last written, starting from 0 as the reference model's array does, so
it never reads the core's contents. The actions are those of
``FaultyMemory`` in the reference model, from which
``tests/cases/generate.py`` computes the expected results for the same
text. A model takes a fault when its macro kind is that of memory ``M``
and its instance path contains the memory's instance names (``u_engine0``
or ``u_engine1`` with ``u_accum``, ``u_snapshot`` or ``u_state``, and
``u_l1_buffer`` or ``u_l2_buffer``). These names stand in the RTL and, as
escaped names such as ``\u_accum.u_macro``, in the flattened netlists, so
the same plusarg selects the same macro at gate level.

With no ``+sram_fault`` the models must behave as the kit's macros, and
``make build/checks/sram_models.log`` checks that for each kind. It builds
the kit's macro tops and the project's models in two simulations, since
they share their names, drives both from one seeded stimulus (a fill of
every word, then 20,000 random cycles a port with random masks,
write-through reads, disabled cycles and the BIST pins toggling, and both
ports of the two-port memory on clocks whose edges never meet) and compares
the read data twice a cycle. It fails on any difference, on a short or
unreadable trace and on read data that the kit leaves unknown. Its planted
run, ``make build/checks/sram_models_planted.log``, sets a stuck cell in
each kind through the plusarg and fails unless every kind then differs,
which it does (run r21). Both run in CI. The comparison samples the read
data only at its two points a cycle, and two ports writing one word on
the same edge, where the kit's model races, is left out.

Three runs end with a self-test of faulted memories:

============== ========================================================= ==============================================
Run            ``+sram_fault``                                           Results held by the bench
============== ========================================================= ==============================================
``reset_core`` ``stuck:0:200:42:1,coupling:1:201:12:1:180:21``           engine 0 accumulator fails at address 200,
                                                                         bit 42, pass 1, and engine 0 snapshot at
                                                                         address 180, bit 21, pass 4; the other four
                                                                         pass. A run aborted after the accumulator's
                                                                         test keeps its fail result
``reseed``     ``stuck:2:40:54:1,stuck:3:150:22:1,stuck:4:170:62:1``     engine 0 state fails at address 40, bit 54,
                                                                         engine 1 accumulator at address 150, bit 22,
                                                                         and engine 1 snapshot at address 170, bit 62,
                                                                         each in pass 1; the other three pass
``late_l2``    ``data_pin:6:B:26:1``                                     L1 buffer fails at address 0, bit 26, port 0,
                                                                         pass 1; L2 buffer passes
============== ========================================================= ==============================================

The faulted engine words lie above the 144 words (``SLOTS * LAGS``) of the
accumulator and the snapshot and the 24 state words that operation uses,
and no check of these runs reads them. Port B's write data of a buffer is
driven only by the self-test, so every other check of these runs is
unchanged. The ``workload`` run, which gives the power figures, and
the ``bist`` run, which shows all eight memories passing, carry no fault.
The bench fails a run whose ``+sram_fault`` differs from the fault text in
its case file's header, and the case generator stops when a design's
plusargs and the case disagree. In a run with faults, ``BIST_CYCLES`` is
held to bounds in which a failing memory's March ends at its first failing
read, and it is not printed as a figure.

Each fault is chosen for what a wrong result register or March shows:

* Bit 42 is binary 101010. A failing bit number with bit 5 lost, a cleared
  bit field, or a byte search that holds bit 0 of the bit within the byte
  at 1 or bit 1 at 0 reports another bit.
* In pass 4, which runs down, the rise of word 201 bit 12 sets bit 21 of
  word 180, still to be read in the same pass, to the value that the pass
  does not expect. With pass 4 run up, word 180 has been read before the
  rise, and pass 9 finds the fault instead. The case generator runs the
  reference March with passes 4 and 10 up and stops unless the result
  changes.
* The byte search finds the lowest failing bit of each byte through a chain
  of selects, from the byte's top bit down. Bits 54, 22 and 62 are bit 6
  (binary 110) of their bytes, so a select below one of them that gains
  bit 0 or loses bit 1 or 2 reports another bit, in three more bytes.
* The L1 buffer's March fails at its first read, so a March that does not
  stop on a mismatch ends with a pass, and bit 26 is bit 2 of its byte.

SRAM rules
----------

``tb/sqm_sram_rules.sv`` adds assertions on the pins of the engines'
single-port SRAMs. They are bound to the SRAM models by name, so that they
hold on the RTL and on a flattened netlist alike, and each finds its engine
and memory from its instance path.

========================== ======================================= ===================================================
Assertion                  Rule                                    Source
========================== ======================================= ===================================================
``a_no_write_through``     ``A_MEN``, ``A_WEN`` and ``A_REN`` are  SRAM datasheet, section Operation Tables: with all
                           never high in one cycle                 three high the macro writes through and drives
                                                                   ``A_DOUT`` with the written word. Every engine
                                                                   access is a read or a write.
``a_snapshot_read_used``   an engine's snapshot SRAM is read at    Interface specification, sections Peak-shape
                           most ``SLOTS * (LAGS + 2)`` times per   monitor and Registers: a snapshot word is read only
                           epoch strobe, plus once for each        for the monitor (``N[0..LAGS-1]``, ``E`` and ``L``
                           snapshot word that the host reads       of each satellite after a swap block) or for a host
                                                                   read. The host's words are counted from the SPI
                                                                   pins, with one word fetched ahead per frame.
========================== ======================================= ===================================================

The sign-off command's design check refuses a bench that reaches inside the
design, and it counts each ``bind`` as such a place. The rules therefore stay
out of the sign-off bench, and ``tb/run_sram_rules.sh`` runs every case of
the testbench with them in the project's simulator (``SIMULATE_RTL`` as
``tools/tools.mk`` gives it). All 12 cases pass, and the count of snapshot
reads comes closest to its bound in ``epoch_phase``, with 1,392 reads against
1,734 allowed.

No rule holds the address of an idle SRAM, because the design does not keep
one. The drain sets up its next read address in the idle cycle before the
read, and the snapshot and state ports follow the host address. A read only
for a used word is asserted for the snapshot SRAM alone, whose reads the pins
bound.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, once for each level, and runs the testbench against each. The
figures below are from ``signoff run signoff/sqm_engine.toml --only
mutants`` and ``signoff run signoff/sqm_chip.toml --only mutants`` on the RTL
of commit 1200cc2, which is the RTL of run r10. The earlier testbench's
figures are those of run r10, and the same runs on the RTL of commit b2667eb
gave the same counts. The draw is the same in all runs.

=============================================== ============== ==============
Testbench                                       All modules    Control logic
=============================================== ============== ==============
engine, before and after                        27 of 30       17 of 20
chip, before                                    28 of 30       17 of 20
chip, with the SRAM rules in the sign-off bench 29 of 30       19 of 20
chip, as committed                              28 of 30       17 of 20
=============================================== ============== ==============

Release 1.4 adds the self-test, and the draws of run r19 (RTL of commit
21d288a) fall short of the bar over all modules at both levels, which
``signoff/pending`` lists:

=============================================== ============== ==============
Level, run r19                                  All modules    Control logic
=============================================== ============== ==============
engine                                          21 of 30       16 of 20
chip                                            25 of 30       14 of 20
=============================================== ============== ==============

Of the engine's nine survivors over all modules, five change only what a
failing memory reports: a bit of ``bist_bit``, the result registers'
clear, two bits of the March's byte search and the down order of pass 4.
A good memory reads the same under them, and the sign-off bench may not
reach into the macros to make one fail. In run r20 the five were planted as
RTL patches (``tests/faults``, listed as faults in the engine's sign-off
configuration) and the fault bench ran against each. It caught four as it
stood; bit 5 of the failing bit number shows only for a failing bit of 32 or
more in an accumulator, which no fault gave, so two stuck bits in the
accumulators' upper halves were added, and it then caught all five
(42 results, of which 2 to 20 wrong). The other
four are the state memory's enable held on in test mode (the restart
clears the state memory afterwards), an extra capture of the snapshot read
register, and survivors in the drain and the sequencer of the kind of
releases 1.0 to 1.3. Of the chip's five, the buffers' March that does not
stop on a mismatch shows only with a failing memory: planted in every March
sequencer (a fault in the chip's sign-off configuration since run r20), it
makes the fault bench report 30 of its 42 results wrong, the buffers' among
them. The others are an
extra idle read of the snapshot at the end of its March, the L1 clock
multiplexer's test input (seen only by scan on the netlists), and two
registers without reset that clear themselves in one cycle.

Release 1.5 puts memory faults into the sign-off bench itself, through the
SRAM models (see SRAM models and faults in the sign-off bench), so the
survivors that change only what a failing memory reports are now caught
by the bench. The 1.5 RTL, with the self-test's clock gates, drew nearly
the same mutants as run r19 (the numbers shift by one where the gates
added a line). Run r21's record runs on commit 0c5a93f gave:

=============================================== ============== ==============
Level, run r21                                  All modules    Control logic
=============================================== ============== ==============
engine                                          26 of 30       17 of 20
chip                                            27 of 30       14 of 20
=============================================== ============== ==============

=================================================== ============================== =====================================
Mutant (run r21 number)                             Run that catches it            Report that changes
=================================================== ============================== =====================================
eng. 3, bit 5 of ``bist_bit`` held at 0             ``reset_core``                 accumulator's bit 42 reads 10
eng. 18, the result registers always cleared        ``reseed``                     every failing bit reads 0
eng. 25, bit 0 of the byte search held at 1         ``reseed``                     bit 54 of the state memory reads 55
eng. 26, bit 1 of the byte search held at 0         ``reset_core``                 bit 42 reads 40
eng. 32, the fifth March element run up             ``reset_core``                 the snapshot fails in pass 9, not 4
chip 8, the buffers' March not stopping on a fail   ``late_l2``                    the L1 buffer reads pass, and
                                                                                   ``BIST_CYCLES`` runs long
=================================================== ============================== =====================================

The RTL of release 1.6 (commit 2da77e2) draws the same mutants over all
modules, and the function runs of run r22 give the same counts:

=============================================== ============== ==============
Level, run r22                                  All modules    Control logic
=============================================== ============== ==============
engine                                          26 of 30       17 of 20
chip                                            27 of 30       14 of 20
=============================================== ============== ==============

The survivors left are the ones that no test through the pins reaches.
The engine's are numbers 13, 17, 24 and 30 and the chip's 0, 20 and 26 of
runs r21 and r22; ``buffer_abort_q`` without reset (below) was not drawn again:

* The state memory's enable held on outside test mode. The idle cycles
  that it enables are reads, since the port's write is low whenever
  neither the engine nor the host writes, and the state read register
  takes the output only after a read that the port asked for. An extra
  read changes no word, and no fault model here disturbs a cell on a read.
* The drain's read address stepping on odd counts, as ``eng. 14`` above.
  Only the accumulator's address in the drain's idle cycles differs, with
  ``A_MEN`` low.
* The snapshot read register loading every cycle. The snapshot SRAM holds
  its output between reads, and the host's answer and the self-test's
  compare each take the register in the cycle after their own read, which
  then loads the same word as before, as for ``eng. 91``.
* ``align_waited`` cleared in ``ALIGN``. ``read_turn`` alternates every
  cycle, so the second ``ALIGN`` cycle always has a read turn, as for
  ``eng. 21``.
* The engine's March enabling the snapshot in its idle cycles. Those are
  reads of the last operation's word while the snapshot is the selected
  memory, and the snapshot read register takes the output only at a
  March strobe or after a host read's own read, so only scan can see the
  output they leave.
* The L1 clock multiplexer's test input inverted. It acts only in test
  mode, where the RTL's scan outputs are tied low because the chains are
  stitched in the layout, and the bench leaves test mode through a reset.
* ``buffer_abort_q`` without reset. A reset clears ``buffers_run_q``, so
  the abort that the register follows is low through the reset and the
  register clears at the first core edge. Where ``clk_core`` is held
  through a reset, a 1 that it keeps aborts the buffers' sequence in the
  first cycle after the release, when that sequence is idle after its own
  reset, and nothing changes.
* The ready synchronizer of the L2 status without reset, as ``chip 20``
  above.

The control-logic survivors of run r22 are these:

========= ===================================================== ===============================================================
Mutant    Change                                                Why no pin or bench check shows it
========= ===================================================== ===============================================================
eng. 94   the March's abort branch never taken for              the failure fields reach only the result registers, which load
          ``fail_address``                                      at a memory's end, and an abort ends no memory
eng. 97   ``read_pending`` of the state port held at 1          the state read register then loads every cycle, as for
                                                                ``eng. 91`` below
eng. 110  the March issuing operations after its stop           a memory's content after a failing read is undefined, and the
                                                                result registers hold the first failure
chip 90   the restart after the engines' run held for 7         every register takes the restart's reset at once, so the state
          cycles instead of 15                                  clear only starts 8 cycles earlier, inside the bench's
                                                                allowance after a run
chip 96   the buffers' settle timer not cleared between the     the L2 buffer's test starts up to seven cycles earlier or later,
          two buffers                                           inside the bench's allowance on ``BIST_CYCLES``
chip 97   the monitor requesting engine 0 while it reads        the planted fault ``monitor_both_engines`` of the chip's
          engine 1                                              sign-off configuration, which ``make build/checks/sram_rules.log``
                                                                catches with ``a_snapshot_read_used``
chip 101  ``accumulate`` without reset in engine 0              as ``eng. 110`` and ``chip 99`` below
chip 104  the fill pass's time-out counting from 1              a stopped band clock reads not run one cycle earlier, inside the
                                                                bench's allowance
chip 109  engine 1's snapshot enabled whenever the drain        the planted fault ``snapshot_always_enabled``, caught by
          could copy                                            ``a_snapshot_read_used`` as ``chip 104`` below
========= ===================================================== ===============================================================

With the SRAM rules bound in the sign-off bench, its mutant check caught
three earlier survivors of the chip, and its design check failed on the two
``bind`` statements. As committed, the rules run outside the sign-off bench,
and the sign-off command's mutated netlists of the same three mutants,
simulated with the rules file in Verilator and in the project's simulator,
fail as follows:

============ ============================================== ========================================
Mutant       Change                                         Caught by
============ ============================================== ========================================
chip 24      the state SRAM's read enable stays high on     ``a_no_write_through``, in every case,
             writes                                         at the state clear after the first reset
chip 95      the monitor requests engine 0 while it reads   ``a_snapshot_read_used``, in the ``spi``
             engine 1                                       and ``epoch_phase`` cases, where engine 0's
                                                            snapshot is read 469 and 781 times against
                                                            468 and 780 allowed
chip 104     engine 1's snapshot SRAM is enabled every      ``a_snapshot_read_used``, in every case, at
             cycle                                          the first idle cycle after reset
============ ============================================== ========================================

The chip's sign-off configuration plants the three changes as RTL patches
(``tests/faults``, in both engines where a mutant touched one) in a copy of
the project, and each fault passes only when ``make
build/checks/sram_rules.log`` then fails with the assertion named above.

The sign-off command also sets aside two engine mutants without proof
(0, the Q-square clock gate always enabled, and 6, a shadow register of lane
16 without reset), and proves two more equivalent (3 and 100). None of these
is counted.

Each survivor below was traced against the run with no mutant. The
engine's were traced at engine 0's SRAM pins and ports in the ``workload``,
``reset_core`` and ``reset_pin`` cases, and the chip's at every SRAM access of
both engines and the rings' read ports in those cases and ``reset_l2``. No
enabled SRAM access differed.

======== ======================================================= ==============================================================
Mutant   Change                                                  Why no pin or SRAM rule shows it
======== ======================================================= ==============================================================
eng. 14  the drain's read address steps on odd counts            only the accumulator SRAM's address in the three idle cycles
         instead of even ones                                    of each drain (counts 1, 3 and 5) differs. The RTL moves it
                                                                 to the next read there, and the mutant holds the last one.
                                                                 No rule fixes the address of an idle port (``A_MEN`` low is
                                                                 No Operation).
eng. 21  ``align_waited`` is set in ``STREAM`` instead of        ``read_turn`` alternates every cycle at the chip, as the
         ``ALIGN``                                               specification fixes it, so the second ``ALIGN`` cycle always
                                                                 has a read turn
eng. 30  the I-square stage opens at count 4 instead of 5        it also needs an odd count, so count 4 never opens it. The
                                                                 two are equal, though the sign-off command's proof did not
                                                                 finish.
eng. 91  the state read register loads every cycle               the SRAM holds its output between reads, so the register
                                                                 differs only from a reset to the engine's first state read.
                                                                 It then holds the last word read before the reset instead
                                                                 of zero, and ``host_read_data`` carries it only with the
                                                                 acknowledgement of host writes, whose data the top does not
                                                                 use.
eng. 102 the L2 band selects one sample more per block           the extra sample shifts the delay line after the last
                                                                 accumulation, and the next block refills all 24 taps before
                                                                 its first accumulation. The extra carrier step is not
                                                                 written back, because the L2 phase is captured at slot step
                                                                 517 plus or minus one and the extra sample comes at step 540.
eng. 110 ``accumulate`` has no reset                             its input is held low in reset, so it is cleared at the first
chip 99                                                          core edge of any reset. Where ``clk_core`` is held through
                                                                 ``rst_n``, its first edge adds products of operands that are
                                                                 reset to zero.
chip 20  the ready synchronizer of the L2 status has no reset    after a core reset with L2 running, the band's frozen flag
                                                                 clears two cycles early, while the pointer and stamp
                                                                 synchronizers, which are reset, still hold zero
======== ======================================================= ==============================================================

One more control mutant of the chip survived the first draw: only
``offset_apply`` restarted the scheduler's block evaluation, so an epoch
edge or an offset write in its first two steps no longer did. The
``epoch_phase`` run now ends with three trials aimed at it. Each arms an
``OFFSET`` 200 samples larger and sends an epoch whose edge reaches the core
in the cycle in which the waiting block's last L2 word at the old offset is
counted, or one cycle before. That block is then the swap block and must
wait for the new offset's words, and its lag sums are checked in the next
epoch's snapshot. The aim rests on synchronizer latencies measured on the
RTL, which ``tests/cases/generate.py`` keeps beside its other read aims, so
a change of synchronizer depth needs the case generated again.

Scan capture and fault coverage
-------------------------------

The capture check (``checks/capture.py``, part of ``make signoff``) runs 64
random patterns through the routed netlists of the chip and the engine in
four states, in test mode as the tester holds it (Albiorix-SQM integration
notes, section Test mode and scan). Each pattern loads random bits into the
chain flops, gives the data inputs random values, takes one capture edge and
unloads. The first two patterns are loaded and unloaded by shifting at 40 ns
on the netlists as routed, with the kit's cell models, and every bit strobed
at ``scan_out`` is held to the flop it came from, X for X.

All patterns are also loaded by deposit, one edge instead of a whole load.
The kit's flops are primitive tables that no bench can write, and forces on
thousands of busy nets slowed the simulator by over an order of magnitude,
so the deposit runs on copies of the netlists in which each chain flop has
a second kit multiplexer behind its scan multiplexer, fed from a load bus
on new ports. The check holds the deposited loads to the chain lists and
the deposit captures of the two shifted patterns to the shifted ones, bit
for bit.

Reset patterns
~~~~~~~~~~~~~~

In test mode ``rst_n`` clears every register directly, so one pattern in
eight (12.5%, patterns 1, 9, 17 and so on) pulses it in the capture cycle.
The two kinds alternate:

============== ======================================================== =========================
Kind           ``rst_n`` in the capture cycle                           Patterns
============== ======================================================== =========================
pulse          low from 2 ns to 42 ns, the rising edge at 20 ns left    1, 17, 33, ...
               out, before the capture edge at 60 ns
across         low from 2 ns to 42 ns, across the capture edge at 20 ns 9, 25, 41, ...
============== ======================================================== =========================

Times count from the falling edge that starts the capture cycle, and
``rst_n`` changes 2 ns after a falling edge, as the tester's other inputs
do. A pulse makes the capture edge start from the reset state, and a low
level across the edge unloads the reset state itself. In every pattern of the
second kind every chain flop must unload 0, which holds the reset of each
flop to ``rst_n``. Pattern 1 is also shifted, so a reset pulse is checked
on the netlists as routed.

Memory protocols
~~~~~~~~~~~~~~~~

The check runs every pattern twice, with two states of the memories:

========= ============================================================= ==========================================
Protocol  Memory state at the start                                     Rule on unknown captured bits
========= ============================================================= ==========================================
unknown   not initialized, read registers held at X                     each in a memory read cone, share under
                                                                        the traced bound and the regression bound
bist      read register of each read port at the last read of a         each in the cone of a memory whose read
          passing self-test (ones in the odd bits for the engines'      data was unknown in that capture
          memories, zero for the buffers), data arrays unknown, the
          models run on
========= ============================================================= ==========================================

The self-test runs over SPI in operation, before the tester sets
``test_mode`` (Albiorix-SQM interface, section Memory self-test). The last
read of a passing March reads ones in the odd bits, and the buffers' last
fill read-back is ``~{4{8'hFF}}``, zero. The bench deposits these words into
the read registers of the kit's memory models at reset. The buffers' port A
is never read, so its register keeps its power-up X, and the arrays start
unknown because the bands write the buffers again after the test. From
release 1.4 every memory's enables are held off in test mode, so the check
also requires each memory's read data to keep its deposited word in
every capture of both runs (``--memories-held``), and the deposit captures
to equal the shifted ones exactly.

Under the unknown protocol every unknown captured bit must lie in the
capture cone of a memory read port, traced through the netlist, and the
unknown share of the captured bits must stay under the share of chain
flops that lie in such cones. That share is traced from the netlist on
every run. A second bound of 6.1% on the share itself is a regression
bound, set just above the 6.05% of release 1.2, so that a change which
exposes more flops to memory data fails the check until it is looked at.

On the netlists of release 1.4 (run r19), 448 of the 8,380 chain flops
(5.35%) lie in memory read cones, and every memory's read data kept its
deposited word in all 66 captures of the bist runs:

========================== ===================== =====================
Protocol                   Unknown captured bits Share of 536,320 bits
========================== ===================== =====================
unknown, no reset patterns 11,648                2.17%
unknown                    10,752                2.00%
bist                       0                     0.00%
========================== ===================== =====================

The reset patterns lower the unknown share, because a capture with
``rst_n`` low takes no memory data. A capture edge reaches 45.1% of the
chain flops on average, because most clock gates are closed in a random
pattern, and changes 11.5% to 50.7% of them (9.8% to 22.4% without reset
patterns). On the netlists of release 1.3 (run r18), whose memories are
still enabled in test mode, the shares are 2.30% without reset patterns,
2.08% with them, and 1.77% under the bist protocol, where the shifts read
and write the memories.

The simulation is zero-delay, so it checks the logic of capture, and the
shift mode's constraints check its timing.

Sampled fault simulation
~~~~~~~~~~~~~~~~~~~~~~~~

The sampled fault simulation (``checks/fault_sim.py``, ``make
fault-coverage``, not in CI, seed 1) draws 5,000 stuck-at-0 and stuck-at-1
faults at random from every pin of every cell of the flattened chip, each
engine counted on its own, and simulates them with deposit patterns of the
same generator (the check's 64 are the first), with the bist protocol and
one reset pattern in eight. A fault that those miss also runs the first
pattern by shifting, which covers the scan path. A fault is detected where
a bit that is known in the fault-free unload is known and different in the
faulty one. A known bit that turns X is a possible detection and is not
counted. Faults leave the simulation at their first detection. Each fault
and each shifted run starts from the memory state of the first pattern,
and every chain flop is loaded with X before a fault goes in. A force on a
cell's input port acts on the whole net in the simulator, so the faults are
multiplexers built into further netlist copies: an output fault drives the
pin's net, and an input fault drives a branch wire that only its pin reads,
which a small bench in each run shows. Each run also simulates a control:
stuck-at faults on the Q pin of a chain flop must be detected, and on the
output of an unused spare cell must not.

Spare cells (1,200), fill cells, antenna diodes, bond pads and the pad
ring's supply pins are left out of the draw and counted. Standard cells,
the memories' pins and the pad cells' logic pins are drawn, each a class of
its own. A memory pin counts as detected only where the simulation shows
it through the memory model, which in test mode is mostly a read data
output stuck away from its held zero. The self-test's own fault-injection
tests cover the macro pins, so that class is reported apart and the figure
without it is given too.

The run takes 1,024 patterns, 128 of them reset patterns. On the netlists
of release 1.4 it took 34 minutes on eight one-thread simulations (28 in
run r20). Run r19, before (unknown protocol, no reset pattern, 256
patterns, 28 minutes) and after, on the first 1.4 layout; the after run
deposited zeros into every memory's read register. Run r20 ran it on the
release layout with the specification's word deposited for the engines'
memories (ones in the odd bits). All 1,024 fault-free captures of run r20
kept the deposited read data; the report first counted every capture whose
read data held a 1 as moved, which was right only for a deposit of zeros,
and so added a warning that detections through memory contents were
optimistic. The count now compares with the deposited word (commit
27c5710), and the same run gave the same detections without the warning.

========================= ===== ======== ======== ======== ===================
Class                     Drawn Detected Possible Coverage 95% Wilson interval
========================= ===== ======== ======== ======== ===================
**before**
standard cells            4,916 3,851    320      78.34%   77.16% to 79.47%
memory macro pins         81    0        0        0.00%    0.00% to 4.53%
pad cells                 3     3        0        100.0%   43.9% to 100.0%
all                       5,000 3,854    320      77.08%   75.89% to 78.22%
**after**
standard cells            4,916 4,516    0        91.86%   91.07% to 92.60%
memory macro pins         81    7        0        8.64%    4.25% to 16.78%
pad cells                 3     3        0        100.0%   43.9% to 100.0%
all but memory macro pins 4,919 4,519    0        91.87%   91.07% to 92.60%
all                       5,000 4,526    0        90.52%   89.68% to 91.30%
**run r20, release**
standard cells            4,927 4,576    0        92.88%   92.12% to 93.56%
memory macro pins         73    7        0        9.59%    4.72% to 18.50%
all but memory macro pins 4,927 4,576    0        92.88%   92.12% to 93.56%
all                       5,000 4,583    0        91.66%   90.86% to 92.39%
========================= ===== ======== ======== ======== ===================

The reset patterns account for most of the gain. They detect 130 faults on
reset paths, and they detect 297 faults that stop a clock, whose flops
before held X and counted only as possible detections, because a reset
clears those flops without a clock edge. The 1,024 patterns detect 177 of
the faults that 256 patterns had missed. The faults still not detected in
run r20 fall into these classes, each with what it would need:

===== ======================================================= ==========================================
Count Cause                                                   To cover
===== ======================================================= ==========================================
168   excited and observed, but not detected                  ATPG to tell redundant from resistant
                                                              faults, then test points
66    memory macro pins                                       the memory self-test's fault injection
62    detected only by 1,024 further random patterns          more patterns, or ATPG
62    feed memory inputs only, through the hold and repair    the memory self-test, which drives the
      buffers placed behind the observe taps, or through      same pins, or observe taps at the pins
      the tie cells of the macros' BIST pins
16    behind clock gates closed or rarely open in capture     a test point on the gate's enable, or ATPG
27    never set to 0 or to 1 by the patterns                  ATPG, then test points
15    tied by design                                          none, untestable
1     blocked by a pin that test mode holds                   a test point on the held input
===== ======================================================= ==========================================

On the netlists of release 1.3 the same method gives 78.06% before and
92.00% after (91.22% to 92.72%). That figure is optimistic, because the
memories there are read and written in test mode and a deposit load skips
the accesses of the shifts, and the run's report says so. With the memories
unknown and the reset patterns it is 88.82%.

The figure counts neither the possible detections nor the faults that only
the further patterns found, and it is a lower bound for what an ATPG tool
would reach. Weaknesses: each fault gets one shifted pattern only, the
simulation has no delays, the memories' read data is held or deposited
through internal names of the kit's memory models and the deposit through
the flop model's scan multiplexer (a renamed model makes the checks fail,
not pass), the memory models enable on a known 1 only, so an unknown enable
does nothing, and ``alarm`` and ``spi_miso`` are not strobed.

Other checks
------------

The project's own checks (see Project checks) cover the scan chains on
the routed netlists, the four-state run after reset, flat timing across the
hierarchy and the floorplan, power and TopMetal2 targets that the sign-off
command does not measure.
