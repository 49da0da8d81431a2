Releases
========

Mauritius-PNC, the pilot-aided phase noise corrector, is released as a commit
that ``make signoff`` builds from RTL to GDS in a fresh clone with an empty
build folder. Each release has a run record of that build, named after the
release. This note gives each release, the results of releases 1.5 and 1.6
against the targets, and how each release is built again. The README gives
release 1.7's results. The section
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
     - release 1.0 with the counter clear as an ECO on its routed top (the
       note "Counter clear, release 1.1")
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
     - the symmetric clamp as a metal-only ECO on release 1.5, as below
   * - 1.7
     - bf01012
     - `Release 1.7 <../runs/release_1_7.rst>`__
     - CONTROL.LOCK as a metal-only ECO on release 1.6's stripe, with a spare
       flop (the note "Register lock, release 1.7", its review DR90 to DR98,
       the record `Register lock ECO of release 1.7
       <../runs/eco_register_lock.rst>`__)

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

Building a release
------------------

Release 1.7 is built at commit bf01012, as the run record Release 1.7 gives.
Its ``make signoff`` builds release 1.5, the clamp ECO and the lock ECO on
them, and the run then signs off release 1.7's four configurations with
``--release``:

.. code-block:: sh

   git clone . ../release_1_7 && cd ../release_1_7 && git checkout bf01012
   mkdir -p ../release17-build && ln -s ../release17-build build
   NUM_CORES=8 make signoff

Release 1.6 is built at commit bb46b28, as the run record Release 1.6 gives.
Its ``make signoff`` builds release 1.5 and the ECO on it, and the run then
signs off the ECO's four configurations with ``--release``, as that record
lists:

.. code-block:: sh

   git clone . ../release_1_6 && cd ../release_1_6 && git checkout bb46b28
   mkdir -p ../release16-build && ln -s ../release16-build build
   NUM_CORES=8 make signoff

Release 1.5 is built at commit 1d65f23 and release 1.4 at commit 708db05, as
their run records give:

.. code-block:: sh

   git clone . ../release15 && cd ../release15 && git checkout 1d65f23
   mkdir -p ../release15-build && ln -s ../release15-build build
   NUM_CORES=8 make signoff

Release 1.4 is the same with 708db05.

Release 1.3 is built at commit c959371, as the run record Release 1.3 gives:

.. code-block:: sh

   git clone . ../release13 && cd ../release13 && git checkout c959371
   mkdir -p ../release13-build && ln -s ../release13-build build
   NUM_CORES=8 make signoff

Release 1.2 is built at commit 9315afb, as the run record Release 1.2 gives:

.. code-block:: sh

   git clone . ../release12 && cd ../release12 && git checkout 9315afb
   mkdir -p ../release12-build && ln -s ../release12-build build
   NUM_CORES=8 make signoff

Its ``make signoff`` exits 1 on the drop map's agreement item, which release
1.3 closed, and its partition's utilization (49.2%) lies below the band.

Release 1.0 is built at commit ab21ce6 and release 1.1 at commit 6351106, each
with ``make signoff`` in a fresh clone beside the checkout, with an empty build
folder. The run records Release 1.0 and Release 1.1 give the commands in full,
with the release runs that follow. For 1.1:

.. code-block:: sh

   git clone . ../release11 && cd ../release11 && git checkout 6351106
   mkdir -p ../release11-build && ln -s ../release11-build build
   NUM_CORES=8 make signoff

Release 1.0 is the same with ab21ce6. Sign-off's lock now holds the testbench
to release 1.1's patched bench, which is the tree's own. The trees at both
commits keep the unpatched bench, with the change in
``eco/counter_clear.patch`` at 6351106, so a rebuild at either commit reports
``tb/pnc_tb.sv`` as changed in ``lock``, and so fails that check. We ran the
lock check at both commits, and each reported that file alone::

    fail files: 1 of 13 locked files are missing or changed: tb/pnc_tb.sv

That is the only difference from the runs of record that we expect. We did
not rebuild either release again to see it.
