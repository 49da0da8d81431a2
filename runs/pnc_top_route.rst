Top routing and first whole sign-off
====================================

The top of commit 9aac73b's RTL was taken from the placed database through
scan stitching, the clock tree, routing, fill and the GDS merge, with the four
partitions as the routed partition of the same RTL, and the whole sign-off was
run on it seven times. Timing is at SS 0.63 V 100 C for setup and FF for hold,
930 ps, 5% OCV and 30 ps of setup uncertainty, as in the placement record.

The partition came from its own run folder (``build/flow/pnc_part/main``), the
one that its sign-off passed. We copied its database, SPEF, GDS and netlist into
the top's run and wrote its views there, one session a corner, with its clock
tree and extraction. Its mean insertion delay from the clock pin is 175.2 ps at
SS, 132.1 ps at TT and 108.1 ps at FF.

* The written LEF blocks M1 to M6 over the whole partition and 23 nm past its
  south edge, which covered the M3 pins there. Global routing stopped with no
  access point on 832 pins. The blockages are now cut back to the
  edge, and on M3 to 0.1 um above it.
* The partition's pins stand at its south-west corner, so all four clock pins
  lie at x = 5.04 um.

Scan
----

The stripe's 3,160 scan flops are cut into four bands of equal count from south
to north. Each chain runs east through the south half of its band and back west
through the north half, then through the band's pclk registers. No chain ends on
a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - pclk flops
     - Hops (um)
     - Last flop
   * - 16
     - 790
     - 133
     - 1,126
     - ``u_status.counters[15]``
   * - 17
     - 790
     - 230
     - 1,188
     - ``u_status.counters[39]``
   * - 18
     - 790
     - 243
     - 1,269
     - ``u_status.acknowledge``
   * - 19
     - 790
     - 212
     - 1,144
     - ``u_apb.prdata[31]``

scan_en gets its own tree of SLVT buffers: a trunk, 16 branches and 162 leaves
of at most 32 enables, the 53 clock gates on leaves of their own, and a buffer
in the channel in front of each partition pin (the outer two fed from the
stripe's edge). The unread ``scan_in[19:16]`` got port buffers, which repair
took out again until they were marked to be kept. Each ``scan_out`` port has
three BUFx2 ahead of its buffer: the chains end on pclk registers, clocked
about 60 ps before the mean in shift, and flat timing found ``scan_out[18]``
0.4 ps short of output hold at FF without them (0.5 ps with one).

Clock tree
----------

The tree is built in four parts.

* The tree builder stopped at the test clock mux and left the 818 APB
  registers without a tree, at 2.9 ns of clock slew. Their tree is built first,
  from the mux output and the 35 gated nets below it.
* The stripe's 2,346 registers on clk get the tree builder's tree, with BUFx12
  and BUFx12f, clock wire priced on M5 and a slew aim of 36 ps.
* The register files' four clock pins are taken off the clock net before the
  tree and get a buffer each, fed beside the nearest leaf buffer. One buffer
  for both pins of a register file gave 73 ps of slew.
* A root buffer at the clock port feeds an edge buffer for each partition under
  the west corridor and a buffer in the channel in front of each partition. The
  outer nets climb over the inner partitions on M7. The inner branches take
  BUFx2 edge buffers and one BUFx2 more, which puts all four pins within 5 ps.

A chain of BUFx4 at the root of the stripe's tree then balances the stripe
against the partitions' registers, which sit their insertion delay behind their
pins. Before the chain the partitions were 110 ps late at SS and 72 ps at FF.
Each buffer moves them about 24 ps at SS and 14 ps at FF. Routing made the
stripe 15 to 18 ps later at SS than the placement estimate, so the chain stops
at the count that leaves the partitions closest to 15 ps late (four buffers).

In shift the APB registers take clk through the mux, whose clk input the tree
builder had hung on a leaf. They were clocked 130 ps after the stripe's mean,
and 501 inputs and scan hops into them missed hold in sign-off. The mux input
now hangs below the stripe tree's root.

Arrival of the final layout's clock, midway between early and late (ps), from
the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Stripe mean
     - Stripe spread
     - Stripe port registers off mean
     - Partition pins
     - Partition registers against stripe mean
     - Worst clock slew
   * - SS
     - 290.9
     - 23.0
     - 11.9
     - 109.1 to 118.5
     - -6.5 to +2.9
     - 32.4
   * - FF
     - 169.8
     - 19.5
     - 11.5
     - 67.2 to 69.3
     - +5.5 to +7.6
     - 32.4

Routing
-------

Signals run on M2 to M7, M8 and M9 carry the mesh alone. Global routing with
M2 held back 40%, M3 30% and M4 to M7 20% reads::

    M6              183760         28970           15.77%             1 /  0 /  2
    M7              883493         57586            6.52%             0 /  0 /  0
    Total          2349524        275133           11.71%             1 /  0 /  2
    Tightest area (61.6, 209.8) (63.8, 212.0) um: 104% of what detailed routing can fill

The two edges over lie beside the register files. Setup at global route was
+54.8 ps, so we routed on. Detailed routing left no violation, and the router's
antenna check found nothing (ASAP7 has no antenna rules).

* At the first global route the router's repair put 4,395 buffers on 4,167 nets
  into or over the partitions, against crosstalk, which no limit asks for. With
  that repair off it added 2.
* Hold repair after the tree, under the shift constraints in a session of its
  own, found 283 endpoints, worst -93.9 ps, and left 329 buffers, which are kept
  through the later repairs. A flow call without the held netlist redid every
  stage and lost them once (run ``full3``).

Power grid
----------

The first whole sign-off read 2.41% of VDD drop at 1.0 times power, against the
top's 1.7%, worst at a register file. Each register file draws about 6.5 mW in
sign-off (its Liberty's internal power and the stated 0.6 mW), through M4
rails 6 um long that the stripe's M5, every 4.32 um, crossed once or twice.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - Placement grid
     - 2.41%
     - 2.69%
   * - Register file M5 every 1.08 um
     - 1.83%
     - 2.02%
   * - and its own M6 every 2.16 um, stripe M6 at 0.544 um
     - 1.76%
     - 1.92%
   * - and M9 straps between the pads of each bump column
     - under 1.7%
     - 1.73%
   * - and register file M6 every 1.08 um
     - 1.39%
     - 1.66%

* The register files stand in the middle bump column, halfway between two
  pads, where the column had no M9. The pads' strips now run on between the
  pads, VDD's at -6, 0 and 6 um from the column's centre and VSS's at -3 and
  3 um, each to 1 um short of the other rail's pad.
* The deck allows M9 2 um wide at most (M9.W.5, 14 markers on the solid
  16 um pads). Each pad is now five 2 um strips 1 um apart, and the centre and
  the points 6 um out, which sign-off takes as the bump's contact, lie on them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Instances
   * - detailed placement
     - +126.2
     - 0
     - -6.9
     - 21,185
   * - clock tree, repaired
     - +65.1
     - 0
     - +10.0
     - 23,043
   * - global route, repaired
     - +54.8
     - 0
     - +10.1
     - 24,964
   * - final report
     - +75.3
     - 0
     - +8.4
     - 70,216

The final instances include fill. Setup at FF is +299.0 ps and hold at SS
+20.4 ps. Runs of the same settings moved the final setup between +51 and
+117 ps as the grid changed, so it is taken as +50 ps or more.

Sign-off
--------

``signoff run signoff/pnc_top.toml -j 6 --record --out build/signoff-top/full7``
on the final layout took 19 minutes, the deck 15 of them::

    PASS  slack        45 of 45 items passed, 168 s
    PASS  ir           2 of 2 items passed, 353 s
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 1256 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: drc

Setup slack is +81.2 ps at SS in function, hold +9.1 ps at FF in both modes,
the drop 1.39% (VDD) and 1.66% (VSS), power 226.1 mW, the worst clock slew
23.7 ps, and the stripe's cells cover 2,666 um2 in 18,437 placed cells. The levels check found the
partition's own passing run on the same GDS.

Every one of the 1,256 markers lies on the partition's own M4 to M5 grid vias
(``VIA_via4_5_216_96``, whose M4 enclosure is 0.096 um tall, four times the
least width) in ``u_part1`` to ``u_part3``. The partition's sign-off ran the
deck on 36 of its 126 windows and met none of them. The fix belongs to the
partition's grid, and the row stands in the pending list.

After this run the partition's grid took odd-height M4 enclosures on those
vias, and the top's run folder was rebuilt on that partition: setup +90.3 ps
at SS, hold +9.6 ps at FF, no router violation, and the partitions' registers
+2 to +14 ps (SS) and +13 to +17 ps (FF) from the stripe's mean, with the
partition's insertion delay now 186.2 ps at SS. A whole sign-off of that
layout (``build/signoff/pnc_top``) found the deck clean of M4.W.3 and failed
only on the pending row, under which nothing failed any more, so the row was
taken out. Every other check of that run passed, the drop at 1.39% and 1.65%.

What each run found, and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Fix
     - Last run
   * - structure
     - ``pready`` constant, ``paddr[1:0]`` unread
     - listed, as the interface specification gives them
     - pass
   * - crossings
     - 1,408 unlisted
     - synchronizers, two qualified sets, both resets and the reset bypass listed
     - pass, 8 of 8
   * - electrical
     - ``scan_in[19:16]`` without buffers
     - chain port buffers kept through repair
     - pass
   * - slack, shift
     - hold -215 ps (501 endpoints), removal -123 ps
     - mux input below the root, shift hold repair, four buffers behind each reset pin
     - pass, 45 of 45
   * - timing, function
     - clk timed the APB clock gates' enables after the tree (flat setup -4,174 ps)
     - clk stopped at the mux's output, found past the buffers on pclk
     - pass
   * - ir
     - 2.41% VDD, 2.69% VSS
     - register file and bump column straps
     - pass, 1.39% and 1.66%
   * - drc
     - M9.W.5 on the pads, M4.W.3 (1,256) inside the partitions
     - pads as strips
     - M4.W.3 (1,256), in the partitions' grid vias
   * - gatesim
     - an interpolator assertion from the all-ones start
     - the assertion left the RTL (not ours)
     - pass

Flat timing
-----------

``make top-flat-timing`` reads both levels' final netlists, the top's sign-off
SPEF and the partition's, once for each copy with ``-path``, and each mode at
each corner in its own session of the router (about 3 s each). The partitions are timed
through their own cells and tree here, not their models.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Across a partition pin, setup (ps)
     - Across a partition pin, hold (ps)
   * - func
     - SS
     - +37.7
     - +20.3
     - +122.3
     - +52.0
   * - func
     - TT
     - +256.4
     - +13.0
     - +256.4
     - +32.0
   * - func
     - FF
     - +310.4
     - +7.0
     - +310.4
     - +20.6
   * - shift
     - SS
     - +5,083.5
     - +20.3
     - +5,308.4
     - +47.7
   * - shift
     - TT
     - +5,346.9
     - +13.0
     - +5,503.7
     - +32.9
   * - shift
     - FF
     - +5,490.8
     - +7.0
     - +5,607.4
     - +21.0

TNS is 0 everywhere and the check passes. Flat, the mean arrival that the port
budgets count from takes in the partitions' 18,000 registers and lies some 6 ps
later than the stripe's alone, which cost ``scan_out[18]`` its output hold at
FF in shift until the scan outputs got their buffers. The worst functional setup
path lies inside a partition, where the partition's own run reads +12 ps with
its own budgets. The worst across a partition pin runs from ``rst_n`` to
``u_part3``'s reset pin register (setup) and from ``din_data[105]`` into
``u_part0`` (hold, +20.6 ps at FF).

Port skew across levels
-----------------------

``make top-port-skew`` takes the clock arrival at the port registers of the
stripe (its stream ports and the partitions' pins) and of each copy (its own
pins), against the mean of all 20,304 registers on clk.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Stripe
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - SS
     - 292.3
     - 290.9, 8.8
     - 290.4, 6.8
     - 295.2, 9.1
     - 297.1, 11.0
     - 288.4, 8.8
   * - TT
     - 219.3
     - 213.8, 11.7
     - 219.9, 6.7
     - 219.6, 6.3
     - 221.7, 8.4
     - 218.1, 6.8
   * - FF
     - 178.2
     - 169.9, 15.2
     - 180.3, 8.8
     - 177.0, 8.2
     - 179.2, 7.7
     - 178.7, 7.3

Each cell gives the place's mean insertion delay and its worst port register's
distance from the mean (ps). All lie within 30 ps at every corner.

Drop map
--------

``make top-ir-map`` adds, for every cell of a partition copy, the top's drop at
that copy's supply pins (the worst of them) to the partition's own drop, and
scales both to 1.25 times the workload's power. Stripe cells take the top's drop
alone.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst instance
     - Nearest bump of the rail
   * - VDD
     - 12.17 mV, 1.74%
     - ``u_history.g_pair[0].g_half[1].u_memory.u_macro`` at (82.96, 207.26)
     - (73.44, 182.36), 26.7 um away
   * - VSS
     - 14.49 mV, 2.07%
     - ``u_history.g_pair[0].g_half[0].u_memory.u_macro`` at (63.52, 206.50)
     - (73.44, 232.36), 27.7 um away

Both lie under the 3% of the requirements. At the partitions' pins the top
reads 6.1 to 7.5 mV (VDD) and 8.7 to 9.6 mV (VSS) at 1.25 times power, and the
partition's own drop adds at most 2.66 and 4.08 mV. The maps are
``ir_VDD.png`` and ``ir_VSS.png`` in the output folder, a pixel for 0.5 um,
with the rail's bumps outlined.

Power
-----

``make top-power`` takes each instance's power from both levels' sign-off, from
the workload's gate-level activity, with the fixed power that the limits add to
each memory. Each copy counts with its own run's power, as sign-off counts it.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Each partition copy, four times
     - 52.09
   * - of it, eight delay-line memories
     - 37.14
   * - of it, the eight slices' logic and registers
     - 6.26
   * - of it, repair, port and tie cells
     - 5.26
   * - of it, clock tree
     - 2.50
   * - of it, hold buffers
     - 0.76
   * - Stripe, register files aside
     - 4.72
   * - of it, clock tree
     - 1.22
   * - of it, both Wiener passes
     - 1.25
   * - Register files, two
     - 13.04
   * - All memories, 32 delay lines and 2 register files
     - 161.61
   * - Block
     - 226.12

The block adds up to the top's sign-off figure. The memories are 71% of it,
and their power is what the kit's Liberty and the stated macro power give, so
the figure is an estimate; the plan took 150 mW with 52 mW of memories.

GDS and views
-------------

The flow's KLayout merge put the partition's GDS under the top's: the top cell
holds four instances of ``pnc_part``, two R0 and two mirrored, and the
partition cell holds 155 kinds of cell. ``make views`` then wrote both levels'
hand-off views into ``build/views`` in 13 s: GDS, LEF, Liberty and SPEF for
slow, typical and fast, the netlist, and the SDC of each mode. The top's
Liberty comes from one session a corner on its final database with the
sign-off SPEF of that corner.

Checks on bad inputs
--------------------

Each of our four checks was run once on a bad input and once with the sign-off
folder missing, and failed both times:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``top-flat-timing``
     - ``tests/cases/flat_timing_tight_setup.sdc`` (400 ps of setup uncertainty)
     - fail, func setup -332.3 ps at SS
   * - ``top-port-skew``
     - ``tests/cases/port_skew_slow_partition.sdc`` (``u_part0`` 40% slower)
     - fail, two places over 30 ps at SS
   * - ``top-ir-map``
     - ``tests/cases/ir_map_deep_drop`` (one cell 60 mV down)
     - fail, 10.71% on both rails
   * - ``top-power``
     - ``tests/cases/power_instances_three_partitions.tsv``
     - fail, no power for ``u_part3`` and a sum 57 mW short

What was not checked
--------------------

* Every partition copy's drop on the map takes the worst of its pins' top-level
  drop, which overstates it away from the worst pin.
* The flat checks read the partition's sign-off output of its passing run,
  whose RTL still held the interpolator's queue assertions. They are not
  synthesized, and the levels check passed on the same GDS.
* The top's netlist was not proved by our own equivalence check; sign-off's
  equiv and rtl passed (64 of 10,984 points of rtl rest on random runs).
* No scan shift simulation of the stripe's chains was run.
* Partition views are written by the top from the partition's database, as
  its own rule writes them, with the LEF's blockages cut back at the south edge.
* The six runs before the last were stopped or superseded: ``full`` (first
  layout, stopped at 8 minutes), ``full2``, ``full3`` (lost the shift repair),
  ``full4`` (drop 1.83% and 2.02%, M9.W.5 on the pads), ``full5`` (flat hold
  -0.4 ps at ``scan_out[18]``) and ``full6`` (-0.5 ps, stopped once the flat
  check had read it). ``full5`` failed on the same rule of the deck as the last.
