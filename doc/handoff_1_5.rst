Hand-off tables of release 1.5
==============================

The strap and bump plan of release 1.5's top, as ``make views`` writes it
(``scripts/grid_plan.py``, from the routed top and the bump currents of the
specification's drop case). ``make signoff`` checks these tables line for
line against release 1.5's views. The integration notes give release 1.6's.

.. csv-table:: Bumps of pnc_top
   :header: "Column", "Row", "Net", "x (um)", "y (um)", "Pad (um)", "M9 strips", "Current (mA)"
   :widths: 8, 8, 8, 10, 10, 12, 8, 12

   0, 0, VDD, 19.12, 32.36, 14 x 16, 5, 10.6
   0, 1, VSS, 19.12, 82.36, 14 x 16, 5, 10.0
   0, 2, VDD, 19.12, 132.36, 14 x 16, 5, 9.9
   0, 3, VSS, 19.12, 182.36, 14 x 16, 5, 9.3
   0, 4, VDD, 19.12, 232.36, 14 x 16, 5, 8.4
   0, 5, VSS, 19.12, 282.36, 14 x 16, 5, 10.8
   0, 6, VDD, 19.12, 332.36, 14 x 16, 5, 10.6
   0, 7, VSS, 19.12, 382.36, 14 x 16, 5, 10.1
   1, 0, VSS, 69.12, 32.36, 14 x 16, 5, 30.2
   1, 1, VDD, 69.12, 82.36, 14 x 16, 5, 28.3
   1, 2, VSS, 69.12, 132.36, 14 x 16, 5, 24.5
   1, 3, VDD, 69.12, 182.36, 14 x 16, 5, 21.9
   1, 4, VSS, 69.12, 232.36, 14 x 16, 5, 19.5
   1, 5, VDD, 69.12, 282.36, 14 x 16, 5, 24.9
   1, 6, VSS, 69.12, 332.36, 14 x 16, 5, 28.7
   1, 7, VDD, 69.12, 382.36, 14 x 16, 5, 29.5
   2, 0, VDD, 119.12, 32.36, 14 x 16, 5, 11.9
   2, 1, VSS, 119.12, 82.36, 14 x 16, 5, 11.4
   2, 2, VDD, 119.12, 132.36, 14 x 16, 5, 11.2
   2, 3, VSS, 119.12, 182.36, 14 x 16, 5, 10.9
   2, 4, VDD, 119.12, 232.36, 14 x 16, 5, 9.9
   2, 5, VSS, 119.12, 282.36, 14 x 16, 5, 12.4
   2, 6, VDD, 119.12, 332.36, 14 x 16, 5, 11.9
   2, 7, VSS, 119.12, 382.36, 14 x 16, 5, 11.2

.. csv-table:: Bump current by rail
   :header: "Net", "Bumps", "Total (mA)", "Highest (mA)", "Lowest (mA)"
   :widths: 10, 10, 15, 15, 15

   VDD, 12, 189.0, 29.5, 8.4
   VSS, 12, 189.0, 30.2, 9.3

.. csv-table:: Supply straps of pnc_top
   :header: "Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)", "Left out (um)"
   :widths: 6, 6, 10, 7, 7, 8, 6, 16, 34

   M1, VDD, horizontal, 0.018, 0.54, 0.27, 768, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M1, VSS, horizontal, 0.018, 0.54, 0, 769, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M2, VDD, horizontal, 0.018, 0.54, 0.27, 768, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M2, VSS, horizontal, 0.018, 0.54, 0, 769, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VDD, vertical, 0.12, 4.32, 0.792, 32, y 0.247 to 414.473, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VDD, vertical, 0.12, 0.54, 56.892, 10, y 199.5 to 214.992, none
   M5, VDD, vertical, 0.12, 0.54, 76.332, 10, y 199.5 to 214.992, none
   M5, VDD, vertical, 0.12, single, 136.524, 1, y 0.247 to 414.473, "from y 87.233 to 94.207, 182.273 to 232.447 and 320.513 to 327.487"
   M5, VSS, vertical, 0.12, 4.32, 0.6, 32, y -0.023 to 414.743, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VSS, vertical, 0.12, 0.54, 56.7, 11, y 198.768 to 215.604, none
   M5, VSS, vertical, 0.12, 0.54, 76.14, 11, y 198.768 to 215.604, none
   M5, VSS, vertical, 0.12, single, 136.716, 1, y -0.023 to 414.743, "from y 87.503 to 94.477, 182.543 to 232.717 and 320.499 to 327.757"
   M6, VDD, horizontal, 0.544, 4.32, 1.72, 96, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M6, VDD, horizontal, 0.288, 1.08, 199.644, 15, x 56.608 to 81.252, every strap from x 61.812 to 76.272
   M6, VSS, horizontal, 0.544, 4.32, 1.08, 96, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M6, VSS, horizontal, 0.288, 1.08, 199.26, 16, x 56.64 to 81.632, every strap from x 62.16 to 75.328
   M7, VDD, vertical, 0.544, single, 1.36, 1, y 1.448 to 414.16, "from y 88.392 to 92.168, 183.432 to 230.408 and 321.672 to 325.448"
   M7, VDD, vertical, 0.544, 2.88, 7.92, 46, y 1.448 to 414.16, "x = 28.08, 30.96, 33.84, 102.96, 105.84, 108.72, 111.6 from y 94.968 to 321.128"
   M7, VSS, vertical, 0.544, single, 2.832, 1, y 0.808 to 411.752, "from y 87.752 to 91.528, 183.16 to 229.768 and 321.16 to 324.808"
   M7, VSS, vertical, 0.544, 2.88, 6.48, 46, y 0.808 to 411.752, "x = 26.64, 29.52, 32.4, 35.28, 104.4, 107.28, 110.16 from y 93.16 to 319.752"
   M8, VDD, horizontal, 2, 6, 5.16, 69, x 0 to 138.24, none
   M8, VSS, horizontal, 2, 6, 2.16, 69, x 0 to 138.24, none
   M9, VDD, vertical, 2, 128.16, 5.56, 2, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 13.12, 3, y 40.36 to 373.36, at 6 bump pads
   M9, VDD, vertical, 2, 6, 32.6, 5, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 63.12, 3, y 41.36 to 374.36, at 6 bump pads
   M9, VDD, vertical, 2, 6, 82.6, 5, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 113.12, 3, y 40.36 to 373.36, at 6 bump pads
   M9, VSS, vertical, 2, 128.16, 2.56, 2, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 16.12, 2, y 41.36 to 374.36, at 6 bump pads
   M9, VSS, vertical, 2, 6, 29.6, 5, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 66.12, 2, y 40.36 to 373.36, at 6 bump pads
   M9, VSS, vertical, 2, 6, 79.6, 5, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 116.12, 2, y 41.36 to 374.36, at 6 bump pads

.. csv-table:: Supply pins of pnc_part
   :header: "Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)"
   :widths: 8, 8, 12, 10, 10, 10, 8, 20

   M6, VDD, horizontal, 0.544, 4.32, 1.72, 20, x 0 to 129.6
   M6, VSS, horizontal, 0.544, 4.32, 1.08, 20, x 0 to 129.6

.. csv-table:: M7 landing points on the partitions
   :header: "Copy", "Origin (um)", "Orientation", "VDD", "VSS", "Crossings without a via"
   :widths: 12, 18, 12, 12, 12, 20

   u_part0, "4.32, 328.32", N, 880, 900, 0
   u_part1, "4.32, 233.28", N, 740, 760, 0
   u_part2, "4.32, 95.064", FS, 740, 760, 0
   u_part3, "4.32, 0.024", FS, 880, 900, 0
