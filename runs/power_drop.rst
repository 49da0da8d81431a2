Peak power and drop by the specification's memory figures
=========================================================

The memories have no power data, so the specification counts each 256x34 at
1.6 mW and each 32x46 at 0.6 mW. Sign-off reads the kit's placeholder
internal-power tables of the memories and adds the specification's figure to
every macro instance, which gave 226.3 mW. We now give the peak power with the
memories at exactly the specification's figures, and the static drop at 1.25
times that power, with sign-off's heavier figure beside each as the
conservative case. All figures are from the clean-checkout run ``clean_1``
(``runs/clean_signoff.rst``).

Method
------

* Every cell keeps its gate-level power of sign-off's workload run
  (``power/instances.tsv`` of each level). Each memory counts exactly the
  limits' ``macro_mw``. A partition copy counts its own level's total
  (``scripts/power_breakdown.py``, ``make top-power``).
* Our own static drop (``scripts/static_drop.tcl`` in OpenROAD,
  ``make top-spec-drop``) sets every instance's power from those tables times
  1.25 and solves each rail on each level's signed-off layout. The top is fed
  over each bump's pad, the partition at its M7 landing points. Metal and via
  resistances are sign-off's, with M8 and M9 at M7's 0.401 ohm a square, above
  the extraction rules' 0.338 and 0.356.
* The same analysis at sign-off's power and sign-off's sources must agree with
  sign-off's own voltage tables, cell by cell.
* The flat map (``scripts/ir_map.py``, ``make top-ir-map``) adds the top's drop
  at each partition copy's pins to the partition's own drop, for both powers,
  and holds both to 3%.

Peak power
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Specification's figures (mW)
     - Sign-off's ``power_mw`` (mW)
     - Difference (mW)
   * - Each partition copy, of which memories
     - 27.81, 12.80
     - 52.15, 37.14
     - 24.34
   * - Stripe logic
     - 4.65
     - 4.65
     - 0
   * - Stripe register files
     - 1.20
     - 13.04
     - 11.84
   * - Block
     - 117.09
     - 226.30
     - 109.21

.. list-table::
   :header-rows: 1

   * - Macro type
     - Count
     - Specification (mW each)
     - Table power (mW each)
     - Specification (mW)
     - Sign-off (mW)
   * - ``fakeram7_256x34``
     - 32
     - 1.600
     - 3.043
     - 51.20
     - 148.57
   * - ``fakeregfile_32x46``
     - 2
     - 0.600
     - 5.921
     - 1.20
     - 13.04

The difference by macro type equals the memories' table power to the last
printed digit, so sign-off and we agree on every other cell. In a partition
copy the derotators draw 4.64 mW, logic without a unit name 2.90 mW, the clock
tree 2.51 mW and the hold buffers 0.82 mW. In the stripe the clock tree draws
1.33 mW.

Drop at 1.25 times peak power
-----------------------------

.. list-table::
   :header-rows: 1

   * - Power
     - Rail
     - Worst
     - Instance, at (um)
     - Nearest bump (um), distance
   * - Specification's, 146.4 mW, our analysis
     - VDD
     - 0.70%, 4.93 mV
     - ``u_part3/clkbuf_leaf_99_clk``, (120.53, 35.93)
     - (123.44, 32.36), 4.6 um
   * - Specification's, 146.4 mW, our analysis
     - VSS
     - 0.94%, 6.55 mV
     - ``u_part0/clkbuf_leaf_108_clk``, (120.53, 366.66)
     - (123.44, 382.36), 16.0 um
   * - Sign-off's, 282.9 mW, sign-off's tables
     - VDD
     - 1.74%, 12.18 mV
     - history register file ``g_half[1]``, (82.96, 207.26)
     - (73.44, 182.36), 26.7 um
   * - Sign-off's, 282.9 mW, sign-off's tables
     - VSS
     - 2.07%, 14.48 mV
     - history register file ``g_half[0]``, (63.52, 206.50)
     - (73.44, 232.36), 27.7 um

At the specification's power the partition alone reaches 0.27% (VDD) and 0.34%
(VSS), and a copy's pins 0.43% and 0.60%. The pictures ``runs/drop_vdd.png`` and
``runs/drop_vss.png`` draw the flat map of the specification's case, with the
scale in mV, the pads by rail and the worst instance and its nearest bump
marked. Each rail's 12 bumps carry 209.08 mA at 1.25 times the specification's
power, equal to P/V. The integration notes list each bump's current.

Our analysis at sign-off's power agrees with sign-off's tables, which
``make top-ir-map`` holds on every run.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Instances
     - Ours, worst (mV)
     - Sign-off's, worst (mV)
     - Largest difference at a cell (mV)
   * - Top, VDD
     - 69,969
     - 9.726
     - 9.741
     - 0.259
   * - Top, VSS
     - 69,969
     - 11.658
     - 11.586
     - 0.225
   * - Partition, VDD
     - 55,358
     - 2.100
     - 2.107
     - 0.079
   * - Partition, VSS
     - 55,358
     - 2.557
     - 2.557
     - 0.127

Checks seen to fail
-------------------

* A partition limits copy with each 256x34 at 1.7 mW
  (``make top-power POWER_PART_LIMITS=tests/cases/power_part_limits_off.toml``)::

      miss the partition's cells add up to 52.95 mW at sign-off's power, its power_mw is 52.15 mW
      POWER BREAKDOWN FAIL

* A top instance table with one partition copy taken out
  (``POWER_INSTANCES=tests/cases/power_instances_three_partitions.tsv``)::

      miss 24 fakeram7_256x34 in all, expected 32
      POWER BREAKDOWN FAIL

* The top's tables at the specification's power replaced by a deep drop
  (``IR_SPEC_TOP_TABLES=tests/cases/ir_map_deep_drop``)::

      miss specification VDD: 8.57% at u_time.sum_valid$_SDFF_PP0_, over 3.0%
      IR MAP FAIL

* Bump tables with one pad's current alone
  (``BUMP_TABLES=tests/cases/bump_currents_one_pad``) fail the sum of the bump
  currents against P/V, and no current table is written.

Weak points
-----------

* The specification's case feeds each bump over its whole pad and sign-off's
  over five 2 um points a bump. Fed at sign-off's points, the top's worst VDD
  drop at sign-off's power read 9.72 mV against 8.32 mV over the pad in a trial
  outside make, so the specification's case would read about a sixth higher.
* Each partition copy takes one voltage from the top's analysis, its worst pin,
  which overstates the drop away from that pin.
* Memory power remains an estimate, as the specification says.
