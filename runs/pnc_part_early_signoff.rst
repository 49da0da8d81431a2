Early sign-off of the placed partition
======================================

We ran the sign-off's early check on the placed DEF of ``pnc_part_main``
(RTL c2bf53b)::

    signoff run signoff/pnc_part.toml -j 4 --early \
      build/flow/pnc_part/main/results/asap7/pnc_part/base/3_place.def \
      --out build/flow/pnc_part/main/early

First run
---------

On the globally placed DEF of the first run it failed sdc and exceptions::

    fail driver/func: cfg_bypass, cfg_pilot[0], cfg_pilot[10] and 175 more: driven by
      BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver; clk: no set_driving_cell
    fail load/func: dout_data[0], dout_data[100], dout_data[101] and 275 more: no
      [[timing.port]] gives load_ff (the SDC has 10)
    fail paths: 2 of 4 exceptions match no path in any mode: set_false_path at
      constraints/pnc_part.sdc:56, set_false_path at constraints/pnc_part.sdc:57

* The partition's limits give no driver or load, so our configuration has to
  state the ones that the constraints set. We added a ``[[timing.port]]`` entry
  with BUFx4_ASAP7_75t_L and 10 fF for every port.
* The clock had no driving cell, since the constraints named the inputs
  without clocks. They now drive every input, ``clk`` included.
* The scan ports are listed under ``[[inserted]]`` with ``scan_en`` held at 0.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - lock
     - pass
     - pass
   * - placement (taps)
     - pass
     - pass
   * - constrained
     - pass, 19 of 19
     - pass, 19 of 19
   * - sdc
     - fail, 16 of 20
     - pass, 20 of 20
   * - exceptions
     - fail, 2 of 3
     - fail, 2 of 3

::

    figures: timed_endpoints=23802 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL pnc_part (not signed off): 4 passed; failed: exceptions

The two false paths that remain cover ``scan_in`` and ``scan_out`` in
function. They match no path because the chains are not stitched yet:
``scan_in`` drives nothing and ``scan_out`` is tied low in the RTL. They stay
as written, since a stitched partition has those paths, and the check stays a
miss until the stitch hook lands.

What was not checked
--------------------

The early run has ideal clocks and no parasitics, so neither slack, port
budgets against the mean clock arrival, nor legal placement were judged.
