Mauritius-PNC integration notes
===============================

Mauritius-PNC is delivered to chip integration as one hard block, ``pnc_top``,
which holds the stripe and four copies of the hardened partition ``pnc_part``.
The chip places two copies of the block, one per polarization. This note says
what the block needs from the chip around it and what it hands over. The
behaviour at the ports is in the interface specification.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, and ``make views``
then collects the hand-off views into ``build/views``. Every view comes from the
routed database of its level.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - ``pnc_top`` with the partitions' cells merged, and ``pnc_part``
     - the flow's stream-out and merge
   * - LEF abstract
     - ``pnc_top`` and ``pnc_part``
     - abstract writer of the router, from the routed database, with
       obstructions on M1 to M8 (M1 to M6 for ``pnc_part``) cut to the outline,
       and the supply pins on M9 (M6 for ``pnc_part``), where the level above
       lands
   * - Liberty, one file a corner (slow, typical, fast)
     - ``pnc_top`` and ``pnc_part``
     - timing model of the routed database, one corner a session, from
       constraints without a driving cell
   * - Netlist
     - both levels
     - the routed database, with fill and taps left out
   * - SPEF, one file a corner
     - both levels
     - the extraction that sign-off uses, whose rules give the same RC at
       SS, TT and FF
   * - SDC
     - both levels, ``func`` and ``shift``
     - ``constraints/``
   * - Strap and bump plan
     - ``pnc_top``
     - ``scripts/grid_plan.py``, from the final DEF and the drop analysis's
       bump currents, as tables and a bump CSV
   * - Manifest
     - both levels
     - ``scripts/views_manifest.py``, with each file's level, kind, corner or
       mode, size and sha256, the commit and the runs it came from

Figures that rest on the memories' typical-only views are estimates, and so is
every Liberty view that includes them.

Pins and placement
------------------

* Die 146.88 x 414.72 um, with the partitions from north to south P0, P1, the
  stripe, P2 and P3. The northern partitions are placed R0 and the southern
  ones MX.
* ``din_data[128p+127:128p]`` enters on the west edge level with partition p,
  and ``dout_data`` leaves on the east edge in the same order, subband 0 of each
  group at its south end.
* ``din_valid``, ``din_frame``, the APB pins, ``clk``, ``pclk``, both resets and
  the scan pins enter at the stripe's west end. ``dout_valid`` and
  ``dout_frame`` leave at its east end.
* Signal routing uses M1 to M7. M8 and M9 carry power only.

Power
-----

Supply enters only at the package bumps over the block. The bump plan is
fixed by the package and the block's grid is designed to it. The chip lands
on the block's M9, which the LEF abstract gives as the VDD and VSS pins.

* VDD where column plus row is even and VSS where it is odd, 12 bumps a rail.
* Each pad is a group of M9 strips with V8 arrays down to every M8 strap of
  its rail beneath it.
* M9 and M8 form a power-only mesh. M9 fills the bands between the bump
  columns, and within a column each pad's strips run on towards the next pad
  of their rail.
* M7 straps land on every M6 supply pin of the partitions that they cross.
  Two signal corridors over the inner partitions and the stripe keep M7 free
  of straps.

The static drop budget is 3% per rail at 1.25 times the workload's power,
shared as 1.7% for the top, 0.5% inside a partition and 0.2% held back.

The tables below are written by ``scripts/grid_plan.py`` from the routed top's
final DEF and the partition LEF that the top was built with. ``make views``
writes them into ``build/views/pnc_top/pnc_top_grid_plan.rst`` and fails where
they differ from this note. Offsets and extents count from the die origin, a
partition's pins from its own origin. Each bump's current is at 1.25 times the
specification's peak power, from the top's drop analysis.

.. csv-table:: Bumps of pnc_top
   :header: "Column", "Row", "Net", "x (um)", "y (um)", "Pad (um)", "M9 strips", "Current (mA)"
   :widths: 8, 8, 8, 10, 10, 12, 8, 12

   0, 0, VDD, 23.44, 32.36, 14 x 16, 5, 9.4
   0, 1, VSS, 23.44, 82.36, 14 x 16, 5, 12.7
   0, 2, VDD, 23.44, 132.36, 14 x 16, 5, 8.8
   0, 3, VSS, 23.44, 182.36, 14 x 16, 5, 11.6
   0, 4, VDD, 23.44, 232.36, 14 x 16, 5, 7.7
   0, 5, VSS, 23.44, 282.36, 14 x 16, 5, 13.1
   0, 6, VDD, 23.44, 332.36, 14 x 16, 5, 9.2
   0, 7, VSS, 23.44, 382.36, 14 x 16, 5, 12.4
   1, 0, VSS, 73.44, 32.36, 14 x 16, 5, 32.5
   1, 1, VDD, 73.44, 82.36, 14 x 16, 5, 34.7
   1, 2, VSS, 73.44, 132.36, 14 x 16, 5, 25.9
   1, 3, VDD, 73.44, 182.36, 14 x 16, 5, 27.5
   1, 4, VSS, 73.44, 232.36, 14 x 16, 5, 20.8
   1, 5, VDD, 73.44, 282.36, 14 x 16, 5, 30.5
   1, 6, VSS, 73.44, 332.36, 14 x 16, 5, 30.9
   1, 7, VDD, 73.44, 382.36, 14 x 16, 5, 35.8
   2, 0, VDD, 123.44, 32.36, 14 x 16, 5, 11.7
   2, 1, VSS, 123.44, 82.36, 14 x 16, 5, 12.6
   2, 2, VDD, 123.44, 132.36, 14 x 16, 5, 11.3
   2, 3, VSS, 123.44, 182.36, 14 x 16, 5, 11.5
   2, 4, VDD, 123.44, 232.36, 14 x 16, 5, 10.5
   2, 5, VSS, 123.44, 282.36, 14 x 16, 5, 12.8
   2, 6, VDD, 123.44, 332.36, 14 x 16, 5, 12.0
   2, 7, VSS, 123.44, 382.36, 14 x 16, 5, 12.2

.. csv-table:: Bump current by rail
   :header: "Net", "Bumps", "Total (mA)", "Highest (mA)", "Lowest (mA)"
   :widths: 10, 10, 15, 15, 15

   VDD, 12, 209.1, 35.8, 7.7
   VSS, 12, 209.1, 32.5, 11.5

.. csv-table:: Supply straps of pnc_top
   :header: "Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)", "Left out (um)"
   :widths: 6, 6, 10, 7, 7, 8, 6, 16, 34

   M1, VDD, horizontal, 0.018, 0.54, 0.27, 768, x 0 to 146.88, over 2 fakeregfile_32x46 and 4 pnc_part
   M1, VSS, horizontal, 0.018, 0.54, 0, 769, x 0 to 146.88, over 2 fakeregfile_32x46 and 4 pnc_part
   M2, VDD, horizontal, 0.018, 0.54, 0.27, 768, x 0 to 146.88, over 2 fakeregfile_32x46 and 4 pnc_part
   M2, VSS, horizontal, 0.018, 0.54, 0, 769, x 0 to 146.88, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VDD, vertical, 0.12, 4.32, 0.792, 34, y 0.247 to 414.473, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VDD, vertical, 0.12, 1.08, 61.212, 5, y 199.5 to 214.992, none
   M5, VDD, vertical, 0.12, 1.08, 80.652, 5, y 199.5 to 214.992, none
   M5, VDD, vertical, 0.12, single, 145.164, 1, y 0.247 to 414.473, "from y 87.233 to 94.207, 182.273 to 232.447 and 320.513 to 327.487"
   M5, VSS, vertical, 0.12, 4.32, 0.6, 34, y -0.023 to 414.743, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VSS, vertical, 0.12, 1.08, 61.02, 6, y 198.768 to 215.604, none
   M5, VSS, vertical, 0.12, 1.08, 80.46, 6, y 198.768 to 215.604, none
   M5, VSS, vertical, 0.12, single, 145.356, 1, y -0.023 to 414.743, "from y 87.503 to 94.477, 182.543 to 232.717 and 320.499 to 327.757"
   M6, VDD, horizontal, 0.544, 4.32, 1.72, 96, x 0 to 146.88, over 2 fakeregfile_32x46 and 4 pnc_part
   M6, VDD, horizontal, 0.288, 1.08, 199.644, 15, x 60.208 to 85.032, every strap from x 65.592 to 80.592
   M6, VSS, horizontal, 0.544, 4.32, 1.08, 96, x 0 to 146.88, over 2 fakeregfile_32x46 and 4 pnc_part
   M6, VSS, horizontal, 0.288, 1.08, 199.26, 16, x 60.96 to 85.92, every strap from x 66.48 to 79.648
   M7, VDD, vertical, 0.544, single, 0.976, 1, y 230.408 to 414.16, from y 321.672 to 325.448
   M7, VDD, vertical, 0.544, single, 1.04, 1, y 1.448 to 183.432, from y 88.392 to 92.168
   M7, VDD, vertical, 0.544, 4.32, 8.64, 32, y 1.448 to 414.16, "x = 30.24, 34.56, 112.32, 116.64 from y 94.968 to 321.128"
   M7, VSS, vertical, 0.544, single, 3.152, 1, y 229.768 to 411.752, from y 321.16 to 324.808
   M7, VSS, vertical, 0.544, single, 3.216, 1, y 0.808 to 183.16, from y 87.752 to 91.528
   M7, VSS, vertical, 0.544, 4.32, 6.48, 33, y 0.808 to 411.752, "x = 32.4, 36.72, 110.16, 114.48, 118.8 from y 93.16 to 319.752"
   M8, VDD, horizontal, 2, 6, 5.16, 69, x 0 to 146.88, none
   M8, VSS, horizontal, 2, 6, 2.16, 69, x 0 to 146.88, none
   M9, VDD, vertical, 2, 6, 4.68, 2, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 17.44, 3, y 40.36 to 373.36, at 6 bump pads
   M9, VDD, vertical, 2, 6, 36.92, 5, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 67.44, 3, y 41.36 to 374.36, at 6 bump pads
   M9, VDD, vertical, 2, 6, 86.92, 5, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 117.44, 3, y 40.36 to 373.36, at 6 bump pads
   M9, VDD, vertical, 2, 6, 137.16, 2, y 4.16 to 414.16, none
   M9, VSS, vertical, 2, 6, 1.68, 2, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 20.44, 2, y 41.36 to 374.36, at 6 bump pads
   M9, VSS, vertical, 2, 6, 33.92, 5, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 70.44, 2, y 40.36 to 373.36, at 6 bump pads
   M9, VSS, vertical, 2, 6, 83.92, 5, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 120.44, 2, y 41.36 to 374.36, at 6 bump pads
   M9, VSS, vertical, 2, 6, 134.16, 2, y 1.16 to 411.16, none

.. csv-table:: Supply pins of pnc_part
   :header: "Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)"
   :widths: 8, 8, 12, 10, 10, 10, 8, 20

   M6, VDD, horizontal, 0.544, 4.32, 1.72, 20, x 0 to 138.24
   M6, VSS, horizontal, 0.544, 4.32, 1.08, 20, x 0 to 138.24

.. csv-table:: M7 landing points on the partitions
   :header: "Copy", "Origin (um)", "Orientation", "VDD", "VSS", "Crossings without a via"
   :widths: 12, 18, 12, 12, 12, 20

   u_part0, "4.32, 328.32", N, 640, 640, 0
   u_part1, "4.32, 233.28", N, 560, 540, 0
   u_part2, "4.32, 95.064", FS, 560, 540, 0
   u_part3, "4.32, 0.024", FS, 640, 640, 0

Clocks and resets
-----------------

* ``clk`` is the only clock of the datapath. Its tree starts at the stripe's
  west end and reaches the four partitions with equal latency, balanced
  against their own insertion delay.
* ``pclk`` clocks the APB registers only, asynchronous to ``clk``.
* ``rst_n`` and ``presetn`` may be asserted asynchronously and are released
  through synchronizers. Their minimum lengths are in the interface
  specification.
* Both copies on the chip see the same latency of 208 cycles in every state,
  so the equalizer's X and Y stay aligned.

Test
----

* ``shift`` mode: ``test_mode`` and ``scan_en`` high and ``clk`` at 10 ns. The APB
  registers are clocked from ``clk`` through a test clock mux.
* 20 scan chains. ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` belong to
  partition p, ``scan_in[19:16]`` and ``scan_out[19:16]`` to the stripe. The APB
  registers sit at the end of the stripe's chains.
* Every clock gate passes the clock while ``scan_en`` is high.
