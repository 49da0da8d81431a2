Release 2.0
===========

Release 2.0 makes release 1.7's function the block's source and lays both
levels out again from it, on every layer. Releases 1.6 and 1.7 added the
symmetric clamp and CONTROL.LOCK as metal-only ECOs on spare cells, so their
RTL was a patched copy and their layout release 1.5's with two edits on
metal. From 2.0 on, ``rtl/`` holds the clamp and the lock, and chip
integration builds on a layout made from it in one pass.

Nothing in the function changes against release 1.7: latency 208 cycles, 32
symbols a cycle, the clamp to [-127, 127], LOCK, pilots, parity, counters,
crossings, ports and pins (the specification and the interface
specification). This note plans the release. It says what the fold changes
in each level's netlist, which spares come back, the partition tree's fix,
what each figure should do against release 1.7, and what the hand-off views
may show. Its review is DR99 onwards in the design review record. The plan,
its review and the configurations' goals come before the first layout.

Figures for release 1.7 come from its release run (``release_1_7``), those
for 1.5 and 1.4 from theirs, and synthesis figures from our synthesis of
main's RTL at 833 ps.

Source
------

* ``rtl/pnc_part_derotator.sv`` saturates every component to [-127, 127],
  bypass symbols too. ``rtl/pnc_stripe_apb.sv`` holds ``lock`` beside
  ``bypass`` in CONTROL, on the same clock gate and the same APB reset.
  These are the two patches of releases 1.6 and 1.7 as they stood, applied
  to the tree.
* The model, the case generator and every case are written again from it,
  with the lock cases (``lock``, ``p833_lock``, ``p833_lock_shifted``), the
  clamp's 14 faults and the lock's 33 beside the other fault sets.
* The bench code stays as locked. Sign-off's bench holds twelve runs, so the
  configuration case still carries the lock's steps.
* ``eco/`` and the targets that built the patched copies leave main.
  Releases 1.6 and 1.7 are built again from their own commits (the release
  note).

Netlists
--------

Synthesis of main's RTL for 833 ps, against release 1.5's:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.5
     - Release 2.0
     - Change
   * - Partition, cells and registers
     - 17,643 and 3,658
     - 17,653 and 3,658
     - 10 cells of the clamp's compare and return value, no register
   * - Top level, cells and registers
     - 12,172 and 3,180
     - 12,170 and 3,181
     - LOCK as a synthesized flop, the locked-word decode, the gated
       enables and the ``pslverr`` term, folded into the APB logic

In release 1.7 the lock took 13 of the stripe's spares, one of them a spare
flop on chain 17, and the clamp took 50 of each partition's. In 2.0 that
logic is synthesized, and the spares come back whole and tied: 640 in each
partition and 432 in the stripe, in their 32 and 18 groups, made after scan
stitching so that no chain takes one (the spare cells note).

LOCK becomes an ordinary scan flop. The stripe held 3,176 scan flops on four
chains of 794 in release 1.5. The stitcher sorts the stripe's flops by y and
cuts them into four bands, the last taking the remainder, so with 3,177 flops
chain 19, the northern band, holds 795 wherever LOCK lands, and turns
inverting. Chain 17, which held the lock's spare flop in 1.7, comes back to
794 and not inverting (DR100). In all 17,809 scan flops on 20 chains, as in
1.7. The partitions' four chains stay 914, 915, 914 and 915. Every chain is
stitched again on a new placement, so 1.7's test patterns do not serve 2.0.
The spare flops are 200, 32 a partition and 72 in the stripe, all tied and
on no chain.

LOCK, as every APB register, is unknown after power-up and holds shifted
data after scan test. An APB reset of the minimum length comes before the
first configuration, which the interface specification and the integration
notes state (DR99).

Floorplans
----------

Both levels keep release 1.5's floorplans as they are: outline (11,197.44
and 57,330.89 um2 against the goals' 11,197.5 and 57,331.5), pins in their order, macro places, channels, the grid and the
bump plan. Utilization at global placement should read 54.5% within 0.1
point, since ten cells are 0.06% of the partition's. The floorplan checks
hold the band of 54% within 2 points.

Partition clock tree
--------------------

The record of the partition clock tree traced release 1.5's 15 ps deeper tree
to the tree builder's draw. Its fix goes into the partition's tree step.

* Before the flow's tree step, the tree step alone runs in memory on the
  placed partition at ``-max_sink_slew`` 44, 45, 46, 47 and 48, the other
  options as released. The value with the lowest mean register arrival at
  SS goes to the flow's tree step, the lower value on a tie. A report in
  the run's folder gives the five means and the choice.
* The tree stage fails unless the builder's summary of latency, skew, slew
  and wire equals the chosen try's, since the flow builds the tree again
  from the same database.

The rule is committed with the flow, so that a rebuild chooses the same
value. On release 1.5's placement it chooses 47 (191.7 ps against 206.2).
Release 2.0's placement differs from 1.5's by the clamp's cells, so its five
draws are new ones. Over 14 draws the lowest of five gave a mean of 191.6 ps
and a worst of 195.2 ps. The pick ranks the tries' means, and the check
compares the builder's four-figure summary, which two builds of one tree
share. The record compares the flow's mean after the tree step with the
chosen try's (DR105). On 1.5's placement the flow's tree at 47 read 192.6 ps
after repair, with the builder's skew at 21.5 ps against 12.7 ps, inside the
30 ps bound.

The hold requirement at ``din_data`` is measured as the top's timer takes it
(``make top-port-hold``): the library hold time of the partition's slow view
on the worst hold path to each of the 512 ``din_data`` pins of the routed
top, with the top's sign-off extraction at SS. It reads 95.0 to 132.8 ps
(mean 115.4) on release 1.5 and 95.3 to 132.9 ps (mean 115.4) on 1.7. The
108.6 and 128.0 ps of the spare cells record came from a measure that the
record does not give, so they are not compared (DR103).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 and 1.7
     - Expected in 2.0
   * - Mean register arrival at SS, flow's tree stage
     - 192.2 ps
     - 207.0 ps
     - 184 to 201 ps
   * - Mean register arrival at SS, sign-off extraction
     - 181.2 ps
     - 192.1 ps
     - 169 to 190 ps
   * - Hold requirement at ``din_data``, SS, mean and most
     - not measured so
     - 115.4 and 132.8 ps (1.5), 115.4 and 132.9 ps (1.7)
     - lower by about the tree's gain
   * - The top's shift hold buffers
     - 705 as released, 350 with the derived offset
     - 509 (flow log, runs ``release_1_5`` and ``release_1_7``)
     - 350 to 509
   * - Partition hold at FF
     - +9.1 ps
     - +6.3 ps (1.5), +6.6 ps (1.7)
     - at least +5 ps

A shallower partition tree moves the partition's output arrivals earlier and
its inputs' hold requirement down in the views. The top then balances its
stripe against the views as it does now. Hold at the partition's ports is
timed at the top (flat timing, both modes), where an earlier partition
clock helps hold into the partition and costs it on paths out of it. The
top's balance steps are about 24 ps, so the top keeps its two delay buffers
for a partition up to 21 ps earlier. With the partition's registers about
10 ps earlier, release 1.7's flat timing estimates the stripe to partition
hold at +9.6 ps, ``pil_*`` and ``sts_*`` at -8.5 ps (``pil_phasor`` from
35.3 to 26.9 ps), the stripe's outputs at +9 ps, and the port registers'
spread from 23.5 to about 14 ps (DR102). If the tree gains nothing, the
record says why.

Expected figures
----------------

Release 2.0 is a new layout, so every figure moves by the placer's and the
tree's draw. We expect the following against release 1.7 at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (1.075 and 1.2 GHz)
     - Expected in 2.0
   * - Setup at SS, partition
     - +13.1 ps (833 ps constraints)
     - above 0, within 15 ps of 1.7's either way
   * - Setup at SS, top and flat
     - top +180.7 and +83.7 ps, flat +118.1 and +21.1 ps
     - top within 20 ps, flat within 20 ps, above 0 at 1.2 GHz
   * - Hold at FF
     - partition +6.6, top +8.5, flat +8.5 (func) and +8.3 ps (shift)
     - all above 0, partition at least +5 ps
   * - Sign-off ``power_mw``, top and partition
     - 215.11 and 49.29 mW, 233.30 and 53.36 mW
     - within 0.5 mW a partition, so within the goals 219.8 and 50.5, 245.4
       and 56.4 mW
   * - Logic power at the workload
     - 53.57 and 59.71 mW
     - within 2 mW, below 58.2 and 65.0 mW
   * - Sign-off drop, worst rail, top and partition
     - 8.66 and 2.26 mV, 9.56 and 2.43 mV
     - within 1 mV, below 11.9 and 3.5 mV
   * - Own drop map at 1.25 times peak power
     - VDD 0.90 and 1.01%, VSS 0.92 and 1.02%
     - within 0.1 point, below 3%
   * - Port registers against the flat mean clock arrival
     - 23.5 ps
     - below 30 ps, about 14 ps with the partition's tree 10 ps earlier
   * - Clock-path slew
     - top 47.7, partition 46.9 ps at SS
     - below 60 ps, partition up to 2 ps higher at a larger slew aim
   * - SLVT share
     - partition 5.5%, top 1.0%
     - within 0.5 point
   * - Placed instances without fill
     - 122,583
     - 122,621 less the fall in shift hold buffers, within 100
   * - Scan flops, chains
     - 17,809 on 20, chain 17 at 795
     - 17,809 on 20, chain 19 at 795, every one shifted, no spare on a
       chain
   * - Spares
     - 590 a partition, 419 in the stripe
     - 640 a partition, 432 in the stripe

Hand-off views
--------------

The floorplans stay, so both LEFs, the strap and bump plan and the bump table
should equal release 1.7's, the bump currents aside, which are free in every
comparison. ``make views`` compares them with release 1.7's, kept in
``tests/cases/release_1_7``, under no planned difference. The timing views,
netlists and parasitics change with the layout and are not compared. The
clock latency and the timing figures of the integration notes are measured
again. A pin, outline, strap or bump change stands only with a report that
gives its reason.

The scan chains change for the integration notes, though no view compares
them: chain 19 holds 795 flops and inverts, chain 17 holds 794 and does not,
3,177 stripe flops and 17,809 in all. Test patterns are generated again from
2.0's netlists (DR100). The integration notes' test table says so.

Goals and configurations
------------------------

``signoff/pnc_part.toml``, ``pnc_part_1200.toml``, ``pnc_top.toml`` and
``pnc_top_1200.toml`` become release 2.0's, on main's source, each with the
locked limits and release 1.4's goals, and no ``[frozen]`` table.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``power_mw``
     - ``die_area_um2``
     - ``period_ns``
   * - ``pnc_part``
     - 50.5
     - 11,197.5
     -
   * - ``pnc_part_1200``
     - 56.4
     - 11,197.5
     - 0.833
   * - ``pnc_top``
     - 219.8
     - 57,331.5
     -
   * - ``pnc_top_1200``
     - 245.4
     - 57,331.5
     - 0.833

The clamp's and the lock's configurations leave ``make signoff`` and main.
The goals do not move once a layout has been measured.

What make signoff runs
----------------------

Both levels from RTL to GDS for 833 ps, the four configurations signed off,
and every own check on release 2.0's layout at both grades: scan shift of
every chain, the four-state check, the clamp's and the lock's faults, the
spare check with no spare taken, flat timing and port skew, clock slew at
every corner and mode, the drop map at both powers, the power breakdown with
its limits, instance count, clock latency, the hold requirement at
``din_data``, the views against release 1.7's, and the timing model and
abstract checks. The scan shift check holds the expected counts, 3,658 flops
in the partition and 3,177 in the stripe, with the stripe's chains within
one flop of each other (DR101).

Timed simulation joins ``make signoff`` if every APB case passes on 2.0.
Otherwise the release run runs it beside ``make signoff``, and each case
that misses stays listed with its cause in the pending list and the README
(DR106). We aim at under two hours at eight threads.
