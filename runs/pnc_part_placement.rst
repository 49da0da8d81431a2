Partition placement at 930 ps
=============================

The partition's RTL of commit 78c8efc was synthesized for the first time and
taken through floorplan, power grid, scan swap, global and detailed placement
at the slow corner (SS) with the fast corner (FF) loaded beside it, 5% OCV,
10% on the macros and 30 ps of setup uncertainty. Timing is estimated from the
placement, with ideal clocks.

Size and floorplan
------------------

Synthesis gave 16,635 cells, 3,508 of them registers, and 5,404 um2 with the
eight macros (3,000 um2). The scan swap adds 0.073 um2 a register (SDFHx1
against DFFHQNx1), and placement adds its buffers and taps.

.. list-table::
   :header-rows: 1

   * - Width
     - Utilization after placement
     - Aspect ratio
   * - 120.96 um (14 x 8.64)
     - 56.3%
     - 1.40
   * - 129.60 um (15 x 8.64)
     - 52.6%
     - 1.50

At 54% the core would be about 127 um wide, an aspect ratio of 1.47, just
below the planned 1.5 to 1.7. We took 129.6 um, the next whole multiple of
8.64 um, which keeps the column plan, holds 54% within two points and stands
exactly at the lower bound of the ratio. Any growth of the RTL keeps it inside
the range.

First placement
---------------

The first run missed by 65 ps after detailed placement. The flow repairs
setup only after the clock tree, so this was the synthesized netlist with
placement's electrical repair alone.

::

    u_control.write_cycle -> g_slice[3].u_slice.u_delay_line.mismatch    -65.1
    g_slice[2].u_slice.u_delay_line.delayed_symbol[11]
      -> g_slice[2].u_slice.u_derotator.in_phase_low[8]                  -25.2
    scan_en -> last_data[114]                                            -19.9

* ``write_cycle`` is one register in the partition's control that selects
  the half of every delay line's read word for the parity XOR. The net fans
  out to all eight slices across the 130 um core, and its buffer tree took
  324 ps before a mux and a 17-bit XOR tree.
* The derotator's ``in_phase_low`` sums two signed 8 x 7 products in one
  stage, about twelve full adders deep.
* ``scan_en`` arrives 620 ps into the cycle and reaches 3,508 scan enables.

Fix
---

We added one setup repair after global placement (``repair_placed.tcl``, the
pre-hook of detailed placement), so that placement is judged on a repaired
netlist. Hold repair still waits for the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Instances
     - SLVT share
   * - pnc_part_first
     - detailed placement
     - -65.1
     - -1,386.7
     - -14.9
     - 21,490
     - 8.3% (global placement)
   * - pnc_part_placed_repair
     - detailed placement
     - +22.6
     - 0
     - -10.4
     - 21,055
     - 13.7%
   * - pnc_part_78c8efc
     - global placement
     - -56.6
     - -3,178.9
     - -14.9
     - 21,076
     - 8.2%
   * - pnc_part_78c8efc
     - detailed placement
     - +0.2
     - 0
     - -10.5
     - 20,971
     - 12.0%

The two repaired runs differ by 22 ps because the constraints gained a
driving cell on ``clk`` in between, which moved synthesis and placement. The
worst setup paths of ``pnc_part_78c8efc`` are now the derotator's partial
products (``interpolator.phasor`` or ``delay_line.delayed_symbol`` to
``derotator.quadrature_low``), with 0.2 to 5 ps to spare.

The worst hold paths (FF) end at the macros' write data, such as
``g_slice[3].u_slice.u_delay_line.earlier_entry[9]`` into the macro at
-10.4 ps, as expected for ``fakeram`` inputs before the clock tree.

Derotator split (RTL c2bf53b)
-----------------------------

The next partition commit splits the derotator's products into 8 by 4 bits.
Synthesis then gave 17,616 cells, 4,491 of them registers, and 5,698 um2, so
the same core came out at 56.2% after global placement and the floorplan
check failed (run ``pnc_part_ci``)::

    FAIL utilization 56.2% (54 within 2 points), cells 3295 um2, macros 3000 um2

We widened the core by one step of 8.64 um to 138.24 um, which gives 52.6%
and an aspect ratio of 1.60, the middle of the planned range.

.. list-table::
   :header-rows: 1

   * - Run
     - Core
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Instances
   * - pnc_part_ci
     - 129.60 x 86.4
     - global placement
     - -118.6
     - -11,324.5
     - -14.9
     - 56.2%
     - 21,720
   * - pnc_part_main
     - 138.24 x 86.4
     - global placement
     - -40.0
     - -6,986.2
     - -14.9
     - 52.7%
     - 21,742
   * - pnc_part_main
     - 138.24 x 86.4
     - detailed placement
     - +14.1
     - 0
     - -10.5
     - 52.6%
     - 22,652

At global placement the worst paths of ``pnc_part_main`` start at ``scan_en``
(-40 ps into the east output registers ``last_data`` and ``east_data``), and
the worst between registers is the interpolator's accumulator,
``slope_quadrature[0]`` to ``accumulator_quadrature[16]`` (-19.6 ps), a ripple
of 15 full adders. After the repair the worst are ``test_mode``, which selects
the reset of every control register, into ``u_control.memory_address[7]``
(+14.1 ps), and the same accumulator (+16.4 ps). SLVT is 10.7% of instances.

Congestion
----------

The router's trial route of the globally placed design of RTL 78c8efc read::

    The design will route. The tightest area, (60.4, 39.9) (62.7, 42.2) um,
    asks for 101% of what detailed routing fills with ease; 0% of the die asks
    for over 100%

That spot lies over column 1, where the buses cross the back-to-back middle
columns on M5 and M6. On the wider core of c2bf53b the tightest place moved to
the south pins of the middle gap::

    The design will route. The tightest area, (62.7, 0.0) (65.0, 2.3) um, asks
    for 96% of what detailed routing fills with ease; 0% of the die asks for
    over 100%

The placer's final overflow was 0.0983.

What was not checked
--------------------

* No clock tree, routing or extraction, so slack rests on placement
  estimates and ideal clocks, and every figure that involves the macros rests
  on their typical-only views and is an estimate.
* The scan chains are not stitched: each SI reads its own flop's QN. Shift
  timing and the chains' hold were not looked at.
* ``scan_en`` has no buffer tree of its own yet; repair buffered it.
* SLVT is held under 32% only by measurement (12.0%), not by a setting.
