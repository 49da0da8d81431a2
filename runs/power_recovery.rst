Power recovery of release 1.2
=============================

Release 1.2 of Mauritius-PNC cuts the block's logic power by a tenth or more
against release 1.1, on the same outline, pins, grid, straps and bumps. The
partition's derotator registers its six partial sums instead of its twelve
products. In ``trial_1_2`` the block's logic draws 51.865 mW against
64.640 mW in ``baseline_1_2``. The plan is the note "Power recovery, release
1.2", and its review is DR28 to DR39 in the design review record. Three runs
stand behind this record, and every figure below names the one that made it.

* ``baseline_1_2`` is commit 92dc715, the counter clear in the RTL and no
  power change, laid out again from RTL on release 1.1's floorplan.
* ``derotator_trial`` is the partition alone with the derotator change,
  laid out and measured before the plan's review. Its RTL is the tree at
  92dc715 with the derotator of de3b0e5, and its flow ran as ``PART_RUN=derot``
  with ``NUM_CORES=4``. Sign-off ran only its ``power``, ``slack`` and
  ``clocks`` checks, in a folder of its own.
* ``trial_1_2`` is commit 41c2994, with the derotator change, the top's
  tree fix for the 60 ps limit, the power goals and the pending row of the
  partition's utilization.

The two full runs were built from a fresh clone with an empty build folder,
as for release 1.1. The release run ``release_1_2`` (commit 9315afb,
``runs/release_1_2.rst``) later built the same layouts from a fresh clone,
with the record runs' figures in ``runs/signoff.csv`` and the pilots case
extended. Its final DEFs of both levels, power breakdown, drop map, instance
count, port skew, clock slew, clock latency, scan shift and model check equal
those of ``trial_1_2``, and its partition draw caught 27 of 30 mutants, the
clamp survivor among them.

.. code-block:: sh

   git clone . ../baseline_1_2 && cd ../baseline_1_2 && git checkout 92dc715
   ln -s "$BUILD" build                                 # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_top.toml -j 8 --record --out build/signoff/pnc_top_record

   git clone . ../trial_1_2 && cd ../trial_1_2 && git checkout 41c2994
   ln -s "$BUILD" build                                 # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_top.toml -j 8 --record --out build/signoff/pnc_top_record

In ``trial_1_2`` the partition's sign-off ran again with ``--record`` into
``build/signoff/pnc_part_record``. A copy of that run then took the place of
``build/signoff/pnc_part``, whose own run moved to
``build/signoff/pnc_part_trial``, and the top's ``--record`` run followed.
The partition layout of ``trial_1_2`` is the one of ``derotator_trial`` byte
for byte (synthesis netlist, final DEF and final netlist), and its sign-off
figures are the same.

Where the power went
--------------------

The baseline's block draws 64.640 mW of logic at sign-off's workload, four
partition copies of 15.010 mW and a stripe of 4.600 mW (``baseline_1_2``,
``make top-power`` of 41c2994 on the baseline's sign-off folders). Flops are
half of it. A copy holds 4,490 flops for 7.915 mW, and the derotators hold
2,016 of them for 4.641 mW, all busy, with their share of the 2.510 mW clock
tree. The derotators of the four copies draw 18.6 mW, more than the block's
whole clock tree (11.293 mW) and more than any other unit.

The fix
-------

Each derotator slice now adds each pair of chunk products before the
stage-201 register, so 70 bits are registered there where 144 were, and a
slice keeps 124 flops where it had 252. The arithmetic and the latency of 208
cycles are unchanged, and sign-off's ``equiv``, ``rtl`` and ``bench`` passed
on the new partition. A copy now has 3,466 flops and 992 in the derotators
(``trial_1_2``).

Release 1.1's top tree reached 66.1 ps at four buffer inputs of a gated branch
at SS, where only the typical corner had a limit. Release 1.2 holds both top
modes to the partition's 60 ps clock-path limit at every corner. The tree
builder keeps every tree net within 30 um, each gated branch's root buffer
stands beside its clock gate, and the reset delay chain in shift gets a fifth
buffer. The worst clock pin of the top at SS went from 59.6 ps
(``baseline_1_2``, no limit at SS there) to 41.7 ps (``trial_1_2``, limit
60 ps).

That fix cost the stripe 18 tree buffers (204 to 222) and 0.021 mW of tree
power. The stripe also took 411 more hold buffers (3,288 to 3,699, +0.070 mW),
and its logic rose from 4.600 to 4.703 mW against the plan's +0.05 mW for the
tree. We did not separate how many of those hold buffers follow from the tree.
The insertion delay of the stripe's port registers at SS read 290.2 ps against
294.1 ps in ``baseline_1_2`` (port skew report).

Verdicts
--------

``make signoff`` of ``baseline_1_2`` took 31 min 5 s. Of its 21 steps 19
passed, and ``top-signoff`` and ``views`` failed. Sign-off inside it, and the
top's record run after it::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partial sign-off of ``derotator_trial``::

    figures: power_mw=48.944 period_ns=0.93 setup_slack_ns=0.027264 hold_slack_ns=0.006666
    SIGNOFF PARTIAL pnc_part (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``make signoff`` of ``trial_1_2`` has one step more, the counter gate check.
Of its 22 steps 18 passed, and ``part-signoff``, ``top-signoff``, ``ir-map``
and ``views`` failed. Its steps took 2,167 s by their own times. The first
lines of its log belong to an earlier start that was stopped, and we read
from the partition flow's pass on. Sign-off inside it, and the record runs of
the partition and the top after it::

    SIGNOFF FAIL pnc_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pnc_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Logic power by class
--------------------

From ``build/signoff-top/power_breakdown.rpt``, the table "By level", in mW
with cell counts in brackets. The baseline's own ``make top-power`` at 92dc715
predates the class table, so its column comes from ``make top-power`` of
41c2994 run on ``baseline_1_2``'s sign-off folders. That run fails the logic
limit of 58.2 mW, as the baseline must.

.. list-table::
   :header-rows: 1

   * - Class
     - Copy, ``baseline_1_2``
     - Copy, ``trial_1_2``
     - Stripe, ``baseline_1_2``
     - Stripe, ``trial_1_2``
     - Block, ``baseline_1_2``
     - Block, ``trial_1_2``
   * - Flops
     - 7.915 (4,490)
     - 5.362 (3,466)
     - 2.060 (3,180)
     - 2.068 (3,180)
     - 33.719
     - 23.516
   * - Clock tree
     - 2.510 (198)
     - 1.904 (151)
     - 1.254 (204)
     - 1.275 (222)
     - 11.293
     - 8.890
   * - Combinational
     - 2.914
     - 2.928
     - 0.339
     - 0.349
     - 11.993
     - 12.060
   * - Hold buffers
     - 0.818 (2,542)
     - 0.672 (2,337)
     - 0.184 (3,288)
     - 0.254 (3,699)
     - 3.456
     - 2.940
   * - Repair buffers
     - 0.612 (778)
     - 0.701 (751)
     - 0.086 (1,368)
     - 0.078 (1,424)
     - 2.536
     - 2.880
   * - Port buffers
     - 0.212 (455)
     - 0.195 (455)
     - 0.658 (1,130)
     - 0.663 (1,135)
     - 1.504
     - 1.443
   * - Clock gates
     - 0.030 (35)
     - 0.030 (35)
     - 0.017 (53)
     - 0.016 (53)
     - 0.138
     - 0.135
   * - Logic
     - 15.010
     - 11.790
     - 4.600
     - 4.703
     - 64.640
     - 51.865

In a partition copy, by unit, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``baseline_1_2``
     - ``trial_1_2``
   * - Derotators, eight slices (flops)
     - 4.641 (2,016)
     - 2.159 (992)
   * - Buffers added in layout (tree, hold, repair, ports)
     - 4.152
     - 3.471
   * - Logic without a unit name
     - 2.897
     - 2.913
   * - Partition port and stage registers (692 flops)
     - 1.538
     - 1.497
   * - Delay lines
     - 1.021
     - 0.985
   * - Interpolators
     - 0.600
     - 0.592
   * - Control
     - 0.105
     - 0.113
   * - Pilot capture
     - 0.039
     - 0.045
   * - Scan enable and chain buffers
     - 0.016
     - 0.015
   * - Copy
     - 15.010
     - 11.790

In the stripe, by unit, in mW. The last row but one sums nine small units
(``u_status``, ``u_output``, ``u_stream``, ``u_return``, ``u_config``,
``u_pass``, ``u_reset``, ``u_apb`` and the scan enable and chain buffers).

.. list-table::
   :header-rows: 1

   * - Unit
     - ``baseline_1_2``
     - ``trial_1_2``
   * - Buffers added in layout
     - 2.183
     - 2.270
   * - ``u_frequency``
     - 0.653
     - 0.659
   * - ``u_time``
     - 0.548
     - 0.551
   * - ``u_gather``
     - 0.413
     - 0.412
   * - Logic without a unit name
     - 0.338
     - 0.348
   * - ``u_history``
     - 0.235
     - 0.233
   * - Nine small units
     - 0.229
     - 0.230
   * - Stripe
     - 4.600
     - 4.703

The report lines of ``trial_1_2``::

    logic power 51.87 mW (limit 58.2 mW): 4 x 11.79 mW partition copies, 4.70 mW stripe
    memories' table power 109.26 mW (reference 109.21 mW, tolerance 1%): 32 fakeram7_256x34 97.42 mW, 2 fakeregfile_32x46 11.84 mW; with the specification's figures 161.66 mW at sign-off's power
    POWER BREAKDOWN PASS

The estimate against the measurement
------------------------------------

The plan's estimate came from the baseline's breakdown. The measured saving
is ``baseline_1_2`` less ``trial_1_2``, in mW, a positive figure being a
saving.

.. list-table::
   :header-rows: 1

   * - Class
     - Plan's estimate
     - Measured
   * - Flops, a copy
     - 2.36
     - 2.553
   * - Clock tree, a copy
     - 0.49
     - 0.606
   * - Hold buffers, a copy
     - 0.07
     - 0.146
   * - Combinational, a copy
     - 0
     - -0.014
   * - Repair buffers, port buffers and clock gates, a copy
     - (not estimated)
     - -0.072
   * - Copy
     - 2.9
     - 3.220
   * - Four copies
     - 11.6
     - 12.880
   * - Stripe (its tree)
     - -0.05
     - -0.103 (tree -0.021)
   * - Block logic
     - about 53.0 mW left
     - 51.865 mW left, 12.775 saved

The flops and the tree saved more than the estimate, which took the mean
flop power of 2.30 uW and the leaf level's share of the tree. The 1,024 flops
that went drew 2.49 uW each. The hold buffers fell by 205 a copy, close to
the 220 of the plan's basis, but saved 0.146 mW against 0.07. The repair
buffers grew by 0.089 mW a copy.

Timing, clocks, area, drop and power
------------------------------------

Sign-off's slack by mode and corner (``report.json``, in ps, setup in shift
in ns). For ``baseline_1_2`` the runs of ``make signoff``, whose figures the
top's record run repeats. For ``trial_1_2`` the record runs of both levels,
whose figures equal those of the runs inside ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, ``baseline_1_2``
     - Partition, ``trial_1_2``
     - Top, ``baseline_1_2``
     - Top, ``trial_1_2``
   * - Setup ``func`` SS, TT, FF
     - +11.1, +81.2, +115.7
     - +27.3, +91.6, +121.4
     - +81.8, +276.2, +323.6
     - +56.6, +309.0, +350.6
   * - Hold ``func`` SS, TT, FF
     - +20.3, +12.8, +8.5
     - +19.1, +12.3, +6.7
     - +25.0, +15.1, +9.4
     - +24.9, +14.8, +8.7
   * - Setup ``shift`` SS, TT, FF (ns)
     - +5.211, +5.282, +5.321
     - +5.220, +5.300, +5.334
     - +5.119, +5.366, +5.503
     - +5.120, +5.374, +5.512
   * - Hold ``shift`` SS, TT, FF
     - +20.3, +12.8, +8.5
     - +19.1, +12.3, +6.7
     - +25.0, +15.1, +9.4
     - +21.6, +10.3, +6.5

Flat timing across both levels (``build/signoff-top/flat_timing``, in ps,
setup in shift in ns):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, ``baseline_1_2``
     - Setup, ``trial_1_2``
     - Hold, ``baseline_1_2``
     - Hold, ``trial_1_2``
   * - ``func`` SS
     - +40.4
     - +36.2
     - +20.3
     - +19.1
   * - ``func`` TT
     - +258.1
     - +280.5
     - +12.8
     - +12.3
   * - ``func`` FF
     - +314.4
     - +334.7
     - +8.6
     - +7.8
   * - ``shift`` SS
     - +5.121
     - +5.105
     - +20.3
     - +19.1
   * - ``shift`` TT
     - +5.361
     - +5.360
     - +12.8
     - +12.3
   * - ``shift`` FF
     - +5.494
     - +5.501
     - +8.6
     - +6.5

Both runs print ``FLAT TIMING PASS``. The other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``baseline_1_2``
     - ``trial_1_2``
   * - Port registers off the mean clock arrival, SS, TT, FF (limit 30 ps)
     - 14.6, 18.5, 21.6 ps (stripe at each)
     - 18.9 (``u_part2``), 12.9 and 14.1 ps (stripe)
   * - Mean clock arrival of all registers, SS, TT, FF
     - 301.0, 226.5, 184.6 ps
     - 288.6, 216.2, 175.8 ps
   * - Top clock slew, SS, TT, FF, both modes
     - 59.6 (no limit at SS), 40.6 (limit 60), 32.6 ps (no limit)
     - 41.7, 33.9, 32.7 ps (limit 60 at each)
   * - Partition clock slew, SS, TT, FF, both modes (limit 60 ps)
     - 55.7, 48.5, 46.0 ps at ``clkbuf_2_0__f_clk``
     - 57.9, 45.5, 40.3 ps at ``clock_macro_7_buffer``
   * - Cell area, partition and top (sign-off)
     - 3,476.3 and 2,617.3 um2
     - 2,995.6 and 2,651.1 um2
   * - Partition utilization at global placement (floorplan check)
     - 52.6%, PASS
     - 49.2%, LISTED (``derotator_trial`` read the same)
   * - Sign-off's ``utilisation_pct``, partition and top
     - 54.85% and 83.38%
     - 50.83% and 83.43%
   * - SLVT share of instances, partition at global placement
     - 3.6%
     - 4.0%
   * - SLVT share of instances, routed partition and top
     - 10.22% and 2.16%
     - 12.46% and 2.63%
   * - Instances without fill, partition, top and block
     - 24,334, 24,588 and 121,920
     - 22,396, 24,948 and 114,528
   * - Scan flops of the block, scan shift
     - 21,136, 2,604 bits over 20 chains
     - 17,040, 1,580 bits over 20 chains
   * - Flat drop at 1.25 times the specification's peak power, VDD and VSS
       (limit 3%)
     - 0.82% and 0.94%
     - 0.86% and 0.82%
   * - Flat drop at 1.25 times sign-off's power, VDD and VSS
     - 1.74% and 2.07%
     - 1.72% and 2.04%
   * - Sign-off's drop, partition and top (worst rail)
     - 0.37% (2.557 mV) and 1.65% (11.569 mV)
     - 0.38% (2.668 mV) and 1.63% (11.428 mV)
   * - Our drop of the partition alone at the specification's power, VDD
       and VSS
     - 1.89 and 2.37 mV
     - 3.33 mV (``clkbuf_3_4__f_clk``) and 2.05 mV
   * - Bump current at 1.25 times the specification's peak power
     - 209.0 mA a rail, highest 35.8 mA
     - 186.2 mA a rail, highest 31.7 mA
   * - Peak power at the specification's memory figures
     - 117.04 mW
     - 104.27 mW
   * - Sign-off's ``power_mw``, partition (goal at most 50.5 mW)
     - 52.153 mW
     - 48.944 mW, goal met (also ``derotator_trial``)
   * - Sign-off's ``power_mw``, top (goal at most 219.8 mW)
     - 226.25 mW
     - 213.52 mW, goal met
   * - Memories' table power (reference 109.21 mW within 1%)
     - 109.21 mW (97.37 and 11.84)
     - 109.26 mW (97.42 and 11.84)
   * - Worst timing-model optimism, top and partition (limit 5 ps)
     - 4.5 and 4.7 ps
     - 1.4 and 1.3 ps

* The partition's setup at SS gained 16.2 ps. Its worst paths start at
  ``scan_en`` (+27.3 ps). The new stage-201 path from the interpolator's
  accumulators through the multiply and add reads +37.0 ps at its worst,
  ``accumulator_in_phase[15]`` into ``quadrature_high[11]`` of slice 6.
* The top's setup at SS fell from +81.8 to +56.6 ps. Its worst path now
  runs from ``u_config.active[276]`` into
  ``u_time.g_component[0].u_filter.high_products[46]``, and the same path
  read +89.9 ps in ``baseline_1_2``. We did not analyse the cause.
* The top's worst hold is ``scan_in[16]`` into ``u_status.count[12]`` in
  ``shift`` at FF, +6.5 ps. The scan inputs' budgets follow the mean clock
  arrival, which fell by 8.8 ps at FF, and the partition's own clock arrival
  at FF fell from 121.1 to 110.1 ps.
* The partition's clock slew at SS is 2.1 ps under its limit, at a macro
  clock buffer.
* The SLVT share of the routed partition rose from 10.22% to 12.46%, far
  from the limit of 32%.

Coverage and mutants
--------------------

From the ``coverage`` and ``mutants`` items of each level's ``report.json``
(``trial_1_2`` from its record runs, which drew the same mutants and
survivors as the runs inside ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, ``baseline_1_2``
     - Partition, ``trial_1_2``
     - Top, ``baseline_1_2``
     - Top, ``trial_1_2``
   * - Lines
     - 100%, 220 of 220
     - 100%, 221 of 221
     - 99.293%, 562 of 566
     - 99.303%, 570 of 574
   * - Branches
     - 98.592%, 70 of 71
     - 98.592%, 70 of 71
     - 96.02%, 193 of 201
     - 96.098%, 197 of 205
   * - Mutants, all (at least 85%)
     - 90%, 27 of 30
     - 86.667%, 26 of 30
     - 96.667%, 29 of 30
     - 96.667%, 29 of 30
   * - Mutants, control (at least 70%)
     - 85%, 17 of 20
     - 85%, 17 of 20
     - 85%, 17 of 20
     - 85%, 17 of 20
   * - Survivors
     - 12, 15, 27, 93, 95, 107
     - 0, 11, 12, 20, 93, 95, 107
     - 17, 98, 102, 104
     - 17, 98, 102, 104

The numbers of the partition's draw moved with the RTL, so the same mutant
can carry another number in each run. The partition's survivors 11, 12 and 20
of ``trial_1_2`` read as the baseline's 12, 15 and 27 (the stream delay's
epoch compare, the parity count's adder and the ring write's reset branch).
Survivor 0 is new. It inverts bit 1 of the constant in the derotator's upper
clamp test, ``value > 127``, so that a rounded 126 leaves as 127, and no case
produced 126 in that slice.

After ``trial_1_2`` the pilots case gained five streams of pilots at
amplitude 65 whose data symbols drive every subband's rounded components
through 125 to 127, -127, -128 and both clamps (commit 56a441b). A copy with
that mutant in partition 0's slice 5 fails the case, and so does the lower
clamp's. The mutant figures of ``trial_1_2`` predate that case.

What failed on the way
----------------------

* ``record`` failed at both levels of ``trial_1_2``, since the recorded
  figures are release 1.1's and the design moved them. The partition missed
  on ``cell_area_um2``, ``power_mw``, ``synth_cells``, ``timed_endpoints``
  and ``wire_length_um``, the top on ``power_mw``, ``setup_slack_ns`` and
  ``excepted_endpoints``. In ``baseline_1_2`` the top failed only on
  ``excepted_endpoints`` (5,482, recorded as 5,450), since the counter
  clear's crossing adds endpoints. The ``--record`` runs write the new
  figures into the clone's ``runs/signoff.csv``. The baseline top's record
  run passed, and so did both of the trial's.
* ``levels`` failed at the top of ``trial_1_2``, because it reads the
  partition's run, which had failed on ``record``. In the top's record run it
  read the partition's passing record run and passed.
* ``ir-map`` of ``trial_1_2`` failed on the agreement of our drop analysis
  with sign-off's at single partition cells, limited to 5% of sign-off's
  worst drop. VDD missed by 0.158 mV against 0.133 mV, at
  ``clkbuf_leaf_18_clk`` and ``clock_macro_1_buffer``, which share a node at
  (19.116, 44.01) um beside the VDD landing point at (17.28, 44.92) um. VSS
  missed by 0.147 mV against 0.128 mV, at a fill cell at (18.873, 43.74) um
  beside the VSS landing point at (19.44, 44.28) um. The worst drops agree
  within 0.002 mV (VDD) and 0.000 mV (VSS). Our analysis gave the same
  voltage at the VDD node with another thread count and with another V0 via
  resistance, so neither explains it. This stays open.
* ``views`` failed in both runs only on the integration notes' bump current
  tables. In ``baseline_1_2`` the notes read 209.1 mA a rail against 209.0, and
  that commit still compared the views with release 1.0. In ``trial_1_2`` the
  release comparison with release 1.1 passed and the notes still held 1.1's
  currents. The notes now hold the currents of ``trial_1_2``'s drop analysis
  (commit e1c9bd5).
* Sign-off rejected the pending row ``pnc_part:floorplan:utilization`` at
  first, since it reads a key that begins with a configuration's name as one
  of its checks. The row is now ``floorplan:pnc_part:utilization`` and the
  floorplan check reads that key (commit 41c2994).
* For the top's slew we first sized the clock gates up to ICGx4. The scan
  shift bench models ICGx1 alone, so we dropped that and placed each gated
  branch's root buffer beside its ICGx1 instead (commit 5885434).
* Survivor 0 of the partition's draw, above. The design stays as it is, and
  the pilots case now catches it (commit 56a441b).

Not run or not measured
-----------------------

* Glitch power. Sign-off takes its activity from a run without cell delays,
  so the products' glitches that now reach the adders count in neither
  release (DR33).
* The cause of the ``ir-map`` agreement miss, and of the top's lower setup
  slack at SS.
* How many of the stripe's 411 new hold buffers the tree change caused.
* ``derotator_trial`` ran no instance count, drop or flat timing of its
  own. Its layout is the one of ``trial_1_2``, whose figures stand for it.
* Memory timing and power still rest on the kit's typical-only views and the
  specification's figures.
