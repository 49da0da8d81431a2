Final sign-off of both levels
=============================

The top's sign-off on the layout of ``pnc_top_main`` left one failing rule,
M4.W.3, with 1,256 markers, every one on an M4 to M5 via of a partition's grid
where the grid lands on a delay-line macro's M4 supply rail::

    fail rule/M4.W.3: 1256 of 'M4 vertical width may not be an even integer
      multiple of its minimum width' at (113.10, 316.58) in pnc_top ...

The macros' rails are 96 nm tall, and the grid generator sizes the via's M4
enclosure to the rail, so each via drew 96 nm of M4, four times the 24 nm
minimum. The partition's own sign-off had checked 36 of its 126 deck windows
and met none of them.

Fix
---

The macro grid now asks for one row of cuts a via, and a hook after the grid
(``flow/pnc_part/macro_vias.tcl``) replaces every via whose M4 enclosure is an
even multiple of the minimum by a copy whose enclosure is 72 nm, centred in the
rail, with the cut inside it. 1,760 vias were replaced. The partition was
routed again (``pnc_part_final``) and signed off, and the top was rebuilt on
it from synthesis (``pnc_top_final``) and signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``pnc_part_main``, ``pnc_top_main``)
     - After (``pnc_part_final``, ``pnc_top_final``)
   * - Partition setup, SS (ps)
     - +12.2
     - +11.1
   * - Partition hold, FF (ps)
     - +6.4
     - +8.5
   * - Partition verdict
     - PASS
     - PASS
   * - Top setup, SS (ps)
     - +81.2
     - +96.5
   * - Top hold, FF (ps)
     - +8.9
     - +9.3
   * - Top M4.W.3 markers
     - 1,256
     - 0
   * - Top power (mW)
     - 226.1
     - 226.3
   * - Top verdict
     - OPEN (drc pending)
     - PASS

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both netlists and each level's SPEF
     - pass; setup +40.4 ps at SS, hold +8.6 ps at FF, TNS 0 in every mode
       and corner
   * - Port registers against the mean arrival of all 20,304 registers
     - stripe within 20.5 ps, partitions within 13.3 ps, every corner
   * - Flat drop at 1.25 times power
     - VDD 1.74% (12.17 mV) and VSS 2.07% (14.48 mV), worst at the history
       register files; nearest bumps (73.44, 182.36) and (73.44, 232.36)
   * - Power breakdown
     - 226.29 mW; each partition 52.15 mW, of it 37.14 mW memories; stripe
       4.72 mW; register files 13.04 mW
   * - Scan shift, 20 chains
     - pass, 21,120 scan flops
   * - Floorplan and scan targets, partition
     - pass, including the 72 nm seam and four chains of 1,122 and 1,123

What was not run: an equivalence proof of our own on the routed top, shift
with cell delays, and ATPG. The memory power and macro timing rest on the
kit's typical views and are estimates.
