Release 1.6
===========

Release 1.6 of Mauritius-PNC is commit bb46b28: release 1.5 with the
derotator's clamp made symmetric, [-127, 127], by a metal-only ECO on the
spare cells of release 1.5's partition (the note "Symmetric clamp, release
1.6", the record ``runs/eco_symmetric_clamp.rst``). We built it once from a
fresh clone of that commit with an empty build folder. ``make signoff``
built release 1.5 from RTL to GDS and signed it off, then applied the patch
to a copy, synthesized the patched partition, edited release 1.5's routed
partition on metal, signed off the ECO's four configurations and ran every
own check on the ECO's layout at both grades. Then sign-off ran with the
release bars on the ECO's four configurations. The run is ``release_1_6``.

.. code-block:: sh

   git clone . ../release_1_6 && cd ../release_1_6 && git checkout bb46b28   # from a checkout
   mkdir -p ../release16-build && ln -s ../release16-build build             # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part_clamp.toml --release -j 3 --out build/signoff/pnc_part_clamp_release
   signoff run signoff/pnc_part_clamp_1200.toml --release -j 3 --out build/signoff/pnc_part_clamp_1200_release
   signoff run signoff/pnc_top_clamp.toml --release -j 3 --out build/signoff/pnc_top_clamp_release
   signoff run signoff/pnc_top_clamp_1200.toml --release -j 3 --out build/signoff/pnc_top_clamp_1200_release

``make signoff`` took 2 h 5 min 24 s of wall time, with release 1.5's release runs
and CI sharing the machine for its first hour. The ECO's release runs
started once the ECO's layouts existed inside ``make signoff``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Release 1.5, as in its run (``runs/release_1_5.rst``): flows,
       sign-off of its four configurations, own checks, views
     - 32 steps, about 70 min
     - pass, SIGNOFF PASS four times
   * - Patched copy: source, model tests, clamp cases, bench, 14 clamp
       faults, four-state
     - 22, 1, 4, 17, 205, 0
     - pass
   * - Patched partition's synthesis, edit on metal
     - 9, 9
     - pass
   * - ECO partition sign-off at 930 and 833 ps, clock slew at both
     - 330, 344, 61, 59
     - pass, SIGNOFF PASS twice
   * - ECO top (views and GDS), sign-off at 930 and 833 ps, clock slew at
       both
     - 14, 1013, 922, 80, 79
     - pass, SIGNOFF PASS twice
   * - Across levels on the ECO at 930 ps: scan shift, flat timing, port
       skew, clock latency, drop map, power breakdown
     - 6, 14, 9, 9, 204, 3
     - pass
   * - The same at 833 ps: flat timing, port skew, clock latency, drop map,
       power breakdown
     - 19, 12, 9, 218, 2
     - pass
   * - Instances, spare check with the spares taken, views against release
       1.5's and the integration notes, timing model and abstract checks
     - 0, 2, 1 and 20, 16, 4
     - pass

All 66 steps passed (``66 passed, 0 failed``). The verdict lines in ``make signoff``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_part_clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_clamp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top_clamp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_clamp_1200: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` on the ECO's four configurations::

    SIGNOFF PASS pnc_part_clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_clamp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top_clamp: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_clamp_1200: 31 passed; not applicable: antenna, rebuilt, faults

The partitions' release runs took 15 min 1 s and 14 min 53 s, the tops'
38 min 46 s and 38 min 54 s, at three threads each.

``signoff/pending`` is empty.

The ECO against its goals
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Partition
     - Top
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0
     - 0, 0, 0 (``cells_resized`` 0)
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 240 (partition), 0 (top)
     - 200
     - 0

Spares taken 50 (16 each of ``OR4x1``, ``NOR3xp33``, ``AO21x1``, 2
``BUFx4``), 590 left in each partition, 432 in the stripe. Logic power
53.57 mW at 1.075 GHz and 59.71 mW at 1.2 GHz (limits 58.2 and 65.0 mW). The
views equal release 1.5's (RELEASE COMPARE PASS, 0 differences) but for the
bump currents, and the bump tables equal the integration notes'
(DOC TABLES PASS).

Against the main build
----------------------

The final DEFs of both levels of release 1.5 and of the ECO's partition, and
the list of spares taken, equal those of the main build ``trial_1_5``
(``runs/spare_cells.rst``, ``runs/eco_symmetric_clamp.rst``) byte for byte,
so the figures there and in the README are this run's.

CI
--

CI passed in a fresh clone with an empty home folder at 9b58c9d, one commit
after bb46b28 that changes only the drop case script's reader (12 steps,
11 min 23 s, among them the 833 ps APB runs and the early sign-off of both
grades), and again at 26c357e, which adds this record and the README (12
steps, 8 min 35 s). Later commits change only records and documents.
