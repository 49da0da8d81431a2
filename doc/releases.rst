Releases
========

Mauritius-PNC, the pilot-aided phase noise corrector, is released as a commit
that ``make signoff`` builds from RTL to GDS in a fresh clone with an empty
build folder. Each release has a run record of that build, named after the
release. This note gives each release, which release added what, the
results of releases 1.5, 1.6 and 1.7 against the targets, and how each
release is built again. The README gives the results of the release handed
off now. The section
Status of `Mauritius-PNC <../README.rst>`__ gives the release that is handed
off now.

Release history
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - What it brings
   * - 1.0
     - ab21ce6
     - `Release 1.0 <../runs/release_1_0.rst>`__
     - both levels closed against the specification's full limits, the
       hand-off views with the grid's strap and bump plan, the integration
       notes
   * - 1.1
     - 6351106
     - `Release 1.1 <../runs/release_1_1.rst>`__
     - release 1.0 with COUNTER_CLEAR added as a metal-only ECO on its routed
       top (the note "Counter clear, release 1.1")
   * - 1.2
     - 9315afb
     - `Release 1.2 <../runs/release_1_2.rst>`__
     - the counter clear in the RTL, the derotator that registers its partial
       sums (the note "Power recovery, release 1.2"), both levels laid out
       again from RTL
   * - 1.3
     - c959371
     - `Release 1.3 <../runs/release_1_3.rst>`__
     - release 1.2's RTL on the narrower outline of the note "Area recovery,
       release 1.3"
   * - 1.4
     - 708db05
     - `Release 1.4 <../runs/release_1_4.rst>`__
     - the 1.2 GHz speed grade, one layout for 833 ps signed off at 833 ps and
       930 ps (the note "Speed grade 1.2 GHz, release 1.4")
   * - 1.5
     - 1d65f23
     - `Release 1.5 <../runs/release_1_5.rst>`__
     - release 1.4 with spare cells, as below
   * - 1.6
     - bb46b28
     - `Release 1.6 <../runs/release_1_6.rst>`__
     - the symmetric clamp, every output component saturated to [-127, 127],
       bypass symbols too, added as a metal-only ECO on the spare cells of
       release 1.5's partition, as below
   * - 1.7
     - bf01012
     - `Release 1.7 <../runs/release_1_7.rst>`__
     - CONTROL.LOCK, CONTROL bit 1, cleared only by the APB reset, added as a
       metal-only ECO on the spare cells of release 1.6's stripe, one of them
       a spare flop (the note "Register lock, release 1.7", its review DR90 to
       DR98, the record `Register lock ECO of release 1.7
       <../runs/eco_register_lock.rst>`__)
   * - 2.0
     - a03567c
     - `Release 2.0 <../runs/release_2_0.rst>`__
     - the clamp and the lock in the RTL, both levels laid out again from it,
       as below
   * - 2.1
     - 9a3c5fc
     - `Release 2.1 <../runs/release_2_1.rst>`__
     - the core reset's two repairs in the stripe, both levels laid out again
       from RTL, as below

Release 2.0
-----------

Release 2.0 makes release 1.7's function the block's source. Releases 1.6 and
1.7 added the symmetric clamp and CONTROL.LOCK as metal-only ECOs, with their
RTL, model and cases as patches on a copy of the tree. Release 2.0 holds both
in the RTL, the model and the cases, and lays both levels out again from that
RTL on every layer, on release 1.5's floorplans.

* Every spare cell that the two ECOs took is back, 640 in each partition and
  432 in the stripe.
* The partition's tree step takes the fix of the record `Partition clock
  tree, releases 1.4 and 1.5 <../runs/partition_clock_tree.rst>`__.
* Nothing in the function changes against release 1.7. Latency stays 208
  cycles and throughput 32 symbols a cycle, and the pilots, parity,
  counters, crossings, ports and pins are release 1.7's.

The plan is the note "Release 2.0", its review DR99 to DR107. Release 2.0
is commit a03567c, run ``release_2_0``, whose run record gives its results
against the targets.

Release 2.1
-----------

Release 2.1 repairs two faults of release 2.0 in the stripe's handling of the
core reset (the note "Release 2.1").

* A frame at the third ``clk`` edge after ``rst_n`` rose could start a
  stream that the partitions never saw. The stream control now leaves reset
  with the partitions, and the first frame that can start a stream after a
  release is sampled at the fifth edge.
* A core reset during a commit's acknowledge could let a later COMMIT
  complete with ``pslverr`` low and never be sent. The acknowledge now runs
  each phase whole through a core reset, and PENDING covers the fetch that
  follows.

The partition's RTL and layout are release 2.0's. Latency, throughput,
ports, pins, outline and bumps do not change. Release 2.1 is commit 9a3c5fc,
run ``release_2_1``, and the README gives its results against the targets.

Releases 1.5 and 1.6
--------------------

Release 1.6 is commit bb46b28, run ``release_1_6``, with SIGNOFF PASS on all
eight configurations, release 1.5's four and the ECO's four, in ``make
signoff`` and the ECO's four with ``--release``. Release 1.5 is commit
1d65f23, run ``release_1_5``, with SIGNOFF PASS on its four, also with
``--release``.

* Release 1.6 makes the derotator's clamp symmetric, [-127, 127], so that the
  MIMO equalizer can negate every component, as a metal-only ECO on the spare
  cells of release 1.5's partition: no cell added, removed, moved or resized,
  200 nets routed again, the top's layout unchanged. The plan is the note
  "Symmetric clamp, release 1.6", its review DR79 to DR89, the record
  `Symmetric clamp ECO of release 1.6 <../runs/eco_symmetric_clamp.rst>`__.
* Release 1.5 is release 1.4 with spare cells in both levels' base layers
  (the note "Spare cells, release 1.5", its review DR64 to DR78, the record
  `Spare cells, release 1.5 <../runs/spare_cells.rst>`__), the reset
  synchronizers' test bypass cut by case analysis (the record `Reset bypass
  and shift hold reference, release 1.5 <../runs/reset_bypass.rst>`__), the
  shift hold reference taken from the built tree, and the partition's timing
  views from sign-off's extraction only (the record `Partition views, release
  1.5 <../runs/partition_views.rst>`__). Its function is release 1.4's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.5 (``release_1_5``)
     - Release 1.6 (``release_1_6``)
   * - Partition, 1.075 GHz
     - ``pnc_part`` SIGNOFF PASS, 29 checks
     - ``pnc_part_clamp`` SIGNOFF PASS, 30 checks (``frozen`` among them)
   * - Partition, 1.2 GHz
     - ``pnc_part_1200`` SIGNOFF PASS, 29
     - ``pnc_part_clamp_1200`` SIGNOFF PASS, 30
   * - Top, 1.075 GHz
     - ``pnc_top`` SIGNOFF PASS, 30
     - ``pnc_top_clamp`` SIGNOFF PASS, 31
   * - Top, 1.2 GHz
     - ``pnc_top_1200`` SIGNOFF PASS, 30
     - ``pnc_top_clamp_1200`` SIGNOFF PASS, 31
   * - Own checks
     - 32 of 32 steps of ``make signoff``
     - every ECO step of ``make signoff`` (66 steps in all)

Results of releases 1.5 and 1.6
-------------------------------

Measured figures come from the main build ``trial_1_5`` (release 1.5's
layouts and the ECO on them), whose final DEFs the release runs reproduce
(see the run records). Release 1.4's figure (``release_1_4``) stands in
parentheses where it moved. Sign-off figures are each configuration's own.

At 1.075 GHz (930 ps):

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.5
     - Release 1.6
   * - Setup at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV
     - at least 0
     - partition +14.9 ps (1.4: +27.3), top +180.7 ps (+200.2), flat
       +118.1 ps (+101.1)
     - partition +13.1 ps, top +180.7 ps, flat +118.1 ps
   * - Hold at FF, both modes
     - at least 0, 8 ps uncertainty
     - partition +6.3 ps (+9.1), top +8.5 ps (+7.2), flat +8.5 ps in
       ``func``, +8.3 ps in ``shift`` (+7.2)
     - partition +6.6 ps, top +8.5 ps, flat +8.5 ps in ``func``, +8.3 ps in ``shift``
   * - Sign-off ``power_mw``
     - goals 219.8 mW (top) and 50.5 mW (partition)
     - 214.97 and 49.25 mW (215.13 and 49.27)
     - 215.11 and 49.29 mW
   * - Logic power at the workload
     - at most 58.2 mW
     - 53.43 mW (53.60)
     - 53.57 mW
   * - Sign-off drop, top and partition, worst rail
     - 11.9 mV and 3.5 mV
     - 8.66 and 2.26 mV (8.63 and 2.26)
     - 8.66 and 2.26 mV
   * - Flat drop map at 1.25 times peak power, specification's case
     - at most 3%
     - VDD 0.90%, VSS 0.92% (0.79%, 0.78%)
     - VDD 0.90%, VSS 0.92%
   * - Port registers against the flat mean clock arrival
     - within 30 ps at every corner
     - 23.3 ps at most (stripe, SS) (15.6 ps)
     - 23.6 ps at most (stripe, SS)

At 1.2 GHz (833 ps):

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.5
     - Release 1.6
   * - Setup at SS
     - at least 0
     - partition +14.9 ps (1.4: +27.3), top +83.7 ps (+103.2), flat
       +21.1 ps (+4.1)
     - partition +13.1 ps, top +83.7 ps, flat +21.1 ps
   * - Hold at FF, both modes
     - at least 0
     - as at 1.075 GHz
     - as at 1.075 GHz
   * - Sign-off ``power_mw``
     - goals 245.4 mW (top) and 56.4 mW (partition)
     - 233.15 and 53.32 mW (233.33 and 53.34)
     - 233.30 and 53.36 mW
   * - Logic power at the workload
     - at most 65.0 mW
     - 59.55 mW (59.73)
     - 59.71 mW
   * - Sign-off drop, top and partition, worst rail
     - 11.9 mV and 3.5 mV
     - 9.56 and 2.43 mV (9.48 and 2.43)
     - 9.56 and 2.43 mV
   * - Port registers against the flat mean clock arrival
     - within 30 ps
     - 23.3 ps at most (stripe, SS) (15.6 ps)
     - 23.6 ps at most (stripe, SS)

At both grades:

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.5
     - Release 1.6
   * - Throughput, latency
     - 32 symbols a cycle, 208 cycles port to port
     - 32, 208 in every case
     - 32, 208 in every case of the patched copy
   * - Clamp
     - [-128, 127] to release 1.5, [-127, 127] from release 1.6
     - as 1.4
     - every subband, I and Q, at -129, -128, -127, +127 and +128 before
       the clamp; no output reads -128 (``make eco-clamp-cases``)
   * - ECO on metal alone
     - no cell added, removed or moved
     - (no ECO)
     - 0, 0, 0; 200 nets routed again (goal at most 240); top: 0 changes
   * - Partition utilization at global placement, shape
     - 54% within 2 points, about 1.6:1
     - 54.5% (53.9%), 129.6 x 86.4 um, 1.50:1
     - release 1.5's placement
   * - Die area
     - goals 11,197.5 and 57,331.5 um2
     - 11,197 and 57,331 um2
     - the same
   * - Clock slew, every clock pin
     - 60 ps at every corner and mode
     - top 47.6 ps, partition 46.6 ps at SS
     - top 47.6 ps, partition 46.9 ps at SS
   * - SLVT share
     - at most 32% of instances
     - partition 5.5% (6.0%), top 1.0% (0.7%)
     - the same
   * - Size
     - about 116,000 placed instances
     - 122,583 without fill: four partition copies of 24,209 (640 spares)
       and the top level's own 25,747 (432 spares) (``release_1_5``, ``make
       instance-count``)
     - the same
   * - Scan
     - 20 chains, full scan
     - 17,808 scan flops on 20 chains, all shifted through; 200 spare flops
       tied and on no chain
     - the same chains, shifted through
   * - Spare cells
     - the spare cells note: 640 a partition, 432 in the stripe, every
       register within 18 um (partition) and 20 um (stripe) of a group
     - 640 and 432; 14.3 um and 16.9 um
     - 590 left in each partition, 432 in the stripe
   * - Hand-off views against the last release
     - only the planned differences
     - none against 1.4 (RELEASE COMPARE PASS, 0 differences)
     - none against 1.5 (RELEASE COMPARE PASS, 0 differences); the bump currents move by up to 0.1 mA

Results of release 1.7
----------------------

Measured figures of release 1.7 come from its release run ``release_1_7``
(release 1.5's layouts, the clamp ECO in the partition and the lock ECO in
the stripe). Sign-off figures are each configuration's own. Where a row
names both grades, its figures give 1.075 GHz first. A row that names no
grade holds at both. The targets ``make eco-clamp-cases`` and ``make
lock-faults`` of the table ran at release 1.7's commit.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.7
   * - Setup at SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV, 1.075 GHz and 1.2 GHz
     - at least 0
     - partition +13.1 ps, top +180.7 and +83.7 ps, flat +118.1 and +21.1 ps
   * - Hold at FF, both modes
     - at least 0, 8 ps uncertainty
     - partition +6.6 ps, top +8.5 ps, flat +8.5 ps in ``func``, +8.3 ps in ``shift``
   * - Sign-off ``power_mw``, top and partition, 1.075 GHz and 1.2 GHz
     - goals 219.8 and 50.5 mW, 245.4 and 56.4 mW
     - 215.11 and 49.29 mW, 233.30 and 53.36 mW
   * - Logic power at the workload, 1.075 GHz and 1.2 GHz
     - at most 58.2 and 65.0 mW
     - 53.57 and 59.71 mW
   * - Sign-off drop, top and partition, worst rail, 1.075 GHz and 1.2 GHz
     - 11.9 and 3.5 mV at both
     - 8.66 and 2.26 mV, 9.56 and 2.43 mV
   * - Flat drop map at 1.25 times peak power, specification's case, 1.075 GHz and 1.2 GHz
     - at most 3%
     - VDD 0.90% and 1.01%, VSS 0.92% and 1.02%
   * - Port registers against the flat mean clock arrival
     - within 30 ps at every corner
     - 23.5 ps at most (stripe, SS)
   * - Throughput, latency
     - 32 symbols a cycle, 208 cycles port to port
     - 32, 208 in every case of the patched copy
   * - Clamp
     - [-127, 127] from release 1.6
     - no output reads -128 with every subband, I and Q, at -129, -128, -127,
       +127 and +128 before the clamp (``make eco-clamp-cases``)
   * - Register lock
     - CONTROL.LOCK from release 1.7 (interface specification, Register lock)
     - every locked write refused with ``pslverr`` and read back unchanged,
       every other access as in release 1.6, in the lock and configuration
       cases at 930 and 833 ps (also with ``pclk`` shifted); 33 of 33 lock
       faults caught (``make lock-faults``)
   * - ECOs on metal alone
     - no cell added, removed or moved
     - lock ECO 0, 0, 0, 40 nets routed again (goal at most 60), M8, M9 and
       their vias held; clamp ECO 0, 0, 0, 200 nets (goal at most 240)
   * - Partition utilization at global placement, shape
     - 54% within 2 points, about 1.6:1
     - release 1.5's placement, 54.5%, 129.6 x 86.4 um, 1.50:1
   * - Die area
     - goals 11,197.5 and 57,331.5 um2
     - 11,197 and 57,331 um2
   * - Clock slew, every clock pin
     - 60 ps at every corner and mode
     - top 47.7 ps, partition 46.9 ps at SS
   * - SLVT share
     - at most 32% of instances
     - partition 5.5%, top 1.0%
   * - Size
     - about 116,000 placed instances
     - 122,583 without fill, four partition copies of 24,209 (640 spares) and
       the top level's own 25,747 (432 spares), from ``make instance-count``
       in run ``release_1_7``
   * - Scan
     - 20 chains, full scan
     - 17,809 scan flops on 20 chains, all shifted through, the lock's spare
       flop on stripe chain 17 (795 flops); 199 spare flops tied and on no
       chain
   * - Spare cells
     - the spare cells note: 640 a partition, 432 in the stripe, every
       register within 18 um (partition) and 20 um (stripe) of a group
     - 590 left in each partition (``OR4x1``, ``NOR3xp33`` and ``AO21x1`` 16
       each, ``BUFx4`` 30, every other kind of the kit whole, 32 flops) and
       419 of the stripe's 432 (71 flops), which ``make spare-check`` lists
       by kind from both ECOs' lists of spares taken
   * - Hand-off views against the last release
     - only the planned differences
     - none against 1.6 (RELEASE COMPARE PASS, 0 differences), and the bump
       tables of the integration notes unchanged

The instance count report gives ``pnc_top`` as 25,751 instances, of which six
are macros, the four partition copies and the two register files.

Building a release
------------------

Each release is built again at its own commit, with ``make signoff`` in a
fresh clone and an empty build folder. Main keeps the patches and ECO scripts
of releases 1.1, 1.6 and 1.7 in ``eco/``, their make includes
(``tools/eco_1_1.mk``, ``tools/eco.mk``) and their sign-off configurations
(``eco/signoff/``) as they stood on main before commits bf3960d and 29b84d8
took them out. No target or CI step of main includes them, and no layout of main
needs them. Each release's commit holds its own, and its ``make signoff``
runs them. Each release is tagged
``release-`` and its number. A clone that came without tags checks out the
commit instead.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag
     - Commit
     - What its ``make signoff`` builds
   * - 1.0
     - ``release-1.0``
     - ab21ce6
     - both levels from RTL
   * - 1.1
     - ``release-1.1``
     - 6351106
     - release 1.0's layouts, then the counter clear ECO on its top
   * - 1.2
     - ``release-1.2``
     - 9315afb
     - both levels from RTL
   * - 1.3
     - ``release-1.3``
     - c959371
     - both levels from RTL
   * - 1.4
     - ``release-1.4``
     - 708db05
     - both levels from RTL, signed off at both grades
   * - 1.5
     - ``release-1.5``
     - 1d65f23
     - both levels from RTL with spare cells, signed off at both grades
   * - 1.6
     - ``release-1.6``
     - bb46b28
     - release 1.5's layouts, then the clamp ECO on the partition
   * - 1.7
     - ``release-1.7``
     - bf01012
     - release 1.5's layouts, the clamp ECO, then the lock ECO on the top
   * - 2.0
     - ``release-2.0``
     - a03567c
     - both levels from RTL with the tree pick, signed off at both grades
   * - 2.1
     - ``release-2.1``
     - 9a3c5fc
     - both levels from RTL with the tree pick, signed off at both grades

For release 1.7, with the tag or, in a clone without tags, the commit:

.. code-block:: sh

   git clone . ../release_1_7 && cd ../release_1_7
   git checkout release-1.7                    # or: git checkout bf01012
   mkdir -p ../release17-build && ln -s ../release17-build build
   NUM_CORES=8 make signoff

Every other release is the same with its own tag or commit, clone folder and
build folder. The clone stands beside a checkout that holds the locked
limits, where sign-off finds them, and the build folder may lie on any disk.
Each release's run record gives its ``--release`` runs after ``make
signoff``, with their thread counts.

* Releases 1.6 and 1.7 sign off only their own configurations with
  ``--release``, release 1.6 the clamp ECO's four and release 1.7 the
  clamp's two partitions and the lock's two tops. The earlier releases'
  configurations have their release runs at their own commits.
* Release 1.2's ``make signoff`` exits 1 on the drop map's agreement item,
  which release 1.3 closed, and its partition's utilization (49.2%) lies below
  the band.
* Releases 1.0 and 1.1 fail sign-off's ``lock`` check. Sign-off's lock now
  holds the testbench to release 1.1's patched bench, which is the tree's
  own. The trees at both commits keep the unpatched bench, with the change in
  ``eco/counter_clear.patch`` at 6351106, so a rebuild at either commit
  reports ``tb/pnc_tb.sv`` as changed. We ran the lock check at both commits,
  and each reported that file alone::

      fail files: 1 of 13 locked files are missing or changed: tb/pnc_tb.sv

  That is the only difference from the runs of record that we expect. We did
  not rebuild either release again to see it.

Release 1.7 was seen to work as far as the patched copy's bench on
2026-12-26. In a fresh clone at bf01012, with an empty build folder, we ran
``make lock-source``, ``make lock-model`` and ``make lock-bench`` with
``BENCH_JOBS=4``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make lock-source``
     - both patches applied with no fuzz, 23 cases written, 21 of them the
       bench's
     - 25.7 s
   * - ``make lock-model``
     - ``82 passed``
     - 1.3 s
   * - ``make lock-bench``
     - every one of 21 runs passes, ``FIGURE symbols_per_cycle 32``,
       ``FIGURE latency_cycles 208``
     - 16.8 s, the bench's build included

The rest of release 1.7's ``make signoff`` was not run again, and no other
release was rebuilt.
