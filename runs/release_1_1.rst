Release 1.1
===========

Release 1.1 of Mauritius-PNC is commit 6351106: release 1.0 with the
counter-clear ECO on its routed top (``runs/eco_counter_clear.rst``). We built
it once from a fresh clone of that commit with an empty build folder. ``make
signoff`` rebuilt both 1.0 levels, ran the ECO on that top, signed off all four
configurations, ran the own checks on both tops and collected the 1.1 views.
Then sign-off ran with the release bars on all four. The run is
``release_1_1``.

.. code-block:: sh

   git clone . ../release11 && cd ../release11 && git checkout 6351106   # from a checkout
   mkdir -p ../release11-build && ln -s ../release11-build build        # empty build folder
   NUM_CORES=8 make signoff
   signoff run signoff/pnc_part.toml --release -j 3 --out build/signoff/pnc_part_release
   signoff run signoff/pnc_top.toml --release -j 4 --out build/signoff/pnc_top_release
   signoff run signoff/pnc_part_counter_clear.toml --release -j 3 --out build/signoff/pnc_part_counter_clear_release
   signoff run signoff/pnc_top_counter_clear.toml --release -j 5 --out build/signoff/pnc_top_counter_clear_release

The clone stands beside the checkout, where sign-off finds the locked limits.
``NUM_CORES=8`` pins both flows, the ECO's router sessions, the four sign-off
runs inside ``make signoff`` and the partition's equivalence proof; the own
checks run at four threads. ``make signoff`` took 65 min 28 s of wall time.
The two 1.0 release runs started while the ECO's sign-off was running, and the
two 1.1 ones after ``make signoff``, side by side, with the thread counts
above.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - Partition flow, sign-off, floorplan, clock slew, proof
     - 84, 431, 3, 79, 5
     - pass, SIGNOFF PASS
   * - Top flow (1.0), sign-off, floorplan
     - 98, 1104, 2
     - pass, SIGNOFF PASS
   * - 1.0 across levels: scan shift, flat timing, port skew, clock latency,
       drop, power, instances, four-state
     - 8, 26, 14, 11, 208, 2, 1, 1
     - pass
   * - Patched copy, its synthesis, the ECO layout
     - 6, 8, 32
     - pass
   * - Sign-off of the partition on the patched copy, of the ECO's top
     - 417, 1028
     - SIGNOFF PASS
   * - 1.1 across levels: floorplan, clock slew, scan shift, flat timing, port
       skew, drop, power, instances, four-state, queue assertions
     - 2, 84, 7, 18, 10, 151, 1, 0, 1, 38
     - pass
   * - 1.1 views compared with 1.0, timing model and abstract checks
     - 24, 19, 4
     - pass

All 34 steps passed. The verdict lines::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_part_counter_clear: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top_counter_clear: 31 passed; not applicable: antenna, rebuilt, faults

and with ``--release``::

    SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pnc_part_counter_clear: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pnc_top_counter_clear: 31 passed; not applicable: antenna, rebuilt, faults

The release runs took 15 min 21 s, 32 min 37 s, 15 min 54 s and 27 min 7 s.
With an empty pending list, no extra benches and no faults listed, the release
bars judged the same checks as the runs inside ``make signoff``.

Against release 1.0
-------------------

The 1.0 levels came out as in ``release_1_0``: the final DEFs of both levels
are equal, and so are their sign-off figures, flat timing, port skew, drop and
power. The ECO's top is the one that the runs of ``runs/eco_counter_clear.rst``
describe, with the same DEF, netlist, new cells and changed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_1``
   * - Setup at SS: partition, top, flat (ps)
     - +11.1, +76.5, +40.4
     - +11.1, +76.3, +40.4
   * - Hold at FF: partition, top ``func``, top ``shift``, flat (ps)
     - +8.5, +9.5, +3.5, +8.6
     - +8.5, +9.5, +8.9, +8.6
   * - Top hold, worst of all modes and corners (ps)
     - +3.5 (``shift`` FF)
     - +6.1 (``shift`` TT)
   * - Setup in ``shift`` at SS, top (ns)
     - +5.119
     - +5.051
   * - Port registers off the mean clock arrival (limit 30 ps)
     - 18.7 ps (stripe, FF)
     - 18.8 ps (stripe, FF)
   * - Peak power, memories at the specification's figures
     - 117.09 mW (stripe logic 4.647 mW)
     - 117.11 mW (stripe logic 4.670 mW)
   * - Sign-off's ``power_mw``
     - 226.30 mW
     - 226.32 mW
   * - Flat drop at 1.25 times peak power, VDD and VSS
     - 0.70% and 0.94% (conservative 1.74% and 2.07%)
     - the same
   * - Sign-off drop of the top, worst rail
     - 1.655%
     - 1.655%
   * - DRC beyond the stock block's classes
     - 0
     - 0
   * - Instances without fill, block
     - 121,856
     - 121,901
   * - Scan flops, stripe chains
     - 21,120; 790 each
     - 21,136; 796, 790, 800, 790
   * - Worst timing-model difference
     - 4.5 ps (top), 4.7 ps (partition), optimistic
     - the same
   * - Top clock slew: SS, FF, TT (limit 60 ps at TT)
     - not measured in ``make signoff``
     - 66.1, 49.9 and 54.5 ps

The top's hold in ``shift`` at FF moved on the same path, ``scan_in[17]``
into ``u_status.snapshot[42]``, since the port budgets follow the mean clock
arrival and the new registers moved it (``runs/eco_counter_clear.rst``).

Views
-----

``build/views/MANIFEST.txt`` names commit 6351106 with a clean tree, the ECO
(``eco/counter_clear.patch`` with its sha256), the ECO's results and sign-off
run (PASS), the partition's, the bump currents of the ECO's drop, and the
comparison with 1.0::

    RELEASE COMPARE PASS: 0 differences from the release

The top's LEF abstract (146.88 x 414.72 um, 1,157 pins, obstructions M1 to
M8) and its strap and bump plan equal those written from the 1.0 database in
the same call. The abstract check found 12 labels of each supply on the top's
M9 pins, and passed both levels. The model check passed, its worst optimism
4.5 ps at the top and 4.7 ps at the partition (limit 5 ps).

CI
--

``.ci/run`` passed in a fresh clone of 6351106 with an empty home folder in
8 min 39 s, while ``make signoff`` ran beside it: 11 steps, among them the
patched copy, its model tests, the ECO configuration's lock, design and bench
checks and the queue assertion check.

What is open
------------

* Memory timing and power rest on the kit's typical-only views and the
  specification's figures.
* The top's clock tree reaches 66.1 ps of slew at SS at four buffer inputs of
  a gated branch. Only the typical corner has a limit at the top (60 ps), and
  release 1.0's tree is the same.
* The mutant drawn in the new clock gate enable (survivor 104) changes no
  output and stays a survivor.
* Not run: an equivalence proof of our own on the routed top (sign-off's
  ``equiv`` and ``rtl`` passed), shift simulation with cell delays, ATPG.
