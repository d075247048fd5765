r03: engine through routing and ECO
===================================

The engine at LAGS = 24 went from placement through the clock tree, global
and detailed routing and the ECO stage, at four threads (eight for detailed
routing). Figures are the flow's own reports at the slow corner with 5% OCV
and 210 ps setup uncertainty, before sign-off's extraction.

=============== ======== ======== ======== ======== ======= ====== ===========
Stage           WNS (ns) TNS (ns) Hold     Limit    Router  Cells  Utilization
                                  (ns)     misses   DRC
=============== ======== ======== ======== ======== ======= ====== ===========
clock tree      +0.590   0        +0.050   2        --      18,346 56.7%
global route    +0.413   0        -0.003   5        --      18,346 56.7%
detailed route  -0.081   -0.201   +0.070   0        0       18,754 57.3%
ECO             +0.049   0        +0.102   0        0       18,841 57.4%
=============== ======== ======== ======== ======== ======= ====== ===========

Detailed routing lost about 0.5 ns of setup against the global route's
estimate on a few lane paths, and the ECO stage's repair on the routed
database recovered them with 87 more cells. Hold was repaired with a margin
of 0.05 ns. The 0.10 ns meant for the SRAM inputs, whose hold is large, did
not take effect, because the flow's pin uncertainty replaced the clock's
instead of adding to it (found and mended in run r22).

The clock tree puts the SRAM clock pins early, as planned:

=============== ====== ============= ============= ============
Group           Pins   Latency (ns)  Mean (ns)     Skew (ns)
=============== ====== ============= ============= ============
registers       2,763  1.161 - 1.411 1.299         0.250
SRAM clock pins 3      0.798 - 0.887 0.847         0.089
=============== ====== ============= ============= ============

The SRAMs are clocked 0.41 to 0.50 ns ahead of the mean register, inside the
planned 0.3 to 0.6 ns. On the routed layout the floorplan check passes
(density 54.5%, SRAM pin edges north, south and north as placed, host and scan
pins on the east edge) and the scan shift simulation passes on chains of
1,382 and 1,381 flops. Not yet run on this layout: the sign-off command's full
run.
