Clean-checkout sign-off of both levels
======================================

We rebuilt both levels from RTL to GDS in a fresh clone of main, with an empty
build folder, and ran the sign-off command and every own check on the result.
The run is ``clean_1``.

.. code-block:: sh

   git clone . ../clean1 && cd ../clean1 && git checkout 68570c2   # from a checkout
   mkdir -p ../clean1-build && ln -s ../clean1-build build          # empty build folder
   NUM_CORES=8 make signoff

The clone stands beside the checkout, where sign-off finds the locked limits
it compares. ``NUM_CORES=8`` pins the flows of both levels, both sign-off runs (``-j 8``) and
the partition's equivalence proof. The own checks run at their fixed count of
four threads (``TOP_CORES``). The whole run took 29 min 41 s of wall time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time (s)
     - Result
   * - Partition flow, RTL to GDS and views
     - 8
     - 67
     - pass
   * - Partition sign-off
     - 8
     - 360
     - SIGNOFF PASS
   * - Partition floorplan and scan targets
     - 4
     - 2
     - pass
   * - Partition clock-pin slew, 3 corners, 2 modes
     - 4
     - 76
     - pass
   * - Partition equivalence proof
     - 8
     - 5
     - pass
   * - Top flow, RTL to GDS
     - 8
     - 104
     - pass
   * - Top sign-off
     - 8
     - 953
     - SIGNOFF FAIL, on ``record`` alone
   * - Top floorplan and scan targets
     - 4
     - 2
     - FAIL, no bump pads found
   * - Scan shift, 20 chains
     - 1
     - 5
     - pass
   * - Flat timing, 2 modes, 3 corners
     - 4
     - 18
     - pass
   * - Port-register skew, 3 corners
     - 4
     - 12
     - pass
   * - Flat drop map, both powers
     - 4
     - 140
     - pass
   * - Power breakdown
     - 1
     - 1
     - pass
   * - Four-state reset check
     - 4
     - 0
     - pass
   * - Hand-off views
     - 4
     - 18
     - FAIL, one bump current 0.1 mA off in the integration notes
   * - Timing model check
     - 4
     - 13
     - pass
   * - Abstract check
     - 1
     - 4
     - pass

The verdict lines::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pnc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Failures and their causes
-------------------------

**Top record.** Sign-off compares the main figures with ``runs/signoff.csv``,
which held ``pnc_top_final``::

    fail setup_slack_ns: 0.07649, recorded as 0.096474 (within 0.0186)

Between ``pnc_top_final`` and this commit the top's build changed on purpose.
Its views of the partition are now timed from the partition's sign-off
extraction and keep the scan ports' setup checks (the hand-off views record,
``runs/handoff_views.rst``). Synthesis reads those views, so the top came out
with 11,712 cells against 11,802, and placement and repair followed another
course. The worst setup path is now ``presetn`` to ``u_apb.prdata[8]`` through
the reset delay buffers, +76.5 ps against its 930 ps bound. The worst hold is
``scan_in[17]`` to ``u_status.snapshot[42]/SI`` in ``shift`` at FF, +3.5 ps
beyond the 8 ps uncertainty, where the flow's shift hold repair had read it
above its 10 ps margin on the flow's own extraction. Both pass. We ran the top's
sign-off again with ``--record`` on the same databases (``-j 8``), which gave
``SIGNOFF PASS pnc_top: 29 passed`` and wrote the new figures, and the
partition's with ``--record`` (``-j 6``), whose figures had not moved.

**Top floorplan check.** The check looked for each bump as a 16 um square of
M9. Since the pads became five 2 um strips for rule M9.W.5, it found none::

    FAIL 0 bumps in 0 columns and 0 rows

The check now groups the M9 strips of a net and row into pads and fails on a
pad that is not five strips on a 3 um pitch (commit 2783a0e). On the same
placed DEF it passes with all 24 bumps and all 24 other targets. A copy of the
flow settings with ``GRID_M9_WIDTH = 2.5`` makes it fail again with
``FAIL 0 bumps``. The README had listed the top's floorplan check as passing
since the pad change, from a run on an earlier layout.

**Hand-off views.** The integration notes held the bump currents of the
``pnc_*_final`` databases. One bump differs at the last printed digit::

    -   1, 4, VSS, 73.44, 232.36, 14 x 16, 5, 20.7
    +   1, 4, VSS, 73.44, 232.36, 14 x 16, 5, 20.8

Its current is 20.744 mA on ``clean_1`` and was 20.751 mA before. The notes'
tables were written from ``clean_1``'s plan (commit 220ec17), and the
comparison then passes.

Release bars
------------

After the record was written, we ran sign-off with ``--release`` on the same
databases, each level in a folder of its own (``signoff run
signoff/NAME.toml --release -j N --out build/signoff/NAME_release``, ``-j 6``
for the partition and ``-j 8`` for the top)::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release applies bars that a normal run does not. Any row in
``signoff/pending`` fails instead of leaving the run open, benches listed under
``[[extra_bench]]`` stop counting, faults marked ``release = true`` are planted,
and the figures must match ``runs/signoff.csv`` (a normal run compares them
too, and ``--record`` cannot be given with ``--release``). Our pending list is
empty and we list neither extra benches nor faults, so both release runs judged
the same 34 checks as the normal runs, with the same items and the same notes.

Figures against the README
--------------------------

The README's figures came from ``pnc_part_final`` and ``pnc_top_final``
(commit 85b68c9). The two rows at the specification's memory figures were
computed on those databases with this commit's scripts, since the breakdown
and our own drop analysis are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pnc_*_final``
     - ``clean_1``
   * - Partition setup at SS, hold at FF (ps)
     - +11.1, +8.5
     - +11.1, +8.5
   * - Top setup at SS (ps)
     - +96.5
     - +76.5
   * - Top hold at FF (ps)
     - +9.3 (``func`` and ``shift``)
     - +9.5 in ``func``, +3.5 in ``shift``
   * - Flat setup at SS, hold at FF (ps)
     - +40.4, +8.6
     - +40.4, +8.6
   * - Port registers off the mean (ps)
     - stripe 20.5, partitions 13.3
     - stripe 18.7, partitions 11.1
   * - Top synthesized cells, cell area (um2)
     - 11,802, 2,622.9
     - 11,712, 2,610.4
   * - Sign-off power (mW)
     - 226.29
     - 226.30
   * - Peak power, memories at the specification's figures (mW)
     - 117.08
     - 117.09
   * - Flat drop at 1.25 times the specification's peak power, VDD and VSS
     - 0.81%, 0.94%
     - 0.70%, 0.94%
   * - Flat drop at 1.25 times sign-off's power, VDD and VSS
     - 1.74%, 2.07%
     - 1.74%, 2.07%
   * - Die area, partition and top (um2)
     - 11,944, 60,914
     - 11,944, 60,914
   * - Coverage, lines and branches, top and partition (%)
     - 99.3 and 95.3, 100 and 98.5
     - same
   * - Mutants killed, top and partition
     - 29 of 30 and 17 of 20, 27 of 30 and 17 of 20
     - same
   * - Scan flops on chains
     - 21,120
     - 21,120

The partition is the same layout: its final DEF has the same sha256
(``8b91471f...``) as ``pnc_part_final``'s, and every sign-off figure is
equal. The top differs for the reason above. The README's earlier 95.4% and
98.6% branch coverage were rounded from the same 95.34% and 98.51%.

What was not checked
--------------------

* The top's own checks ran on ``clean_1`` once, and the corrected floorplan
  check and the notes' tables again by hand on the same databases. No second
  clean run came between the fixes and this record.
* The top's constraints set no clock-path slew limit, so the own clock-pin slew
  check runs on the partition only. Sign-off's clock slew check covers both
  levels.
* The shift hold margin of 3.5 ps was not raised. An ECO on the routed top
  could buy it back. The flat timing's worst hold in ``shift`` at FF is
  +8.6 ps, and we did not trace why the port path reads less at the top
  alone.
