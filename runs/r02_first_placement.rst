r02: first placement of both levels
===================================

The first pass of the flow placed both levels at LAGS = 32, on the designed
floorplans, with scan flops swapped in and chains stitched by location.

========================= =========================== ===========================
Figure                    Engine                      Chip (top logic)
========================= =========================== ===========================
die                       1176.00 x 826.56 um         2433.44 um square (core 1693.44)
placed cells              21,078                      9,881
placed cell area          380,222 um2                 196,358 um2
utilization (free rows)   55.1%                       35.3%
worst slack, placed       +0.146 ns, TNS 0            -34.59 ns
worst slack, global route -0.085 ns, one endpoint     not run
global-route overflow     0                           not run
scan chains               2 x 1,665                   4 x 468 top flops
========================= =========================== ===========================

The engine's first global route overflowed by 1,049 tracks. The SRAM tie
pins were tied one by one, the rows were run to the die edge, the drain
channel widened to 120 um and the engine's TopMetal1 straps narrowed to
2.2 um, after which it routed with no overflow. Straps of 4 um still gave 3
tracks of overflow, so the margin is thin.

The chip's -34.59 ns comes from the constraints, not the logic: the 40 ns
input delay on ``spi_cs_n`` counted inside a 6.982 ns maximum delay into
``clk_core``, and the epoch synchronizers had no input delay, so three
endpoints were unconstrained. With those two corrected in a copy of the SDC,
register-to-register paths on ``clk_core`` met by +0.29 ns and ``scan_en``
into the engines missed by 0.04 ns. The constraints were then corrected in
the project.

Not done in this run: clock trees, routing, the chip's global route, IR drop
and the TopMetal2 spacing measurement.
