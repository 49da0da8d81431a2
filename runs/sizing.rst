Choice of subbands per partition
================================

The number of subbands per partition (N, ``pnc_pkg::SUBBANDS_PER_PART``) sets
the block's size. The plan takes N = 8, and accepts 6 to 10 once the first
synthesis has been counted. We chose the N whose placed instance count comes
nearest 116,000, counting cells, taps, buffers and macros of the stripe and of
all four partition copies, without filler.

Counts
------

The partition was synthesized at each N from the same RTL (commit 1ec9575,
slow-corner LVT libraries, the project's synthesis script and constraints).
Only N = 8 was placed. The other placed counts are estimates that scale the
synthesized count by the ratio that placement gave at N = 8 (22,652 placed for
17,618 synthesized, 1.286, which covers taps, port buffers and repair). The
top's placed count at N = 8 comes from run ``pnc_top_main``. At other N it is
estimated from the stripe's synthesis, which grows by about 250 cells a
subband per partition, plus two more register files from N = 9 on.

.. list-table::
   :header-rows: 1

   * - N
     - Partition, synthesized
     - Partition, placed
     - Top, placed
     - Total placed
   * - 6
     - 13,288
     - about 17,100
     - about 20,400
     - about 88,800
   * - 8
     - 17,618
     - 22,652 (``pnc_part_main``)
     - 20,892 (``pnc_top_main``)
     - 111,500
   * - 9
     - 19,567
     - about 25,200
     - about 21,200
     - about 122,000
   * - 10
     - 21,967
     - about 28,300
     - about 21,400
     - about 134,600

Decision
--------

N = 8 is nearest: 111,500 placed instances, 4,500 short of 116,000 before the
clock trees and hold repair, which add to both levels. N = 9 would overshoot
by about 6,000 before those. N = 8 also keeps the 32 subbands, the 512-bit
buses and the 34 memories that the rest of the chip expects, so the package
keeps its value and nothing else changes.

Not run
-------

The partitions at N = 6, 9 and 10 were not placed, and the top was synthesized
and placed at N = 8 only. The estimates above assume that placement adds the
same share at every N.
