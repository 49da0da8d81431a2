Release 1.7
===========

Release 1.7 of Mauritius-PNC is commit bf01012: release 1.6 with CONTROL.LOCK
added by a metal-only ECO on the stripe's spare cells, one of them a spare
flop (the note "Register lock, release 1.7", the record `Register lock ECO of
release 1.7 <eco_register_lock.rst>`__). We built it once from a fresh clone
of that commit with an empty build folder. ``make signoff`` laid out release
1.5's two levels from RTL and signed off its partition, ran release 1.6's
clamp ECO on the partition and signed off its two configurations, built
release 1.6's top around it, then ran the lock ECO on that top, signed off
the top's two configurations and ran every own check on release 1.7's layout
at both grades. Then sign-off ran with the release bars on release 1.7's
four configurations. The run is ``release_1_7``.

.. code-block:: sh

   git clone . ../release_1_7 && cd ../release_1_7 && git checkout bf01012   # from a checkout
   mkdir -p ../release17-build && ln -s ../release17-build build             # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part_clamp.toml --release -j 3 --out build/signoff/pnc_part_clamp_release
   signoff run signoff/pnc_part_clamp_1200.toml --release -j 3 --out build/signoff/pnc_part_clamp_1200_release
   signoff run signoff/pnc_top_lock.toml --release -j 3 --out build/signoff/pnc_top_lock_release
   signoff run signoff/pnc_top_lock_1200.toml --release -j 3 --out build/signoff/pnc_top_lock_1200_release

``make signoff`` took 1 h 12 min 15 s of wall time at eight threads. The
partitions' release runs started once the clamp ECO's layout existed inside
``make signoff``, and the tops' once the lock ECO's did, at three threads
each, so they shared the machine with it. Release 1.5's other three
configurations and release 1.6's top are not signed off in this run. Their
release runs signed them off at their commits (``release_1_5``,
``release_1_6``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Release 1.5: partition flow, its sign-off at 930 ps, top flow, both
       floorplan checks
     - 68, 307, 87, 2, 1
     - pass, SIGNOFF PASS
   * - Clamp ECO: patched copy, partition synthesis, edit on metal
     - 23, 9, 11
     - pass
   * - Clamp ECO partition sign-off at 930 and 833 ps, clock slew at both,
       top around it
     - 313, 308, 62, 58, 15
     - pass, SIGNOFF PASS twice
   * - Lock copy: source, model tests, bench, 33 lock faults, four-state
     - 22, 1, 15, 523, 0
     - pass
   * - Lock ECO: top synthesis, edit on metal
     - 8, 17
     - pass
   * - Lock top sign-off at 930 and 833 ps, clock slew at both
     - 834, 872, 78, 77
     - pass, SIGNOFF PASS twice
   * - Across levels at 930 ps: scan shift, flat timing, port skew, clock
       latency, drop map, power breakdown
     - 5, 16, 10, 9, 211, 2
     - pass
   * - The same at 833 ps but scan shift
     - 21, 13, 11, 217, 2
     - pass
   * - Instances, spare check with both ECOs' lists, four-state, queue
       assertions, counter gate
     - 1, 3, 1, 38, 26
     - pass
   * - Views against release 1.6's and the integration notes, timing model
       and abstract checks
     - 23, 12, 3
     - pass

All 43 steps passed (``43 passed, 0 failed``). The verdict lines in ``make signoff``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_clamp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top_lock: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_lock_1200: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` on release 1.7's four configurations::

    SIGNOFF PASS pnc_part_clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_part_clamp_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top_lock: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pnc_top_lock_1200: 31 passed; not applicable: antenna, rebuilt, faults

The partitions' release runs took 11 min 54 s and 12 min 31 s, the tops' 35
min 16 s and 37 min 36 s, at three threads each.

``signoff/pending`` is empty.

The ECO against its goals
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Top (lock)
     - Partition (clamp)
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0
     - 0, 0, 0 (``cells_resized`` 0)
     - 0, 0, 0
   * - ``nets_rerouted``
     - at most 60 (top), 240 (partition)
     - 40
     - 200
   * - Frozen layers
     - M8, M9, V7, V8, V9 and the bump layer held (top)
     - 0 changes
     -

Spares taken in the stripe 13 (group 00 ``SDFHx1``, ``INVx2``, ``AO22x1``,
``AO21x1``, ``NAND2xp5``, ``OAI21xp5``; group 01 ``AO21x1``, two ``AO22x1``,
``OR4x1``, ``AND4x1``, ``OAI21xp5``, ``AOI21xp5``), 419 left, 71 of them
flops. The partitions keep 590 each. The views equal release 1.6's
(RELEASE COMPARE PASS, 0 differences), and the bump tables equal the
integration notes' (DOC TABLES PASS, 5 tables).

Results beside release 1.6
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.075 GHz, 1.6 / 1.7
     - 1.2 GHz, 1.6 / 1.7
   * - Setup at SS, top (sign-off)
     - +180.7 / +180.7 ps
     - +83.7 / +83.7 ps
   * - Setup at SS, partition (sign-off)
     - +13.1 / +13.1 ps
     - +13.1 / +13.1 ps
   * - Setup at SS, flat
     - +118.1 / +118.1 ps
     - +21.1 / +21.1 ps
   * - Hold at FF, top and partition (sign-off)
     - +8.5 and +6.6 / the same
     - the same
   * - Hold at FF, flat, ``func`` and ``shift``
     - +8.5 and +8.3 / +8.5 and +8.3 ps
     - the same
   * - ``power_mw``, top
     - 215.11 / 215.11 mW
     - 233.30 / 233.30 mW
   * - Logic power at the workload
     - 53.57 / 53.57 mW
     - 59.71 / 59.71 mW
   * - Sign-off drop, top and partition
     - 8.66 and 2.26 / 8.66 and 2.26 mV
     - 9.56 and 2.43 / 9.56 and 2.43 mV
   * - Flat drop map, specification's case
     - 0.90 and 0.92% / the same
     - 1.01 and 1.02% (1.7)
   * - Port registers against the flat mean
     - 23.6 / 23.5 ps
     - the same
   * - Clock slew, top at SS
     - 47.6 / 47.7 ps
     - the same

The lock's flop is clocked 0.2 to 0.3 ps after ``bypass`` on the CONTROL
branch, whose arrival the stub moved by 0.5 to 1.0 ps. Hold at FF on the new
hops: ``lock`` ``SI`` +23.2 ps in both modes, ``lock`` ``D`` +29.6 ps in
``func``, ``prdata[1]`` +56.3 ps (1.6: +41.2). The record of the ECO gives
every touched path.

Against the main build
----------------------

The final DEFs of release 1.5's top, of the clamp ECO's partition and top and
of the lock ECO's top, with the lock's lists of spares taken and of nets
routed again, equal those of the main build ``trial_1_7`` byte for byte, so
the figures of the ECO's record and of the README are this run's.

CI
--

CI passed in a fresh clone with an empty home folder at 0960aa6, which adds
the records of the ECO, the timed simulation and the release note to
bf01012 and changes no build step (16 steps, 11 min 15 s, among them the
release 1.7 copy's model tests, bench and function checks of
``pnc_top_lock``, the 833 ps APB runs and the early sign-off of both grades).
An earlier attempt at the same commit was stopped by hand while it ran, so
its log does not count.
