Top placement at 930 ps
=======================

The top's RTL of commit bf4c0d5 was synthesized with the partition as a black
box, timed by its slow view, and taken through floorplan, power grid, scan
swap, global and detailed placement at the slow corner (SS) with the fast
corner (FF) loaded beside it, 5% OCV, 10% on the register files and 30 ps of
setup uncertainty. Timing is estimated from the placement, with ideal clocks.

The partition is not routed yet, so its LEF and its Liberty for each corner
were written from a placed database of the partition, one session a corner,
from its constraints without ``set_driving_cell``. The partition's own run of
that moment was built from RTL c2bf53b, whose ``sts_parity_count`` is one bit
wider than the committed RTL's, so we placed the partition of bf4c0d5 with the
partition's flow in ``build/flow/pnc_top/part`` (setup +10.8 ps, 22,355
instances) and took its views. Every figure that crosses a partition pin rests
on these views and is an estimate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Place (um)
     - Size (um)
   * - Die
     - (0, 0)
     - 146.88 x 414.72
   * - ``u_part0``, R0
     - (4.32, 328.32)
     - 138.24 x 86.4
   * - ``u_part1``, R0
     - (4.32, 233.28)
     - 138.24 x 86.4
   * - Stripe
     - (0, 190.08)
     - 146.88 x 34.56
   * - ``u_part2``, MX
     - (4.32, 95.064)
     - 138.24 x 86.4
   * - ``u_part3``, MX
     - (4.32, 0.024)
     - 138.24 x 86.4
   * - Register file half 0, MY
     - (60.48, 198.72)
     - 6.08 x 16.8
   * - Register file half 1, R0
     - (79.92, 198.72)
     - 6.08 x 16.8

* The channels are 8.64 um, but stripe to P2 at 8.616 um. ``place_macro``
  moved each mirrored partition 24 nm north, so that its M4 pins stay on the
  top's tracks.
* 4.32 um beside the partitions hold the west and east port buffers. Each
  stream bit enters level with the partition pin that it feeds.
* The register files face each other across 13.4 um, which holds the
  history's read registers, its slot select and room for hold buffers.
* Registers join a west, middle or east region of the stripe by instance
  path, and the logic between them follows its neighbours: 2,719, 8,826 and
  160 instances, 12 left free.

Bumps and grid
--------------

The 24 bumps stand on a 50 um grid centred on the die, in columns at x = 23.44,
73.44 and 123.44 um and rows at y = 32.36 + 50r um (r = 0 to 7). The outer
columns lie 23.44 um and the outer rows 32.36 um inside the edges. Eight rows
fit within 35 um of both ends because the die came out at 414.72 um. VDD takes
the 12 bumps where column plus row is even, VSS the other 12.

At 1.25 times 150 mW, fed by the nearest bump of each rail over an even current
density, a rail carries 298 mA at 0.63 V. The average bump then takes 24.8 mA,
and the worst, the middle bump of the north row (VDD) and of the south row
(VSS), 32.8 mA (29.5 mA at 0.70 V). This is an estimate by area, not a drop
analysis.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Use
   * - M1, M2
     - 0.018
     - rows
     - rows
     - cell rails of the stripe, channels and margins
   * - M5
     - 0.12
     - 4.32
     - 0.6
     - stripe straps, VDD and VSS 0.072 apart
   * - M6
     - 0.288
     - 4.32
     - 1.08
     - stripe straps, VDD and VSS 0.096 apart
   * - M7
     - 0.544
     - 4.32
     - 2.16 from the partitions' west edge
     - VDD, then VSS 2.16 on; lands on every partition M6 strap
   * - M8
     - 2.0
     - 6.0
     - 2.16
     - VDD, then VSS 3.0 on, across the die
   * - M9
     - 2.0
     - 6.0
     - per band
     - VDD, then VSS 3.0 on, in the four bands between bump columns
   * - M9 pads
     - 16
     - 50
     - bump centres
     - one a bump, on its rail

* M6 to M7 vias have a cut pitch of 0.078 um and M8 to M9 vias 0.114 um.
* Each pad lies over two or three whole M8 straps of its rail and has three V8
  arrays on each. On the first grid, with M8 at 8.64 um, 10 of the 24 pads
  had only one.
* M7 is 0.544 um, the widest in the kit's width table. M8 may be 2 um at most,
  and metal that wide keeps 1 um from its neighbours, pads included.
* The two M7 corridors lie over the partitions' first and last macro columns,
  x = 29.38 to 38.31 um and 109.78 to 118.71 um, from the bottom of P2 to the
  top of P1. The column positions are read
  from the placed partition. Four M7 straps are left out in each.
* ``check_power_grid`` finds every shape of VDD and VSS connected.

First placement
---------------

The first globally placed top missed by 4.1 ns (run ``pnc_top_first``)::

    -4088.6  17  port  u_apb  paddr[11] -> u_apb.prdata[0]$_SDFF_PP0_/D
    -4067.5  16  port  u_apb  paddr[11] -> u_apb.prdata[1]$_SDFF_PP0_/D

The APB registers were timed against ``clk``. Synthesis builds the test clock
mux as an OA222 with a consensus term, (clk or pclk), so ``clk`` reaches them
whatever ``test_mode`` holds, and no case analysis can cut it. Every APB input,
4.5 ns into its cycle, then counted as a crossing into ``clk`` under the 930 ps
bound. Synthesis had the same fault and aimed at the wrong paths.

We hold ``test_mode`` low in function and stop ``clk`` at the drivers of the
APB registers' clock nets, which survive the scan swap; in shift ``pclk`` is
stopped there the same way. Synthesis, whose case analysis does not reach
through logic, gets two false paths between the clocks of its own.

Stripe regions
--------------

With regions for the registers alone (run ``pnc_top_mux``), the placer kept all
other cells out of the regions, so the Wiener datapath's logic filled the
channels beside the stripe and left holes in the middle region around the
register files. The logic now joins the region that most of its neighbours
belong to, up to six levels from the registers, with clock, reset and nets of
over 32 pins left out. The stripe then holds its own datapath and the channels
hold buffers.

Grid and drop
-------------

A static drop estimate of the placed top (``make top-drop``) feeds each rail at
its 12 bumps, as 16 um sources on the pads, at 0.70 V. The power is 1.25 times
the planned 150 mW, shared out by plan, not by activity: 42.4 mW for each
partition (its eight memories and a quarter of the logic outside the stripe),
0.75 mW for each register file, and 16.9 mW over the stripe's cells by area.

The first grid, with M7 every 8.64 um and 1.6 um M8 and M9, read 2.8% against
the top's 1.7%, worst in ``u_part0`` below the north row's VDD bump, so the
drop lay in the way down from M8 to the partition's M6 rather than across the
die. M7 is held to 0.544 um by the kit, so we tried pitches and mesh widths on
copies of the run:

.. list-table::
   :header-rows: 1

   * - M7 (um)
     - M8 (um)
     - M9 (um)
     - VDD drop
     - M7 edges short
   * - 0.544 every 8.64
     - 1.6 every 7.2
     - 1.6 every 8.64
     - 2.79%
     - 0
   * - 0.544 every 4.32
     - 2.0 every 7.2
     - 2.0 every 8.64
     - 2.07%
     - 1
   * - 0.544 every 4.32
     - 2.0 every 7.2
     - 2.0 every 5.4
     - 1.75%
     - 1
   * - 0.544 every 4.32
     - 2.0 every 6.0
     - 2.0 every 6.0
     - 1.54%
     - 26

We took the last. Wider M7 straps, tried first, helped about as much as the
tighter pitch, but the kit allows none, and M8 and M9 pitches under 6 um break
the 1 um spacing that 2 um metal needs. On the chosen grid::

    Net              : VDD
    Worstcase IR drop: 1.08e-02 V
    Percentage drop  : 1.54 %
    Net              : VSS
    Worstcase IR drop: 1.05e-02 V
    Percentage drop  : 1.50 %

The worst VDD point is ``u_part0`` at (73.44, 371.46) um, 10.8 mV, beside the
bump at (73.44, 382.36). The worst VSS point is ``u_part3`` at (73.44, 43.32)
um, 10.5 mV, beside the bump at (73.44, 32.36). The worst cells are the row
ends in the north-west and south-east corners, 10.6 and 10.5 mV. The analysis
takes each partition's current at its M6 pins, so its own 0.5% comes on top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Instances
   * - pnc_top_first
     - global placement
     - -4,088.6
     - -1,691,580.6
     - -12.9
     -
   * - pnc_top_mux
     - global placement
     - +15.8
     - 0
     - -9.8
     -
   * - pnc_top_mux
     - detailed placement
     - +80.4
     - 0
     - -7.1
     - 20,984
   * - pnc_top_regions
     - detailed placement
     - +81.9
     - 0
     - -7.2
     - 20,751
   * - pnc_top_main
     - detailed placement
     - +67.8
     - 0
     - -5.7
     - 20,892
   * - pnc_top_grid
     - global placement
     - +34.2
     - 0
     - -9.4
     -
   * - pnc_top_grid
     - detailed placement
     - +96.8
     - 0
     - -5.3
     - 20,879

``pnc_top_first`` still had the partition of 129.6 um and a die 138.24 um wide.
The others have the partition of bf4c0d5. ``pnc_top_main`` differs from
``pnc_top_regions`` by a placement density of 0.57 in place of 0.55 (which the
placer raised to 0.57 itself) and by the M8 pitch, ``pnc_top_grid`` from
``pnc_top_main`` by the grid above. Runs of the same settings move by some
30 ps, so the slack is taken as +50 to +95 ps.

The 20,879 placed instances of ``pnc_top_grid`` are 11,815 cells, 6,521 taps,
2,537 buffers (port, repair and synthesis), the 2 register files and the 4
partitions, without fill. The cells cover 2,479 um2, and SLVT is under 2% of
the instances. With the partitions' own 22,355 each, the block holds about
110,000 placed instances.

Worst paths
-----------

All worst setup paths lie in the Wiener passes, between registers of the
stripe::

    slack  depth  from         to           path
     96.8     18  u_time       u_time       g_component[0].u_filter.high_products[16] -> high_sum[16]
     98.1     20  u_frequency  u_frequency  g_component[1].u_filter.high_products[15] -> high_sum[15]
     98.8     16  u_config     u_time       active[266] -> g_component[0].u_filter.high_products[30]

* ``high_products`` to ``high_sum`` is the adder tree of each pass, about 20
  cells deep.
* ``active`` is the core copy of the configuration. Its time coefficients
  feed the products of the time pass directly.
* At global placement the worst was ``active[273]`` to ``low_products[50]``
  at +34.2 ps, 23 cells deep.
* Across the partition pins the stripe has room to spare. On the previous
  grid the least was ``scan_en`` into ``u_part0`` (+228 ps), ``dout_data`` to
  the east pins (+235 ps) and ``pil_phasor`` of ``u_part3`` into the gather
  bank (+356 ps), which has to cross ``u_part2`` on M7.

The worst hold paths (FF) end at the read address of the register files
(-5.3 ps), which the hold repair after the clock tree is left to mend.

Congestion
----------

The router's trial global route of the globally placed top reads::

    M7              786817         62365            7.93%             0 /  1 / 26
    Total          2350309        260708           11.09%             3 /  1 / 59
    Tightest area (79.8, 202.9) (82.1, 205.2) um: 94% of what detailed
    routing can fill; 0.0% of the die is above 100%.

The edges short of a track lie over the partitions, where M2 to M6 are blocked
and M7 runs north to south only, on nets that jog sideways or cross there. The
stripe's tightest place, beside the register files, asks for 94%. The
placer's final overflow was 0.0941.

Early sign-off
--------------

On the netlist of ``ci-top-synth`` (the partition a black box without views),
with its own output folder::

    PASS  lock         2 of 2 items passed
    PASS  exceptions   2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL pnc_top (not signed off): 4 passed; not applicable: placement

With the views left out by ``-D views=`` pointing at an empty folder, as in
CI, it also ends PARTIAL. On the placed DEF of ``pnc_top_grid`` the tap rule
passes too (14,352 of 14,352 cells on a tapped row), and the run ends PARTIAL
with 5 passed.

``scripts/check_top_floorplan.tcl`` passes all 23 items on that DEF, and
fails 5 of them with ``tests/cases/check_top_floorplan_bad_config.mk``.

What was not checked
--------------------

* No clock tree, routing or extraction. Slack rests on placement estimates,
  ideal clocks and the partition's views from placement, so it is an
  estimate.
* The register files' clock pins are still on the tree builder's macro tree.
  They should be taken off before the tree and hung on the register tree
  after it.
* The stripe's four scan chains are not stitched, and shift timing was not
  looked at, nor the APB registers' hold on ``clk`` in shift.
* The drop is an estimate by the router's analysis, on power shared out by
  plan, before routing and without the partitions' own grids. The bump
  currents above are an estimate by area.
* Spacing of the wide M8 and M9 metal was set by the kit's rules, not yet
  checked by a deck.
* No equivalence check of the top's netlist was run.
