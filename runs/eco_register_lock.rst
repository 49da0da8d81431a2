Register lock ECO of release 1.7
================================

Release 1.7 adds CONTROL.LOCK as a metal-only ECO on the stripe's spare
cells of release 1.6's routed top (the register lock note, its review DR90
to DR98). Placement, clock tree cells, base layers, pins and outline are
release 1.6's, and so are the partitions. Figures come from the main build
``trial_1_7`` (release 1.5's layouts and the clamp ECO of the main build
``trial_1_5``, with the lock ECO of 74366d8 on top, and the checks and cases
of the commits up to 3bbde3c, which leave the edit as it was) unless a line
names the release run ``release_1_7`` (the run record Release 1.7).

How the edit is made
--------------------

``make lock-top-layout`` copies release 1.6's routed top into
``build/flow/pnc_top/lock`` and runs ``eco/register_lock.tcl`` on it in one
router session, then the flow's final report, extraction, GDS merge with
release 1.6's partitions and the supply labels.

* The script finds each net of the plan by name and stops unless its driver
  is the cell the plan names, so a changed synthesis stops the edit. It also
  stops unless the buffered write access reaches 31 locked enables and the
  three open ones, and unless ``bypass`` is on the CONTROL branch.
* It checks that each of the 13 spares is free (every input on its group's
  tie net, no output net), makes the connections of the plan's table, moves
  ``hold5641`` onto the new flop's ``QN``, and takes ``_22688_`` and
  ``_14954_`` off the nets they drove.
* It stops if the flop's clock stub is over 15 um, or if any cell was added,
  removed, moved, resized or turned. Nets whose pins changed lose their wires
  and are routed again on M2 to M7, globally and in detail. Fill stays.
* It writes the spares taken, the nets routed again and each spare's
  longest branch.

Sign-off's ``equiv`` proves the edited top equal to the patched RTL's
synthesis register by register, with ``lock`` matched to
``spare_group00_sdfh_1``, and ``rtl`` compares it with the patched RTL.
Sign-off's gate-level bench runs the patched cases on the edited netlist,
the configuration case with the lock's steps among them.

The edit against the plan
-------------------------

The goals stand in ``signoff/pnc_top_lock.toml`` and
``signoff/pnc_top_lock_1200.toml``, committed with the plan and its review
before the ECO first ran (cd30749, 716ac69), and did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Goal
     - Result
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - none
     - 0
     - 0, 0, 0 (``cells_resized`` 0)
   * - ``nets_rerouted``
     - 40 by script, about 45 with neighbours
     - at most 60
     - 40, all by script: 11 new nets and 29 that gained or lost a pin. The
       router moved no neighbour.
   * - Frozen, against release 1.6's routed top
     - ports, placement, clock tree, base layers, pins, pin order, outline;
       M8, M9, V7, V8, V9 and the bump layer held
     - no change but the listed one
     - 0 changes in each, the one ``except`` (``spare_group00_sdfh_1``)
       matched the clock tree's new sink
   * - Spares taken
     - 13, in groups 00 and 01
     - 13
     - 13, the plan's cells one for one
   * - Flop's clock stub
     - 8.6 um to the nearest pin
     - at most 15 um
     - 9.6 um between cell origins, routed clean
   * - Chain 17
     - 795 flops, inverting
     - 795
     - 795 flops, inverting, shifted through
   * - Detailed routing
     - clean
     - no violation
     - 13 violations after the first pass, 0 after the third

Spares by kind, taken and left in the stripe (``make spare-check`` with both
ECOs' lists; the two ``AO21x1`` used as ``AND2`` keep their ``B`` on the tie
net, which the check reports as held low):

.. list-table::
   :header-rows: 1

   * - Kind
     - Group 00
     - Group 01
     - Left of 18 groups
   * - ``SDFHx1``
     - 1
     -
     - 71 of 72
   * - ``INVx2``
     - 1
     -
     - 35 of 36
   * - ``AO22x1``
     - 1
     - 2
     - 33 of 36
   * - ``AO21x1``
     - 1
     - 1
     - 16 of 18
   * - ``OAI21xp5``
     - 1
     - 1
     - 16 of 18
   * - ``NAND2xp5``
     - 1
     -
     - 35 of 36
   * - ``OR4x1``, ``AND4x1``, ``AOI21xp5``
     -
     - 1 each
     - 17 of 18 each
   * - All
     - 6
     - 7
     - 419 of 432

The partitions keep release 1.6's 590 spares each. Longest branch from a
spare to a pin that was on its net before the edit: 26.5 um (``_04344_`` to
the ``AO22`` of the next state), then 19.5 um (``prdata[1]``'s ``OAI21``).

The flop's clock
----------------

From the sign-off extraction of both runs, early / late clock arrival at the
``CLK`` pins of the CONTROL branch, ps, and the mean over the stripe's
``pclk`` registers:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - ``bypass`` 1.6
     - ``bypass`` 1.7
     - ``lock`` 1.7
     - Stripe mean 1.6 / 1.7
   * - SS, ``func``
     - 130.5 / 180.6
     - 131.4 / 181.6
     - 131.6 / 181.9
     - 186.5 / 186.6
   * - FF, ``func``
     - 75.4 / 102.8
     - 75.9 / 103.3
     - 76.1 / 103.6
     - 108.4 / 108.4
   * - FF, ``shift``
     - 120.8 / 153.8
     - 121.3 / 154.3
     - 121.5 / 154.6
     -

The stub adds 0.5 to 1.0 ps to ``bypass``, the leaf's other sink, and the new
sink sits 0.2 to 0.3 ps after it. Both lie about 30 ps before the stripe's
mean at SS, as ``bypass`` did in release 1.6. Clock slew at every clock pin
of the top: 47.7 ps at SS, 35.7 at FF (limit 60, release 1.6: 47.6).

Hold and setup of the touched paths
-----------------------------------

Worst slack, ps, at the endpoints that the edit reaches, from the flat
timing of both levels (``make`` flat timing's loader, sign-off's
extraction, one corner a session):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold FF ``func`` 1.6 / 1.7
     - Hold FF ``shift`` 1.6 / 1.7
     - Setup SS 1.6 / 1.7
   * - ``lock`` ``D``
     - / 29.6
     - / 58.5
     - / 5,225.6
   * - ``lock`` ``SI``
     - / 23.2
     - / 23.2
     - / 9,863.2
   * - ``bypass`` ``D``
     - 37.6 / 36.9
     - 60.9 / 59.6
     - 5,227.5 / 5,228.4
   * - ``bypass`` ``SI``
     - 17.0 / 16.3
     - 17.0 / 16.3
     - 9,845.6 / 9,846.6
   * - ``g_frequency[11].value[0]`` ``SI``
     - 25.4 / 41.6
     - 25.4 / 41.6
     - 9,839.0 / 9,800.4
   * - ``prdata[1]`` ``D``
     - 41.2 / 56.3
     - 50.9 / 58.8
     - 4,614.3 / 4,520.0
   * - ``pslverr`` ``D``
     - 59.0 / 72.2
     - 59.0 / 72.2
     - 4,974.3 / 4,831.9
   * - ``commit`` ``D``
     - 40.6 / 40.7
     - 40.6 / 40.7
     - 5,020.8 / 4,914.9
   * - ``busy`` ``D``
     - 44.5 / 45.3
     - 44.5 / 45.3
     - 4,934.4 / 4,815.6
   * - Locked enables, worst of 31
     - 61.9 / 61.8
     - 85.2 / 84.4
     - 4,945.2 / 4,872.0
   * - CONTROL's enable
     - 96.2 / 79.1
     - 119.4 / 101.8
     - 5,034.6 / 4,985.5

``pclk`` runs at 10 ns at both grades, so the setup figures hold at 930 and
833 ps alike. The tightest new hop is ``lock``'s ``SI``, +23.2 ps, as the
review estimated (+23). ``prdata[1]`` came out at +56.3 ps against the
review's +47. The top's worst hold stays +8.5 ps and its worst setup +180.7
and +83.7 ps at 930 and 833 ps, release 1.6's, since none of these paths is
the top's worst.

What failed on the way
----------------------

One layout attempt was enough. These failed first and were fixed without a
second edit:

* Sign-off's ``design`` check failed the first sign-off run of
  ``pnc_top_lock``: the patch had added the lock case to the sign-off
  bench's list, which then held 13 runs, and a bench holds twelve at most.
  Everything else passed. The configuration case now goes on with the lock's
  steps, so the sign-off bench, its gate-level runs, coverage and mutants
  run them within the twelve runs, and the lock cases stay for ``make
  lock-bench``. The second run gave SIGNOFF PASS at both grades.
* Our scan shift refused the edited top (``spare flop spare_group00_sdfh_1
  has CLK on clknet_0__03920_, not on a tie-low net``). It now takes the
  lists of spares that ECOs have taken, shifts a taken flop on its chain, and
  still fails on a tied one. On release 1.6's netlist with release 1.7's list
  it fails as it should (``the scan input of spare_group00_sdfh_1 traces to
  no flop``).
* Our spare check would have failed the two ``AO21x1`` used as ``AND2``,
  whose ``B`` stays on the tie net. A taken spare may now hold an input there
  but must have one off it, which a new case shows passing and failing.
* The floorplan checks read the placed database, which the ECO's run folder
  lacks. ``make signoff`` checks release 1.5's floorplans, which both ECOs
  keep.
* The views' manifest named the partition views in the lock's run folder,
  which sign-off does not read (a byte-identical copy). The views now name
  release 1.6's, which it reads.

Not checked
-----------

* The flop's state at power-up before any APB reset is unknown in silicon,
  as every register's is. The four-state bench starts from X and passes.
* No ECO with a spare flop at the partition level was rehearsed.
* Simulation with cell delays of release 1.7 is recorded in the run record
  of the timed simulation, not here.
