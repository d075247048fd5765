Bonding diagram
===============

The die of ``sqm_chip`` is bonded into a 56-lead QFN with one gold wire from
each of its 52 bond pads to the lead of the same position. Leads are
numbered as in the pad list, lead 1 at the north end of the west side and
counter-clockwise as seen from the top. Leads 43 to 46 stay unbonded, kept
for the process monitor of the next revision.

.. image:: images/bonding.png
   :width: 640
   :alt: die in the QFN frame, one wire from each bond pad to its lead, leads numbered

The picture shows the package body with a dot at lead 1, the die paddle, the
leads (spare ones hollow), the die of 2433.44 x 2433.44 um with its seal
ring, the pad cells, the bond pads and the 300 x 300 um keep-out in the
north-east corner of the core (hatched). Wires are red for ``VDD``, blue for
``VSS``, orange for ``IOVDD``, green for ``IOVSS`` and black for signals,
and a wire that misses a rule is drawn over magenta.

Package
-------

The package figures below are assumed until the package drawing is fixed.
The die is centred on the paddle.

================== =================================================
Figure             Assumed
================== =================================================
body               7.00 x 7.00 mm
leads              14 a side, centred, at 0.40 mm pitch
lead               0.20 mm wide, 0.40 mm long
die paddle         3.20 x 3.20 mm
wire               25 um gold
stitch on the lead on its centre line, 0.15 mm in from its inner end
================== =================================================

Rules
-----

Each wire is taken as a straight line in plan from the centre of its bond
pad to its stitch on the lead. The length limit is held at the short end of
what is usual for 25 um gold wire, because the moulding compound sweeps long
wires toward their neighbours. The angle is that between the wire and the
outward normal of the die edge at its bond pad. The die edge is held back
from the paddle's edge to leave room for the die attach.

=========================================== ================== ======================= ======
Rule                                        Limit              Worst                   Result
=========================================== ================== ======================= ======
wire length in plan                         at most 3.50 mm    2.775 mm, lead 42       pass
angle off the bond pad's outward normal     at most 45 degrees 39.6 degrees, lead 1    pass
crossing wires                              none               none                    pass
spacing between wires in plan, centre lines at least 50 um     104.9 um, leads 1 and 2 pass
die edge to paddle edge                     at least 0.20 mm   0.383 mm                pass
=========================================== ================== ======================= ======

All 5 rules pass.

Wires
-----

Lengths are in plan, without the loop. The nearest wire is the one whose
centre line comes closest.

==== ===== =============== =========== =========== ======================= ======
Lead Side  Net             Length (mm) Angle (deg) Nearest wire (um, lead) Result
==== ===== =============== =========== =========== ======================= ======
1    west  ``IOVDD``       2.774       39.6        105 (2)                 pass
2    west  ``l1_data[3]``  2.609       35.0        105 (1)                 pass
3    west  ``l1_data[2]``  2.464       29.8        111 (2)                 pass
4    west  ``l1_clk``      2.341       24.0        117 (3)                 pass
5    west  ``l1_data[1]``  2.244       17.6        122 (4)                 pass
6    west  ``l1_data[0]``  2.177       10.8        126 (5)                 pass
7    west  ``VDD``         2.143       3.6         128 (6)                 pass
8    west  ``VSS``         2.143       3.6         128 (9)                 pass
9    west  ``l2_data[0]``  2.177       10.8        127 (10)                pass
10   west  ``l2_data[1]``  2.244       17.6        122 (11)                pass
11   west  ``l2_clk``      2.340       24.0        117 (12)                pass
12   west  ``l2_data[2]``  2.463       29.8        111 (13)                pass
13   west  ``l2_data[3]``  2.609       35.0        105 (14)                pass
14   west  ``IOVSS``       2.774       39.6        105 (13)                pass
15   south ``IOVDD``       2.774       39.6        105 (16)                pass
16   south ``VDD``         2.609       35.0        105 (15)                pass
17   south ``VSS``         2.463       29.8        111 (16)                pass
18   south ``IOVSS``       2.340       24.0        117 (17)                pass
19   south ``epoch``       2.244       17.6        122 (18)                pass
20   south ``rst_n``       2.177       10.8        127 (19)                pass
21   south ``clk_core``    2.143       3.6         128 (20)                pass
22   south ``VDD``         2.143       3.6         128 (23)                pass
23   south ``VSS``         2.177       10.8        126 (24)                pass
24   south ``spi_sclk``    2.244       17.6        122 (25)                pass
25   south ``spi_cs_n``    2.341       24.0        117 (26)                pass
26   south ``spi_mosi``    2.464       29.8        111 (27)                pass
27   south ``spi_miso``    2.609       35.0        105 (28)                pass
28   south ``alarm``       2.774       39.6        105 (27)                pass
29   east  ``IOVSS``       2.774       39.6        105 (30)                pass
30   east  ``scan_in[0]``  2.610       35.0        105 (29)                pass
31   east  ``scan_out[0]`` 2.464       29.8        111 (30)                pass
32   east  ``scan_in[1]``  2.341       24.0        117 (31)                pass
33   east  ``scan_out[1]`` 2.244       17.6        122 (32)                pass
34   east  ``VDD``         2.177       10.8        127 (33)                pass
35   east  ``VSS``         2.143       3.6         128 (34)                pass
36   east  ``test_mode``   2.143       3.6         128 (37)                pass
37   east  ``scan_en``     2.177       10.8        126 (38)                pass
38   east  ``scan_in[2]``  2.244       17.6        122 (39)                pass
39   east  ``scan_out[2]`` 2.341       24.0        117 (40)                pass
40   east  ``scan_in[3]``  2.464       29.8        111 (41)                pass
41   east  ``scan_out[3]`` 2.610       35.0        105 (42)                pass
42   east  ``IOVDD``       2.775       39.6        105 (41)                pass
47   north ``VSS``         2.244       17.6        126 (48)                pass
48   north ``VDD``         2.177       10.8        126 (47)                pass
49   north ``IOVSS``       2.143       3.6         128 (48)                pass
50   north ``VSS``         2.143       3.6         128 (51)                pass
51   north ``VDD``         2.177       10.8        127 (52)                pass
52   north ``VSS``         2.244       17.6        122 (53)                pass
53   north ``VDD``         2.341       24.0        117 (54)                pass
54   north ``IOVDD``       2.464       29.8        111 (55)                pass
55   north ``VSS``         2.610       35.0        105 (56)                pass
56   north ``VDD``         2.774       39.6        105 (55)                pass
==== ===== =============== =========== =========== ======================= ======

Generation
----------

This page and its picture are generated from the chip's final DEF and its
seal ring by ``flow/bonding.py`` with ``make bonding``, which writes them
beside the final layout and copies them into the documents.
