r01: first synthesis and the lane count
=======================================

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with the
registers kept by name, the engine alone and the chip with the engine as a
black box, at LAGS = 24, 32 and 40. The question was which lane count brings
the chip nearest the planned 32,000 cells.

============ ====== ====== ======== ==================================
Level        LAGS   Cells  Flops    Area (mm2, macros and pads included)
============ ====== ====== ======== ==================================
engine       24     15,368 2,763    0.495
engine       32     18,806 3,329    0.551
engine       40     22,948 3,895    0.609
chip (top)   --     6,858  1,870    1.079
============ ====== ====== ======== ==================================

A lane costs about 430 cells (3,438 cells for eight lanes), three times the
plan's first estimate, while the engine's cell area (0.315 mm2 at LAGS = 32)
is close to the planned 0.35 mm2. Many small cells make up each lane's two
16-bit multiply-accumulates. The chip therefore lands at 37,594 cells at
LAGS = 24 and 44,470 at 32, and 24 is the allowed value nearest 32,000.
``sqm_pkg`` now sets ``LAGS = 24``. The lag span becomes 1.173 us, 11 lanes
before and 12 after the steered delay.

Units at LAGS = 24, each synthesized alone (so a unit's count leaves out
merging across its boundary):

============================ ====== ======
Unit                         Cells  Flops
============================ ====== ======
``sqm_engine_lanes``         11,307 1,699
``sqm_engine_drain``         2,031  393
``sqm_engine_state``         1,207  345
``sqm_engine_band`` (x2)     412    109
``sqm_engine_host``          241    69
``sqm_engine_control``       228    39
``sqm_peak_monitor``         2,118  582
``sqm_scheduler``            1,305  249
``sqm_spi_slave``            473    161
``sqm_register_file``        464    53
``sqm_host_bridge``          432    157
``sqm_offset``               378    74
``sqm_front_end`` (x2)       242    134
``sqm_band_status`` (x2)     230    125
``sqm_read_arbiter``         106    65
``sqm_host_port`` (x2)       37     3
``sqm_reset_control``        33     13
============================ ====== ======

Worst slack before repair, with ideal clocks and wires by fan-out, was
-1.19 ns in the engine (a lane's multiply-accumulate) and -0.86 ns in the top
(a 23-bit block counter increment). Placement with repair met the engine at
+0.146 ns at LAGS = 32 (the flow's first placement), so neither needs an RTL
change yet. Not checked here: timing at the fast corner, and the top's count
against its plan of 6,000 cells (it is 14% over, mostly the monitor's result
registers and the 64-bit registers on both sides of the SPI crossing).
