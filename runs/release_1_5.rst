Release 1.5
===========

Release 1.5 of Mauritius-PNC is commit 1d65f23: release 1.4's function,
outline, pins and bumps with tied spare cells in both levels' base layers
(the note "Spare cells, release 1.5"), the reset synchronizers' test bypass
cut by case analysis, and the shift hold reference taken from the built
tree. We built it once from a fresh clone of that commit with an empty build
folder. ``make signoff`` built both levels for 833 ps, signed each off at both
grades, ran the own checks and collected the views. Then sign-off ran with
the release bars on all four configurations. The run is ``release_1_5``.

.. code-block:: sh

   git clone . ../release_1_5 && cd ../release_1_5 && git checkout 1d65f23   # from a checkout
   mkdir -p ../release15-build && ln -s ../release15-build build             # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part.toml --release -j 3 --out build/signoff/pnc_part_release
   signoff run signoff/pnc_part_1200.toml --release -j 3 --out build/signoff/pnc_part_1200_release
   signoff run signoff/pnc_top.toml --release -j 3 --out build/signoff/pnc_top_release
   signoff run signoff/pnc_top_1200.toml --release -j 3 --out build/signoff/pnc_top_1200_release

The clone stands beside the checkout, where sign-off finds the locked limits.
``NUM_CORES=8`` pins both flows, the four sign-off runs inside ``make
signoff`` and the partition's equivalence proof, and the own checks run at
four threads. ``make signoff`` took 64 min 28 s of wall time, while other
runs shared the machine (the main build's sign-off of the ECO, and release
1.6's run from 02:50). The four release runs started together once ``make
signoff`` was in its own checks, at three threads each.

A first start of this run, at an earlier commit, was stopped in its
partition sign-off: the main build had shown that the top's port registers
missed our 30 ps spread by 6 ps (``runs/spare_cells.rst``), and the fix came
before the release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Partition flow, sign-off at 930 and 833 ps, floorplan, clock slew at
       both grades, proof
     - 68, 400, 388, 2, 69, 64, 7
     - pass, SIGNOFF PASS twice
   * - Top flow, sign-off at 930 and 833 ps, floorplan, clock slew at both
       grades
     - 98, 1027, 939, 2, 75, 82
     - pass, SIGNOFF PASS twice
   * - Across levels at 930 ps: scan shift, flat timing, port skew, clock
       latency, drop map, power breakdown
     - 4, 15, 8, 6, 184, 2
     - pass
   * - Across levels at 833 ps: flat timing, port skew, clock latency, drop
       map, power breakdown
     - 14, 8, 9, 233, 3
     - pass
   * - Instances, spare check, four-state, queue assertions, counter gate
     - 1, 5, 1, 52, 38
     - pass
   * - Views compared with release 1.4 and release 1.5's hand-off tables,
       timing model and abstract checks
     - 40, 20, 4
     - pass

All 32 steps passed (``32 passed, 0 failed``). The verdict lines in ``make
signoff``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took 18 min 20 s and 18 min 49 s (partitions) and
42 min 29 s and 42 min 48 s (tops) at three threads each, beside ``make
signoff``'s last steps and release 1.6's run.

``signoff/pending`` is empty.

Own checks
----------

::

    SCAN SHIFT PASS 1772 bits over 20 chains
    logic power 53.43 mW (limit 58.2 mW): 4 x 12.13 mW partition copies, 4.92 mW stripe
    logic power 59.55 mW (limit 65 mW): 4 x 13.52 mW partition copies, 5.48 mW stripe
    SPARE CHECK PASS  (both levels)
    RELEASE COMPARE PASS: 0 differences from the release
    DOC TABLES PASS: 5 tables compared with doc/handoff_1_5.rst

Against the main build
----------------------

The final DEFs of both levels equal those of the main build ``trial_1_5``
(``runs/spare_cells.rst``) byte for byte, so the figures there and in the
README are this run's.

Not run or not checked
----------------------

* CI ran at 9b58c9d, after release 1.6's commit, and passed in a fresh
  clone with an empty home folder (12 steps, 11 min 23 s). It did not run at
  1d65f23 itself.
* The views' timing arcs were not compared with release 1.4's; the compare
  reads the LEFs, the strap and bump plan and the bump table.
