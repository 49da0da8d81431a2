Counter-clear ECO of release 1.1
================================

Release 1.1 adds the write-only COUNTER_CLEAR register (interface
specification, Counter clear) as a functional ECO on the routed top of release
1.0. The partitions, their databases and GDS are the release's. The change's
plan is the note "Counter clear, release 1.1", and its review is in the design
review record as DR17 to DR27. Figures below are from the release run
``release_1_1`` (``runs/release_1_1.rst``) unless a line names another.

.. image:: eco_counter_clear.png
   :width: 900

How the edit is made
--------------------

``make eco-layout`` copies the release's ``6_final.odb`` into its own folder,
``build/flow/pnc_top/counter_clear``, and runs three router sessions on it.

* Edit and place (``eco/counter_clear.tcl``). The edit list is written out
  in the script, not derived by a netlist comparison. Each new cell is made by
  name and wired to nets that the script finds by structure: the APB
  registers' clock leaf, the ports' input buffers, the two reset trees traced
  from their synchronizers, the four counters' clock gates, and for each
  counter the 17 pins of the core reset whose logic reaches that counter's 16
  registers and its clock gate alone. Those pins move to the counter's new
  reset net, and the script stops unless it finds exactly 17 for each. The
  new flops carry the register names that synthesis gives the patched RTL.
* Scan. Each of the 16 new flops joins the nearest chain of its clock after a
  flop that another flop follows, so no chain ends on a synchronizer stage.
  The new flops are not gated, as in the RTL, so no clock gate is added.
* Clock. The APB flops take the APB tree's only flop leaf. A core flop that
  takes a crossing counts as a port register, so each takes the nearest
  ungated leaf whose arrival lies within 10 ps of the tree's mean.
* Placement. Fill comes out, the new cells are placed beside what they
  drive, and the legalizer runs with every released cell locked. The
  session fails if a released cell moved.
* Repair. ``repair_design`` and hold repair run with every released cell and
  every released net that reaches no new cell set dont_touch. The session
  fails if a released cell was resized or removed.
* Shift hold (``eco/counter_clear_shift.tcl``). Hold again under the shift
  constraints, where the new scan inputs are timed.
* Route (``eco/counter_clear_route.tcl``). Each net whose pins differ from the
  release loses its wires and is routed again, globally and then in detail.
  Every other wire stays. Fill goes back in, then the flow's final report,
  SPEF and GDS merge run, and the supply pads get their labels.

Sign-off's ``equiv`` proves the result equal to the patched RTL's synthesis
(``files.synth``), register by register with ``scan_en`` at 0, and ``rtl``
to the patched RTL.

The edit against the plan
-------------------------

The goals come from the plan's estimate and stand in
``signoff/pnc_top_counter_clear.toml``. They were written before sign-off
first measured an ECO layout, and were not changed afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Goal
     - Result
   * - ``cells_added``
     - 40 logic cells and about 20 repair buffers
     - at most 60
     - 45: 40 logic cells and flops, 1 slew buffer, 4 hold buffers
   * - ``cells_removed``
     - none
     - 0
     - 0
   * - ``cells_resized``
     - none
     - (no goal)
     - 0
   * - ``cells_moved``
     - none
     - 0
     - 0
   * - ``nets_rerouted``
     - about 90
     - at most 120
     - 91 (82 routed again by the script, the rest neighbours that the
       router moved)

The ``[frozen]`` table keeps ports, pins, pin order, outline and placement
of the release's routed top, and needs no ``except`` entry, since no released
cell is removed, resized or moved. Sign-off counts fill apart, and gave
``frozen`` 5 of 5.

Timing, drop and checks
-----------------------

Sign-off of ``pnc_top`` in release 1.0 (``release_1_0``) against
``pnc_top_counter_clear`` (``release_1_1``), in ns.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Setup, ``func``, SS
     - +0.0765
     - +0.0763
   * - Setup, ``func``, FF
     - +0.3256
     - +0.3250
   * - Hold, ``func``, SS
     - +0.0205
     - +0.0205
   * - Hold, ``func``, FF
     - +0.0095
     - +0.0095
   * - Setup, ``shift``, SS
     - +5.1191
     - +5.0506
   * - Setup, ``shift``, FF
     - +5.5099
     - +5.4847
   * - Hold, ``shift``, SS
     - +0.0129
     - +0.0133
   * - Hold, ``shift``, FF
     - +0.0035
     - +0.0089
   * - Static drop, sign-off's power (worst rail)
     - 1.655%
     - 1.655%
   * - Power, sign-off's workload
     - 226.30 mW
     - 226.32 mW
   * - DRC
     - 0 beyond the stock block's classes
     - 0 beyond the stock block's classes

* The worst hold in ``shift`` at FF is the same path in both, ``scan_in[17]``
  into ``u_status.snapshot[42]``. It gained 5.4 ps because the port budgets
  follow the mean clock arrival (``at_mean_arrival``), and the 16 new
  registers moved the register that stands for the mean, so the input
  launches later. The layout of that path did not change.
* Our own drop analysis at 1.25 times the specification's peak power reads
  VDD 0.70% and VSS 0.94%, as in 1.0, and the flat checks across levels,
  port skew, clock slew, scan shift, power breakdown and the four-state check
  pass on the ECO's layout (``runs/release_1_1.rst``).
* The stripe's four chains grew by 16 flops to 796, 790, 800 and 790.
  ``make scan-shift`` shifted 2,604 bits through all 20 chains of the ECO's
  netlist.

What failed on the way
----------------------

Each of these was seen in a trial of the ECO here and fixed in the scripts
before the runs above.

* The release's cell list was read back as Tcl lists, which took the
  backslashes out of names such as ``u_status.count\[0\]``. Every such flop
  then looked new, was not held, and hold repair in shift put 1,322 buffers
  into released logic. The lists are now written as proper Tcl lists, and each
  session fails on a changed released cell.
* The shift session read its constraints before the built-tree setting, so
  the port budgets were taken against an ideal clock and 1,542 endpoints
  missed hold by up to 270 ps. The setting now comes first, and no hold was
  missed there.
* A first ``repair_timing -setup`` resized 407 cells, released ones among
  them, although they were dont_touch. Setup needed no repair, so the ECO
  runs ``repair_design`` and hold repair only.
* New nets that shared a name with a new cell stopped sign-off's netlist
  reader (Verilog gives cells and nets one namespace). Nets now take a suffix.
* The walk to a clock leaf passed through clock gates, and bit 1's
  synchronizer took a gated leaf: ``equiv`` found three registers whose next
  state differed. Leaves must now be ungated.
* The ports' input buffers are hold buffers here, which the script did not
  take for buffers, so the decode sat on 13 ports directly and ``electrical``
  failed its port buffer item. Both kinds are now taken.
* The synchronizers' first stages count as port registers, and the nearest
  leaf was 80 ps early against the mean: ``clocks`` failed port skew at SS,
  TT and FF. The leaf is now chosen by arrival too.
* The new reset gates first took the reset test mux's own output, which cost
  the ``presetn`` path into ``prdata`` 19 ps at SS (+57.4 ps). They now take
  the nearest buffered net of each reset tree.
* The released scan enable tree and shift hold buffers are dont_touch, which
  refuses a new pin (ODB-0373, ODB-0370). The script lifts the flag for each
  connection and sets it back.
* Splitting the top's sign-off configuration moved the bump table into
  ``signoff/pnc_top.common.toml``, and the spec-power drop stopped on a
  missing table until its rule read the new file.

Not done
--------

* The edit list is written in the script for this change. We did not build a
  netlist comparison with the patched synthesis.
* The legalizer found no free site in the stripe's full rows near the status
  logic, and put some new cells up to 30 um from their targets, in the
  channel rows. Timing met, so we left them.
* The mutant drawn in the new clock gate enable (survivor 104) changes no
  output and stays a survivor (verification note, Release 1.1).
