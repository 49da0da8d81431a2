Partition clock tree, releases 1.4, 1.5 and 2.0
===============================================

Release 1.5 put 32 spare groups into each partition, and the partition's
register tree came out 15 ps deeper at SS (mean 207.0 ps against 192.2 at
the tree step, 192.1 against 181.2 ps at sign-off). The top took it through
the views, with the hold requirement at ``din_data`` at 128.0 ps where it
was 108.6, and 486 shift hold buffers. This record traces the cause on the
two release builds and gives the fix for the next release that changes all
layers. No layout was run or written. The tree trials below build the tree
in memory only.

Figures come from the release runs ``release_1_4`` and ``release_1_5``, in
release 1.4's and release 1.5's build folders. All delays are
at SS, midway between early and late arrival, as the flow's tree report
gives them. Flow figures use the placement estimate of the tree stage
(``4_cts``), sign-off figures the routed ``6_final`` with sign-off's SS
extraction.

Cause
-----

The tree builder made the same tree in both releases, in size and shape.
Each has 222 cells (187 buffers and 35 clock gates), six or seven levels,
135 and 136 leaves of 27 registers on average, leaf spans within 1 um and
routed leaf wire within 1.5 um a leaf. The leaf stage, cell and wire, adds
1.0 ps of the 14.8. The rest comes in above the leaves. The root buffer
stands 12.4 um up the west edge from the clock pin where 1.4's stood beside
it (1.1 um), the first branch lies 78.0 um from the root against 62.2, and
the builder balanced the other branches to the later trunk with 26 more
``BUFx12``, the narrower buffer, 8 to 12 ps slower than ``BUFx12f`` at the
tree's loads. 65% of the registers have one on their way in 1.5, 1.6% in
1.4. The registers without one arrive as late (208.1 ps mean), so these
buffers follow the trunk and do not set it.

The spares did not push the registers apart. Global placement is the same
cell for cell in both releases, with the 640 spares added. The detailed
placer moved the registers within 10 um of a group 0.436 um on average in
1.5 and 0.438 um in 1.4, and those within 3 um 0.397 and 0.399 um. The
synthesis netlist and the constraints are byte for byte the same. The tree
step on 1.5's placed design with all 640 spares taken out builds the same
deep tree, root and all (206.2 ps), so the room that the groups take is not
the cause either.

It is the builder's draw. The tree step alone, in memory on each release's
``3_place.odb``, with the flow's libraries, hooks and options, builds each
release's tree again, to the builder's own summary of latency, skew, slew
and wire. Moving every register by one to three sites (0.05 to 0.16 um)
before it gives a new tree each time, 186.1 to 206.2 ps over 14 draws (mean
196.5 ps, standard deviation 4.9). The two releases draw alike (1.4 197.3 ps
mean, 1.5 195.7). Release 1.4 got the lowest of its seven draws and release
1.5 the highest of its seven. The spares moved the registers of detailed
placement by 0.33 um on average against 1.4 (at most 2.1 um), and that was
enough for a new draw. 1.5's placed design with 1.4's register places gives
194.0 ps, and 1.4's with 1.5's gives 192.7.

Fix
---

Moving or dropping the groups would only draw again, so the fix goes into
the tree step. Of the settings we tried, none took the draw away, and
``-distance_between_buffers 30`` (the top's) made the tree 42 ps deeper. The
lowest of a few trees does take it away.

We propose two changes to the partition's tree step.

* ``make part-cts`` first runs the tree step alone on ``3_place.odb`` at
  ``-max_sink_slew`` 44, 45, 46, 47 and 48, with the rest of
  ``PART_CTS_ARGS`` as it is, and passes the value with the lowest mean
  arrival at SS to the flow's tree step. Each try takes about 3 s.
* The tree stage then fails unless the builder's summary of latency, skew,
  slew and wire equals the chosen try's, since the flow builds the tree anew
  from the same database.

On the two release placements the lowest of the five is 191.8 ps (1.4, at
45) and 191.7 ps (1.5, at 47), against 206.2 ps for 1.5 as released. Over
the 14 draws above it gives 191.6 ps mean, standard deviation 2.8, worst
195.2, where one tree at 45 gave 196.5, 4.9 and 206.2. The largest register
clock slew at the tree is 36.1 ps for 1.4's pick and 37.5 ps for 1.5's, and
at most 38.4 ps of the five settings, against sign-off's 60 ps. We expect
the next partition's sign-off latency near 1.4's 181 ps, and the top's hold
requirement at ``din_data`` and its shift hold buffers back near 1.4's.
These are not measured.

Tree by level
-------------

The flow's tree of each release (``make part-clock-depth`` on ``4_cts``).
Cells count buffers and clock gates from the clock pin. Arrival is the mean
at the cells' inputs, and the hop the mean distance from the driving pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells 1.4
     - Cells 1.5
     - Arrival 1.4 (ps)
     - Arrival 1.5 (ps)
     - Hop 1.4 (um)
     - Hop 1.5 (um)
   * - 1, root
     - 1 ``BUFx12f``
     - 1 ``BUFx12f``
     - 3.8
     - 7.2
     - 1.1
     - 12.4
   * - 2
     - 1 ``BUFx12f``
     - 1 ``BUFx12f``
     - 31.4
     - 39.5
     - 62.2
     - 78.0
   * - 3
     - 5 ``BUFx12f``
     - 4 ``BUFx12f``, 1 ``BUFx12``
     - 68.6
     - 78.1
     - 35.1
     - 35.7
   * - 4
     - 14 ``BUFx12f``, 2 gates
     - 12 ``BUFx12f``, 3 ``BUFx12``, 3 gates
     - 102.5
     - 114.5
     - 23.0
     - 22.8
   * - 5
     - 15 ``BUFx12f``, 32 gates
     - 15 ``BUFx12f``, 31 gates
     - 130.6
     - 143.9
     - 10.3
     - 10.0
   * - 6
     - 121 ``BUFx12f``, 3 ``BUFx12``, 1 gate
     - 115 ``BUFx12f``, 12 ``BUFx12``, 1 gate
     - 160.3
     - 174.4
     - 12.0
     - 11.2
   * - 7
     - 26 ``BUFx12f``, 1 ``BUFx12``
     - 9 ``BUFx12f``, 14 ``BUFx12``
     - 173.0
     - 183.4
     - 12.3
     - 15.7

Release 1.4 against 1.5
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Tree cells, ``BUFx12f``, ``BUFx12``, gates
     - 222, 183, 4, 35
     - 222, 157, 30, 35
   * - Registers six and seven cells deep
     - 3,360 and 298
     - 3,386 and 272
   * - Leaves, registers a leaf (mean, least, most)
     - 135, 27.1, 3, 40
     - 136, 26.9, 4, 42
   * - Leaves of 32 registers or more
     - 67
     - 66
   * - Leaf span, half perimeter (mean)
     - 17.1 um
     - 17.9 um
   * - Leaf wire routed (mean, total)
     - 31.6 um, 4,262 um
     - 33.1 um, 4,498 um
   * - Leaf pin to register (mean, farthest)
     - 4.7 um, 31.9 um
     - 4.8 um, 35.7 um
   * - Arrival at SS, flow (mean, least, most)
     - 192.2, 184.9, 199.8 ps
     - 207.0, 197.5, 215.4 ps
   * - Arrival at SS, sign-off extraction
     - 181.2, 174.6, 192.8 ps
     - 192.1, 184.4, 200.0 ps
   * - Flow: to the leaf's input, leaf cell, leaf wire
     - 162.1, 28.9, 1.2 ps
     - 175.9, 29.8, 1.3 ps
   * - Sign-off: to the leaf's input, leaf cell, leaf wire
     - 151.9, 27.8, 1.5 ps
     - 161.9, 28.6, 1.6 ps
   * - Registers with a ``BUFx12`` on their way
     - 60
     - 2,388
   * - Root buffer from the clock pin
     - 1.1 um
     - 12.4 um
   * - Leaf buffers within 10 um of a group point
     - 112 of 135
     - 127 of 136

Where the 14.8 ps come in, as the rise of each register's arrival from one
cell's input to the next, mean over all registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow 1.4
     - Flow 1.5
     - Sign-off 1.4
     - Sign-off 1.5
   * - Clock pin to root input
     - 3.8
     - 7.2
     - 3.6
     - 6.4
   * - Root to level 2
     - 27.6
     - 32.4
     - 25.5
     - 28.4
   * - Level 2 to 3
     - 37.3
     - 38.3
     - 33.9
     - 34.1
   * - Level 3 to 4
     - 34.6
     - 37.4
     - 32.3
     - 34.8
   * - Level 4 to 5
     - 27.3
     - 29.0
     - 26.1
     - 27.7
   * - Level 5 to 6
     - 29.4
     - 29.7
     - 28.3
     - 28.6
   * - Leaf cell and wire
     - 30.1
     - 31.1
     - 29.3
     - 30.2

The trunk (clock pin to level 2) gives 8.2 ps, the stages from level 2 to
level 5 give 5.5 ps and the leaves 1.0 ps at the flow's estimate. At
sign-off they give 5.7, 4.3 and 0.9 ps.

Placement near the groups
-------------------------

Moves from ``3_3_place_gp`` to ``3_place``
(``scripts/spare_displacement.py``), both releases measured against release
1.5's 32 group points. Global placement is the same in both, so the 1.4
column shows the same registers without the groups. 85% of the registers lie
within 10 um of a point.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Mean move 1.4
     - Mean move 1.5
     - Most 1.4
     - Most 1.5
     - Over 1 um, 1.4 and 1.5
   * - Registers within 10 um
     - 3,106
     - 0.438 um
     - 0.436 um
     - 5.68 um
     - 5.68 um
     - 147, 139
   * - Registers farther
     - 552
     - 0.532 um
     - 0.549 um
     - 11.52 um
     - 11.31 um
     - 36, 43
   * - Registers within 3 um
     - 548
     - 0.399 um
     - 0.397 um
     - 1.69 um
     - 1.76 um
     - 16, 15
   * - Other cells within 3 um
     - 1,878 and 1,880
     - 0.585 um
     - 0.694 um
     - 68.2 um
     - 75.1 um
     - 137, 159

The legalizer's own totals were 3,314.7 and 3,526.6 um, at most 11.5 and
11.2 um. Cells other than registers within 3 um of a group moved 0.1 um more
on average, and registers did not. Beside the spares, 1.5's placed design
holds 31 more cells from the placed setup repair than 1.4's.

Tree trials
-----------

The tree step alone (``make part-clock-trial``) on each release's
``3_place.odb``, mean arrival at the registers at SS before the macro
buffers, the corridor move and repair. With the release options the
builder's summary equals each release's log (latency 191.7 to 205.0 ps, skew
13.3 ps, 6,140 um of wire for 1.4, and 204.3 to 217.0 ps, 12.7 ps, 6,114 um
for 1.5). Each line's ``build`` names the last part of the build folder's
path, release 1.4's build folder in the first line and release 1.5's in the
other two::

    TRIAL build release14-build shift 0 moved 0 spares_out 0 mean_ps 191.8 min_ps 185.0 max_ps 198.8 root_um 0.2 0.5 port_to_root_um 1.0 ...
    TRIAL build release15-build shift 0 moved 0 spares_out 0 mean_ps 206.2 min_ps 197.7 max_ps 210.8 root_um 0.2 11.9 port_to_root_um 12.3 ...
    TRIAL build release15-build shift 0 moved 0 spares_out 640 mean_ps 206.2 min_ps 199.0 max_ps 210.8 root_um 0.2 11.9 port_to_root_um 12.3 ...

The flow's report before repair reads 192.4 and 206.5 ps. The shift moves
every register that many sites east.

.. list-table::
   :header-rows: 1

   * - Tree options
     - 1.4, shifts 0, 1, -1, 2, -2, 3, -3 (ps)
     - 1.5, the same shifts (ps)
     - All 14: mean, deviation, worst
   * - Release (``-max_sink_slew 45``)
     - 191.8, 198.0, 196.6, 193.9, 199.1, 203.6, 198.3
     - 206.2, 196.1, 193.6, 193.9, 197.9, 196.1, 186.1
     - 196.5, 4.9, 206.2
   * - ``-max_skew 40``
     - the same to 0.1 ps
     - the same to 0.1 ps
     - 196.5, 4.9, 206.2
   * - ``BUFx12f`` alone
     - 193.0, 194.4, 198.6, 199.6, 197.2, 194.3, 193.8
     - 195.6, 194.6, 191.2, 183.9, 198.1, 196.7, 198.5
     - 195.0, 4.0, 199.6
   * - ``-max_sink_slew 50``
     - 196.8, 188.7, 197.2, 196.8, 196.4, 190.4, 192.5
     - 194.1, 193.7, 190.8, 195.6, 189.1, 194.8, 191.8
     - 193.5, 3.0, 197.2
   * - ``-max_sink_slew 50``, ``BUFx12f`` alone
     - 198.9, 189.0, 200.0, 187.0, 187.1, 198.2, 186.8
     - 191.9, 189.5, 193.6, 190.8, 190.0, 191.3, 188.4
     - 191.6, 4.5, 200.0
   * - ``-distance_between_buffers 30``
     - 236.0, 232.4, 255.5, 234.8, 256.8, 245.1, 239.3
     - 251.3, 221.6, 230.1, 229.0, 234.7, 232.7, 244.0
     - 238.8, 10.4, 256.8
   * - Lowest of ``-max_sink_slew`` 44 to 48
     - 191.8, 194.5, 194.0, 190.0, 192.7, 188.2, 190.4
     - 191.7, 192.3, 187.6, 193.9, 195.2, 194.1, 186.1
     - 191.6, 2.8, 195.2

``-max_sink_slew`` alone, on the unshifted placements, changes the tree as
much as a shift does.

.. list-table::
   :header-rows: 1

   * - ``-max_sink_slew``
     - 40
     - 42
     - 44
     - 45
     - 46
     - 47
     - 48
     - 49
     - 50
     - 52
     - 55
   * - 1.4 (ps)
     - 198.3
     - 199.8
     - 194.2
     - 191.8
     - 194.2
     - 192.2
     - 200.1
     - 192.2
     - 196.8
     - 193.3
     - 196.1
   * - 1.5 (ps)
     - 196.5
     - 194.5
     - 199.4
     - 206.2
     - 208.6
     - 191.7
     - 194.1
     - 198.5
     - 194.1
     - 193.1
     - 196.3

Commands
--------

``R14`` and ``R15`` are release 1.4's and release 1.5's build folders, which
the reader sets. ``$POINTS`` is release 1.5's spare report,
``3_3_spares.rpt``, whose points serve both releases. Trials ran two at a
time on two threads each.

.. code-block:: sh

   R14=<release 1.4 build folder> R15=<release 1.5 build folder>
   POINTS=$R15/flow/pnc_part/main/reports/asap7/pnc_part/base/3_3_spares.rpt
   make part-clock-depth TREE_BUILD=$R14 TREE_POINTS=$POINTS
   make part-clock-depth TREE_BUILD=$R14 TREE_STAGE=6_final TREE_SPEF=$R14/signoff/pnc_part/parasitics/SS.spef TREE_POINTS=$POINTS
   python3 scripts/spare_displacement.py $R14 --points $POINTS --near 10
   python3 scripts/spare_displacement.py $R14 --points $POINTS --near 3
   make part-clock-trial TREE_BUILD=$R15 TRIAL_WITHOUT_SPARES=1
   make part-clock-trial TREE_BUILD=$R15 TRIAL_SHIFT=-3 TREE_THREADS=2 \
     TRIAL_ARGS='-buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_sink_slew 47 -max_skew 30'

and the same for the other build, shifts and options.
``scripts/clock_tree_trial.tcl`` also takes ``TRIAL_PLACES_FROM``, a build
whose ``3_place.def`` gives the registers' places, for the crossed runs.

The checks fail on bad input, each seen once::

    make part-clock-depth TREE_BUILD=$R15 TREE_STAGE=3_place
    CLOCK TREE DEPTH FAIL aligned_data\[0\]$_DFF_P_/CLK hangs on the clock port's net, with no tree above it
    make part-clock-trial TREE_BUILD=$R14 TRIAL_WITHOUT_SPARES=1
    CLOCK TREE TRIAL FAIL no spare cells to take out
    python3 scripts/spare_displacement.py $R14
    SPARE DISPLACEMENT FAIL [Errno 2] No such file or directory: '.../release14-build/flow/pnc_part/main/reports/asap7/pnc_part/base/3_3_spares.rpt'

In the last message, ``.../release14-build`` is release 1.4's build folder.

What failed or was not checked
------------------------------

* A ``BUFx12f`` of our own at the clock pin before the tree, as the tree's
  root (a trial hook, not kept), gave 226.5 ps on 1.5's placement, and
  with the tree started below it a tree of 1.37 ns slew.
* The fix was not run as a layout. The figures for it are tree trials
  before the macro buffers, the corridor move, repair and routing, and the
  sign-off latency, the views and the top's hold buffers that we expect
  from it are not measured.
* The shifted draws leave registers overlapping their neighbours. The
  builder places its own cells clear of other cells, so a draw may differ
  from one on a legal placement.
* We did not find why the builder put 1.5's root 12.4 um from the pin.
  The crossed runs show no single input that sets it.
* The fast corner was not traced. The flow's report reads 116.6 and
  125.5 ps there.
* Within 10 um of a group point lie 85% of the registers and most tree
  cells, so that split says little. The 3 um split says the same.
* The stripe's tree at the top was not looked at for the same draw.

Release 2.0: the fix as built
-----------------------------

Release 2.0 laid the partition out again from RTL with the fix in its tree
step (``make part-tree-pick``, the note "Release 2.0", Partition clock
tree). Before the flow's tree step the five tries ran on 2.0's placed
partition, and the flow's tree then matched the chosen try's summary::

    CLOCK TREE PICK 44 mean_ps 192.1 of 44 192.1, 45 193.2, 46 197.5, 47 192.4, 48 203.3
    CLOCK TREE MATCH PASS Latency 192.0 - 204.8 ps, skew 12.7 ps, largest slew at a register 34.8 ps, wire 5879 um

The flow's report after repair reads 192.6 ps at SS (184.7 to 202.7), and
192.8 ps before repair against the try's 192.1 ps. At 45, the released aim,
the draw would have given 193.2 ps, so this placement drew well either way.
The pick gained 1.1 ps here and guards the next rebuilds, where the record
above saw draws up to 206 ps.

The gain over release 1.5 and 1.7 reaches the top as the plan expected. The
hold requirement at ``din_data`` is the library hold time of the
partition's slow view on the worst hold path to each of the 512 pins of the
routed top, at SS with the top's sign-off extraction (``make
top-port-hold``). The top's shift hold buffers are the flow's count
(``Shift hold buffers kept``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5 and 1.7
     - 2.0
   * - Mean register arrival at SS, flow's tree stage
     - 192.2 ps
     - 207.0 ps
     - 192.6 ps
   * - Mean register arrival at SS and FF, sign-off
     - 181.2 ps, not recorded
     - 192.1 and 117.2 ps
     - 180.2 and 109.9 ps
   * - Hold requirement at ``din_data``, SS, least, mean, most
     - not measured so
     - 95.0, 115.4, 132.8 ps (1.5), 95.3, 115.4, 132.9 ps (1.7)
     - 78.7, 91.9, 103.6 ps
   * - The top's shift hold buffers
     - 705 as released, 350 with the derived offset
     - 509
     - 202
   * - Partition hold at FF, sign-off
     - +9.1 ps
     - +6.3 ps (1.5), +6.6 ps (1.7)
     - +8.3 ps
   * - Flat hold at FF, ``func`` and ``shift``
     - +7.2 ps
     - +8.5 and +8.3 ps
     - +8.3 and +8.3 ps
   * - Port registers off the flat mean, SS
     - 15.6 ps
     - 23.3 ps (1.5), 23.5 ps (1.7)
     - 18.4 ps
   * - Worst clock slew in the partition, SS
     - not recorded
     - 46.6 ps (1.5), 46.9 ps (1.7)
     - 39.1 ps

The plan expected 184 to 201 ps at the tree stage, 169 to 190 ps at
sign-off and 350 to 509 shift hold buffers. The tree and sign-off figures
fall inside, and the buffers fall below the range: with the partition's
registers about 12 ps earlier the top's shift paths into the partitions
need less delay. Flat hold did not gain, since its worst path lies inside a
partition copy (``g_slice[1]`` read word into a scan input, 8.3 ps in both
modes) and not at the ports.

Figures come from run ``release_2_0``. The 1.5 and 1.7 hold requirements
come from ``make top-port-hold`` on those releases' build folders.
