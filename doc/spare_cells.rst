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
     - 2
     - two-way select, a hold select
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
     - 24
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
     - 23,549
     - 32
     - 640
     - 2.7%
     - 32
   * - Stripe
     - 26,382
     - 18
     - 432
     - 1.6%
     - 72

* Instances are our own count without fill (taps, macros and the
  partitions' copies among them), from 1.4's instance report. The block
  gains 4 x 640 + 432 = 2,992 instances, from 120,574 to about 123,566.
* A partition can take a 16-copy datapath fix of up to 3 gates a copy twice
  over near the derotators, or an 8-copy fix of up to 4 gates a copy near
  the interpolators, and keeps the base grid for control fixes.
* The stripe's six groups at its APB, configuration and status logic hold
  24 flops, 1.5 times release 1.1's 16, 12 selects and 102 other gates. A
  16-bit register with a hold select takes 16 selects and spills into the
  base grid, which adds 48 flops, 24 selects and 204 other gates.
* By kind, a partition group holds one ``XOR2`` and one ``XNOR2``. A fix
  of one compare a copy at 16 copies takes the derotator groups' pairs and
  then the base grid's.
* The kits have no clock gate, no delay cell and no flop with an
  asynchronous reset. A new enabled register uses a hold select, and hold
  repair after an ECO uses ``BUFx4`` or a pair of inverters.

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

Stripe. Its logic stands in the band between the second and third
partition, y = 181.5 to 233.3 um, which is the stripe's 34.56 um and the two
channels beside it. All 3,180 of the stripe's registers stand in that band
in 1.4, so the groups do too.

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

A centre is the mean of the lower left corners of the cells whose names
begin with the prefix, at global placement. A group's cells are put in two
rows, each half the kit's width (3.5 um in a partition, 5.8 um in the
stripe), around its point, and the detailed placer legalizes them with the
rest. A point that falls on a memory or its halo moves sideways to the
nearest free edge. Subband 0's stage-204 registers straddle a memory
column, so its group stands east of the column, up to about 30 um from its
westmost registers, which the base grid serves instead.

The spare check reports the farthest distance from any register of the
level to the nearest group's centre, in a straight line. The estimate from
1.4's placement is 15.3 um in a partition (half a grid cell's diagonal:
10.7 um across, 10.8 um up) and 17.4 um in the stripe (11.5 um across,
13.0 um up). Wires run across and up, so the wire to a group is up to
21.6 um and 24.5 um.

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
  that repair neither removes, resizes nor buffers them. The flops are not,
  since the tree builder stops on a dont_touch flop even when its clock is
  tied. The spare check finds a resized or missing spare after routing.
* One ``TIELOx1`` holds a group's 46 inputs (58 in the stripe), about 26 fF
  and 34 fF with the wire. Its output is constant, its Liberty pin has no
  capacitance limit, and the specification sets no fanout limit, so one tie
  a group serves. Sign-off's electrical check judges it on every layout.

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
     - 2,862 um2 (18 x 3.11 um2)
   * - Signal wire, partition
     - 98.2 mm
     - 98.9 mm (a tie net of about 20 um a group)
   * - Leakage, spares of one partition (TT / SS)
     - none
     - 0.55 / 5.28 uW
   * - Leakage, spares of the stripe (TT / SS)
     - none
     - 0.47 / 4.52 uW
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

Leakage is the kit's mean over input states of the VDD entries of its
Liberty (17.1 nW a partition group at TT, 165.0 nW at SS, and 25.9 and
251.3 nW a stripe group), and does not depend on the grade.
Leakage is the only power a spare draws, and it is below a thousandth of a
level's.

Timing of an ECO
----------------

A spare gate adds its own delay and the wire to and from its group. From
the kit's Liberty and the platform's wire figures (32 ohm and 0.17 fF a um),
a 20 um hop on M2 or M3 costs about 15 to 20 ps at SS into an ``xp33`` or
``xp5`` gate. A gate costs 20 to 40 ps inside its group, and 45 to 115 ps
when it drives a hop of 16 to 22 um back to a register.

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
  own notes (its help on closing, the ECO section) say that neither tied
  spare gates nor tied spare flops need an ``allow`` entry. We add none. If
  ``structure`` lists them, each entry gets its reason in the
  configuration.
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
  An ECO lists the spares it takes. A listed spare still counts in its
  group's kit, but must have no input left on the tie net and must drive a
  net. The check then reports the spares left by kind.
* CI. The flow through global placement now holds the spares. The flow's
  check for unconstrained endpoints and the equivalence proof of the placed
  netlist (spare flops are registers that reach nothing) both pass on the
  first layout with spares. The floorplan check names the tied spare flops
  as the only flops off a chain and fails on any other.

The requirements ask that every cell serve the function and for full scan.
The spares are the ECO provision that the function's later changes need,
and the specification states them as an exception: they are on no chain
until an ECO takes one.

Using a spare flop
------------------

A spare flop's clock is tied, so an ECO that takes one joins it to a clock
net by metal. The rules:

* ``clk`` in a partition: a leaf net of the register tree, not behind a
  clock gate unless the new bit shares that gate's enable, whose arrival at
  SS lies within 10 ps of the tree's mean, the nearest such leaf, with a
  stub of at most 15 um. A 15 um stub adds about 1 to 4 ps to that leaf's
  other sinks.
* ``pclk`` in the stripe: a leaf of the APB tree after the test clock mux,
  so that the bit shifts with the stripe's chains.
* Reset and enable come from spare gates, a hold select from an ``AO22x1``
  and an ``INVx2`` (the flop has only ``QN``).
* Scan: the flop joins a chain of its clock between two flops, by moving
  one ``SI`` net, and never next to a synchronizer's first stage. The scan
  shift check then counts it on the chain.
* After the edit, clock slew at every clock pin, port register spread, hold
  at FF in both modes and the scan shift run again.

No ECO rehearsal with a spare flop has been run. The symmetric clamp of
release 1.6 takes gates only.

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
     - 432 in 18 complete groups
   * - Farthest register from a group, partition
     - at most 18 um
   * - Farthest register from a group, stripe
     - at most 20 um
   * - Partition utilization at global placement
     - 52 to 56%
   * - Hand-off views against 1.4's
     - no differences but the bump currents, which the compare already
       leaves free

The goals on spares count them at release 1.5. An ECO's configuration
counts the spares it takes apart.

The view compare reads the hand-off LEFs of both levels, the strap and bump
plan and the bump table, and release 1.4's copies of these are kept as the
new reference in the test cases. We expect no planned difference: the
spares are inside the partition's outline and under its obstructions, and
its pins, straps and the top's bumps do not move. The netlists, SPEF, GDS
and Liberty change by design and are not compared.
