Spare cells, release 1.5
========================

Release 1.5 puts spare cells into the base layers of both levels, so that a
later change to the function can be made on metal alone, after the base
layers have gone to the mask shop. Function, ports, pins, bumps, outline,
latency and both speed grades are release 1.4's. The spares are for ECOs in
general, not for one planned change.

This note is the plan. It gives the cells, how many there are at each level
and why, where they stand, how they are tied, what they cost, and how
sign-off and our own checks see them. Its review is DR64 onwards in the
design review record. The plan, its review and its goals come before the
first layout with spares.

Figures marked 1.4 come from release 1.4's main build (commit 708db05, the
layouts that equal the release run ``release_1_4``). Figures for 1.5 are
estimates until a run names them.

What an ECO is likely to need
-----------------------------

We sized the spares from the changes this block has had and is likely to
have.

* Release 1.1 added a register to the stripe's APB block as an ECO. It took
  45 cells, 16 of them flops, 24 logic gates and 5 buffers, all within the
  stripe's APB, configuration and status logic.
* A datapath fix in a partition repeats once a subband and once a component.
  A change to the derotator's clamp or rounding, say, is 16 copies of a few
  gates (8 subbands, I and Q), each beside that subband's stage-204
  registers. A change to an interpolator's accumulator is 8 copies.
* Control fixes are a few gates and a flop or two: a missed condition, a
  stuck enable, a count that needs one more state.

So a partition needs many small gates near each derotator and interpolator
and only a few flops. The stripe needs fewer gates and more flops, near its
APB, configuration and status logic.

The cells
---------

Spares come in groups. Every group is the same kit of cells, placed close
together, with its own tie cell. A kit covers inversion and buffering,
AND and OR of two to four inputs, their inverting forms, a two-way select
(``AO22`` with an inverter, since the kit has no mux), comparison (``XOR2``,
``XNOR2``) and storage.

.. list-table::
   :header-rows: 1

   * - Cell
     - Partition kit
     - Stripe kit
     - Use
   * - ``INVx2``
     - 2
     - 2
     - inversion, select
   * - ``BUFx4``
     - 1
     - 1
     - a long wire, fanout
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - 2 each
     - two-input logic
   * - ``NAND3xp33``, ``NOR3xp33``
     - 1 each
     - 1 each
     - three-input logic
   * - ``AOI21xp5``, ``OAI21xp5``, ``AO21x1``
     - 1 each
     - 1 each
     - gating a term, an enable
   * - ``AO22x1``
     - 1
     - 1
     - two-way select
   * - ``OR4x1``, ``AND4x1``
     - 1 each
     - 1 each
     - wide detects
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - 1 each
     - compares, parity
   * - ``SDFHx1``
     - 1
     - 4
     - a new state bit
   * - ``TIELOx1``
     - 1
     - 1
     - holds the group's inputs
   * - ``TIEHIx1``
     - 1
     - 1
     - a constant one for the ECO
   * - Cells a group
     - 20
     - 23
     -

* All spares are LVT. LVT gives every register and the clock tree and most
  logic at both levels, and SLVT is kept for repair. A spare can't change
  flavour on metal alone, and at 833 ps an LVT gate of the kit is fast
  enough for the paths we expect to change (see Timing of an ECO below).
* The flop is the scan flop that the design uses, so a future ECO can put a
  new state bit on a chain with metal alone.
* The strengths are the small ones that repair also uses. ``BUFx4`` is the
  one stronger cell, for a spare that must drive a long wire.

How many
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances 1.4
     - Groups
     - Spare cells
     - Share
     - Flops
   * - Partition, each copy
     - 20,981
     - 32
     - 640
     - 3.1%
     - 32
   * - Stripe
     - 19,855
     - 18
     - 414
     - 2.1%
     - 72

* The block gains 4 x 640 + 414 = 2,974 instances, from 120,574 to about
  123,550.
* A partition can take a 16-copy datapath fix of up to 3 gates a copy twice
  over near the derotators, or an 8-copy fix of up to 4 gates a copy near
  the interpolators, and keeps the base grid for control fixes.
* The stripe's six groups at its APB, configuration and status logic hold
  24 flops and 102 gates, more than twice release 1.1's 45 cells. The base
  grid adds 48 flops and 204 gates.

Where they stand
----------------

Groups sit on a base grid over the free core, plus extra groups at the
centres of the logic that is most likely to change. The flow computes the
centres from the global placement, so the groups follow that logic if the
placement moves.

Partition, 129.6 x 86.4 um. The four memory columns leave four logic
regions, each about 21.4 um wide.

* Base grid. Four columns at x = 10.8, 43.2, 86.4 and 118.8 um, the middle of
  each logic region, and four rows at y = 10.8, 32.4, 54.0 and 75.6 um: 16
  groups, 32.4 to 43.2 um apart across and 21.6 um apart up.
* Near the derotators. One group at the centre of each subband's stage-204
  registers (``u_derotator.derotated``), 8 groups.
* Near the interpolators. One group at the centre of each subband's
  interpolator cells, 8 groups.

Stripe, the band of 138.24 x 51.84 um between the second and third
partition (y = 181.5 to 233.3 um), where all 3,180 of the stripe's registers
stand in 1.4.

* Base grid. Six columns at x = 11.52 um and every 23.04 um, and two rows at
  y = 194.4 and 220.3 um: 12 groups.
* Near the APB, configuration and status logic. Two groups at the centre of
  each of ``u_apb``, ``u_config`` and ``u_status``, one on each side of the
  centre along the band, 6 groups.

The stage-204 registers of a subband are not in one place. In 1.4 their 16
registers spread as follows (lower left corners, um), so a fix at a
derotator's output may take spares from the subband's own group or from the
base grid, whichever is nearer.

.. list-table::
   :header-rows: 1

   * - Subband
     - x
     - y
   * - 0
     - 45.3 to 87.9
     - 0.0 to 5.9
   * - 1
     - 43.9 to 50.5
     - 2.2 to 52.9
   * - 2
     - 95.4 to 111.8
     - 40.5 to 45.6
   * - 3
     - 46.5 to 83.5
     - 62.9 to 85.9
   * - 4
     - 94.8 to 113.4
     - 32.9 to 43.5
   * - 5
     - 93.2 to 108.4
     - 48.1 to 81.8
   * - 6
     - 122.3 to 127.6
     - 40.0 to 48.9
   * - 7
     - 113.7 to 126.6
     - 68.3 to 77.0

A group's cells are put in two rows about 4 um wide around its point, and
the detailed placer legalizes them with the rest. A point that falls on a
memory or its keep-out moves sideways to the nearest free edge.

The flow reports the farthest distance from any register of the level to
the nearest group's centre (straight line). The estimate from 1.4's
placement is 15.3 um in a partition (half a grid cell's diagonal: 10.7 um
across, 10.8 um up) and 17.4 um in the stripe (11.5 um across, 13.0 um up).

Ties, clocks and scan
---------------------

* Every input of a group's cells is tied to that group's ``TIELOx1``. The
  ``TIEHIx1`` drives nothing, so an ECO can take a one from it.
* Outputs stay open. No spare drives a net.
* A spare flop's ``CLK``, ``D``, ``SE`` and ``SI`` are tied low, so it never
  clocks, draws no clock power and is on no clock net. It is on no scan
  chain and behind no clock gate. The spares are made after the chains are
  stitched, so the stitcher never sees them.
* Names say what a cell is: ``spare_group07_nand2_1``,
  ``spare_group07_tie_low``, and the tie net ``spare_group07_low``.
* The gates and tie cells are set dont_touch, and so are the tie nets, so
  that repair neither removes, resizes nor buffers them. The flops are not:
  the tree builder stops on a dont_touch flop. We check after routing that
  every spare is there, unchanged, with its inputs still tied.

The flow
--------

* The spares are made after global placement and scan stitching, in the
  same hook, then legalized with every other cell by the detailed placer.
  They are in the database of ``3_3_place_gp``, so the floorplan check's
  utilization at global placement counts them.
* The tree, repair, routing and fill run as in 1.4. Fill goes round the
  spares.
* One script serves both levels. Each level's configuration gives the grid,
  the patterns whose centres get extra groups, and the kit.

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5 estimate
   * - Partition utilization at global placement
     - 53.9%
     - 54.4% (32 x 1.88 um2 in 11,197 um2), within 52 to 56%
   * - Partition routed utilization
     - 56%
     - 56.5%
   * - Stripe cell area
     - 2,807 um2
     - 2,815 um2 (18 x 2.97 um2)
   * - Signal wire, partition
     - 98.2 mm
     - 98.9 mm (a tie net of about 20 um a group)
   * - Leakage, spares of one partition (TT / SS)
     - none
     - 0.27 / 2.6 uW
   * - Leakage, spares of the stripe (TT / SS)
     - none
     - 0.22 / 2.2 uW
   * - Switching and clock power of spares
     - none
     - none, nothing toggles
   * - ``power_mw`` at 930 / 833 ps, partition
     - 49.27 / 53.34
     - the same within 0.01 mW (goals 50.5 / 56.4)
   * - ``power_mw`` at 930 / 833 ps, top
     - 215.13 / 233.33
     - the same within 0.05 mW (goals 219.8 / 245.4)
   * - Drop
     - top 7.71 / 8.63 mV, partition 2.26 / 2.08 mV at 930 ps
     - unchanged within layout noise
   * - Worst setup at 833 ps
     - partition +27.3 ps, top +103.2 ps
     - within 10 ps of 1.4, from legalizing round the groups

Leakage is the kit's mean over input states from the kit's Liberty (8.5 nW a
partition group at TT, 82.5 nW at SS), and does not depend on the grade.
Leakage is the only power a spare draws, and it is below a thousandth of a
level's.

Timing of an ECO
----------------

A spare gate adds its own delay and the wire to and from its group. From
the kit's Liberty and the platform's wire figures (32 ohm and 0.17 fF a um),
a 20 um hop on M2 or M3 costs about 15 to 20 ps at SS into an ``xp33`` or
``xp5`` gate, and each gate 20 to 40 ps.

.. list-table::
   :header-rows: 1

   * - Path at 833 ps, SS, 1.4 sign-off extraction
     - Worst slack
   * - Stage-203 rounding registers to the stage-204 registers (derotators)
     - +419.2 ps
   * - From the stage-204 registers onward
     - +521.4 ps
   * - Partition, any register to register path
     - +37.4 ps
   * - APB registers on ``pclk`` (10 ns)
     - several ns

A fix of three gates with two 20 um hops at the derotator's output costs
about 130 ps and fits. A fix on the partition's tightest paths does not fit
on spares, and would need its own plan.

Sign-off and our own checks
---------------------------

* Structure. A spare drives nothing, and its inputs are tied. Sign-off's
  notes for ASAP7 say that neither tied spare gates nor tied spare flops need
  an ``allow`` entry. We add none. If ``structure`` lists them, each entry
  gets its reason in the configuration.
* Equivalence. The spares reach no output and no register, so ``equiv`` and
  ``rtl`` compare release 1.4's function. A tied flop is a constant
  register outside every cone.
* Scan. Sign-off does not trace chains. Our scan shift check
  (``make scan-shift``) counts every scan flop on a chain, so it learns the
  spares by name and by their tied ``SI`` and ``SE``, and reports them
  apart. A spare flop that is not tied fails the check.
* Instances and SLVT. The instance count reports spares by level and kind.
  The SLVT share counts them as instances (all LVT).
* Power by class. The breakdown reports spares as a unit of their own,
  within the classes that sign-off uses (flops, combinational, tie).
* Spare check. A new own check reads each level's final DEF and fails
  unless every group is complete, every spare input is on its group's tie
  net, no spare output drives a net, every spare flop is tied, and the
  farthest distance from a register to a group is within the goal below.

Goals
-----

Release 1.4's goals stand unchanged for both levels at both grades (outline
and die area, utilization band, channels, pins and bumps, ``power_mw``,
logic power, drop, clock slew, port skew, SLVT share, hold at FF in both
modes, flat timing). Sign-off's configurations for release 1.5 are 1.4's
four. The spares add these of our own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - Spare cells, each partition
     - 640 in 32 complete groups
   * - Spare cells, stripe
     - 414 in 18 complete groups
   * - Farthest register from a group, partition
     - at most 18 um
   * - Farthest register from a group, stripe
     - at most 20 um
   * - Partition utilization at global placement
     - 52 to 56%
   * - Hand-off views against 1.4's
     - no differences but the bump currents, which the compare already
       leaves free

Release 1.5's views are compared with release 1.4's, kept as the new
reference in the test cases. We expect no planned difference: the spares
are inside the partition's outline and under its obstructions, and its pins,
straps and the top's bumps do not move.
