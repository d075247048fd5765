Albiorix-SQM design review
==========================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case and has been fixed in the
plan or the specification, or kept with a written reason. Findings R1 to R11
come from the first reading and S1 to S3 from a second reading of the fixed
plan. Finding F1 came from the layout runs and changed a limit. Findings G1
to G4 came from the review of release 1.0, H1 to H6 from that of
release 1.1, J1 to J8 from that of release 1.2, and T1 to T5 from the
review of the plan for release 1.4 (production test and reset release).

The last two columns name the testbench run (``+test=NAME``), project check or
flow run that covers each finding, and whether it has passed on the current
design. Testbench runs pass bit-exactly against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``l2_clk`` starts 100 us after reset, so the L2 count trails L1 by
       2,046 samples. With the offset folded into the delay state and clamped
       at 256, every lane pairs samples at least 258 apart and no slot shows a
       peak.
     - high
     - The band offset ``A`` is held at the full 32-bit count width outside
       the steered-delay limit, and enters the L2 read address and the
       scheduler's L2 threshold.
     - ``late_l2``: ``l2_clk`` starts 2,300 samples late, and every slot
       peaks at its programmed lane
     - passed
   * - R2
     - With ``l2_clk`` 12.2 ns after ``l1_clk`` the strobe falls between the
       two band edges in one epoch of four, and the stamp difference moves by
       one. Every peak moves a lane.
     - high
     - ``A`` is measured at the first epoch after a start, or written, and
       then frozen. A new measurement is taken only on request and applied at
       a swap block.
     - ``epoch_phase``: band clock phases swept across the epoch edge; two
       epochs give stamps one sample off, ``OFFSET`` stays frozen and no peak
       moves
     - passed
   * - R3
     - An L2 soft reset takes the Gray pointer from 011000000 to zero in one
       step. The core can sample 010000000 (word 255) and start a block on
       L2 words 2,048 samples old.
     - high
     - The core ignores a band's pointer while that band is in reset and for
       three band cycles after. After any reset the scheduler restarts from
       the next L1 block once ``A`` is valid.
     - ``reset_bands`` (the L1 and L2 sequences, which were ``reset_l1``
       and ``reset_l2`` up to release 1.3), ``reset_core``, ``reset_pin``:
       each reset alone in mid-traffic at eight band phases, with an access
       right after release
     - passed
   * - R4
     - A reseed of satellite 3 that reaches the state SRAM between the
       read-ahead in slot 2 and the write-back at the end of slot 3 is
       overwritten, in 15 to 31% of attempts.
     - high
     - The host writes only host-owned words. A reseed carries a request
       count, and the engine loads the seeds at its read-ahead and echoes the
       count.
     - ``reseed``: reseeds before the read-ahead, between read-ahead and
       write-back, and after the write-back, each at its predicted block
     - passed
   * - R5
     - In test mode the core soft-reset flop sits in a chain and drives the
       engine resets through the bypassed synchronizer. A 0101 pattern clears
       1,650 flops of each chain.
     - high
     - In test mode every reset comes from ``rst_n`` alone, and the reset bits
       and ``spi_cs_n`` are gated off.
     - scan shift check: alternating, walking and all-ones patterns (which
       would set the reset bits) through every chain of the routed netlists
     - passed, both levels (runs r04 and r07)
   * - R6
     - Block 0 reads ring words 252 to 255 that were never written, the drain
       adds onto the accumulator's power-up contents, and ``alarm`` goes
       unknown at the first epoch in four-state simulation.
     - medium
     - No block runs before ``A`` is valid. The first pass after a reset
       writes each word fresh, and snapshot, results and ``alarm`` stay invalid
       and inactive until a full epoch is accumulated.
     - four-state check: two epochs after reset with unknown SRAM
       contents, no control output unknown
     - passed
   * - R7
     - At LAGS = 32 with ``A + d`` odd, L1 needs new words on odd cycles and
       L2 on even ones, while engine 0 loads only on even cycles. One sample
       in eight is wrong in half the slots.
     - high
     - Each band's engine input keeps a two-word window, so a word may arrive
       a cycle early.
     - ``peaks``: steered delays of every residue modulo 8, lag sums against
       the reference model
     - passed
   * - R8
     - With the steered delay on lane 0 a well-aided peak has no early side,
       and the symmetry test fails on a clean signal.
     - high
     - Lane ``LAGS/2`` sits at the steered delay. The L2 window and the
       scheduler threshold move by ``LAGS/2``.
     - ``peaks``: a delay equal to the aid peaks at lane ``LAGS/2`` and
       passes the symmetry test, and lanes 0 and ``LAGS-1`` are reached
     - passed
   * - R9
     - The L2 NCO steps ``512 + LAGS - 1`` times in a slot. Storing its end
       phase runs 31 steps ahead each block, a 121 Hz error on a 2 kHz
       carrier.
     - medium
     - The stored L2 phase advances ``512 + d' - d`` steps per block and the
       L1 phase 512 steps.
     - ``peaks``: state words after a drifting delay rate equal the model's,
       and the model's own continuity check fails on both wrong phase rules
     - passed
   * - R10
     - Two engines west of the keep-out fit in about 1,150 x 815 um each, so
       a 0.35 mm2 engine runs at 59 to 64% while the chip's figure is 52%.
     - medium
     - No change to the 52%, which is the chip's figure. The engine is planned
       at about 65% of its 1,059 x 768 um slot and must route without
       overflow. Otherwise the top column gives way, and the core is not
       enlarged.
     - engine global route and detailed route (run records r02 and r03);
       in a slot one core step smaller the engine routes but misses the
       kit's Metal2 density (r06)
     - passed; the routed chip fills 50.9% of its free core (r14), 48.3% in
       the larger core of runs r07 to r12
   * - R11
     - The turned buffers' Metal4 supply pins run east to west, parallel to
       the Metal5 stripes, so no via lands and the buffers are unpowered.
     - high
     - Vertical TopMetal1 straps cross the buffers and reach the pins through
       via stacks in a macro grid.
     - the flow's unconnected-supply check at the chip's floorplan, and the
       sign-off grid check
     - passed (run r04)
   * - S1
     - The core computes ``A`` from an epoch stamp that one band has not yet
       latched, because its synchronizer saw the strobe a cycle later. The
       wrong ``A`` is then frozen.
     - high
     - Each band flips a toggle after latching its stamp. ``A`` is computed
       only when both synchronized toggles have changed for the same strobe.
     - ``epoch_phase``: the sweep of band phases against the strobe; the
       exact race is reached only where the sweep lands on it
     - passed, race not forced
   * - S2
     - The SPI frame logic leaves reset on ``spi_sclk`` edges, so a frame in
       progress at ``rst_n`` is read from its middle and the frames around the
       reset are misread.
     - medium
     - The frame logic is released without ``spi_sclk`` edges, and after
       ``rst_n`` it ignores every bit until ``spi_cs_n`` has been high once.
     - ``spi``, ``reset_pin``: ``rst_n`` in mid-frame, the cut frame dropped
       and the next complete frame, 100 ns after release, accepted
     - passed
   * - S3
     - ``u_state`` powers up with random contents. Where a slot's echo already
       equals the host's first request count (1 in 256), the first reseed is
       skipped while the host reads it as acknowledged.
     - medium
     - Each engine clears ``u_state`` after reset, before it serves the host
       or starts a slot, so 0 is the idle count and the first request uses 1.
     - ``reseed`` from 30 random start states with random memory contents
       (simulator option), the first reseed of every satellite taking effect
     - passed
   * - F1
     - The engine's limits applied the kit's global density rules to the
       engine's own GDS. In the slot of the core that 52% gives, the engine
       held 33.7% of Metal2 against the rule's 35% with all the fill that the
       rules allow (run r06), so the core stayed one step larger and the chip
       missed 52% (48.3%, runs r07 to r12).
     - medium
     - The global and windowed density rules hold for the whole die, so they
       are judged on the chip's merged, filled GDS with both engines in it,
       and the engine's limits no longer ask for them. The core is sized with
       the measured repair growth of 12%, and the chip owns and fills
       TopMetal2 over the engines.
     - the chip's sign-off DRC with the density rules on the merged GDS,
       Metal2 at 36.1% of the die with the engine at 33.9% of its own
       outline, and the floorplan check's utilization (runs r13 and r14)
     - passed, 50.9% (r14)
   * - G1
     - Six engine and five chip mutants survived the sign-off command's
       mutant check, argued by reading the RTL alone. Several change only
       what an SRAM's pins carry.
     - medium
     - Assertions on the engines' SRAM pins (no write-through, no snapshot
       read beyond the monitor's words and the host's reads) run beside the
       testbench, since the sign-off bench may not reach inside the design.
       The remaining survivors were traced at every SRAM port and engine
       port and are listed with their reasons. The design is unchanged.
     - ``make build/checks/sram_rules.log`` (12 cases), and three faults of
       the chip's sign-off run that plant mutants 24, 95 and 104 and expect
       the rules to fail (run r16)
     - passed, 3 of 11 caught
   * - G2
     - The rule that ``spi_sclk`` is low when ``rst_n`` rises stood in the
       integration notes only, and the testbench's own SPI master broke it 14
       times in the ``reset_pin`` case.
     - low
     - The interface specification states the rule, and the SPI master holds
       ``spi_sclk`` low through each reset.
     - assertion ``a_sclk_low_at_release`` in every case, and a run with
       ``+sclk_high_at_reset`` that fails it
     - passed
   * - G3
     - A comment in the chip's route stage and run r11 said that the engine's
       abstract has no antenna values, and a diode stood at every engine pin
       (559 diodes). The abstract of run r13 on carries them.
     - low
     - The blanket diodes are left out. The router's antenna repair sees both
       sides of the engine's edge and fixes what it finds with jumpers. Run
       r11's record notes the correction.
     - the sign-off antenna check, and the stricter antenna deck of run r11
       on the merged GDS without the diodes (runs r15 and r16)
     - passed
   * - G4
     - The lane sums run about 2.1 mm from the end of the shadow chain, round
       the SRAM stack, to the drain's adders.
     - low
     - A chain reversed to end at lane 0 was tried. The placement puts the
       chain end north of the SRAM stack in either order, because it takes
       the shortest wire over the stack, and the reversed order ran 2,323 um.
       The released order stays, and the path keeps its two stations and
       positive slack.
     - bus plan, section Lane order (run r15), and the slow-corner slack of
       the path in the bus plan of run r16
     - kept, with reason
   * - H1
     - Capture was in no sign-off report and no hand-off constraint. The
       shift constraints held ``scan_en`` high, so the paths that operation
       bounds as crossings, which capture clocks from one ``clk_core`` on
       branches of the tree that operation never balances against each
       other, were timed only in the flow's own hold pass.
     - medium
     - The shift constraints of both levels leave ``scan_en`` free, with the
       tester's timing at the chip and half the period at the engine, so
       sign-off and the hand-off constraints time shift, capture and the
       switch of ``scan_en``. No capture hold miss was found, so no branch
       of the tree needed moving and no delay cell was added.
     - the shift mode of both sign-off runs, and ``make capture-paths``
       (worst setup and hold between each pair of branches, slow and fast,
       run r17)
     - passed, hold between branches +0.115 ns (fast)
   * - H2
     - The scan shift check showed that the chains shift, but no capture
       had been simulated and fault coverage was unknown.
     - medium
     - A capture test of the routed netlists in the simulator, four-state,
       with one pattern shifted through the chains, and a sampled stuck-at
       fault simulation with the same patterns. The design is unchanged,
       and each class of undetected faults is listed with what it would
       need.
     - ``make build/checks/capture_sqm_chip.log`` and ``make
       fault-coverage`` (run r17), each seen to fail on bad inputs
     - passed, 2.30% unknown, 78.9% sampled coverage
   * - H3
     - The engine's clock-pin slew at typical rose from 89.7 ps (run r14)
       to 133.5 ps (run r16). The tree builder had clustered registers on
       both sides of the SRAM stack, and one leaf buffer drove its only
       register 266 um round the stack.
     - low
     - A register across an SRAM from its leaf buffer moves to a leaf of
       the same clock root on its side, and a leaf buffer across an SRAM
       from the middle of its registers moves to them, before the SRAMs'
       branches are hung.
     - the sign-off clocks check and ``make clock-slew`` at slow and typical
       (run r17)
     - passed, 78.2 ps
   * - H4
     - The chip's register clock skew at the tree stage grew to about
       0.38 ns in release 1.1. The logic column moved most: a sample
       buffer's branch, hung on a net four levels above the leaves, made
       the registers below it up to 0.3 ns late.
     - low
     - The choice of the net for each sample buffer's branch counts how
       much later the net's own loads become, as the engines' branch did.
       The engines' lead is the routed engine's register latency with an
       allowance for what the top's tree gains after the tree stage, and
       buffers in front of the engines' clock buffer take up the rest.
     - ``make clock-edge`` by group at slow and fast (runs r16 and r17)
     - passed, column 0.304 ns
   * - H5
     - The README named releases 1.0 and 1.1 by tags that a fresh clone
       does not carry.
     - low
     - Each release is named by its commit alone.
     - the README's release sections
     - passed
   * - H6
     - The integration notes' pin and supply tables quoted the views of run
       r13.
     - low
     - The tables give the hand-off set of release 1.2.
     - the integration notes, sections Pins and Supply pins (run r17)
     - passed
   * - J1
     - Both sign-off configurations left the kit's extra DRC rules to the
       command's default, which leaves them out of a release run of over
       10,000 cells, so the engine's release run of 1.2 skipped the filler
       rules (AFil, GFil) that judge the project's own fill.
     - medium
     - Both configurations set ``extra_rules = true``. The command still
       leaves the extra rules out of a release run of over 10,000 cells, so
       the engine's DRC also runs alone on the release GDS, and a ``tool:``
       row in the pending list says why. On the 1.2 layouts the whole deck
       found nothing at the engine and, at the chip, only markers inside
       the kit's cells (run r18).
     - the chip's release run and the engine's DRC run alone on the release
       GDS, both with the extra rules (run r18)
     - passed, chip 863 rules and engine 862 rules, no counted marker
   * - J2
     - The flat worst setup of +0.021 ns (func, slow) was reported as a
       reset recovery. It is the engine's own squaring path in
       ``u_drain`` (``count`` to ``square_i``), which the engine's ECO had
       left at +0.020 ns on the flow's extraction, the one that flat timing
       reads. The reset trees were 1.77 ns clear.
     - medium
     - The engine's ECO keeps a setup margin of 0.20 ns. The run record
       corrects the reading, and ``make reset-trees`` reports each reset
       tree's depth and worst recovery at both levels.
     - flat timing, func and shift at slow and fast, and ``make
       reset-trees`` (run r18)
     - passed, flat setup +0.143 ns
   * - J3
     - The chip's GatPoly density was 15.17% against 15%. The pad ring,
       where fill stands only between the I/O cells, holds 9.9%, and the
       poly bands took narrow bars. The full metal tiers put 79% of each
       metal layer into the empty keep-out.
     - low
     - GatPoly fill takes 4.9 um squares before bars, and the sparse metal
       fill follows the rows' outlines, so the keep-out and the halos get
       widely spaced squares.
     - the kit's density rules in the chip's sign-off, and ``make
       density-map`` (run r18)
     - passed, GatPoly 16.98%, every figure at least one point clear
   * - J4
     - The capture check's bound of 6.1% on the chain flops in memory read
       cones sat just above the measured 6.05% without being called a
       regression bound.
     - low
     - The check, its bad-input case and the verification notes call it a
       regression bound. The bound that the unknown share must stay under
       is traced from the netlist on every run.
     - ``make build/checks/capture_sqm_chip.log`` and its bad-input case
       (run r18)
     - passed
   * - J5
     - The top's registers were clocked 5.6 ns after the port at the slow
       corner. The tree builder balanced every register branch against the
       engines' view latency of 1.42 ns, three buffers ran from the pad to
       the engines' tap, and three delay buffers then held the engines back.
     - low
     - The engines' clock pins leave the net while the tree is built, a
       buffer at the pad takes the wire to the tree's root, and the engines'
       buffer hangs on that buffer's net with delay buffers in front.
     - ``make clock-stages`` and ``make clock-edge`` at slow and fast, and
       the sign-off clocks check (run r18)
     - passed, top 4.940 ns, engines -0.019 ns (slow) and -0.007 ns (fast)
   * - J6
     - The metal-only ECO trial had not been run on the 1.2 database.
     - low
     - The trial's sign-off ran on the 1.3 release database with the whole
       DRC deck.
     - ``make eco-trial-signoff`` (run r18)
     - passed, 17 checks
   * - J7
     - Nothing said that no tool on this machine computes crosstalk delay
       or noise.
     - low
     - The README's open list and the integration notes say so, and claim
       nowhere that the uncertainty covers it.
     - the README, section Release 1.3, and the integration notes, section
       Port budgets
     - passed
   * - J8
     - The chip's row of the sign-off figures file came from a working
       build that the release's ECO then changed.
     - low
     - The release run records its own figures (``--record``).
     - ``runs/signoff.csv`` from the release run of 1.3 (run r18)
     - passed, record 15 of 15 (engine) and 17 of 17 (chip) in the release runs
   * - T1
     - BIST under the soft reset: the engine's one reset input carries the
       pin reset and the soft reset together, so holding the engines in
       soft reset for BIST also held ``u_mbist``, every register that takes
       SRAM read data and the host answers. The first read of the March
       failed on every good part.
     - high
     - BIST runs with the engine out of reset and idle: ``CONTROL.hold``
       stops the scheduler and the engine refuses host requests to its
       memories while ``bist_run`` is high. Any reset or hold cleared
       aborts the run, and the result reads aborted.
     - ``+test=bist``: all three engine memories pass on the kit's
       models, and a core reset mid-run reads aborted
     - passed
   * - T2
     - Buffer port A written by the front end during BIST: with the band
       running, the front end overwrote five to nine words per March
       element, and ``A_BIST_EN`` would have moved the macro's clock between
       two asynchronous clocks.
     - high
     - Port B is tested at speed with the band held in reset; port A's
       write path by two fill passes from the front end on its own clock,
       read back through port B. A stopped band clock ends the pass as not
       run after 16,384 core cycles.
     - ``+test=bist``: both band clocks running, then ``l1_clk`` stopped
       (L1 not run, L2 passes)
     - passed
   * - T3
     - No interlock between BIST and functional traffic: releasing the
       core mid-run let the engine's state clear write into a memory under
       test, so carrier phases and delays started from March data.
     - high
     - A start is refused unless its preconditions hold, a change of them
       aborts the run, and after every run the core restarts as after
       ``CONTROL.core_reset``.
     - ``+test=bist``: hold released mid-run reads aborted, and a full
       synthetic-delay run after it peaks at the programmed lag in every
       slot
     - passed
   * - T4
     - The macros' BIST ports miss the functional pins and cost hold
       repair: through the BIST multiplexer an open on ``u_accum``
       ``A_DIN[17]`` passes, and some 1,130 BIST pins would each need the
       hold repair of their functional twins (up to 1.38 ns at slow).
     - medium
     - The March drives the functional pins through a select ahead of the
       existing input registers and reads through the existing read
       registers. The BIST pins stay tied off.
     - the fault-injection bench (``make bist``): a stuck functional input
       net at the macro pin of each memory kind fails with the right
       memory, address and bit
     - passed, 42 results right, and all 33 faulted memories
       wrong without the injections (run r20; 36 and 31 in run r19)
   * - T5
     - Utilization at the released outline: about 2,000 test cells at
       20.3 um2 with 1.12 repair growth add 2 to 4 points to the 51.8% that
       release 1.3 routes, against the requirement of 52%.
     - medium
     - The square core is sized again at the new freeze by the plan's
       formula, the engine slot is checked for global-route overflow, and
       the limits' die-area goal moves to the outline that this gives.
     - the freeze's synthesis counts (6,257 test cells against the
       estimated 2,000), the core-size report and the engine's global
       route (run r19)
     - open: core 1,693.44 um, die 5,921,630 um2, 3.9% over
       the goal (pending, with reason)
