Release 1.2
===========

Release 1.2 of Mauritius-PNC is commit 9315afb: the counter clear of release
1.1 in the RTL, the derotator that registers its partial sums (the note Power
recovery, release 1.2), the top's 60 ps clock-path limit with the stripe's
tree built to it, and both levels laid out again from RTL on release 1.1's
floorplan, grid and bumps. We built it once from a fresh clone of that commit
with an empty build folder. ``make signoff`` built both levels, signed them
off, ran the own checks and collected the views. Then sign-off ran with the
release bars on both levels. The run is ``release_1_2``.

.. code-block:: sh

   git clone . ../release_1_2 && cd ../release_1_2 && git checkout 9315afb   # from a checkout
   mkdir -p ../release12-build && ln -s ../release12-build build             # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part.toml --release -j 6 --out build/signoff/pnc_part_release
   signoff run signoff/pnc_top.toml --release -j 6 --out build/signoff/pnc_top_release

The clone stands beside the checkout, where sign-off finds the locked limits.
``NUM_CORES=8`` pins both flows, both sign-off runs inside ``make signoff`` and
the partition's equivalence proof; the own checks run at four threads.
``make signoff`` took 35 min 35 s of wall time. The partition's release run
started while the top's sign-off ran inside ``make signoff``, and the top's
once that had passed. CI ran beside it in a clone of the same commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Partition flow, sign-off, floorplan, clock slew, proof
     - 93, 405, 1, 71, 7
     - pass, SIGNOFF PASS
   * - Top flow, sign-off, floorplan, clock slew
     - 105, 1013, 1, 82
     - pass, SIGNOFF PASS
   * - Across levels: scan shift, flat timing, port skew, clock latency
     - 7, 26, 15, 15
     - pass
   * - Drop map at both powers
     - 176
     - FAIL, one item (below)
   * - Power breakdown, instances, four-state, queue assertions, counter
       gate
     - 2, 0, 1, 42, 27
     - pass
   * - Views compared with release 1.1, timing model and abstract checks
     - 25, 17, 4
     - pass

21 of the 22 steps passed. The verdict lines::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and with ``--release``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run took 7 min 54 s and the top's 21 min 35 s.
Sign-off's release bars took the pending list's two project rows (the
partition's utilization and the drop map's agreement item) without remark,
since neither names one of its checks.

The failed step is ``make top-ir-map``. Every drop limit holds, and our own
analysis at sign-off's power agrees with sign-off's worst drop of each level
within 0.071 mV, but at one partition node it differs by more than the
check's 5% of the worst::

    miss agreement partition VDD: an instance differs by 0.158 mV
    miss agreement partition VSS: an instance differs by 0.147 mV
    IR MAP FAIL

The node lies beside the landing points at (17.28, 44.92) and (19.44, 44.28),
under ``clkbuf_leaf_18_clk`` and ``clock_macro_1_buffer``. The same instance
powers reach both analyses, and neither the thread count nor the contact
resistance moves the difference. A source square sized to the strap's width
there, as sign-off takes its point, made it 0.168 mV. We did not find the
cause. The check and its tolerance stay as they are, and the item stands in
the pending list.

Against release 1.1
-------------------

The layouts are those of ``trial_1_2`` (``runs/power_recovery.rst``): the
final DEFs of both levels are equal, and so are the power breakdown, drop map,
instance count, model check, port skew, clock slew, clock latency, scan shift
and the views' plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_1``
     - ``release_1_2``
   * - Logic power at the workload (limit 58.2 mW)
     - 64.7 mW (4 x 15.01 + 4.67)
     - 51.87 mW (4 x 11.79 + 4.70)
   * - Sign-off's ``power_mw``: top, partition
     - 226.32, 52.15 mW
     - 213.52, 48.94 mW (goals 219.8 and 50.5)
   * - Memories' table power
     - 109.21 mW
     - 109.26 mW
   * - Setup at SS: partition, top, flat (ps)
     - +11.1, +76.3, +40.4
     - +27.3, +56.6, +36.2
   * - Hold at FF: partition, top ``func``, top ``shift``, flat (ps)
     - +8.5, +9.5, +8.9, +8.6
     - +6.7, +8.7, +6.5, +6.5
   * - Port registers off the mean clock arrival (limit 30 ps)
     - 18.8 ps
     - 18.9 ps (partition 2, SS)
   * - Top clock slew at SS, FF, TT (limit 60 ps, at TT only in 1.1)
     - 66.1, 49.9, 54.5 ps
     - 41.7, 32.7, 33.9 ps
   * - Flat drop at 1.25 times peak power, VDD and VSS
     - 0.70% and 0.94% (conservative 1.74% and 2.07%)
     - 0.86% and 0.82% (conservative 1.72% and 2.04%)
   * - Partition utilization at global placement
     - 52.6%
     - 49.2% (open, below 54% within 2 points)
   * - SLVT share, routed: partition, top
     - 10.2%, 2.2%
     - 12.5%, 2.6%
   * - Instances without fill, block
     - 121,901
     - 114,528
   * - Scan flops
     - 21,136
     - 17,040
   * - Coverage: top lines and branches; partition
     - 99.3%, 96.0%; 100%, 98.5%
     - 99.3%, 96.1%; 100%, 98.6%
   * - Mutants caught, all and control: top; partition
     - 29, 17; 27, 17
     - 29, 17; 27, 17

The top's setup at SS fell by 19.7 ps, and its worst path now runs from
``u_config.active[276]`` into the time pass's filter. We did not trace what
moved it. The flat drop on VDD rose although the power fell. The partition's
own worst VDD drop at sign-off's power rose from 2.11 to 2.67 mV, at clock
buffers of its new tree, and the worst flat VDD node of the specification's
case is a partition clock buffer in both releases
(``u_part3/clkbuf_3_4__f_clk`` in 1.2). Both stay well inside their limits.

Views
-----

``build/views/MANIFEST.txt`` names commit 9315afb with a clean tree, both
sign-off runs (PASS), the bump currents of this run's drop and the comparison
with release 1.1's hand-off views kept in the tree::

    RELEASE COMPARE PASS: 0 differences from the release

Both LEF abstracts, the strap and bump plan and the bump table equal release
1.1's, with the current columns free. The notes' bump tables match this run's
plan (DOC TABLES PASS). The abstract check found 12 labels of each supply on
the top's M9 pins from the main flow's label step, and the model check passed
(MODEL CHECK PASS).

CI
--

``.ci/run`` passed in a fresh clone of 9315afb with an empty home folder in
7 min 41 s, beside ``make signoff``, and again at ade2e38, where the assertion
checks share their copy step, in 7 min 13 s: the model tests, the function checks of
both levels, the queue assertion and counter gate checks, the partition's
flow through global placement, top synthesis and the early sign-off of both
levels.

What is open
------------

* The partition's utilization, 49.2% at global placement, below the
  specification's band, on the unchanged outline (DR28).
* The drop map's agreement item above.
* Memory timing and power rest on the kit's typical-only views and the
  specification's figures, and glitch power is in no figure.
* Not run: an equivalence proof of our own on the routed top (sign-off's
  ``equiv`` and ``rtl`` passed), shift simulation with cell delays, ATPG.
