Partition views, release 1.5
============================

Release 1.4's review asked which of the partition's two sets of timing
views is right, since a top built on one of them overflowed global routing.
Figures come from release 1.4's main build (708db05) unless a line names
another run.

Partition views from the flow's extraction
------------------------------------------

Two routes wrote the partition's timing views. ``make part-views`` timed the
routed partition with the flow's own extraction, slow and fast only, from
constraints that kept the scan inputs' setup false paths, into the
partition's results, where no rule read them. The top's rule times the same
database with sign-off's extraction in three corners and keeps those setup
checks. Given a routed partition without ``TOP_PART_SIGNOFF``, it fell back to
the flow's extraction, and that is how the first 1.3 top at 6744b0f got views
that nobody had signed off.

We compared the two sets arc by arc with ``scripts/view_compare.py`` on release
1.4's partition (the release run's build), every pin's capacitances and
limits and every arc's tables, at 1 ps and 0.01 fF. Both routes write one
corner a session, from constraints without ``set_driving_cell``, from the
routed database with its tree and no source latency, so none of the known
traps is in play. Each fast view holds fast clock-to-output (0.55 to 0.61
times the slow one in both sets), and the clock tree arcs agree within
1.2 ps. What differs is the extraction, and the four scan setup arcs that the
flow's constraints cut. The flow's extraction through the top's rule gives
the same arcs as ``part-views`` but for those four.

The sign-off set is the right one. Against flat timing of the routed
partition with sign-off's extraction (``make model-check``, SS and FF, both
modes), the flow's set reads 7.1 ps optimistic in hold at ``pil_phasor[78]``
and 6.2 ps at ``dout_data[42]`` at SS, and leaves the setup of all four scan
inputs untimed (MODEL CHECK FAIL). The sign-off set passed the same check on
release 1.4 at 3.55 ps at most.

The buffers in the margins did not come from arcs that ask for buffers. The
top reaches the views mainly through synthesis, and the two sets give it
different netlists (12,370 against 12,857 cells at 1.4). The late
clock-to-output arcs alone give the changed netlist (12,388 cells), while the
flow's pin capacitances or input arcs alone, or 7 ps more at ``dout_data[42]``
alone, leave it as it was. At 6744b0f global placement on such a netlist
stalled at an overflow of 0.119, above its 0.1 target, and detailed placement
then moved cells 97,943 um in all and up to 157 um. It took rebuffers out of
the stripe's band into the side margins (428 there, against 69 in the
signed-off 1.3 top) and pushed the port buffers along the edge, so 498 nets
had to cross 348 tracks beside ``u_part1``. The same flow on release 1.4's partition placed and routed
either netlist cleanly. The views tipped a placement that was near its
limit, and the top stays as sensitive to its netlist as it was.

Fix
~~~

* ``part-views`` and ``flow/pnc_part/views.tcl`` are gone, and ``make
  signoff`` no longer calls them. Nothing read their output, and it carried
  the wrong arcs.
* The top's rule stops when ``TOP_PART_RESULTS`` names a routed partition
  without ``TOP_PART_SIGNOFF``, so its views always come from sign-off's
  extraction.
* ``scripts/view_compare.py`` lists every pin and arc of two views that
  differ beyond the tolerance, and fails on such a difference, on a pin or arc
  that one view lacks and on a view that does not parse. It failed on the
  cases in ``tests/cases/view_compare`` (one clock-to-output entry 2 ps
  later, and a cut-off view).

The views that the fixed rule writes from release 1.4's partition equal the
hand-off views in all three corners (464 pins, 930 arcs, no difference).

Differing arcs
~~~~~~~~~~~~~~

The flow's set less the sign-off set, release 1.4's partition, beyond 1 ps or
0.01 fF. After the fix there is one set, and it equals the hand-off views.

.. list-table::
   :header-rows: 1

   * - Pins and arcs
     - SS
     - FF
     - After
   * - Clock-to-output, ``dout_data`` (128)
     - +1.0 to +6.9 ps on 128, worst ``dout_data[42]``
     - +1.0 to +3.0 ps on 81
     - none
   * - Clock-to-output, stripe outputs (149)
     - +1.1 to +6.2 ps on 148, worst ``pil_phasor[76]``
     - +1.0 to +3.4 ps on 88
     - none
   * - Clock-to-output, ``scan_out`` (4)
     - +2.2 to +5.2 ps on 3
     - +1.0 to +2.5 ps on 3
     - none
   * - Output transition, stripe outputs
     - -1.0 to -4.0 ps on 22
     - -1.0 to -5.3 ps on 23
     - none
   * - Setup and hold, ``din_data`` and stripe inputs
     - -2.6 to +2.8 ps on up to 19 pins an arc
     - -1.9 to +1.8 ps on up to 6
     - none
   * - Setup, ``scan_in`` (4)
     - missing from the flow's set
     - missing from the flow's set
     - none
   * - Pin capacitance, outputs
     - -0.70 to +1.66 fF on 234
     - the same
     - none
   * - Pin capacitance, inputs
     - -0.64 to +0.73 fF on 174
     - the same
     - none
   * - Max transition, inputs
     - -1.0 to +2.6 ps on 9
     - the same
     - none
   * - Minimum period, clock tree arc
     - +6.6 ps, +1.2 ps
     - +2.8 ps, under 1 ps
     - none

Tops to global route
~~~~~~~~~~~~~~~~~~~~

The 1.3 rows are the tops of 6744b0f in the area recovery. The 1.4 rows ran
on the tree at d21fb20 with release 1.4's partition, four threads, in our own
build folder. The fixed rule and two repeats of the sign-off top placed alike
to the byte, and so did release 1.4's own top on eight threads. The 1.3 top on
the flow's extraction ran on four threads and the one on sign-off's on eight.

.. list-table::
   :header-rows: 1

   * - Top
     - Views
     - Synthesized cells
     - Placement overflow
     - Legalization, total and most
     - Overflow edges
   * - 1.3
     - flow's extraction
     - 11,780
     - 0.119
     - 97,943 and 157 um
     - 13,382
   * - 1.3
     - sign-off's
     - 11,780
     - 0.096
     - 6,158 and 44 um
     - 2
   * - 1.4
     - flow's extraction
     - 12,370
     - 0.098
     - 6,318 and 43 um
     - 0
   * - 1.4
     - sign-off's, on the netlist from the flow's
     - 12,370
     - 0.098
     - 6,454 and 44 um
     - 0
   * - 1.4
     - sign-off's, fixed rule
     - 12,857
     - 0.097
     - 6,360 and 44 um
     - 3

Hand-off
~~~~~~~~

The partition's Liberty in the hand-off views is the top's views of it,
timed from sign-off's extraction, byte for byte the models that the top was
built and signed off with, and it is the right set. The flow's set never
reached the hand-off.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The 1.3 case was not run again. Its partition's sign-off extraction is
  gone, so we cannot show the flow's netlist placing cleanly on it.
* We did not trace which cells of the changed netlist stall the placement.
  Another netlist from the same views, or from changed RTL, may tip it again.
* On the tree as it stood with the spare groups, the top on release 1.4's
  partition overflowed by 21,522 edges with the sign-off views and by 24,134
  and 18,280 on the flow's netlist, with the stripe's cells again moved into
  the margins. Those runs used a tree that was changing under them, and we
  took no figure from them above.
* The typical views were compared with each other, not with flat timing.
  The 8% more capacitance of the flow's extraction was not measured again.
* No top was routed beyond global routing, and no sign-off ran.
