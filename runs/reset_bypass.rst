Reset bypass and shift hold reference, release 1.5
==================================================

Release 1.4's review asked for the reset synchronizer's test bypass to be cut
by case analysis, and for the shift hold repair's output reference to come
from the built tree. The runs below used release 1.4's routed partition.
Release 1.5's figures are in ``runs/spare_cells.rst`` and
``runs/release_1_5.rst``.


Cause
-----

Flat timing of release 1.4 at 833 ps ended on ``rst_n`` with 4.1 ps of
setup slack at SS, on a path into ``u_part3``'s ``valid_pin``. Each reset
synchronizer's test bypass was written as a mux, and synthesis built it with
a consensus term (pin and second stage). On that path the pin passed an
OA222 of this form on its way to the partition. With ``test_mode`` at 0 the
term changes no value, but the timer still passes the pin through it, so
``rst_n`` reached 637 endpoints in function and ``presetn`` 498, all under
the reset bounds. The same structure
had forced ``presetn`` onto the APB bound of 4.5 ns.

The top's shift hold repair gave ``prdata``, ``pslverr`` and the stripe's
scan outputs a fixed minimum output delay of -45 ps, from an offset of 37 ps
between the flat block's mean clock arrival and the stripe's. Measured flat
on release 1.4's tree at FF, with sign-off's SPEF, the block's mean lies at
173.7 ps and the stripe's at 159.9 ps, 13.8 ps apart. The remaining margin
came from the fixed figure alone.

Fix
---

* The bypass in ``pnc_reset_sync`` is now two kit cells, ``INVx1`` and
  ``OA22x2``, as ``(pin | !test_mode) & (stage2 | test_mode)``. Synthesis
  keeps instanced cells, so no consensus term is added, and ``test_mode``
  at 0 holds A2 high, which cuts the pin's arc under case analysis. The OR-AND
  form stays high while both inputs are high, so a change of ``test_mode``
  outside reset gives no reset pulse. The bench has models of both cells.
* ``presetn`` keeps its 4.5 ns bound. Its only functional endpoints are now
  the two flops of its synchronizer, which run on ``pclk``, so the APB
  budget is the one that applies. ``rst_n`` keeps one core cycle. Only the
  comment in the constraints changed, and no exception was added.
* The shift hold session derives the offset from the built tree at each
  corner: the stripe registers' mean arrival, the partitions' clock pins plus
  the insertion delay that their views record (3666 registers each), and the
  flat mean weighted by count. It takes the larger corner and adds 8 ps for
  spare cells and later changes of the tree, and prints both (FLW-0114,
  FLW-0115). A view from a placed partition adds no offset, with a warning.
* Flat timing writes ``output_hold_wns_ps`` for each mode and corner, and a
  report of the outputs' hold paths. The summary prints it and fails on a
  negative or missing value.

Runs
----

All runs use release 1.4's routed partition and its sign-off folders. The
top was built from synthesis to GDS with the new files (``make top-final``,
4 cores), timed by sign-off's timing group at 833 ps, and timed flat at both
grades from that run's netlist and SPEF. The release 1.4 column is the same
flat step on release 1.4's sign-off folders.

Shift hold session of the new top::

  [INFO FLW-0114] Scene slow: stripe mean 285.5 ps over 3182 registers, partition pins 118.7 ps and 173.4 ps inside, flat mean 290.9 ps, offset 5.4 ps
  [INFO FLW-0114] Scene fast: stripe mean 166.8 ps over 3182 registers, partition pins 72.5 ps and 106.7 ps inside, flat mean 177.0 ps, offset 10.2 ps
  [INFO FLW-0115] Stripe outputs: minimum output delay -18 ps, from an offset of 10.2 ps and 8 ps of margin
  [INFO FLW-0110] Shift hold buffers kept: 350

Flat timing at 833 ps, new top::

  mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps crossing_setup_wns_ps crossing_hold_wns_ps output_hold_wns_ps
  func SS 37.3 0.0 21.4 0.0 125.2 50.8 85.6
  shift FF 5466.1 0.0 9.1 0.0 5605.3 18.3 13.7
  FLAT TIMING PASS

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.4
     - New top
   * - Flat setup, function, SS, 833 ps
     - 4.1 ps, ``rst_n`` to ``u_part3``
     - 37.3 ps, inside each partition's derotator
   * - Flat setup, function, SS, 930 ps
     - 101.1 ps, ``rst_n``
     - 134.3 ps, derotator
   * - Flat setup through partition pins, SS, 833 ps
     - 4.1 ps
     - 125.2 ps
   * - ``rst_n`` endpoints in function, flat
     - 637
     - 2 synchronizer flops
   * - ``presetn`` endpoints in function, flat
     - 498
     - 2 synchronizer flops
   * - ``rst_n`` to its synchronizer, SS, 833 ps
     - 338.8 ps
     - 409.4 ps
   * - Flat hold, shift, FF
     - 7.2 ps
     - 9.1 ps
   * - Flat hold at the outputs, shift, FF
     - 32.5 ps (``dout_frame``), 41.2 ps at ``prdata``
     - 13.7 ps (``prdata[22]``)
   * - Stripe outputs' minimum output delay
     - -45 ps, fixed
     - -18 ps, derived (10.2 + 8)
   * - Offset, flow estimate against flat at sign-off, FF
     - 14.6 against 13.8 ps
     - 10.2 against 7.9 ps
   * - Shift hold buffers kept
     - 705
     - 350
   * - Sign-off timing at 833 ps, setup and hold
     - 103.2 and 7.2 ps
     - 83.6 and 9.4 ps
   * - Sign-off excepted endpoints
     - 5482
     - 2642

The release 1.4 estimate of 14.6 ps comes from the new shift hold session's
derivation run on release 1.4's tree before its shift repair. Sign-off's
setup at 833 ps is 19.6 ps lower on ``scan_en`` into the APB registers, the
same path group as in release 1.4. We did not trace it to the change.

Function
--------

* Our equivalence checker proves the new top's synthesized netlist equal to the new RTL and
  to release 1.4's RTL, with ``scan_en`` at 0 and both clocks listed. A
  reference with the bypass arms swapped fails at ``u_part*.rst_n``.
* The bench passes all 12 cases, the reset runs among them, the four-state
  check passes with ``core_reset`` and ``both_resets``, and the scan shift of
  the final netlist passes, 1772 bits over 20 chains.
* The output hold check fails on ``flat_timing_tight_output_hold.sdc``, at
  -286.3 ps at FF, and on release 1.4's summaries, which have no such figure.

Not checked
-----------

* Sign-off beyond the timing group at 833 ps: equivalence of the final
  netlist, the RTL check, structure, crossings, gate simulation, bench,
  coverage and mutants, layout and decks, power and drop, levels and the
  record. The record's figures move.
* Sign-off timing at 930 ps. Flat timing at 930 ps read the netlist and SPEF
  of the 833 ps timing run, which is the same layout.
* The crossings entry of scheme ``other`` for ``rst_n`` and ``presetn`` cites
  the consensus term. In function it may now match nothing.
* The shift hold derivation ran on release 1.4's flow only, without the
  spare cells of release 1.5.
* The stripe's own bypass to the partitions (``part_reset_n``) is still a
  synthesized mux with a consensus term. It now passes only the synchronized
  reset, a register of ``clk``, and is timed as such.
