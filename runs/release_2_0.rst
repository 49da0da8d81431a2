Release 2.0
===========

Release 2.0 of Mauritius-PNC is commit a03567c: release 1.7's function in
the RTL, both levels laid out again from it on release 1.5's floorplans,
every spare back and the partition tree's pick (the note "Release 2.0", its
review DR99 to DR107). We built it once from a fresh clone of that commit
with an empty build folder. ``make signoff`` laid out both levels for
833 ps, signed off the four configurations and ran every own check at both
grades. Then sign-off ran with the release bars on the four configurations.
The run is ``release_2_0``.

.. code-block:: sh

   git clone . ../release_2_0 && cd ../release_2_0 && git checkout a03567c   # from a checkout
   mkdir -p ../release20-build && ln -s ../release20-build build             # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part.toml --release -j 3 --out build/signoff/pnc_part_release
   signoff run signoff/pnc_part_1200.toml --release -j 3 --out build/signoff/pnc_part_1200_release
   signoff run signoff/pnc_top.toml --release -j 3 --out build/signoff/pnc_top_release
   signoff run signoff/pnc_top_1200.toml --release -j 3 --out build/signoff/pnc_top_1200_release

The clone stands beside the checkout, where sign-off finds the locked
limits. ``NUM_CORES=8`` pins both flows, the four sign-off runs inside
``make signoff``, the partition's equivalence proof and the tree pick, and
the own checks run at four threads, the timed simulation at four a corner
and the faults four at a time. ``make signoff`` took 1 h 40 min 9 s of wall
time, under the plan's two hours, while the four release runs and CI
(``ci20``, 18 minutes) shared the machine. The partitions' release runs
started once the partition's layout existed inside ``make signoff``, and
the tops' once the top's did, at three threads each.

The final DEFs of both levels equal those of the trial build ``trial_2_0``
byte for byte, and so do the four sign-off reports' figures but the RTL
simulation's time.

Global route left 33 tracks of overflow in the partition (release 1.5: 1)
and 2 in the top, and detailed routing ended with no violation at either
level.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Partition flow with the tree pick, sign-off at 930 and 833 ps,
       floorplan, clock slew at both grades, proof
     - 80, 386, 377, 2, 71, 67, 8
     - pass, SIGNOFF PASS twice
   * - Top flow, sign-off at 930 and 833 ps, floorplan, clock slew at both
       grades
     - 102, 1221, 1031, 1, 95, 82
     - pass, SIGNOFF PASS twice
   * - Across levels at 930 ps: scan shift with its counts, flat timing,
       port skew, clock latency, hold requirement at ``din_data``, drop map,
       power breakdown
     - 5, 16, 10, 9, 2, 231, 3
     - pass
   * - The same at 833 ps but scan shift and hold requirement
     - 20, 12, 9, 224, 3
     - pass
   * - Instances, spare check with no spare taken
     - 1, 2
     - pass
   * - Timed simulation at SS and FF, side by side
     - 1519
     - pass, every APB case and the scan shift at both
   * - Four-state, clamp cases, clamp faults, lock faults, queue
       assertions, counter gate
     - 0, 5, 92, 229, 31, 25
     - pass, 14 of 14 and 33 of 33 faults caught
   * - Views against release 1.7's and the integration notes, timing model
       and abstract checks
     - 22, 13, 3
     - pass

All 37 steps passed (``37 passed, 0 failed``).

The verdict lines in ``make signoff``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and of the own checks that close a target::

    CLOCK TREE PICK 44 mean_ps 192.1 of 44 192.1, 45 193.2, 46 197.5, 47 192.4, 48 203.3
    SCAN SHIFT PASS 1771 bits over 20 chains
    FLAT TIMING PASS
    PORT HOLD din_data SS pins 512 least 78.7 mean 91.9 most 103.6 ps
    INSTANCE COUNT PASS
    SPARE CHECK PASS
    TIMED APB PASS
    TIMED SCAN SHIFT PASS
    CLAMP FAULTS PASS: 14 of 14 caught
    LOCK FAULTS PASS: 33 of 33 caught
    RELEASE COMPARE PASS: 0 differences from the release
    DOC TABLES PASS: 5 tables compared with doc/integration.rst

With ``--release``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' release runs took 14 min 53 s and 15 min 3 s, the tops' 44
min 40 s and 44 min 6 s, at three threads each.

``signoff/pending`` is empty.

The layout against release 1.7
------------------------------

Release 1.7's figures come from its run ``release_1_7``, release 2.0's from
``release_2_0``. Sign-off figures are each configuration's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 2.0
   * - Setup at SS, partition (both grades)
     - +13.1 ps
     - +23.8 ps
   * - Setup at SS, top, 1.075 and 1.2 GHz
     - +180.7 and +83.7 ps
     - +185.1 and +88.1 ps
   * - Setup at SS, flat, 1.075 and 1.2 GHz
     - +118.1 and +21.1 ps
     - +128.6 and +31.6 ps
   * - Hold at FF, partition and top
     - +6.6 and +8.5 ps
     - +8.3 and +9.0 ps
   * - Hold at FF, flat, ``func`` and ``shift``
     - +8.5 and +8.3 ps
     - +8.3 and +8.3 ps
   * - Sign-off ``power_mw``, top and partition, 1.075 GHz
     - 215.11 and 49.29 mW
     - 214.38 and 49.10 mW
   * - Sign-off ``power_mw``, top and partition, 1.2 GHz
     - 233.30 and 53.36 mW
     - 232.49 and 53.15 mW
   * - Logic power at the workload, 1.075 and 1.2 GHz
     - 53.57 and 59.71 mW
     - 52.85 and 58.91 mW
   * - Sign-off drop, top and partition, 1.075 GHz
     - 8.66 and 2.26 mV
     - 8.61 and 2.34 mV
   * - Sign-off drop, top and partition, 1.2 GHz
     - 9.56 and 2.43 mV
     - 9.46 and 2.61 mV
   * - Own drop map at 1.25 times peak power, VDD and VSS, 1.075 GHz
     - 0.90% and 0.92%
     - 0.76% and 0.83%
   * - The same at 1.2 GHz
     - 1.01% and 1.02%
     - 0.85% and 0.92%
   * - Port registers off the flat mean, worst (SS)
     - 23.5 ps
     - 18.4 ps
   * - Clock-path slew, worst at SS, top and partition
     - 47.7 and 46.9 ps
     - 38.0 and 39.1 ps
   * - SLVT share, partition and top
     - 5.5% and 1.0%
     - 5.9% and 0.5%
   * - Placed instances without fill
     - 122,583 (4 x 24,209 + 25,747)
     - 122,348 (4 x 24,064 + 26,096)
   * - Scan flops on 20 chains, stripe
     - 17,809, 3,176 and the lock's spare flop
     - 17,809, 3,177
   * - Spares, partition and stripe
     - 590 and 419 left (50 and 13 taken)
     - 640 and 432, none taken
   * - Partition tree, mean arrival at SS (sign-off)
     - 192.1 ps
     - 180.2 ps
   * - The top's shift hold buffers
     - 509
     - 202
   * - Partition utilization at global placement
     - 54.5% (release 1.5's placement)
     - 54.5%

Against the plan's expected figures, every figure lies within its range
but two, both better than planned. The top's shift hold buffers came to 202
where the plan gave 350 to 509, and the own drop map fell by 0.14 to 0.16
point where the plan gave 0.1. The partition's setup gain (+10.7 ps) lies
inside the plan's 15 ps, and instances (122,348) lie 34 above the plan's
122,314, 122,621 less the 307 fewer hold buffers. The partition's sign-off
drop rose by 0.08 and 0.18 mV, within the plan's 1 mV. Port skew came to
18.4 ps where the review estimated about 14 ps. We did not trace the
drop map's fall, the setup gain or the port skew further.

The partition tree
------------------

The pick chose 44 of the five slew aims::

    CLOCK TREE PICK 44 mean_ps 192.1 of 44 192.1, 45 193.2, 46 197.5, 47 192.4, 48 203.3
    CLOCK TREE MATCH PASS Latency 192.0 - 204.8 ps, skew 12.7 ps, largest slew at a register 34.8 ps, wire 5879 um

The record `Partition clock tree <partition_clock_tree.rst>`__ (Release
2.0: the fix as built) gives the tree against releases 1.4, 1.5 and 1.7.
In short, the mean arrival at SS fell from 192.1 to 180.2 ps at sign-off,
the hold requirement at ``din_data`` from 115.4 to 91.9 ps on average
(132.9 to 103.6 ps at most), and the top's shift hold buffers from 509 to
202.

Scan and spares
---------------

As planned (DR100), chain 19, the northern band of the stripe, holds 795
flops and inverts, and chain 17 is back at 794::

    chain 16 flops 794 pclk_flops 148 hops_um 1126.3
    chain 17 flops 794 pclk_flops 248 hops_um 1214.4
    chain 18 flops 794 pclk_flops 246 hops_um 1172.7
    chain 19 flops 795 pclk_flops 181 hops_um 1108.0

The scan shift check traced the chains in the final netlists, held the
planned counts and shifted random bits through all 20 chains::

    spare flops of each partition 32, tied and on no chain
    spare flops of pnc_top 72, tied and on no chain
    SCAN COUNTS partition 3658 on 4 chains (914 915 914 915), stripe 3177 on chains 16 to 19 (794 794 794 795, spread 1), block 17809 on 20 chains, taken spare flops on chains: partition 0, stripe 0
    SCAN COUNTS HELD partition 3658, stripe 3177, stripe spread at most 1
    SCAN SHIFT PASS 1771 bits over 20 chains

The spare check found every group whole and tied, none taken::

    groups 32 spares 640 used 0 inputs_tied 1472 registers 3658
    farthest_register_um 14.7 g_slice\[0\].u_slice.u_derotator.derotated\[0\]$_DFF_P_ nearest spare_group08
    groups 18 spares 432 used 0 inputs_tied 1116 registers 3181
    farthest_register_um 17.0 u_time.g_component\[1\].u_filter.high_products\[55\]$_DFF_P_ nearest spare_group09
    SPARE CHECK PASS

What failed on the way
----------------------

* The first start of the trial build ``trial_2_0`` ran from a clone taken
  before ``scripts/signoff.sh`` was committed, so it ran release 1.7's
  script. We stopped it. Its folder's last sign-off output was still there
  when the second start signed off the partition, which sign-off refused
  ("holds files that signoff did not write"). The partition's flow was
  already built, so the trial went on from its sign-off with the same steps.
* In the trial, both tops failed sign-off's ``record`` check alone: wire
  length 152.7 mm against the 166.5 mm recorded for release 1.5, and 2,644
  excepted endpoints against 2,642. Both move with a new layout, which
  carries 202 shift hold buffers where 1.5 had 509. We recorded the four
  configurations' figures from the trial (``--record``, each SIGNOFF PASS)
  before the release commit.
* In the trial, ``make views`` compared equal with release 1.7's views, and
  then failed on the integration notes' bump tables, whose currents were
  release 1.7's. They now hold the currents that the run writes.
* The trial's commit did not yet hold the fault targets, so its clamp and
  lock fault steps failed. They ran on main's source beside it (the
  verification note, Release 2.0).

Not run or unchecked
--------------------

* Timed simulation at TT and of scan capture, an equivalence proof of our
  own on the routed top, and ATPG.
* Release 1.7's patterns against 2.0's chains. The chains are stitched
  again, so the patterns are generated again.
