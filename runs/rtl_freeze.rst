RTL freeze
==========

The RTL is frozen at commit 9aac73b. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and the change names it.

At the freeze:

* The testbench's ten cases pass at N = 8, and the two workloads at N = 6 and
  10 pass with the package set to those sizes.
* The sign-off function checks pass on both levels. Coverage is 99.3% of lines
  and 95.4% of branches at the top, 100% and 98.6% in the partition, where the
  bar is 90%. Mutants: 29 of 30 and 17 of 20 at the top, 27 of 30 and 17 of 20
  in the partition. The survivors and why no legal stimulus reaches them are
  in the verification note.
* The partition is routed and passes the whole sign-off (run
  ``pnc_part_main``). Its RTL is unchanged since a163b22, on which it was
  built. The last RTL commit touched only the stripe's APB register file.

Outlines
--------

Both outlines come from 54% utilization counting cells, taps and macros, on a
grid of 8.64 um that holds whole rows, sites and every layer's tracks.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Notes
   * - ``pnc_part``
     - 138.24 x 86.4, core equal to die
     - 52.6% placed (``pnc_part_main``)
     - aspect ratio 1.60, two-macro columns
   * - ``pnc_top``
     - 146.88 x 414.72
     - stripe 146.88 x 34.56
     - channels of 8.64 um, 24 bumps
