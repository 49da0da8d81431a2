Area recovery, release 1.3
==========================

Release 1.3 is release 1.2's function, RTL and testbench on a narrower
outline. Release 1.2 removed 1,024 busy flops from each partition and kept
release 1.1's outline, so its partition fills only 49.2% of its core at global
placement, below the specification's 54% within 2 points. Release 1.3 derives
the partition's width again from 1.2's cell area, so that its utilization is
back in the band, and the top's width follows from the partitions. The chip
gets die area back and every target of the specification holds as in 1.2.

This note is the plan. It derives the partition's outline, the gaps where the
buses cross the derotators, the top's outline, bumps, grid and pins, and it
lists every hand-off figure that changes and the goals that sign-off holds.
Both levels are laid out again from RTL on the new floorplan, with grid, pins,
bumps and tree drawn for it by the same scripts, not scaled. The review of the
plan is DR40 onwards in the design review record. The plan, its review and the
goals come before the first layout of the new outline.

Figures marked 1.2 come from the release run ``release_1_2`` (commit 9315afb)
and its databases. Figures for 1.3 are estimates until a run names them.

Partition outline
-----------------

The height is set by a macro column, as in every release. A column is a
1.2 um keep-out, two 42 um macros 72 nm apart and a 1.128 um keep-out, 86.4 um
in all, and the next smaller multiple of the grid, 77.76 um, cannot hold it.
Every size stays a whole multiple of 8.64 um, which holds whole rows
(0.27 um), sites (0.054 um) and the tracks of M1 to M9 (0.036 to 0.08 um), so
that mirrored copies keep their pins on track and the top's M7 straps keep
landing on the partition's M6 straps.

Utilization counts cells, taps and macros at global placement, as the
floorplan check measures it. Release 1.2's globally placed partition holds
2,875 um2 of cells (19,975 instances with taps and buffers, no fill) and eight
macros of 375 um2, 5,875 um2 in all. Its 2,560 taps are the row-end cells of
the four logic gaps, one pair a row and gap, so their number does not depend on
the width.

.. list-table::
   :header-rows: 1

   * - Bound
     - Width at 86.4 um
   * - Utilization at most 56%
     - at least 5,875 / (0.56 x 86.4) = 121.4 um
   * - Utilization at least 52%
     - at most 5,875 / (0.52 x 86.4) = 130.8 um
   * - Aspect ratio at least 1.5
     - at least 129.6 um
   * - Aspect ratio at most 1.7
     - at most 146.9 um
   * - Whole multiple of 8.64 um
     - 121.0, 129.6, 138.24 um

Only 129.6 um (15 x 8.64 um) meets every bound. The band's centre, 54%, would
need 125.9 um, an aspect ratio of 1.46, so at a height of one macro column the
aspect ratio bounds the width and the utilization lies near the band's lower
edge. The aspect ratio is exactly 1.5, the lower edge of the accepted range
around the specification's 1.6:1. The floorplan check takes it in database
units, since in microns it reads 1.4999999999999998.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 (plan)
   * - Core
     - 138.24 x 86.4 um
     - 129.6 x 86.4 um
   * - Area
     - 11,943.9 um2
     - 11,197.4 um2 (-6.25%)
   * - Aspect ratio
     - 1.60
     - 1.50
   * - Utilization at global placement
     - 49.2%
     - 52.5%
   * - after detailed placement
     - 48.9%
     - 52.1%
   * - after the clock tree
     - 50.4%
     - 53.8%
   * - routed, without fill
     - 50.8%
     - 54.2%

The 1.3 utilizations divide 1.2's cell and macro areas at each stage by the new
core. The band is judged at global placement, where 1.3 keeps 0.47 points above
its lower edge, 52.8 um2 of cell area. Synthesis, scan swap and stitching are
unchanged, so the cell area there moves only by the scan enable buffers, which
follow the placement and can only become fewer on a narrower core. There is no
other width on the grid. If the first global placement reads below 52%, the
figure stands in the pending list with its cause and the release goes on at
129.6 um.

Macro columns and gaps
----------------------

The four columns keep their order, orientation and pin sides, with the middle
two back to back. The macro plan (``columns.tcl``) shares out the width that
the four columns (35.72 um) and their seven keep-outs (8.4 um) leave,
129.6 - 44.12 = 85.48 um, equally among the four logic gaps, 21.37 um each,
and puts each column on the site grid. Up to release 1.2 the plan counted six
keep-outs, so the east gap took the seventh and was 1.2 um narrower than the
others. Release 1.2's tightest global routing was at that gap's south pins,
and the narrower outline would make it worse, so 1.3 shares the gaps
equally.

.. list-table::
   :header-rows: 1

   * - Gap
     - Subbands
     - Logic width 1.2 (um)
     - Logic width 1.3 (um)
     - Cell fill 1.2
     - Cell fill 1.3
   * - West edge to column 0
     - 0, 1
     - 23.86
     - 21.37
     - 34.9%
     - 38.9%
   * - Column 0 to column 1
     - 2, 3
     - 23.82
     - 21.39
     - 34.9%
     - 38.9%
   * - Column 2 to column 3
     - 4, 5
     - 23.82
     - 21.39
     - 34.9%
     - 38.9%
   * - Column 3 to east edge
     - 6, 7
     - 22.65
     - 21.35
     - 36.7%
     - 39.0%

Columns 0 to 3 start at 22.57, 55.30, 65.39 and 98.12 um (25.06, 60.21, 70.31
and 105.46 um in 1.2). Each gap holds the slices of its two subbands, about
719 um2 of cells (2,875 um2 over four gaps) at global placement.

The symbol buses run west to east on M4 and M6 and climb in the 2.4 um
corridor at each macro edge, where the grid draws no second M5 strap, to cross
the columns on M6 over the macros. This is the specification's known risk:
the derotators draw the densest current in the gaps, where straps and buses
share M5 and M6. The narrower gaps keep the corridors and the M6 straps, whose
count follows the height (20 a rail at 4.32 um). Their M5 straps follow from
the grid's pitch and offsets:

.. list-table::
   :header-rows: 1

   * - Gap
     - M5 pairs 1.2 (base and second set)
     - M5 pairs 1.3
   * - West
     - 6 + 5
     - 5 + 4
   * - Columns 0 to 1
     - 5 + 4
     - 5 + 4
   * - Columns 2 to 3
     - 5 + 4
     - 5 + 4
   * - East
     - 5 + 5
     - 5 + 5

Over the whole core the base set has 30 pairs (32 in 1.2) and the second set
17 (18). The west gap loses two pairs for the same current, 1.22 times the
current a strap, and the other gaps keep theirs on a 10% narrower strip.
Because the base set runs at 4.32 um over the whole core, a base strap may now
fall into a bus corridor where 1.2 had none. A pair takes 0.5 um of the
corridor's 2.4 um, and the rest still holds the 128 bus climbs of a column.

The partition's own drop is set by the top's M7 landings on its M6 straps.
Over the inner partitions the top leaves out the M7 straps over the first and
last macro columns, where its signal corridors run. Counted from the column
positions above, an inner partition gets 26 VSS and 25 VDD landings a strap
row (27 and 27 in 1.2), so each VDD landing carries up to 1.08 times 1.2's
current. 1.2's worst partition drop at sign-off's power, 2.67 mV on VDD, was
at a clock buffer in the gap between columns 2 and 3, which keeps its straps,
so we estimate 2.67 x 1.08 = 2.88 mV. The bound over all gaps takes the west
gap's 1.22 as well, 2.67 x 1.22 = 3.26 mV (0.47% of the 0.5% limit, 3.5 mV).
If the west gap comes out worst, it gets back a second-set pair by moving that
set's offset off its corridor.

Global routing demand stays as in 1.2 at the same cell count, while the
capacity of each layer shrinks with the width. Over the core, usage rises by
1/0.9375: M2 14.3 to 15.3%, M3 26.1 to 27.8%, M4 17.2 to 18.4%, M5 12.4 to
13.2% and M6 23.2 to 24.7%, with 8.64 um less wire a west-to-east crossing.
The cells sit in the gaps only, though, and there the demand a unit of area
rises by about 10%. The tightest spot of 1.2, at the south pins of the east gap
(113% of what detailed routing can fill over 0.1% of the core), would reach
about 113 x 22.65 / 21.35 = 120% in the equal gaps, and 125% had the east gap
stayed narrower. The first trial's global route is judged gap by gap before
detailed routing.

Partition pins
--------------

* West and east data pins keep their layer (M4), order and heights, spread
  over the height from 1.2 um to 85.2 um. The east pins stand on the new east
  edge, 8.64 um further west.
* The 208 south pins stay 52 a gap, in 1.2's order, spread over each gap from
  0.5 um inside its edges on M3. On the M3 tracks (0.036 um) their pitch
  falls from 0.396 to 0.432 um to 0.36 to 0.396 um, ten or eleven tracks.
* The M6 supply pins keep their heights and widths and end at the new edge.

Clock tree and scan
-------------------

The tree is built again by the same hooks. The macros' clock pins come off
the clock net before the tree and go on the register tree after it, as in 1.2.
The narrower core shortens the longest leaf wires by up to 8.64 um. In 1.2 the
partition's worst clock-path slew was 57.9 ps at SS against 60 ps, so the
partition's slew check at every corner and mode is the first thing judged after
the tree. If it is over, the partition's tree gets the top's remedy of 1.2, a
buffer at least every 30 um. The tree and its hold repair change, so hold at
FF (6.7 ps in 1.2 alone, 6.5 ps flat) is judged again at both levels and flat.
The partition repairs hold to a 10 ps margin. If flat hold at FF falls under
zero, that margin rises to 15 ps, which covers the 4 to 6 ps by which hold
inside a block reads worse flat.

Scan keeps four chains stitched by location through 3,466 flops, 866 or 867
each, with each chain's ends in its own gap.

Top outline
-----------

The top keeps its structure. From south to north: P3, a channel, P2, a
channel, the stripe, a channel, P1, a channel, P0, with 4.32 um beside the
partitions on each side for the west and east port buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3 (plan)
   * - Die
     - 146.88 x 414.72 um
     - 138.24 x 414.72 um
   * - Die area
     - 60,914.1 um2
     - 57,330.9 um2 (-5.9%)
   * - Partitions
     - at x 4.32 um, R0 north and MX south
     - the same
   * - Channels
     - 8.64 um, 8.616 um between the stripe and P2
     - the same
   * - Stripe
     - 146.88 x 34.56 um
     - 138.24 x 34.56 um
   * - Stripe utilization at global placement
     - 46.8%
     - 49.7%
   * - Stripe utilization routed, without fill
     - 52.5%
     - 55.8%

The mirrored copies P2 and P3 stand 24 nm north of the 8.64 um grid, as in
1.2, so that their M4 pins fall on the top's M4 tracks. The stripe holds
2,170 um2 of cells at global placement and 2,461 um2 routed in 1.2, and two
register files of 102 um2. Its three placement regions keep their widths at
the west end (30.24 um) and the east end (17.28 um), and the middle one, with
the register files, loses the 8.64 um. Its height stays 34.56 um. At the
next smaller multiple, 25.92 um, it would be 66% full at global placement and
74% routed, above the partition's band, while every partition's pilot and
surface buses enter it from the north and the south. The channels stay
8.64 um. They carry the inner partitions' south pins to the stripe and the
corridor buffers of the outer ones, and keeping them keeps every partition, pin
and bump row at its 1.2 height. The trip to the stripe is therefore as long as
in 1.2 and the latency budget of 208 cycles is unchanged. Only the
west-to-east spans shorten.

Top pins
--------

* The west pins keep their edge, order, layer and positions in the block's
  frame: each partition's ``din_data`` beside it, and the APB, clock, reset,
  stream control and scan pins at the stripe's west end.
* The east pins keep their edge, order, layer and heights. They stand on the
  new east edge at x = 138.24 um, 8.64 um further west. ``dout_valid`` and
  ``dout_frame`` keep their place at the stripe's east end.
* The pin pitch on each edge is unchanged, since the heights are.

Bumps
-----

The package's 50 um array stays centred on the die. The die's centre line moves
from x = 73.44 to 69.12 um, so three columns and eight rows still fall on it,
at x = 19.12, 69.12 and 119.12 um and the same eight rows as before. The outer
columns stand 19.12 um from the west and east edges (23.44 in 1.2) and the
outer rows 32.36 um from the south and north, all within 35 um. Each pad,
14 x 16 um on M9, lies wholly on the die. VDD stays where column plus row is
even, 12 bumps a rail. Relative to the die's centre no bump moves.

The bumps do not move on the package, so the block does. Its origin lies
4.32 um further east on the array than 1.2's, and in the chip's frame its west
pins move 4.32 um east and its east pins 4.32 um west. The integration notes
give the origin's offset from the array.

The worst drop of 1.2 at sign-off's power was at the register files in the
stripe's middle, 26.7 and 27.7 um from the middle column's nearest bumps. The
register files keep their place relative to the die's centre, so their
nearest bumps and the M9 column straps between them are unchanged.

Power grid
----------

The grid is drawn by the same scripts from the new die.

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.2
     - 1.3 (plan)
   * - M5, M6 (partition)
     - 32 base M5 pairs, 18 second set, 20 M6 pairs
     - 30, 17, 20
   * - M7 (top)
     - every 4.32 um from the partitions' west edge, 27 a rail across an
       inner partition outside the corridors
     - the same pitch and offset, 26 VSS and 25 VDD
   * - M8
     - 2 um every 6 um, 69 a rail across the height
     - the same, 8.64 um shorter
   * - M9 between bump columns
     - 5 pairs in each of the two inner bands
     - the same
   * - M9 beside the outer columns
     - 2 pairs a band
     - 1 pair a band (10.1 um from the edge to the pad's keep-out)

The corridors over the first and last macro columns stay, read from the placed
partition's macros as before.

Drop at the new density
-----------------------

Power stays 1.2's (logic 51.87 mW, sign-off's ``power_mw`` 213.52 mW), spread
over 5.9% less die. The top's worst drop at sign-off's power in 1.2 was
9.63 mV on VDD and 11.43 mV on VSS against 11.9 mV (1.7%), at the register
files in the middle bump column. The area from which a middle-column bump
draws, 25 um either side of its centre line, lies wholly inside both dies,
while the partitions' current density there rises by 138.24 / 129.6 = 1.067.
If the whole drop lay on the path that the bump shares with that current, VSS
would reach 11.43 x 1.067 = 12.19 mV, over the limit. It exceeds 11.9 mV
once that share is above 62%, and we cannot bound the share before a layout.
This is the plan's tightest figure, and the first routed trial's sign-off drop
decides it.

If that trial reads more than 11.9 mV on VSS, the middle column's M9 strips
between its VDD pad of row 3 and its VSS pad of row 4, which pass the register
files, split three to VSS and two to VDD instead of two to VSS and three to
VDD. That widens the shared path where VSS is worst, at the cost of VDD,
which had 2.3 mV to spare. The strap plan then lists the swap. The flat drop
at 1.25 times the specification's peak power (0.86% and 0.82% in 1.2) and the
conservative case (1.72% and 2.04%) rise by 6.7% at most, within 3%.

Hand-off figures that change
----------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Changes
     - Stays
   * - Top LEF
     - size 138.24 x 414.72 um, every east pin's x, M9 pin shapes 4.32 um
       further west, obstructions
     - west pins, pin order, layers, every pin's y
   * - Timing models (Liberty) of both levels
     - arc values, clock latency, pin capacitances
     - pins, directions, arcs and their related clocks
   * - Partition LEF
     - size 129.6 x 86.4 um, east pins' x, south pins' x, M6 pin lengths,
       obstructions
     - west pins, pin order, layers, west and east pins' y, M6 pin heights
   * - Bump table
     - x of every bump, 4.32 um less, and the currents
     - column, row, net, y, pad, strips
   * - Strap plan
     - counts and extents of M1 to M9, M9 beside the outer columns
     - widths, pitches, M7 offset from the partitions' west edge

The block's origin lies 4.32 um further east on the package's bump array than
1.2's. The views' comparison with release 1.2's LEFs, bump table and strap
plan keeps these lists, and fails on any other difference. It does not compare
the Liberty models, which the model and abstract checks read.

Placing the two copies
----------------------

The bump columns still lie symmetrically about the die's centre line
(19.12 + 119.12 = 138.24 um), so a mirrored copy keeps its pads on the 50 um
grid, and the rule of release 1.2 stands: the second copy lies whole pitches
from the first. At N or FN it keeps its rails where dx + dy is even, and at
FS or S where it is odd, but FS and S do not keep the M4 pin grid, so the
chip uses N or FN. Side by side at the same height, dx = 3 (150 um) swaps the
rails, so the copies stand dx = 3 and dy = 1 apart (11.76 um between the dies,
staggered by 50 um) or dx = 4 (61.76 um between them). Stacked, dy = 9 needs
dx = 1 or another odd step.

Goals
-----

Sign-off's configurations of both levels hold the plan's outline, below the
specification's ceilings of 11,950 and 60,920 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Goal
   * - Partition
     - ``die_area_um2``
     - at most 11,197.5
   * - Top
     - ``die_area_um2``
     - at most 57,331.5
   * - Partition, top
     - ``power_mw``
     - at most 50.5 and 219.8, as in 1.2

Our own checks hold the rest: partition utilization at global placement
within 54% +-2 points with no pending row, aspect ratio 1.5 to 1.7, channels
at most 12 um, logic power at most 58.2 mW, the memories' power in sign-off's
``power_mw`` (their Liberty table power at the workload, 109.21 mW in release
1.1, not the specification's 52.4 mW) within 1%, and every target of the specification as in 1.2 (setup at
SS, hold at every corner in both modes, 60 ps clock-path slew at every corner
and mode of both levels, SLVT at most 32%, the drop limits of both levels and
3% a rail at 1.25 times peak power, port skew, all 20 scan chains shifted
through, latency 208 and throughput 32).
