r05: the chip's sign-off misses of r04
======================================

The chip was taken from RTL to GDS again on the core of r04 (1632.96 um) with
a fix for each miss of run r04, and checked with the sign-off command's
checks but drc, frozen and the later groups (``build/lead/chip_r05``), then
once more with the timing, crossing, LVS and equivalence checks
(``chip_r05b``). Flow figures are the ECO stage's reports, slow corner for
setup, both corners for hold, on extracted wires.

What each r04 miss came from, and the fix:

* LVS ``gds/cells``. The GDS merge passed the engine's LEF by a relative
  path, which the DEF reader resolves from the DEF's folder. It did not find
  the file, warned, and placed the engine as a cell without size, so the
  mirrored ``u_engine1`` landed one engine height low. The merge now passes
  absolute paths and stops on a missing LEF. (An ORIGIN line in the abstract
  was tried first and made no difference.)
* ``routing:top_layer`` and a router error. The pad placement put two
  TopMetal2 pins on every signal port, on the bond pad and on the pad cell;
  the router's checker stops on a port with two pins
  (``DRT-0302 Unsupported multiple pins on bterm alarm``). Each signal port
  now has one TopMetal1 pin over its pad cell's pad pin.
* ``equiv`` and ``rtl`` on the engines' ``scan_in``. Four link registers in
  the RTL (``sqm_scan_link``) now drive the engines' chain inputs, and the
  stitching ends each chain's top segment in one of them.
* Hold in shift, -1.740 ns. A hold-only ECO pass under the shift
  constraints was added. With the tester's inputs 1 ns after the rising
  edge it inserted 519 hold buffers, 5.8 ns of them behind ``spi_cs_n``,
  whose bound in operation then failed by 3.83 ns::

     Startpoint: spi_cs_n (input port clocked by spi_sclk)
     Endpoint: u_reset_control.u_sync_spi_cs.stage_q[0]$_DFF_PN0_
        0.72   45.65 v hold4940/X (sg13g2_dlygate4sd3_1)   ... 9 delay cells
       -3.83   slack (VIOLATED)

  The tester now changes its inputs within 2 ns of the falling edge of
  ``clk_core`` (specification, Test mode), and the pass has nothing left to
  repair (worst shift hold +0.050 ns in the flow).
* The link registers made ``scan_in`` a functional input with the old
  1 to 3 ns input delay, and hold repair put 4 ns of delay cells on it
  (-0.19 ns setup). Operation now holds ``scan_in`` low, as ``test_mode`` and
  ``scan_en``.
* Clock-pin slew, 177.5 ps at typical, on a register alone on a far leaf.
  The ECO adds a largest-size repeater beside such pins when their driver
  cannot grow.
* Capacitance, 346.6 fF on a ``sg13g2_buf_1``. The ECO sizes up a buffer
  over its limit on extracted wires.
* A third ECO round ran only because the pads' board-side pins count as
  limit violations, rebuilt the reset tree with 14 more buffers in a row and
  missed recovery by 0.313 ns. Rounds now count violations without the
  pads' pins, and buffers on late reset paths are sized up, since timing
  repair leaves recovery checks alone.

``chip_r05`` then found: LVS still off (the LEF path, fixed after it), a
crossing entry and four l1/l2 scan-link bounds that matched nothing after
the chains were stitched again, the shift input budgets of
``signoff/sqm_chip.toml`` still at 1 to 10 ns, and setup of -1.234 ns on a
new scan link from ``spi_sclk`` to ``l2_clk``. Asynchronous clock groups for
the band and SPI clocks (``chip_r05b``) left those links without a bound,
which ``constrained`` fails::

   crossings/func | l1_clk to l2_clk: no bound on the paths to u_l2_front_end.ready_q[0]$_DFF_PN0_/SCD ...

So the stitching now changes clocks only through core flops (r06), and
every link crosses between ``clk_core`` and one other clock, whose crossings
the constraints bound. In ``chip_r05b`` setup was +0.294 ns and hold
+0.103 ns with every timing, LVS-layout and equivalence check passing but
``constrained`` and the engine's LVS inside the chip (the engine had no
current sign-off run).

The project's current-density check had failed on the engine because its
LEF reader lost every pin whose name ends in ``!`` (the SRAMs' supplies);
fixed, the engine's worst segment is at 0.087 of its limit (Metal1).
