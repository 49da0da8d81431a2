First whole sign-off of the routed partition
============================================

We ran the whole sign-off on the routed partition, both modes and all three
corners, with the supply fed only at the landing points of the top's M7
straps::

    signoff run signoff/pnc_part.toml -j 4 --out build/signoff-part/full

The points come from ``scripts/landing_points.py``: every crossing of a top M7
strap with a partition M6 strap of the same net, on an inner partition, where
the top's corridors leave M7 out over the first and last macro columns. The
top's floorplan draws VSS on its 2.16 um offset from our west edge and VDD half
a pitch on. The first run had the top's M7 at 8.64 um (540 points); the top has
since gone to 4.32 um (1,100 points).

First run
---------

It failed four checks::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0],
      scan_in[1], scan_in[2], scan_in[3], scan_out[1]
    fail hold/shift/SS: -0.04563 ns (at least 0), scan_in[0] to input_data[107]$_DFF_P_/SI
    fail drop/VDD: 0.636 % (at most 0.5), 4.45 mV at g_slice[7]...u_macro (109.927, 64.104)
    fail drop/VSS: 0.90243 % (at most 0.5), 6.32 mV at g_slice[7]...u_macro (109.927, 64.488)
    error run: runs/signoff.csv has no row for pnc_part: run once with --record, and commit it

* **Port buffers.** The stitch joined each ``scan_in`` straight to its first
  flop, and ``scan_out`` straight to its last where repair had not buffered it.
  The stitch hook now puts a BUFx2 at each scan port.
* **Shift hold.** The function mode's false paths from ``scan_in`` and to
  ``scan_out`` covered hold too, so the flow never repaired the scan inputs'
  hold, which shift mode times with the same input delay. The false paths are
  now for setup only.
* **Drop.** The worst drop sat at the macros under the top's corridors, fed
  sideways along M6 from landings 13 um away. We widened M6 to 0.544 um, the
  widest the kit's table allows, and M5 to 0.216 um.
* **Record.** The second run used ``--record`` and wrote ``runs/signoff.csv``.

Grid trials
-----------

Both trials ran ``--only`` on a copy of the flow's run, against the 1,100
points of the top's new M7 pitch.

.. list-table::
   :header-rows: 1

   * - Run
     - M6 width (um)
     - M5 width (um)
     - Drop (% of 0.7 V)
     - Where
   * - pnc_part_signoff_first (8.64 um M7)
     - 0.288
     - 0.12
     - 0.902 (VSS)
     - macro g_slice[7], under a corridor
   * - pnc_part_grid_m6
     - 0.544
     - 0.12
     - 0.500 (VSS)
     - clock buffer at (103.6, 5.9) um
   * - pnc_part_grid_m5
     - 0.544
     - 0.216
     - 0.423
     -
   * - pnc_part_main
     - 0.544
     - 0.216
     - 0.466
     -

The wider M5 straps cost two tracks of global-route overflow at the south pin
row under the middle columns. We moved each chain's scan ports into its own
gap, which took chain 3's ends out of that row, and one track of overflow
remained on one edge elsewhere (see the partition routing record).

Second run
----------

::

    signoff run signoff/pnc_part.toml -j 8 --record --out build/signoff-part/full2
    SIGNOFF PASS pnc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
      goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func SS (ps)
     - +22.7
     - +12.2
   * - Hold slack, func FF (ps)
     - +6.5
     - +6.4
   * - Hold slack, shift SS (ps)
     - -45.6
     - +19.2
   * - Clock latency SS / TT / FF (ps)
     - 184.6 / 138.8 / 113.1
     - 182.4 / 137.4 / 112.1
   * - Clock skew, port skew (ps)
     - 17.2, 10.6
     - 23.4, 14.9
   * - Clock slew, TT (ps)
     - 22.2
     - 26.5
   * - Drop (%)
     - 0.902
     - 0.466
   * - Power (mW)
     - 51.3
     - 52.1
   * - Placed cells
     - 21,344
     - 21,649
   * - Router markers
     - 0
     - 0

Every other check passed in both runs: equivalence and the RTL check with
``scan_en`` at 0, the layout's LVS trace and DRC windows, crossings, gate-level
simulation, coverage and the mutants (six survivors, within the bars). The
pending list is empty.

The early check on the placed DEF of the same run now passes ``exceptions``
(3 of 3, against 2 of 3 before the chains were stitched): both scan false
paths match, and cover 8 endpoints::

    signoff run signoff/pnc_part.toml -j 8 --early .../3_place.def --out build/signoff-part/early
    figures: timed_endpoints=23797 exceptions=4 excepted_endpoints=8

Own checks on the final layout::

    make part-check-clock-slew   PASS slow pnc_part: 4731 clock pins, worst 47.5 ps at
                                 clock_macro_5_buffer/A, limit 60 ps (6 of 6 corner and mode pairs)
    make part-scan-shift         SCAN SHIFT PASS 258 bits over 4 chains

What went unchecked
-------------------

* The drop passes with 0.034 points to spare. It rests on the top's grid as its
  floorplan draws it now, and on the typical-only macro views and 1.6 mW per
  macro. A change of M7 pitch, offset or corridors moves it.
* Sign-off does not trace chains, so the shift bench is the only check that
  the chains hold together; it ran at zero delay.
* The partition's views were written (``make part-views``) and not compared
  with flat timing at the top. No IR map of our own was drawn.
* ASAP7 has no antenna rules, so the antenna step repaired nothing.
