Area recovery of release 1.3
============================

Release 1.3 lays release 1.2's RTL out again on a narrower outline, so that
the partition's utilization is back in the specification's band of 54% within
2 points. The plan is the note "Area recovery, release 1.3", and its review is
DR40 to DR53 in the design review record. Two layouts stand behind this
record.

* ``release_1_2`` is commit 9315afb (``runs/release_1_2.rst``), whose
  databases gave the plan its cell areas and the drop agreement's cause.
* ``trial_1_3`` is the main build of the 1.3 outline, laid out from RTL at
  commit 6744b0f and again at 2a8645d after the grid fix below, with
  ``NUM_CORES=8``. Both levels gave SIGNOFF PASS with ``--record`` at
  2a8645d, and the own checks ran on it. The release run ``release_1_3``
  (``runs/release_1_3.rst``) built the same layouts again from a fresh clone.

Order of the work
-----------------

The plan was written from ``release_1_2``'s databases alone, and no layout of
the new outline existed while it was written or reviewed. The review's
fourteen findings were fixed in the plan, and the plan with the die area goals
was committed (da2a62a) before the flow's outline changed (6744b0f) and
before the first trial placed a partition of the new width. The goals have not
moved since.

Outline
-------

The partition is 129.6 x 86.4 um, the one width on the 8.64 um grid that meets
both the utilization band and the aspect ratio at one macro column's height.
The macro plan now shares the four logic gaps equally (21.37 um each, DR50),
where release 1.2 left the east gap 1.2 um narrower. The top's die follows at
138.24 x 414.72 um, and the bumps stay centred on it.

The floorplan check at global placement::

    PASS aspect ratio 1.5000 (1.5 to 1.7), core 129.60 x 86.40 um
    PASS utilization 52.4% (54 within 2 points), cells 2871 um2, macros 3000 um2

The same placement with the core one site narrower (every east row segment one
site shorter) fails, as DR41 asked::

    FAIL aspect ratio 1.4994 (1.5 to 1.7), core 129.55 x 86.40 um

Sign-off's goals at 2a8645d::

    pnc_part  die_area_um2 11197.4 (at most 11197.5)
    pnc_top   die_area_um2 57330.9 (at most 57331.5)

1.2 and 1.3
-----------

Every 1.3 figure is from ``trial_1_3`` at 2a8645d, every 1.2 figure from
``release_1_2``. Utilization counts cells, taps and macros, without fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Partition core, aspect ratio
     - 138.24 x 86.4 um, 1.60
     - 129.6 x 86.4 um, 1.50
   * - Die, die area
     - 146.88 x 414.72 um, 60,914 um2
     - 138.24 x 414.72 um, 57,331 um2 (-5.9%)
   * - Partition utilization: global placement, detailed placement, tree,
       routed
     - 49.2, 48.9, 50.4, 50.8%
     - 52.4, 52.2, 53.7, 54.1%
   * - Partition cell area, global placement and routed
     - 2,875 and 3,070 um2
     - 2,871 and 3,059 um2
   * - Stripe utilization, global placement and routed
     - 46.8, 52.5%
     - 49.6, 55.8%
   * - Partition global route: overflow, tightest spot
     - 10 edges (M2 5, M4 2, M6 3), 113%
     - 16 edges (M6), 108%, 1.0% of the core over 100%
   * - Top global route: overflow, tightest spot
     - 1 edge (M6), 104%
     - 2 edges (M7), 104%
   * - Router's violations after detailed routing, both levels
     - 0, 0
     - 0, 0
   * - Setup at SS: partition, top, flat (ps)
     - +27.3, +56.6, +36.2
     - +20.4, +58.5, +28.1
   * - Hold at FF: partition, top ``func``, top ``shift`` (ps)
     - +6.7, +8.7, +6.5
     - +8.1, +9.7, +9.7
   * - Flat hold at FF: ``func``, ``shift`` (ps)
     - +7.8, +6.5
     - +8.1, +1.4
   * - Clock slew at SS, worst clock pin: partition, top
     - 57.9, 41.7 ps
     - 48.1, 42.3 ps
   * - Port registers off the mean clock arrival (limit 30 ps)
     - 18.9 ps
     - 16.1 ps (partition 2, SS), stripe 9.6 ps
   * - Logic power at the workload (limit 58.2 mW)
     - 51.87 mW (4 x 11.79 + 4.70)
     - 50.75 mW (4 x 11.54 + 4.59)
   * - Sign-off's ``power_mw``: partition, top (goals 50.5, 219.8)
     - 48.94, 213.52 mW
     - 48.67, 212.32 mW
   * - Memories' table power (within 1% of 109.21 mW)
     - 109.26 mW
     - 109.17 mW
   * - Sign-off drop, partition VDD and VSS (limit 3.5 mV)
     - 2.67, 2.56 mV
     - 2.46, 2.88 mV
   * - Sign-off drop, top VDD and VSS (limit 11.9 mV)
     - 9.63, 11.43 mV
     - 9.52, 11.35 mV
   * - Flat drop at 1.25 times peak power, VDD and VSS (limit 3%)
     - 0.86%, 0.82%
     - 0.80%, 1.01%
   * - Conservative case at sign-off's power, VDD and VSS
     - 1.72%, 2.04%
     - 1.70%, 2.03%
   * - Instances without fill: partition, top, block
     - 22,396, 24,948, 114,528
     - 22,099, 24,684, 113,076
   * - SLVT share: partition, top (limit 32%)
     - 12.5%, 2.6%
     - 6.9%, 2.6%

Logic power by class for the block, four partition copies and the stripe, in
mW (``make top-power``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2
     - 1.3
   * - Flops
     - 23.52
     - 23.03
   * - Combinational
     - 12.06
     - 12.07
   * - Clock tree
     - 8.89
     - 8.91
   * - Hold buffers
     - 2.94
     - 2.54
   * - Repair buffers
     - 2.88
     - 2.56
   * - Port buffers
     - 1.44
     - 1.50
   * - Clock gates
     - 0.14
     - 0.14

The worst drops and their nearest bumps of the rail (``make top-ir-map``)::

    specification  VDD  0.80  5.63   u_part3/_31203_                                     80.35  2.99    119.12  32.36   48.6
    specification  VSS  1.01  7.08   u_part0/clkbuf_leaf_34_clk                          25.06  406.08  19.12   382.36  24.5
    sign-off       VDD  1.70  11.90  u_history.g_pair\[0\].g_half\[1\].u_memory.u_macro  78.64  207.26  69.12   182.36  26.7
    sign-off       VSS  2.03  14.19  u_history.g_pair\[0\].g_half\[0\].u_memory.u_macro  59.20  206.50  69.12   232.36  27.7

The flat maps of both rails at the specification's power are
``runs/area_recovery_drop_vdd.png`` and ``runs/area_recovery_drop_vss.png``
(``make top-ir-map`` of ``trial_1_3``).

The plan's tightest figure was the top's VSS drop, bounded at 12.19 mV if the
partitions' denser current fed the register files' path alone. Sign-off read
11.35 mV, below 1.2's, so the fallback (three VSS strips between the middle
column's pads) was not needed. The partition's worst drop moved from a VDD
clock buffer between columns 2 and 3 to a VSS clock buffer in the west gap,
2.88 mV, within the plan's bound of 3.26 mV. The flat drop on VSS at the
specification's power rose from 0.82% to 1.01%, at the same clock buffer
inside ``u_part0``.

What failed on the way
----------------------

The drop agreement. On ``release_1_2``'s databases our drop analysis
differed from sign-off's at one partition node by 0.158 mV (VDD) and
0.147 mV (VSS), against 0.133 and 0.128 mV allowed. The solver has nodes every
0.64 um along the partition's M6 straps. A source file ties each point to the
one nearest node, while sign-off makes its sources the net's pin, which the
solver meshes. At (17.28, 44.92) ours fed the node at 17.60 um and sign-off's
the one at 16.96 um. Layer and via resistances and every instance's power
were the same in both. Each landing point is now a 0.642 x 0.544 um box made
the net's pin, and the partition agrees within 0.064 mV and 0.000 mV on
``release_1_2``. On the 1.3 layout the top then missed by one instance on VSS,
0.691 mV against 0.568 mV, for the same cause, and its contact points became
2 um boxes as well.

.. list-table::
   :header-rows: 1

   * - Largest instance difference (mV)
     - VDD
     - VSS
   * - ``release_1_2`` partition, source points
     - 0.158
     - 0.147
   * - ``release_1_2`` partition, landing boxes
     - 0.064
     - 0.000
   * - ``trial_1_3`` top, source points
     - 0.134
     - 0.691
   * - ``trial_1_3`` top and partition, boxes
     - 0.000 and 0.107
     - 0.000 and 0.000

The deep-drop tables (``IR_TOP_TABLES=tests/cases/ir_map_deep_drop``) still
fail the agreement on the 1.3 layout::

    miss agreement top VDD: an instance differs by 54.891 mV
    IR MAP FAIL

A top built on unsigned views. A first top at 6744b0f took the partition's
timing views from the flow's own extraction instead of sign-off's, which
``make signoff`` never does. Its placement added some 150 buffers in the
4.32 um side margins beside the partitions, and the port buffers of
``din_data`` moved up to 70 um along the edge from their pins
(``input66`` at y = 312.1 um for a pin at 242.7 um). Global routing stopped
with 13,382 edges over, in M3, M5 and M7 beside the inner partitions. The same
top on views timed from sign-off's extraction, as the flow builds it, routed
with 2. We did not trace which arcs of the flow's views drew the buffers.

M4 spacing at the memories' pins. The first 1.3 top failed sign-off's
``drc`` on four M4.S.2 markers (40 nm along an M4 track), at
(78.6, 175.99) and (78.6, 80.95) in the mirrored copies. They lay inside the
partition: a VDD M5 strap crossed column 2 within 0.1 um of its pin edge, and
the grid's via onto the end of each memory supply rail left 29 nm to the wire
on the memories' M4 pins beside it. The partition's own deck run and the top's
windows over the unmirrored copies did not report them. A first repair, routing
the eight nets that our scan found again around an M4 obstruction, gave the
same wire, since the router enters the pin there. The grid now removes the
110 supply vias within 0.1 um of a macro's pin edge, and a guard after
detailed routing fails the run if a signal wire ends within 40 nm of a supply
via pad (8 nets before the fix, none after). The top's ``drc`` then passed.

The partition's global route left 16 edges over by one track on M6, in one
row of gcells over column 3 at y = 38.2 um, where the buses cross the column.
Detailed routing closed them with no violation, and we took it as it stood.

What was not checked
--------------------

* The flat hold at FF in ``shift`` fell from 6.5 to 1.4 ps, at the output
  ``prdata[28]``. It passes, and we have not looked at why it moved.
* The partition's worst drop and the flat VSS drop both moved to
  ``clkbuf_leaf_34_clk`` in the west gap, which lost two M5 pairs. We did not
  restore a pair there (the plan's fallback), since the figure is within the
  limit.
* Whether our source file for the specification's case (a 16 um square a
  bump) holds every M9 node of the pad or only the nearest one was not
  checked. That case sets the flat map at the specification's power and the
  bump currents.
