Symmetric clamp, release 1.6
============================

Release 1.6 makes the derotator's clamp symmetric, as a metal-only ECO on
the spare cells of release 1.5. Every derotated component saturates to
[-127, 127], so that the MIMO equalizer can negate it: a rounded value at or
below -128 reads -127, where release 1.5 gives -128. Bypass passes its
symbols through the same clamp. Latency, throughput, pilots, parity,
counters, registers, ports and pins are release 1.5's (the specification,
Derotator, and the interface specification, Output).

This note is the ECO's plan. It gives the gate-level edit, the spares it
takes, its timing at both grades, what the router will touch, and the goals
of the ECO's sign-off configurations. Its review is DR79 onwards in the
design review record. The plan and its goals come before the ECO runs.

Figures come from release 1.5's partition layout (the spare cells record)
unless a line says otherwise.

The change
----------

In RTL the stage-204 register of each component takes
``value < -127 ? -127 : ...`` where it took ``value < -128 ? -128 : ...``.
At release 1.6's commit the RTL, model, case generator and cases change as
a patch to a copy, as in release 1.1. The checkout's RTL there stays release
1.5's, so that ``make`` rebuilds 1.5's databases, and the ECO runs on them.

The gate-level edit
-------------------

Release 1.5's stage-204 register of a component holds the old clamp's
output, eight bits ``d7`` (sign) to ``d0``. Synthesis keeps every
register's polarity, so the net on a register's ``D`` pin carries its bit
as the RTL names it. The new clamp differs from the old only where the old
gives 0x80 (-128), and there it gives 0x81: bit 0 becomes one. So

    new ``d0`` = ``d0`` OR (``d7`` AND NOT (``d6`` OR ... OR ``d1``))

and the other seven bits stay. Since 0x80 has ``d0`` = 0, the edit adds only
the case -128 to -127. Three spares build it for each component:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``OR4x1``
     - ``d6``, ``d5``, ``d4``, ``d3``
     - ``upper``, one if any of the four is one
   * - ``NOR3xp33``
     - ``upper``, ``d2``, ``d1``
     - ``low_zero``, one if ``d6`` to ``d1`` are all zero
   * - ``AO21x1``
     - A1 ``low_zero``, A2 ``d7``, B ``d0``
     - the register's new ``D``

The ``D`` pin of the component's bit-0 register leaves ``d0`` for the
``AO21x1``'s output. Nothing else moves. There are 16 components in a
partition (8 subbands, I on bits 15 to 8 and Q on 7 to 0), so the ECO takes
48 spares: 16 of each kind, three from one group for each component.

Which spares
------------

Each group holds one of each of the three kinds. Each component takes the
three from one group. A new pin joins its net at the nearest pin already on
it, so a branch runs from the group to the nearer of the net's driver and
register. The ``D`` nets are driven by weak cells: of the 128, 52 by
``OAI21xp33``, 33 by ``AOI21xp33`` and 10 by ``INVxp33``, and ``d7`` also
reaches the clamp's own logic. So each component takes the free group whose
longest branch (``d1`` to ``d7``, ``d0``, and the wire back to the bit-0
register) is shortest, and among equals the one with the least wire.
Components whose best choice is worst choose first. From release 1.5's
layout this gives:

.. list-table::
   :header-rows: 1

   * - Subband, component
     - Group
     - Longest branch (um)
     - All branches (um)
     - Back to bit 0 (um)
     - Branches over 20 um, driver
   * - 0 I
     - 16 (subband 0 stage 204)
     - 31.7
     - 82.8
     - 8.7
     - d6 26.7 ``OAI21xp33``, d7 31.7 ``INVxp33``
   * - 0 Q
     - 04 (base)
     - 45.0
     - 132.4
     - 45.0
     - none (the long wire is the ``AO21x1``'s own)
   * - 1 I
     - 19 (subband 1 interpolator)
     - 15.5
     - 56.9
     - 15.5
     - none
   * - 1 Q
     - 06 (base)
     - 12.2
     - 59.1
     - 12.2
     - none
   * - 2 I
     - 24 (subband 4 stage 204)
     - 9.4
     - 60.7
     - 3.1
     - none
   * - 2 Q
     - 21 (subband 2 interpolator)
     - 20.6
     - 174.6
     - 20.6
     - d1 20.6 ``OAI21xp33``
   * - 3 I
     - 22 (subband 3 stage 204)
     - 6.0
     - 35.2
     - 1.2
     - none
   * - 3 Q
     - 07 (base)
     - 17.3
     - 140.1
     - 17.3
     - none
   * - 4 I
     - 20 (subband 2 stage 204)
     - 21.7
     - 113.3
     - 16.7
     - d2 20.4 ``BUFx4``, d4 21.7 ``BUFx2``
   * - 4 Q
     - 09 (base)
     - 20.0
     - 130.3
     - 9.5
     - none
   * - 5 I
     - 11 (base)
     - 13.9
     - 114.2
     - 13.4
     - none
   * - 5 Q
     - 10 (base)
     - 18.7
     - 120.7
     - 15.7
     - none
   * - 6 I
     - 13 (base)
     - 15.6
     - 134.8
     - 15.6
     - none
   * - 6 Q
     - 28 (subband 6 stage 204)
     - 7.1
     - 32.5
     - 3.4
     - none
   * - 7 I
     - 15 (base)
     - 5.1
     - 37.3
     - 4.8
     - none
   * - 7 Q
     - 30 (subband 7 stage 204)
     - 12.5
     - 84.7
     - 12.5
     - none

Distances are Manhattan, from the group's centre to the nearest pin of each
net, on release 1.5's routed partition. About 1.5 mm of wire is added, 1.5%
of the partition's 98 mm. Subband 0's registers straddle a memory column,
which gives its two components the longest wires. The script chooses the
same way on the database and writes the spares it took to a list that the
spare check reads.

Spares left after the ECO: 592 of 640 in each partition, with 16 each of
``OR4x1``, ``NOR3xp33`` and ``AO21x1``, and every other kind whole. The
three kinds are gone from the stage-204 groups of subbands 0, 2, 3, 4, 6 and
7,
so a second fix of this shape there takes the base grid. The stripe's 432
are untouched.

Timing
------

The edit lengthens the paths from the stage-203 rounding registers into the
bit-0 registers, and loads ``d1`` to ``d7`` with a branch each. No cell is
resized or added, so repair can't help: the margin must be there.

.. list-table::
   :header-rows: 1

   * - At SS, 833 ps
     - Estimate
   * - Stage 203 to 204, worst slack on release 1.5 (sign-off extraction,
       no derate)
     - +430.3 ps, about +390 ps with sign-off's 5% derate
   * - Branch on ``d1`` to ``d7``, up to 32 um, on an ``xp33`` driver
     - up to about 100 ps more at that bit, slew below the Liberty's 320 ps
   * - ``OR4x1``, ``NOR3xp33``, ``AO21x1`` with local wires
     - about 120 ps
   * - Back to the bit-0 register, up to 45 um, driven by the ``AO21x1``
     - about 40 ps
   * - Worst new path
     - about +130 ps at 833 ps, +230 ps at 930 ps, with the derate
   * - Hold at FF
     - The new paths into bit 0 run through ``d7`` or ``d1`` to ``d6`` and
       two or three more gates, so each is longer than the shortest path
       that already reaches ``d7``. No new hold risk.

A branch of 30 um on an ``xp33`` driver may still come near the slew limit.
Sign-off's electrical check judges it. If it fails, a second attempt takes a
``BUFx4`` from the group nearest the driver, so that the weak driver sees a
short wire.

Polarity. Synthesis keeps every register's polarity (the synthesis script
sets it), so each ``D`` net carries its bit as the RTL names it. The scan
flop has only ``QN``, which the synthesis handles after the register. Were a
bit stored inverted, the ECO would give wrong values. Sign-off's ``equiv``
then fails against the patched RTL's synthesis, which keeps polarity too,
and the gate-level bench fails on the clamp cases, so the error can't pass
unseen.

Scan, clock and views
---------------------

* Scan: no register, ``SI`` or ``SE`` changes. The four chains and their
  order stay, and the scan shift run checks them again.
* Clock: no clock net changes. The tree keeps its cells, places and sinks.
* Partition views: pins, pin order, outline and obstructions stay, so the
  LEF is release 1.5's. The Liberty views are written again from the ECO's
  layout, one run a corner. The stage-204 registers are inside the
  partition, two stages from any port, so the port arcs change only by
  what neighbouring wires shift, and the compare of views with release 1.5
  has no planned difference.
* Top: its database and DEF are release 1.5's. Its GDS differs only inside
  the four partition copies, by the merge of the partition's new GDS. The
  partition's netlist, SPEF and timing views that the top's sign-off and our
  flat timing read are the ECO's. That the port arcs stay is measured there,
  not assumed: the top's ECO sign-off times its paths with the new views,
  and flat timing reads the new netlist and SPEF.

What the router touches
-----------------------

Each component changes 12 nets: ``d1`` to ``d7`` gain a pin, ``d0`` loses
the register and gains the ``AO21x1``, the three nets ``upper``,
``low_zero`` and the new ``D`` are new, and the group's tie net loses ten
pins. These lose their wires and are routed again, 192 nets in all, 48 of
them new. The router may move some neighbours too, clock nets among them
(the clock tree's cells, places and sinks are frozen, not its wires).
Release 1.1's ECO moved 9 beside its 82.

Fill stays: the spares are placed, so no cell moves and no fill is taken
out.

Sign-off configurations and goals
---------------------------------

Four configurations, each including its level's specification limits and
release 1.4's goals at its grade: ``pnc_part_clamp``, ``pnc_part_clamp_1200``,
``pnc_top_clamp`` and ``pnc_top_clamp_1200``. Each names the patched copy's
design and bench, and ``files.synth`` the patched RTL's synthesis.

* Partition ``[frozen]``: start at release 1.5's routed partition; keep
  ports, placement, base layers, clock tree, pins, pin order and outline.
  Sign-off's ``layers`` list names the layers it holds, so it names none:
  M1 to M6 and their vias are free.
* Top ``[frozen]``: start at release 1.5's routed top; keep ports, netlist,
  placement, clock tree, base layers, pins, pin order and outline, and hold
  every routing layer and via in ``layers``, so none is free. Its partition
  macro takes the ECO's views, GDS and sign-off report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition goal
     - Top goal
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 240 (192 and up to a quarter more)
     - 0

The spare check of the ECO's partition reads the list of spares taken: 48
taken, 592 left, every untaken spare tied and every group complete.

If three different, well-founded attempts can't close the clamp on metal
alone at 833 ps, the best result stands in the pending list with what limits
it. Release 1.6 then goes on signed off at 930 ps, and the README says
plainly that it is not signed off at 1.2 GHz.

Tests
-----

A miswired input shows only at the values where that input decides. Besides
the clamp edges (-129, -128, -127, +127, +128 before the clamp), the cases
reach -126, -124, -120, -112, -96, -64 and 0, in I and Q of every subband:
each differs from -128 in one of bits 1 to 6 or in the sign, so a swapped or
stuck input of any of the three spares changes one of them.
