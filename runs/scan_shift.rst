Scan shift through every chain
==============================

Sign-off does not trace scan chains, so our own check shifts random bits
through all twenty chains of the routed block at 100 MHz on ``clk``, with
``test_mode`` and ``scan_en`` high. ``scripts/scan_shift.py`` traces each chain
in the final netlists from ``scan_in`` through buffers, inverters and scan
flops to ``scan_out``, counts its length and inversion, and writes a bench
that checks every bit that comes out. The top's netlist is simulated with the
partition's own final netlist in each of the four partition instances, with
cells built from Liberty and no delays (``make scan-shift``; the partition
alone with ``make part-scan-shift``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops a chain
     - Inverting
   * - 0 to 15
     - four in each partition
     - 1,122 and 1,123
     - the odd ones
   * - 16 to 19
     - stripe, APB registers last
     - 790
     - none

All 21,120 scan flops sit on a chain, and the run ended with::

    SCAN SHIFT PASS 2620 bits over 20 chains

The check failed, as it should, on a copy of the top's netlist with one
stripe flop's scan input tied low::

    SCAN SHIFT FAIL the scan input of \u_apb.busy$_SDFF_PP0_ traces to no flop, partition or scan_in

Not run: shift with delays (the bench has no timing; shift timing is the
``shift`` mode of sign-off), and capture.
