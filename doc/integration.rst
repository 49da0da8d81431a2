Mauritius-PNC integration notes
===============================

Mauritius-PNC is delivered to chip integration as one hard block, ``pnc_top``,
which holds the stripe and four copies of the hardened partition ``pnc_part``.
The chip places two copies of the block, one per polarization. This note says
what the block needs from the chip around it and what it hands over. The
behaviour at the ports is in the interface specification.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, and ``make views``
then collects the hand-off views into ``build/views``. Every view comes from the
routed database of its level.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - ``pnc_top`` with the partitions' cells merged
     - the flow's stream-out and merge
   * - LEF abstract
     - ``pnc_top`` and ``pnc_part``
     - abstract writer of the router, from the routed database
   * - Liberty, one file a corner (slow, typical, fast)
     - ``pnc_top`` and ``pnc_part``
     - timing model of the routed database, one corner a session, from
       constraints without a driving cell
   * - Netlist
     - both levels
     - the routed database, with fill and taps left out
   * - SPEF, one file a corner
     - both levels
     - the extraction that sign-off uses
   * - SDC
     - both levels, ``func`` and ``shift``
     - ``constraints/``

Figures that rest on the memories' typical-only views are estimates, and so is
every Liberty view that includes them.

Pins and placement
------------------

* Die 146.88 x 414.72 um, with the partitions from north to south P0, P1, the
  stripe, P2 and P3. The northern partitions are placed R0 and the southern
  ones MX.
* ``din_data[128p+127:128p]`` enters on the west edge level with partition p,
  and ``dout_data`` leaves on the east edge in the same order, subband 0 of each
  group at its south end.
* ``din_valid``, ``din_frame``, the APB pins, ``clk``, ``pclk``, both resets and
  the scan pins enter at the stripe's west end. ``dout_valid`` and
  ``dout_frame`` leave at its east end.
* Signal routing uses M1 to M7. M8 and M9 carry power only.

Power
-----

Supply enters only at the package bumps over the block. The bump plan is
fixed by the package and the block's grid is designed to it.

* 24 bumps on a 50 um grid centred on the die, in columns at x = 23.44, 73.44
  and 123.44 um and rows at y = 32.36 + 50r um (r = 0 to 7).
* VDD where column plus row is even, VSS where it is odd, 12 bumps a rail,
  each with a 16 um landing pad on M9.
* M9 and M8 form a power-only mesh under the pads. M7 straps land on every M6
  strap of the partitions at a fixed pitch of 8.64 um from each partition's
  origin.

The static drop budget is 3% per rail at 1.25 times the workload's power,
shared as 1.7% for the top, 0.5% inside a partition and 0.2% held back.

Clocks and resets
-----------------

* ``clk`` is the only clock of the datapath. Its tree starts at the stripe's
  west end and reaches the four partitions with equal latency, balanced
  against their own insertion delay.
* ``pclk`` clocks the APB registers only, asynchronous to ``clk``.
* ``rst_n`` and ``presetn`` may be asserted asynchronously and are released
  through synchronizers. Their minimum lengths are in the interface
  specification.
* Both copies on the chip see the same latency of 208 cycles in every state,
  so the equalizer's X and Y stay aligned.

Test
----

* ``shift`` mode: ``test_mode`` and ``scan_en`` high and ``clk`` at 10 ns. The APB
  registers are clocked from ``clk`` through a test clock mux.
* 20 scan chains. ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` belong to
  partition p, ``scan_in[19:16]`` and ``scan_out[19:16]`` to the stripe. The APB
  registers sit at the end of the stripe's chains.
* Every clock gate passes the clock while ``scan_en`` is high.
