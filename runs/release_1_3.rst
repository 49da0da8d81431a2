Release 1.3
===========

Release 1.3 of Mauritius-PNC is commit c959371: release 1.2's RTL and
testbench on the narrower outline of the note "Area recovery, release 1.3",
a partition of 129.6 x 86.4 um and a die of 138.24 x 414.72 um, with both
levels laid out again from RTL, the grid's fix at the memories' pin edges and
our drop analysis fed over source boxes. We built it once from a fresh clone
of that commit with an empty build folder. ``make signoff`` built both levels,
signed them off, ran the own checks and collected the views. Then sign-off ran
with the release bars on both levels. The run is ``release_1_3``.

.. code-block:: sh

   git clone . ../release_1_3 && cd ../release_1_3 && git checkout c959371   # from a checkout
   mkdir -p ../release13-build && ln -s ../release13-build build             # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part.toml --release -j 6 --out build/signoff/pnc_part_release
   signoff run signoff/pnc_top.toml --release -j 6 --out build/signoff/pnc_top_release

The clone stands beside the checkout, where sign-off finds the locked limits.
``NUM_CORES=8`` pins both flows, both sign-off runs inside ``make signoff`` and
the partition's equivalence proof, and the own checks run at four threads.
``make signoff`` took 30 min 28 s of wall time. The partition's release run
started while the top was laid out inside ``make signoff``, and the top's once
the top's sign-off had passed there. CI ran beside it in a clone of the same
commit with an empty home folder, and passed in 6 min 33 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Partition flow, sign-off, floorplan, clock slew, proof
     - 65, 354, 1, 67, 7
     - pass, SIGNOFF PASS
   * - Top flow, sign-off, floorplan, clock slew
     - 92, 846, 1, 73
     - pass, SIGNOFF PASS
   * - Across levels: scan shift, flat timing, port skew, clock latency
     - 4, 15, 9, 8
     - pass
   * - Drop map at both powers
     - 196
     - pass
   * - Power breakdown, instances, four-state, queue assertions, counter
       gate
     - 1, 1, 0, 34, 21
     - pass
   * - Views compared with release 1.2, timing model and abstract checks
     - 18, 12, 3
     - pass

All 22 steps passed (``22 passed, 0 failed``). The verdict lines::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and with ``--release``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run took 7 min 22 s and the top's 18 min 33 s.
``signoff/pending`` is empty.

The floorplan check, the drop map's agreement and the views' comparison::

    PASS aspect ratio 1.5000 (1.5 to 1.7), core 129.60 x 86.40 um
    PASS utilization 52.4% (54 within 2 points), cells 2871 um2, macros 3000 um2
    top        VDD  67074/67074  9.519   9.519   +0.000  0.000  0.0000
    top        VSS  67074/67074  11.352  11.352  +0.000  0.000  0.0000
    partition  VDD  50411/50411  2.463   2.463   +0.000  0.107  0.0022
    partition  VSS  50411/50411  2.875   2.875   +0.000  0.000  0.0000
    IR MAP PASS
    RELEASE COMPARE PASS: 0 differences from the release

Against release 1.2
-------------------

The layouts are those of ``trial_1_3`` (``runs/area_recovery.rst``): the final
DEFs of both levels are equal, and so are the power breakdown, the drop map,
the instance count, both LEF abstracts and the strap and bump plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_2``
     - ``release_1_3``
   * - Partition core, die
     - 138.24 x 86.4 um, 146.88 x 414.72 um
     - 129.6 x 86.4 um, 138.24 x 414.72 um
   * - Die area: partition, top (goals 11,197.5 and 57,331.5 um2)
     - 11,944, 60,914 um2
     - 11,197, 57,331 um2
   * - Partition utilization at global placement, aspect ratio
     - 49.2% (below the band), 1.60
     - 52.4%, 1.50
   * - Setup at SS: partition, top, flat (ps)
     - +27.3, +56.6, +36.2
     - +20.4, +58.5, +28.1
   * - Hold at FF: partition, top ``func``, top ``shift``, flat ``func`` and
       ``shift`` (ps)
     - +6.7, +8.7, +6.5, +7.8, +6.5
     - +8.1, +9.7, +9.7, +8.1, +1.4
   * - Clock slew at SS: partition, top (limit 60 ps)
     - 57.9, 41.7 ps
     - 48.1, 42.3 ps
   * - Port registers off the mean clock arrival (limit 30 ps)
     - 18.9 ps
     - 16.1 ps (partition 2, SS)
   * - Logic power (limit 58.2 mW)
     - 51.87 mW
     - 50.75 mW (4 x 11.54 + 4.59)
   * - Sign-off's ``power_mw``: top, partition (goals 219.8, 50.5)
     - 213.52, 48.94 mW
     - 212.32, 48.67 mW
   * - Memories' table power (within 1% of 109.21 mW)
     - 109.26 mW
     - 109.17 mW
   * - Sign-off drop: top VDD, VSS (limit 11.9 mV); partition VDD, VSS
       (limit 3.5 mV)
     - 9.63, 11.43; 2.67, 2.56 mV
     - 9.52, 11.35; 2.46, 2.88 mV
   * - Flat drop at 1.25 times peak power, VDD and VSS (limit 3%)
     - 0.86%, 0.82% (conservative 1.72%, 2.04%)
     - 0.80%, 1.01% (conservative 1.70%, 2.03%)
   * - Instances without fill, block; SLVT share, partition and top
     - 114,528; 12.5%, 2.6%
     - 113,076; 6.9%, 2.6%
   * - Scan flops, chains shifted through
     - 17,040, 20
     - 17,040, 20 (1,580 bits)
   * - Coverage: top lines and branches; partition
     - 99.3%, 96.1%; 100%, 98.6%
     - 99.3%, 96.1%; 100%, 98.6%
   * - Mutants caught, all and control: top; partition
     - 29, 17; 27, 17
     - 29, 17; 27, 17
   * - Throughput, latency
     - 32, 208 cycles
     - 32, 208 cycles

What is open
------------

* Memory timing and power rest on the kit's typical-only views and the
  specification's figures, and glitch power is in no figure.
* The flat hold at FF in ``shift`` is 1.4 ps (6.5 ps in 1.2), at
  ``prdata[28]``. It passes, and we have not traced why it moved.
* Not run: an equivalence proof of our own on the routed top (sign-off's
  ``equiv`` and ``rtl`` passed), shift simulation with cell delays, ATPG.
