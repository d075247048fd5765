Albiorix-SQM design review
==========================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case and has been fixed in the
plan or the specification, or kept with a written reason. Findings R1 to R11
come from the first reading and S1 to S3 from a second reading of the fixed
plan.

The last column names the testbench test or flow run that covers each finding.
The testbench and the flow are being written, so none of these has run yet, and
every entry is marked planned until its run passes.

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
     - ``offset_late_band``, ``l2_clk`` started more than 2,048 samples late,
       peak at the programmed lag in every slot
     - planned
   * - R2
     - With ``l2_clk`` 12.2 ns after ``l1_clk`` the strobe falls between the
       two band edges in one epoch of four, and the stamp difference moves by
       one. Every peak moves a lane.
     - high
     - ``A`` is measured at the first epoch after a start, or written, and
       then frozen. A new measurement is taken only on request and applied at
       a swap block.
     - ``offset_freeze``, band clock phases swept across the epoch edge, the
       same peak lane in every epoch
     - planned
   * - R3
     - An L2 soft reset takes the Gray pointer from 011000000 to zero in one
       step. The core can sample 010000000 (word 255) and start a block on
       L2 words 2,048 samples old.
     - high
     - The core ignores a band's pointer while that band is in reset and for
       three band cycles after. After any reset the scheduler restarts from
       the next L1 block once ``A`` is valid.
     - ``reset_single``, each soft reset alone in mid-traffic, with an access
       in the first cycle after release
     - planned
   * - R4
     - A reseed of satellite 3 that reaches the state SRAM between the
       read-ahead in slot 2 and the write-back at the end of slot 3 is
       overwritten, in 15 to 31% of attempts.
     - high
     - The host writes only host-owned words. A reseed carries a request
       count, and the engine loads the seeds at its read-ahead and echoes the
       count.
     - ``reseed_timing``, reseeds before the read-ahead, between read-ahead
       and write-back, and after the write-back
     - planned
   * - R5
     - In test mode the core soft-reset flop sits in a chain and drives the
       engine resets through the bypassed synchronizer. A 0101 pattern clears
       1,650 flops of each chain.
     - high
     - In test mode every reset comes from ``rst_n`` alone, and the reset bits
       and ``spi_cs_n`` are gated off.
     - ``scan_shift``, alternating patterns through all four chains
     - planned
   * - R6
     - Block 0 reads ring words 252 to 255 that were never written, the drain
       adds onto the accumulator's power-up contents, and ``alarm`` goes
       unknown at the first epoch in four-state simulation.
     - medium
     - No block runs before ``A`` is valid. The first pass after a reset
       writes each word fresh, and snapshot, results and ``alarm`` stay invalid
       and inactive until a full epoch is accumulated.
     - ``reset_four_state``, four-state run through two epochs after reset,
       no control output unknown
     - planned
   * - R7
     - At LAGS = 32 with ``A + d`` odd, L1 needs new words on odd cycles and
       L2 on even ones, while engine 0 loads only on even cycles. One sample
       in eight is wrong in half the slots.
     - high
     - Each band's engine input keeps a two-word window, so a word may arrive
       a cycle early.
     - ``delay_residues``, delays of every residue modulo 8 against the
       reference model
     - planned
   * - R8
     - With the steered delay on lane 0 a well-aided peak has no early side,
       and the symmetry test fails on a clean signal.
     - high
     - Lane ``LAGS/2`` sits at the steered delay. The L2 window and the
       scheduler threshold move by ``LAGS/2``.
     - ``peak_center``, a delay equal to the aid peaks at lane ``LAGS/2`` and
       passes the symmetry test
     - planned
   * - R9
     - The L2 NCO steps ``512 + LAGS - 1`` times in a slot. Storing its end
       phase runs 31 steps ahead each block, a 121 Hz error on a 2 kHz
       carrier.
     - medium
     - The stored L2 phase advances ``512 + d' - d`` steps per block and the
       L1 phase 512 steps.
     - ``carrier_continuity``, a carrier offset held over a long coherent
       interval, lag sums equal to the reference model
     - planned
   * - R10
     - Two engines west of the keep-out fit in about 1,150 x 815 um each, so
       a 0.35 mm2 engine runs at 59 to 64% while the chip's figure is 52%.
     - medium
     - No change to the 52%, which is the chip's figure. The engine is planned
       at about 65% of its 1,059 x 768 um slot and must route without
       overflow. Otherwise the top column gives way, and the core is not
       enlarged.
     - engine global route, with the overflow and the utilization of each
       level in its run record
     - planned
   * - R11
     - The turned buffers' Metal4 supply pins run east to west, parallel to
       the Metal5 stripes, so no via lands and the buffers are unpowered.
     - high
     - Vertical TopMetal1 straps cross the buffers and reach the pins through
       via stacks in a macro grid.
     - chip global placement with its unconnected-supply check, and the
       power-grid check at sign-off
     - planned
   * - S1
     - The core computes ``A`` from an epoch stamp that one band has not yet
       latched, because its synchronizer saw the strobe a cycle later. The
       wrong ``A`` is then frozen.
     - high
     - Each band flips a toggle after latching its stamp. ``A`` is computed
       only when both synchronized toggles have changed for the same strobe.
     - ``epoch_stamps``, strobe edges placed against each band's clock edges
       and at the minimum epoch spacing, ``A`` within one sample of the true
       offset
     - planned
   * - S2
     - The SPI frame logic leaves reset on ``spi_sclk`` edges, so a frame in
       progress at ``rst_n`` is read from its middle and the frames around the
       reset are misread.
     - medium
     - The frame logic is released without ``spi_sclk`` edges, and after
       ``rst_n`` it ignores every bit until ``spi_cs_n`` has been high once.
     - ``reset_spi``, ``rst_n`` in mid-frame, the cut frame dropped and the
       next complete frame accepted
     - planned
   * - S3
     - ``u_state`` powers up with random contents. Where a slot's echo already
       equals the host's first request count (1 in 256), the first reseed is
       skipped while the host reads it as acknowledged.
     - medium
     - Each engine clears ``u_state`` after reset, before it serves the host
       or starts a slot, so 0 is the idle count and the first request uses 1.
     - ``reseed_after_reset``, random start state, the first reseed of every
       satellite takes effect
     - planned
