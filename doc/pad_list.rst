Pad list
========

The chip sits in a 56-lead QFN, 14 leads a side, and 52 of the lead
positions have a pad. Lead 1 is at the north end of the west side, and the
leads are numbered counter-clockwise as seen from the top: 1 to 14 from
north to south on the west side, 15 to 28 from west to east on the south
side, 29 to 42 from south to north on the east side and 43 to 56 from east
to west on the north side. Leads 43 to 46, at the north-east end of the
north side, have no pad. Their positions hold I/O filler and are kept for
the process monitor of the next revision.

Each pad's bond pad stands outside its pad cell. Its centre is given in um
from the south-west corner of the die, which is 2433.44 x 2433.44 um.

Classes
-------

=========== ===== =========
Class       Leads Net
=========== ===== =========
input       22    --
output      6     --
core supply 8     ``VDD``
core ground 8     ``VSS``
I/O supply  4     ``IOVDD``
I/O ground  4     ``IOVSS``
spare       4     --
=========== ===== =========

Leads
-----

==== ===== ====================================== ======================= =============== =========== ======= =======
Lead Side  Pad                                    Cell                    Net             Class       X       Y
==== ===== ====================================== ======================= =============== =========== ======= =======
1    west  ``u_pad_west_iovdd``                   ``sg13g2_IOPadIOVdd``   ``IOVDD``       I/O supply  105.00  2049.00
2    west  ``u_pad_l1_data3.u_cell``              ``sg13g2_IOPadIn``      ``l1_data[3]``  input       105.00  1921.00
3    west  ``u_pad_l1_data2.u_cell``              ``sg13g2_IOPadIn``      ``l1_data[2]``  input       105.00  1793.00
4    west  ``u_pad_l1_clk.u_cell``                ``sg13g2_IOPadIn``      ``l1_clk``      input       105.00  1665.00
5    west  ``u_pad_l1_data1.u_cell``              ``sg13g2_IOPadIn``      ``l1_data[1]``  input       105.00  1537.00
6    west  ``u_pad_l1_data0.u_cell``              ``sg13g2_IOPadIn``      ``l1_data[0]``  input       105.00  1409.00
7    west  ``u_pad_west_vdd``                     ``sg13g2_IOPadVdd``     ``VDD``         core supply 105.00  1281.00
8    west  ``u_pad_west_vss``                     ``sg13g2_IOPadVss``     ``VSS``         core ground 105.00  1153.00
9    west  ``u_pad_l2_data0.u_cell``              ``sg13g2_IOPadIn``      ``l2_data[0]``  input       105.00  1025.00
10   west  ``u_pad_l2_data1.u_cell``              ``sg13g2_IOPadIn``      ``l2_data[1]``  input       105.00  896.00
11   west  ``u_pad_l2_clk.u_cell``                ``sg13g2_IOPadIn``      ``l2_clk``      input       105.00  768.00
12   west  ``u_pad_l2_data2.u_cell``              ``sg13g2_IOPadIn``      ``l2_data[2]``  input       105.00  640.00
13   west  ``u_pad_l2_data3.u_cell``              ``sg13g2_IOPadIn``      ``l2_data[3]``  input       105.00  512.00
14   west  ``u_pad_west_iovss``                   ``sg13g2_IOPadIOVss``   ``IOVSS``       I/O ground  105.00  384.00
15   south ``u_pad_south_iovdd``                  ``sg13g2_IOPadIOVdd``   ``IOVDD``       I/O supply  384.00  105.00
16   south ``u_pad_south_vdd0``                   ``sg13g2_IOPadVdd``     ``VDD``         core supply 512.00  105.00
17   south ``u_pad_south_vss0``                   ``sg13g2_IOPadVss``     ``VSS``         core ground 640.00  105.00
18   south ``u_pad_south_iovss``                  ``sg13g2_IOPadIOVss``   ``IOVSS``       I/O ground  768.00  105.00
19   south ``u_pad_epoch.u_cell``                 ``sg13g2_IOPadIn``      ``epoch``       input       896.00  105.00
20   south ``u_pad_rst_n.u_cell``                 ``sg13g2_IOPadIn``      ``rst_n``       input       1025.00 105.00
21   south ``u_pad_clk_core.u_cell``              ``sg13g2_IOPadIn``      ``clk_core``    input       1153.00 105.00
22   south ``u_pad_south_vdd1``                   ``sg13g2_IOPadVdd``     ``VDD``         core supply 1281.00 105.00
23   south ``u_pad_south_vss1``                   ``sg13g2_IOPadVss``     ``VSS``         core ground 1409.00 105.00
24   south ``u_pad_spi_sclk.u_cell``              ``sg13g2_IOPadIn``      ``spi_sclk``    input       1537.00 105.00
25   south ``u_pad_spi_cs_n.u_cell``              ``sg13g2_IOPadIn``      ``spi_cs_n``    input       1665.00 105.00
26   south ``u_pad_spi_mosi.u_cell``              ``sg13g2_IOPadIn``      ``spi_mosi``    input       1793.00 105.00
27   south ``u_pad_spi_miso.g_drive_16ma.u_cell`` ``sg13g2_IOPadOut16mA`` ``spi_miso``    output      1921.00 105.00
28   south ``u_pad_alarm.g_drive_16ma.u_cell``    ``sg13g2_IOPadOut16mA`` ``alarm``       output      2049.00 105.00
29   east  ``u_pad_east_iovss``                   ``sg13g2_IOPadIOVss``   ``IOVSS``       I/O ground  2328.00 384.00
30   east  ``u_pad_scan_in0.u_cell``              ``sg13g2_IOPadIn``      ``scan_in[0]``  input       2328.00 512.00
31   east  ``u_pad_scan_out0.g_drive_4ma.u_cell`` ``sg13g2_IOPadOut4mA``  ``scan_out[0]`` output      2328.00 640.00
32   east  ``u_pad_scan_in1.u_cell``              ``sg13g2_IOPadIn``      ``scan_in[1]``  input       2328.00 768.00
33   east  ``u_pad_scan_out1.g_drive_4ma.u_cell`` ``sg13g2_IOPadOut4mA``  ``scan_out[1]`` output      2328.00 896.00
34   east  ``u_pad_east_vdd``                     ``sg13g2_IOPadVdd``     ``VDD``         core supply 2328.00 1025.00
35   east  ``u_pad_east_vss``                     ``sg13g2_IOPadVss``     ``VSS``         core ground 2328.00 1153.00
36   east  ``u_pad_test_mode.u_cell``             ``sg13g2_IOPadIn``      ``test_mode``   input       2328.00 1281.00
37   east  ``u_pad_scan_en.u_cell``               ``sg13g2_IOPadIn``      ``scan_en``     input       2328.00 1409.00
38   east  ``u_pad_scan_in2.u_cell``              ``sg13g2_IOPadIn``      ``scan_in[2]``  input       2328.00 1537.00
39   east  ``u_pad_scan_out2.g_drive_4ma.u_cell`` ``sg13g2_IOPadOut4mA``  ``scan_out[2]`` output      2328.00 1665.00
40   east  ``u_pad_scan_in3.u_cell``              ``sg13g2_IOPadIn``      ``scan_in[3]``  input       2328.00 1793.00
41   east  ``u_pad_scan_out3.g_drive_4ma.u_cell`` ``sg13g2_IOPadOut4mA``  ``scan_out[3]`` output      2328.00 1921.00
42   east  ``u_pad_east_iovdd``                   ``sg13g2_IOPadIOVdd``   ``IOVDD``       I/O supply  2328.00 2049.00
43   north --                                     --                      --              spare       --      --
44   north --                                     --                      --              spare       --      --
45   north --                                     --                      --              spare       --      --
46   north --                                     --                      --              spare       --      --
47   north ``u_pad_north_vss3``                   ``sg13g2_IOPadVss``     ``VSS``         core ground 1537.00 2328.00
48   north ``u_pad_north_vdd3``                   ``sg13g2_IOPadVdd``     ``VDD``         core supply 1409.00 2328.00
49   north ``u_pad_north_iovss``                  ``sg13g2_IOPadIOVss``   ``IOVSS``       I/O ground  1281.00 2328.00
50   north ``u_pad_north_vss2``                   ``sg13g2_IOPadVss``     ``VSS``         core ground 1153.00 2328.00
51   north ``u_pad_north_vdd2``                   ``sg13g2_IOPadVdd``     ``VDD``         core supply 1025.00 2328.00
52   north ``u_pad_north_vss1``                   ``sg13g2_IOPadVss``     ``VSS``         core ground 896.00  2328.00
53   north ``u_pad_north_vdd1``                   ``sg13g2_IOPadVdd``     ``VDD``         core supply 768.00  2328.00
54   north ``u_pad_north_iovdd``                  ``sg13g2_IOPadIOVdd``   ``IOVDD``       I/O supply  640.00  2328.00
55   north ``u_pad_north_vss0``                   ``sg13g2_IOPadVss``     ``VSS``         core ground 512.00  2328.00
56   north ``u_pad_north_vdd0``                   ``sg13g2_IOPadVdd``     ``VDD``         core supply 384.00  2328.00
==== ===== ====================================== ======================= =============== =========== ======= =======

Generation
----------

This page is generated from the chip's final DEF by ``flow/pad_list.py``
with ``make pad-list``, which also writes the CSV for the hand-off. The
``pad_list`` project check fails when the committed page differs from the
one generated from the final layout.
