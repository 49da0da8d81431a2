Spare cells, release 1.5
========================

Release 1.5 puts tied spare cells into both levels' base layers (the spare
cells note). This record gives the spares by level, kind and place, and
release 1.5 beside release 1.4. Figures for 1.5 come from the main build
``trial_1_5`` (partition at 51f565a, top at e782aa0, both laid out at
833 ps);
figures for 1.4 from its main build ``trial_1_4`` (708db05), which equals the
release run ``release_1_4``. The release run of 1.5 is ``runs/release_1_5.rst``.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Flops
     - Kit a group
   * - Partition, each copy
     - 32 (16 on the grid, 8 at the stage-204 registers, 8 at the
       interpolators)
     - 640
     - 32
     - ``INVx2`` 2, ``BUFx4``, ``NAND2xp5`` 2, ``NOR2xp33`` 2,
       ``NAND3xp33``, ``NOR3xp33``, ``AOI21xp5``, ``OAI21xp5``,
       ``AO21x1``, ``AO22x1``, ``OR4x1``, ``AND4x1``, ``XOR2xp5``,
       ``XNOR2xp5``, ``SDFHx1``, ``TIEHIx1``, ``TIELOx1``
   * - Stripe
     - 18 (12 on the grid, 2 each at ``u_apb``, ``u_config``, ``u_status``)
     - 432
     - 72
     - the partition's kit with ``AO22x1`` 2 and ``SDFHx1`` 4

``make spare-check`` on the routed DEFs::

    level pnc_part
    groups 32 spares 640 used 0 inputs_tied 1472 registers 3658
    farthest_register_um 14.3 g_slice\[1\].u_slice.u_delay_line.earlier_entry\[0\]$_DFF_P_ nearest spare_group02
    SPARE CHECK PASS
    level pnc_top
    groups 18 spares 432 used 0 inputs_tied 1116 registers 3180
    farthest_register_um 16.9 u_time.g_component\[0\].u_filter.low_products\[66\]$_DFF_P_ nearest spare_group10
    SPARE CHECK PASS

The farthest registers are 14.3 and 16.9 um from a group (goals 18 and
20 um, plan's estimates 15.3 and 17.4 um).

Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~

Points before legalization (um), from the flow's ``3_3_spares.rpt``. The
partition's grid is at x = 10.8, 43.2, 86.4 and 118.8 and y = 10.8, 32.4,
54.0 and 75.6 (groups 00 to 15). The stripe's grid is at x = 11.52 and every
23.04 um, y = 194.4 and 220.3 (groups 00 to 11).

.. list-table::
   :header-rows: 1

   * - Partition group
     - Centre of
     - x, y
   * - 16, 17
     - subband 0: stage 204, interpolator
     - (77.27, 1.17), (41.13, 29.77)
   * - 18, 19
     - subband 1
     - (47.54, 29.77), (44.24, 44.03)
   * - 20, 21
     - subband 2
     - (109.99, 42.60), (77.27, 41.60)
   * - 22, 23
     - subband 3
     - (51.39, 83.04), (38.68, 63.86)
   * - 24, 25
     - subband 4
     - (95.18, 39.55), (77.27, 32.96)
   * - 26, 27
     - subband 5
     - (95.38, 68.17), (78.51, 59.06)
   * - 28, 29
     - subband 6
     - (124.95, 44.40), (111.89, 27.66)
   * - 30, 31
     - subband 7
     - (120.37, 74.03), (113.68, 48.91)

Groups 16, 21 and 25 had points on a memory column and moved east of it, as
the plan says. In the stripe, groups 12 and 13 stand at (11.22, 209.04) and
(17.22, 209.04) beside ``u_apb``, 14 and 15 at (27.47, 207.84) and
(33.47, 207.84) beside ``u_config``, and 16 and 17 at (7.20, 202.49) and
(9.26, 202.49) beside ``u_status``. ``u_status``'s centre lies 5.4 um from the
west edge, so its two points were held out of the 4.32 um side margin and
overlap. The legalizer spread them.

What failed on the way
----------------------

Partition drop at 833 ps. The first partition layout with spares (after the
plan's commit, before its review returned) failed sign-off's ``ir`` of
``pnc_part_1200``: 3.75 mV on VSS (0.536%, limit 0.5%) at
``clkbuf_3_4__f_clk`` (20.74, 51.84), a ``BUFx12f`` of the tree with hold
buffers beside it, in the 2.4 um corridor at a memory column's edge where the
grid has no second M5 set. Release 1.4's worst was 2.31 mV. After the tree,
its buffers in a corridor now move just past it (63 moved). The drop
returned to 2.43 mV (DR78).

Stripe spares outside the placement regions. The first top with spares
overflowed global routing by 14,871 tracks on 12,390 edges, beside
``u_part1`` in the west margin::

    [WARNING GRT-1285] 501 nets must cross the edge of the area from (0.0, 254.2) to (4.6, 318.6) um,
    but at these settings the router counts 348 tracks across it, so the route can't finish.

The stripe's logic is held in three placement regions, and the placer keeps
every cell outside them out. The spares belonged to none, so detailed
placement pushed all 432 out of the band and everything in their way after
them: 130,625 um of displacement, up to 160 um, where 1.4 took 6,360 um.
Prdata's port buffers and their repair buffers ended along the margin. Two
runs to global route told the cause apart: without stripe spares 3 edges
over, with spares kept out of the side margins still 10,451 tracks. Each spare
now joins the region that holds its point: 6,317 um of displacement and
1 edge over.

Port register spread at the top. The first top that routed cleanly failed
our port skew check: the stripe's port registers reached the flat block up
to 36.0 ps before its mean at SS (limit 30 ps)::

    stripe 779 289.0 261.9 296.2 36.0 u_return.g_partition[2].point_held[21]$_DFF_P_
    misses 1

The 54 registers of ``u_return``'s gated branches for partitions 2 and 3 had
one buffer level below their clock gates where the other gated branches had
four. The tree step now gives a gated branch whose registers come more than
12 ps before the stripe's mean at SS a delay buffer at its gate (three in
all: those two and the history read gate, 13.4 ps early). The stripe's worst
is now 23.3 ps, at ``u_stream.draining``.

Partition clock latency. The tree of the partition with spares is 15 ps
deeper at SS (mean 207.0 ps against 192.2), with or without the corridor
move (206.7 ps without it, from a run to the tree). The views carry it to the
top: the hold requirement at ``din_data`` grew from at most 108.6 to 128.0 ps
at SS and the clock-to-output of ``dout_data`` by 9 ps on average. The top
absorbed it with 486 shift hold buffers and no overflow. The cause of the
deeper tree (legalizing round the groups, or a cluster more at one level)
was not traced.

Release 1.4 beside release 1.5
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Partition instances at global placement (flow)
     - 21,249
     - 21,889
   * - Partition utilization at global placement (floorplan check)
     - 53.9%
     - 54.5%
   * - Partition utilization routed (sign-off)
     - 55.6%
     - 56.1%
   * - Partition cell area (sign-off)
     - 3,149.6 um2
     - 3,207.0 um2
   * - Partition wire (sign-off)
     - 98.2 mm
     - 98.8 mm
   * - Partition flow setup at SS, 833 ps: global place, tree, global route,
       final
     - -94.2, +4.1, +13.1, +29.5 ps
     - -94.2, -5.9, +2.5, +12.7 ps
   * - Partition global route overflow
     - 1
     - 5
   * - Partition setup at SS (sign-off, either grade: a port path)
     - +27.3 ps
     - +14.9 ps
   * - Partition hold at FF (sign-off)
     - +9.1 ps
     - +6.3 ps
   * - Partition clock latency at SS, clock slew, port skew (sign-off)
     - 181.2 ps, 24.4 ps, 11.6 ps
     - 192.1 ps, 26.0 ps, 9.1 ps
   * - Partition ``power_mw`` at 930 / 833 ps
     - 49.27 / 53.34
     - 49.25 / 53.32
   * - Partition leakage (sign-off)
     - 1.0835 mW
     - 1.0830 mW
   * - Partition drop at 930 / 833 ps (sign-off, worst net)
     - 2.26 / 2.43 mV
     - 2.26 / 2.43 mV
   * - Top synthesized cells
     - 12,851
     - 12,166
   * - Top global route overflow
     - 3
     - 1
   * - Top cell area, wire (sign-off)
     - 2,806.5 um2, 156.5 mm
     - 2,750.2 um2, 166.5 mm
   * - Top setup at SS, 930 / 833 ps (sign-off)
     - +200.2 / +103.2 ps
     - +180.7 / +83.7 ps
   * - Top hold at FF (sign-off)
     - +7.2 ps
     - +8.5 ps
   * - Top clock slew (sign-off)
     - 26.8 ps
     - 28.6 ps
   * - Port registers from the flat mean at SS (``make top-port-skew``)
     - 15.5 ps (stripe)
     - 23.3 ps (stripe)
   * - Flat setup at SS, 930 / 833 ps, hold at FF in shift
     - +101.1 / +4.1 ps, +7.2 ps
     - +118.1 / +21.1 ps, +8.3 ps
   * - Top ``power_mw`` at 930 / 833 ps
     - 215.13 / 233.33
     - 214.97 / 233.15
   * - Top drop at 930 / 833 ps (sign-off, worst net)
     - 8.63 / 9.48 mV
     - 8.66 / 9.56 mV

The top's synthesis, cell area and setup moved with the reset synchronizer's
bypass built from kit cells and with the partition's new views, not with
the spares alone (the top's 432 spares add 56 um2). Its worst setup path at 833 ps
runs from ``scan_en`` into a configuration hold register, as in 1.4. Flat
setup at 833 ps no longer ends on ``rst_n`` (``runs/reset_bypass.rst``).

Not checked
-----------

* No spare has been used yet on this release but by the symmetric clamp of
  release 1.6 (``runs/eco_symmetric_clamp.rst``), which takes gates only.
  No ECO with a spare flop was rehearsed.
* The cause of the partition's 15 ps deeper tree was not traced.
* The routed groups' spread (each cell's distance from its point after
  legalization) is not reported.
