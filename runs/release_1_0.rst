Release 1.0
===========

Release 1.0 of Mauritius-PNC is commit ab21ce6. It holds the closure of both
levels against the specification's full limits, the power and drop results at
the specification's memory figures, the hand-off views with the grid's strap
and bump plan, and the integration notes. We built it once from a fresh clone
of that commit with an empty build folder, collected the views, and ran
sign-off with the release bars on both levels. The run is ``release_1_0``.

.. code-block:: sh

   git clone . ../release && cd ../release && git checkout ab21ce6   # from a checkout
   mkdir -p ../release-build && ln -s ../release-build build           # empty build folder
   NUM_CORES=8 make signoff                                     # make views is its last steps
   signoff run signoff/pnc_part.toml --release -j 6 --out build/signoff/pnc_part_release
   signoff run signoff/pnc_top.toml --release -j 8 --out build/signoff/pnc_top_release

The clone stands beside the checkout, where sign-off finds the locked limits
it compares, and the build folder may lie on any disk. ``NUM_CORES=8`` pins both flows, both sign-off runs and the equivalence proof.
The own checks run at four threads. ``make signoff`` took 30 min 49 s of wall
time, and the two release runs ran side by side after it, the partition's at
six threads and the top's at eight, in about 17 minutes. With an empty pending
list, no extra benches and no faults listed, the release bars judged the same
checks as the runs inside ``make signoff`` (``runs/clean_signoff.rst``,
Release bars).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Partition flow, RTL to GDS
     - 82
     - pass
   * - Partition sign-off
     - 380
     - SIGNOFF PASS
   * - Partition floorplan and scan targets, clock-pin slew, equivalence
     - 2, 78, 5
     - pass
   * - Top flow, RTL to GDS
     - 113
     - pass
   * - Top sign-off
     - 970
     - SIGNOFF PASS
   * - Top floorplan and scan targets
     - 2
     - pass
   * - Scan shift, flat timing, port skew, clock latency
     - 5, 16, 10, 7
     - pass
   * - Drop at both powers, power breakdown, instance count
     - 143, 1, 1
     - pass
   * - Four-state reset check
     - 0
     - pass
   * - Hand-off views, plan against the integration notes, manifest
     - 19
     - pass
   * - Timing model and abstract checks
     - 12, 3
     - pass

All 19 steps passed. The verdict lines::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and with ``--release``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against ``clean_1``
-------------------

Both levels came out as in ``clean_1``. The final DEFs and the top's netlist
have the same sha256, the GDS files differ only in their time stamps (equal
once the BGNLIB and BGNSTR dates are cleared), and every sign-off figure of
both levels is equal. The power breakdown, both drop maps, the bump currents,
the model check, the port skew and the strap and bump plan are equal to the
byte. So every figure of ``runs/clean_signoff.rst``, ``runs/power_drop.rst``,
``runs/handoff_views.rst`` and the integration notes holds for release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
   * - Setup at SS, partition, top, flat (ps)
     - +11.1, +76.5, +40.4
   * - Hold at FF, partition, top, flat (ps)
     - +8.5, +3.5 (``shift``; +9.5 in ``func``), +8.6
   * - Port registers off the mean clock arrival
     - 18.7 ps at most (limit 30)
   * - Peak power, memories at the specification's figures
     - 117.09 mW (sign-off's ``power_mw`` 226.30 mW)
   * - Flat drop at 1.25 times that power, VDD and VSS
     - 0.70% and 0.94% (conservative case 1.74% and 2.07%)
   * - Die area, partition and top (um2)
     - 11,944 and 60,914 (goals 11,950 and 60,920)
   * - Instances without fill, SLVT share
     - 121,856 in the block; SLVT 10.2% and 2.2%
   * - Worst timing-model difference
     - 4.5 ps optimistic at the top (``din_data`` hold, SS), 4.7 ps at the
       partition (``cfg_pilot`` hold, SS), limit 5 ps

Views
-----

``build/views/MANIFEST.txt`` lists every view with its level, kind, corner or
mode, size and sha256, and names commit ab21ce6 with a clean tree, the flow
results and the sign-off runs (both PASS).

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``pnc_top``
     - GDS with the partitions merged, LEF (pins on M4, supply on M9,
       obstructions M1 to M8), Liberty at slow, typical and fast for ``func``
       and for ``shift``, netlist, SPEF at SS, TT and FF, SDC for ``func`` and
       ``shift``, the strap and bump plan as tables and a bump CSV
   * - ``pnc_part``
     - GDS, LEF (supply on M6, obstructions M1 to M6), Liberty at slow,
       typical and fast, netlist, SPEF at SS, TT and FF, SDC for ``func`` and
       ``shift``

The kit's extraction rules give the same RC at every corner, so each level's
three SPEF files are one extraction.

CI
--

``.ci/run`` passed in a fresh clone with an empty home folder in 6 min 49 s,
on commit d0fd929, whose change from ab21ce6 is a run record alone.

What is open
------------

* Memory timing and power rest on the kit's typical-only views and the
  specification's figures, so every figure through them is an estimate.
* The top's hold margin in ``shift`` at FF is 3.5 ps beyond the 8 ps
  uncertainty, on ``scan_in[17]`` into the stripe's chain.
* Not run: an equivalence proof of our own on the routed top (sign-off's
  ``equiv`` and ``rtl`` passed), shift simulation with cell delays, ATPG.
* Ten mutant survivors across both levels that no legal stimulus reaches (the
  verification note).
