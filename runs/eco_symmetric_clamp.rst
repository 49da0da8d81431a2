Symmetric clamp ECO of release 1.6
==================================

Release 1.6 makes the derotator's clamp symmetric, [-127, 127], as a
metal-only ECO on the spare cells of release 1.5's partition (the symmetric
clamp note, its review DR79 to DR89). The partition's base layers, placement,
clock tree, pins and outline are release 1.5's, and the top's database is
release 1.5's with the partition's new GDS merged in. Figures come from the
main build ``trial_1_5`` (the ECO at c619dcc on release 1.5's layouts) unless
a line names the release run ``release_1_6`` (``runs/release_1_6.rst``).

How the edit is made
--------------------

``make eco-part-layout`` copies release 1.5's routed partition into
``build/flow/pnc_part/clamp`` and runs ``eco/symmetric_clamp.tcl`` on it in
one router session, then the flow's final report, extraction and GDS merge.

* The script finds the 128 stage-204 registers by name and the nets on their
  ``D`` pins, and stops unless it finds all of them.
* Each of the 16 components takes the ``OR4x1``, ``NOR3xp33`` and
  ``AO21x1`` of one free group, chosen by the longest branch as the plan says.
  Its choices equal the plan's table, group for group and to the 0.1 um.
* The bit-0 register's ``D`` leaves ``d0`` for the ``AO21x1``'s output.
* A weak driver that reaches its spare over more than 25 um gets the spare
  ``BUFx4`` of the group nearest to it (second attempt, below).
* The script stops if any cell was added, removed, moved, resized or turned.
  Nets whose pins changed lose their wires and are routed again, globally and
  in detail. Fill stays.
* It writes the spares it took, for the spare check.

Sign-off's ``equiv`` proves the edited partition equal to the patched RTL's
synthesis (``files.synth``) register by register, and ``rtl`` to the patched
RTL. The gate-level bench runs the patched cases on the edited netlist.

The edit against the plan
-------------------------

The goals stand in ``signoff/pnc_part_clamp.toml`` and
``signoff/pnc_part_clamp_1200.toml``, committed before the ECO first ran
(dd54fce), and did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Goal
     - Result
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - none
     - 0
     - 0, 0, 0 (``cells_resized`` 0)
   * - ``nets_rerouted``
     - 192 and some neighbours
     - at most 240
     - 200: 195 routed again by the script (192 and 3 for the two buffers)
       and 5 neighbours that the router moved
   * - Spares taken
     - 48
     - none set
     - 50: 16 each of ``OR4x1``, ``NOR3xp33`` and ``AO21x1``, and 2
       ``BUFx4``
   * - Spares left in each partition
     - 592
     - none set
     - 590: ``OR4x1``, ``NOR3xp33``, ``AO21x1`` 16 each, ``BUFx4`` 30, every
       other kind whole. The stripe's 432 are untouched.

``make spare-check`` with the list of spares taken::

    level pnc_part
    groups 32 spares 640 used 50 inputs_tied 1310 registers 3658
    left AND4x1 32 AO21x1 16 AO22x1 32 AOI21xp5 32 BUFx4 30 INVx2 64 NAND2xp5 64 ...
    SPARE CHECK PASS

Timing of the touched paths
---------------------------

Worst slack into the stage-204 registers, in ps, from the routed databases
with each sign-off run's extraction (our own timing run, without the 5%
derate that sign-off adds). Bit 0 takes the new logic, bits 1 to 7 the new
branches.

.. list-table::
   :header-rows: 1

   * - Registers, corner
     - 1.5 at 833 ps
     - ECO at 833 ps
     - 1.5 at 930 ps
     - ECO at 930 ps
   * - Bit 0, setup at SS
     - +443.0
     - +217.8
     - +540.0
     - +314.8
   * - Bits 1 to 7, setup at SS
     - +430.3
     - +327.9
     - +527.3
     - +424.9
   * - Bit 0, hold at FF
     - +17.0
     - +33.2
     - +17.0
     - +33.2
   * - Bits 1 to 7, hold at FF
     - +15.0
     - +20.7
     - +15.0
     - +20.7

The plan estimated about +130 ps at 833 ps with the derate, +170 ps before
its review. Sign-off's worst setup of the partition stays a port path:
+13.1 ps at either grade (release 1.5: +14.9 ps), hold +6.6 ps (+6.3 ps).

.. list-table:: Sign-off of the ECO's partition beside release 1.5's
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ECO
   * - Setup at SS, hold at FF
     - +14.9 ps, +6.3 ps
     - +13.1 ps, +6.6 ps
   * - ``power_mw`` at 930 / 833 ps
     - 49.25 / 53.32
     - 49.29 / 53.36
   * - Drop at 930 / 833 ps
     - 2.26 / 2.43 mV
     - 2.26 / 2.43 mV
   * - Signal wire
     - 98.8 mm
     - 100.3 mm
   * - Clock slew, port skew
     - 26.0 ps, 9.1 ps
     - 26.1 ps, 9.2 ps

What failed on the way
----------------------

First attempt. The edit routed clean (192 nets, no violation) and sign-off
passed all but three checks on both partition configurations::

    FAIL  frozen       7 of 18 items passed
          fail layer/M1: 170 changes: _07519_ (VIA12 new at 42.147 11.493), ...
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 8 pins over; worst spare_group16_ao21_0/A2 0.3367 ns (at most 0.32)

* ``frozen``: sign-off's ``layers`` list names the layers it holds, not the
  ones that are free, so listing M1 to M6 as free held them. The partition's
  configurations now name no layer and the top's name them all. Goals did
  not move.
* ``electrical``: subband 0's in-phase sign ``d7`` is driven by an
  ``INVxp33``, and the branch to group 16's ``AO21x1`` ran 31.7 um, which
  gave 337 ps of slew on the whole net (Liberty's limit 320 ps). The review
  had warned of it (DR80), and the plan's second attempt took a ``BUFx4``.
  The script now gives each weak driver with a branch over 25 um the
  ``BUFx4`` of the group nearest the driver: ``d6`` of the same component
  (an ``OAI21xp33``, 26.7 um) takes group 04's, 9.0 um from its driver, and
  ``d7`` takes group 18's, 24.7 um from it.
* ``record``: the configurations were new. Their figures were recorded by a
  run with ``--record`` on the final edit.

Second attempt: both partition configurations give SIGNOFF PASS (29 passed).
A third was not needed.

The top's frozen check. The ECO's top run first took a byte-identical copy of
release 1.5's DEF, and sign-off refused it::

    ERROR frozen       0 of 1 items passed, 2 s
          error run: frozen.start is the final layout itself

The ECO's top step now writes its DEF from the copied database in a router
session (``eco/top_def.tcl``), and sign-off compares it with the release's:
27 of 27 items pass, with no cell added, removed or moved and no net routed
again.

Not checked
-----------

* The edit was not simulated with cell delays.
* The branches' routes were not read one by one. Sign-off's ``electrical``
  passes every net of the edit.
* The ECO changes nothing in the top's own layout. Its sign-off reads the
  top's database unchanged (``frozen``, no layer free) with the partition's
  new views.
