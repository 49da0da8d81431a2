Release 1.4
===========

Release 1.4 of Mauritius-PNC is commit 708db05: release 1.3's function and
outline as a faster speed grade, laid out for 833 ps (1.2 GHz) and signed off
on the one layout at 833 ps and at the specification's 930 ps (the note
"Speed grade 1.2 GHz, release 1.4"). We built it once from a fresh clone of
that commit with an empty build folder. ``make signoff`` built both levels,
signed each off at both grades, ran the own checks and collected the views.
Then sign-off ran with the release bars on all four configurations. The run
is ``release_1_4``.

.. code-block:: sh

   git clone . ../release_1_4 && cd ../release_1_4 && git checkout 708db05   # from a checkout
   mkdir -p ../release14-build && ln -s ../release14-build build             # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part.toml --release -j 6 --out build/signoff/pnc_part_release
   signoff run signoff/pnc_part_1200.toml --release -j 6 --out build/signoff/pnc_part_1200_release
   signoff run signoff/pnc_top.toml --release -j 6 --out build/signoff/pnc_top_release
   signoff run signoff/pnc_top_1200.toml --release -j 6 --out build/signoff/pnc_top_1200_release

The clone stands beside the checkout, where sign-off finds the locked limits.
``NUM_CORES=8`` pins both flows, the four sign-off runs inside ``make
signoff`` and the partition's equivalence proof, and the own checks run at
four threads. ``make signoff`` took 56 min 47 s of wall time. The partitions'
release runs started once the partition's sign-off had passed inside ``make
signoff``, and the tops' while the top was signed off there. CI ran beside it
in a clone of the same commit with an empty home folder, and passed in
7 min 49 s (11 steps, the early sign-off of both grades among them).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Partition flow, sign-off at 930 and 833 ps, floorplan, clock slew at
       both grades, proof
     - 76, 348, 344, 1, 59, 60, 6
     - pass, SIGNOFF PASS twice
   * - Top flow, sign-off at 930 and 833 ps, floorplan, clock slew at both
       grades
     - 92, 857, 841, 2, 78, 76
     - pass, SIGNOFF PASS twice
   * - Across levels at 930 ps: scan shift, flat timing, port skew, clock
       latency, drop map, power breakdown
     - 5, 14, 9, 7, 204, 2
     - pass
   * - Across levels at 833 ps: flat timing, port skew, clock latency, drop
       map, power breakdown
     - 16, 9, 8, 195, 1
     - pass
   * - Instances, four-state, queue assertions, counter gate
     - 1, 1, 32, 26
     - pass
   * - Views compared with release 1.3, timing model and abstract checks
     - 21, 13, 3
     - pass

All 31 steps passed (``31 passed, 0 failed``). The verdict lines, in ``make
signoff`` and then with ``--release``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and with ``--release``, the same four lines.

The partitions' release runs took 7 min 0 s and 6 min 55 s, the tops'
18 min 14 s and 18 min 40 s. ``signoff/pending`` is empty.

Against the main build
----------------------

The layouts are those of ``trial_1_4`` (``runs/speed_grade.rst``): the final
DEFs of both levels are equal byte for byte, and every sign-off figure of
``pnc_part_1200`` is equal but the simulator's run time. So are the power
breakdowns and drop maps of both grades, the instance count, both LEF
abstracts and the strap and bump plan. The figures of the
run record Speed grade 1.2 GHz of release 1.4, and of the README, hold for
``release_1_4``.

What is open
------------

* Memory timing and power rest on the kit's typical-only views and the
  specification's figures, and glitch power is in no figure. At 1.2 GHz
  sign-off counts the memories' fixed power at the 1.075 GHz figures, which
  the locked limits hold.
* The bench's APB cases are timed for 930 ps. At 833 ps three of its twelve
  runs fail on release 1.3's RTL and 1.4's alike, and no run checks the APB
  interaction at that period.
* Flat setup at 833 ps is +4.1 ps, on ``rst_n``'s one-cycle bound into
  ``u_part3``'s reset pipeline.
* Not run: an equivalence proof of our own on the routed top (sign-off's
  ``equiv`` and ``rtl`` passed), shift simulation with cell delays, ATPG.
