Register lock, release 1.7
==========================

Release 1.7 adds a lock bit to CONTROL, as a metal-only ECO in the stripe on
release 1.6's routed top. Firmware writes the pilots and coefficient sets at
start-up and then sets CONTROL.LOCK. Until the next APB reset, a write to a
PILOT, FREQUENCY or TIME register or to COMMIT changes nothing and completes
with ``pslverr`` high. Latency, throughput, the clamp of release 1.6, pilots,
parity, counters, crossings, ports and pins stay as they are (the
specification, Registers, and the interface specification, Configuration).

This note is the ECO's plan. It gives the gate-level edit on release 1.6's
routed top, the spares it takes, the spare flop against the rules of the
spare cells note (Using a spare flop), timing and hold, scan, what the checks
will see and the goals of the ECO's sign-off configurations. Its review is
DR90 onwards in the design review record. The plan, its review and the goals
come before the ECO runs.

Figures come from release 1.6's routed top and its sign-off extraction (run
``release_1_6``) unless a line says otherwise. Net and cell names are those
of that layout, whose final DEF every rebuild of release 1.5 and the clamp
ECO has reproduced byte for byte.

The change
----------

In RTL, ``lock`` sits beside ``bypass`` in the CONTROL register, on the same
clock gate, whose enable is the APB reset or a CONTROL write.

* On the APB reset ``lock`` clears, and on a CONTROL write it becomes
  ``lock | pwdata[1]``. A core reset does not reach it.
* Each PILOT, FREQUENCY and TIME clock gate's enable takes ``!lock`` into its
  write term.
* The COMMIT decision at the setup phase takes ``!lock``, so a locked COMMIT
  neither commits, nor sets STATUS.BUSY, nor holds back a fetch.
* ``pslverr`` is registered at the setup phase as before, and is high for a
  refused COMMIT or for a write while ``lock`` is set to COMMIT or to one of
  the 2 pilot, 25 frequency and 4 time words. Unmapped words give no error.
* CONTROL reads ``lock`` in bit 1.

The write that sets LOCK completes in its access phase, at the edge that
loads ``lock``. The next transfer's setup phase comes one edge later at the
earliest, so it is the first that LOCK refuses.

At release 1.7's commit the RTL, model, case generator, cases and lock faults
change as a patch to a copy, applied after release 1.6's
(``eco/register_lock.patch``). There ``make`` rebuilds release 1.5, runs
release 1.6's ECO, and then edits 1.6's routed top.
The partitions are release 1.6's.

The gate-level edit
-------------------

Release 1.6's APB logic lies between x = 4 and 13 um and y = 201 and 209 um
of the stripe. The nets that the edit reaches, by their function on the
routed netlist (each function was evaluated from the cells' Liberty
functions over every address and control value):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Function
     - Loads
   * - ``_04349_``
     - ``AND3x1``
     - ``psel & penable & pwrite``, the write access
     - ``rebuffer1867``
   * - ``net1862``
     - ``BUFx5`` ``rebuffer1867``
     - the write access, buffered
     - 31 locked enables, CONTROL's, STATUS.BUSY's clear, COUNTER_CLEAR's
   * - ``_04995_``
     - ``AND4x1``
     - the COMMIT decision at the setup phase
     - ``commit``, ``refused`` (through ``_13700_``), ``commit_coming``
   * - ``_13700_``
     - ``OR2x2``
     - ``!refused``, the inverted COMMIT decision or a term that is low
       while a request is pending
     - ``pslverr``, ``busy``
   * - ``_13760_``
     - ``NOR2xp33`` ``_22688_``
     - ``pslverr``'s next state, ``rst_n & refused``
     - ``u_apb.pslverr``
   * - ``_05027_``
     - ``INVxp33`` ``_14954_``
     - ``prdata[1]``'s next state
     - ``u_apb.prdata[1]``
   * - ``_05026_``
     - ``OA222x2``
     - the complement of that
     - ``_14954_``
   * - ``_04594_``
     - ``OR2x2``
     - ``pwrite | !rst_n``
     - read data bits
   * - ``_04592_``
     - ``AND3x1``
     - word 0x000 (CONTROL)
     - CONTROL's enable
   * - ``_05304_``
     - ``AND2x2``
     - ``rst_n & pwdata[1]``, shared by every register's bit 1
     - ``rebuffer2058``
   * - ``_04344_``, ``_04345_``
     - reset bypass ``OA22x2``, ``INVx1``
     - ``rst_n`` and ``!rst_n`` of the APB logic, before their buffers
     - one buffer each
   * - ``_04353_``, ``_04400_``, ``_04374_``, ``_04375_``, ``_04351_``,
       ``_04355_``
     - address decode
     - ``w[9:8] = 0``, ``w[7:4] = 1``, ``w[7:4] = 2``, ``w[3] = 0``,
       ``w[7:4] = 3``, ``w[3:2] = 0``, with ``w = paddr[11:2]``
     - decode
   * - ``_04378_``, ``_04438_``, ``_04436_``
     - address decode
     - words 0x028, 0x004 and 0x005 in full
     - their enables
   * - ``net539``, ``net572``, ``_04341_``
     - input buffers, ``INVxp33``
     - ``psel``, ``pwrite``, ``!penable``
     - decode

Every write enable of a shadow register is an ``AO21x1`` of the buffered
write access, the register's word and the APB reset. The 31 locked ones
share ``net1862`` with three that LOCK must leave open. So the edit gates the
write access ahead of its buffer and moves the three open loads to the
ungated net. The ``pslverr`` term needs the locked words, which no net of
the decode holds. Two ``AO22`` and an ``OR4`` build them from the decode above.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output to
   * - ``spare_group00_sdfh_1``
     - ``lock``, held inverted on ``QN``
     - ``CLK`` CONTROL's gated clock ``clknet_0__03920_``, ``D`` next
       state, ``SE`` ``scan_enable_leaf_19``, ``SI`` ``bypass``'s ``QN``
     - ``lock_n``
   * - ``spare_group00_inv_0``
     - ``lock``
     - ``lock_n``
     - ``lock``
   * - ``spare_group00_ao22_0``
     - ``lock & rst_n | rst_n & pwdata[1]``
     - ``lock``, ``_04344_``, ``_05304_``, ``_04344_``
     - the flop's ``D``
   * - ``spare_group00_ao21_0``
     - write access and not ``lock``
     - ``_04349_``, ``lock_n``, tie low
     - ``rebuffer1867``
   * - ``spare_group01_ao21_0``
     - COMMIT decision and not ``lock``
     - ``_04995_``, ``lock_n``, tie low
     - the three loads of ``_04995_``
   * - ``spare_group01_ao22_0``
     - words 0x20 to 0x27 or 0x30 to 0x33, upper bits aside
     - ``_04374_``, ``_04375_``, ``_04351_``, ``_04355_``
     - ``spare_group01_ao22_1``
   * - ``spare_group01_ao22_1``
     - locked words 0x010 to 0x033 but 0x028
     - ``_04353_``, ``_04400_``, ``_04353_``, the above
     - ``spare_group01_or4_0``
   * - ``spare_group01_or4_0``
     - locked word but COMMIT
     - the above, ``_04378_``, ``_04438_``, ``_04436_``
     - ``spare_group01_and4_0``
   * - ``spare_group01_and4_0``
     - write at the setup phase to such a word
     - ``net539``, ``net572``, ``_04341_``, the above
     - ``spare_group01_oai21_0``
   * - ``spare_group01_oai21_0``
     - not refused by LOCK
     - the above, ``_04995_``, ``lock``
     - ``spare_group01_aoi21_0``
   * - ``spare_group01_aoi21_0``
     - ``rst_n & (refused | refused by LOCK)``
     - ``_13700_``, the above, ``_04345_``
     - ``pslverr``'s ``D`` (``_13760_``)
   * - ``spare_group00_nand2_0``
     - not LOCK on CONTROL
     - ``lock``, ``_04592_``
     - ``spare_group00_oai21_0``
   * - ``spare_group00_oai21_0``
     - ``prdata[1]``'s old next state, or ``lock`` on a CONTROL read
     - the above, ``_04594_``, ``_05026_``
     - ``prdata[1]``'s ``D`` (``_05027_``)

* ``_04349_`` then drives the new ``AO21`` and the enables of CONTROL, of
  STATUS.BUSY's clear and of COUNTER_CLEAR (``_14561_`` A1, ``_22473_`` C,
  ``_22629_`` A), which leave ``net1862``.
* ``_22688_`` and ``_14954_`` lose their outputs' net and stay in place with
  their inputs connected, as a spare's output stays open.
* The old ``pslverr`` term stays on ``_13700_``, which now carries the gated
  COMMIT, so ``busy`` and ``pslverr`` see a locked COMMIT as no COMMIT. The
  RTL builds ``refused`` from the gated decision in the same way, so a locked
  COMMIT sets no BUSY in either (DR90, DR91).
* ``prdata`` is clocked by the read clock gate, whose enable is the setup
  phase or the reset, so the new term needs no ``psel`` or ``penable``, as
  ``BYPASS``'s term in bit 0 has none (DR92).
* ``AO22`` B2 repeats ``rst_n``, since ``_05304_`` already holds it.

The edit takes 12 gates and a flop, 13 spares. It leaves ``_22688_`` and
``_14954_`` placed with their inputs connected and their outputs open, as a
spare's output is, since no cell may be removed (DR98).

Which spares
------------

Groups 00 and 01 are the stripe's groups at the APB logic, 14 um below and
12 um above it. The flop must sit in group 00: its clock stub from
``clkbuf_0__03920_`` is 8.6 um there and 17.9 um from group 01's nearest
flop, over the rule's 15 um. Each gate takes the group nearer its existing
nets. Longest branch from the spare to the nearest pin already on an
existing net, Manhattan, on release 1.6's placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares taken
     - Longest branch
   * - 00
     - ``SDFHx1`` 1, ``INVx2`` 1, ``AO22x1`` 1, ``AO21x1`` 1, ``NAND2xp5``
       1, ``OAI21xp5`` 1
     - 26.5 um (``_04344_`` to the ``AO22``)
   * - 01
     - ``AO21x1`` 1, ``AO22x1`` 2, ``OR4x1`` 1, ``AND4x1`` 1,
       ``OAI21xp5`` 1, ``AOI21xp5`` 1
     - 18.8 um (``_04353_`` to the second ``AO22``)

* ``lock_n`` and ``lock`` cross from group 00 to group 01, about 29 um each.
* The weak drivers reached (``_04353_``, ``_04375_``, ``_04355_``,
  ``_04400_``, ``_04341_``, all ``INVxp33``) get branches of 15.6 to 18.8 um,
  under the 25 um at which release 1.6 gave a weak driver a spare buffer.
* Left after the ECO: 432 - 13 = 419 spares in the stripe, 71 of its 72
  flops. The partitions keep release 1.6's 590 a copy.

The spare flop
--------------

Against the spare cells note's rules (Using a spare flop):

* Clock. The flop joins ``clknet_0__03920_``, the CONTROL clock gate's
  branch after the test clock mux, whose only sink is ``bypass``. ``lock``
  shares that gate's enable, as the rule for a gated leaf asks. The stub is
  8.6 um. At SS, ``bypass`` is clocked at 130.5 / 180.6 ps (early / late),
  against a stripe mean of 186.5 ps over its 824 ``pclk`` registers
  (111.0 to 209.6). The new sink sits within that spread and about 30 ps
  early, as ``bypass`` does. The stub adds about 2 ps to ``bypass``.
* Reset. The flop has no reset pin. Its ``D`` is ``lock & rst_n | rst_n &
  pwdata[1]``, and the clock gate passes every edge while ``rst_n`` is low.
  At power-up ``lock`` is unknown. An APB reset of the specification's
  minimum length holds ``rst_n`` low over at least the two ``pclk`` edges
  of the synchronizer, and the first of them clears ``lock``, as it clears
  ``bypass``.
* Hold select. None: the gate's enable serves, so neither an ``AO22`` select
  nor its ``INVx2`` is needed. ``QN`` gives ``lock_n`` directly, and
  ``spare_group00_inv_0`` gives ``lock``.
* Scan. The flop joins stripe chain 17 (``scan_in[17]``) after ``bypass``,
  position 732 of 794. Its ``SI`` takes ``bypass``'s ``QN`` net, and
  ``hold5641``, which led ``bypass`` to ``g_frequency[11].value[0]``, moves
  to ``lock_n``. The chain grows from 794 to 795 flops, and gains one
  inversion, so its output polarity flips. Our shift check traces each chain
  in the final netlist and expects the length and inversions it finds
  (DR95). ``SE`` takes ``bypass``'s enable leaf. In test mode the gate's
  ``SE`` opens the clock, so the bit shifts with its chain.
* No synchronizer stage is next to it on the chain.

Timing and hold
---------------

``pclk`` paths have nanoseconds of slack at SS, so the new gates cost no setup
at either grade. At 833 ps the closest endpoints in the edit are
``prdata[1]`` at +4,614 ps and the locked enables at +4,945 ps (release
1.6). Hold at FF in the functional mode, release 1.6, and what the edit
adds:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 1.6 slack (ps)
     - Edit
   * - ``bypass`` ``D`` (``pwdata[0]``)
     - 37.6
     - the stub's 1 to 2 ps on its clock
   * - ``lock`` ``D``
     - new
     - ``pwdata[1]`` through ``_05304_`` and the ``AO22``, one gate more than
       ``g_frequency[0].value[1]`` (+31.2)
   * - ``prdata[1]`` ``D``
     - 41.2
     - ``lock`` launches at 75.4 ps (early) through the ``INVx2``, ``NAND2``
       and ``OAI21`` into a capture at 109.6 ps (late), about +47 ps with
       the 8 ps hold uncertainty (DR97)
   * - ``pslverr`` ``D``
     - 59.0
     - ``lock`` through two gates into a clock at 76.7 ps
   * - Locked enables
     - 66.1 to 96.2
     - one ``AO21`` more on the write access
   * - ``bypass`` ``SI``
     - 17.0
     - the stub's 1 to 2 ps on its clock
   * - ``lock`` ``SI``
     - new
     - from ``bypass`` on the same buffer, no skew, about +23 ps, the
       tightest new hop
   * - ``g_frequency[11].value[0]`` ``SI``
     - 25.4
     - now from ``lock`` on ``bypass``'s clock, so as before

The review's estimates from the FF tables put ``lock``'s ``SI`` lowest, at
about +23 ps, and ``prdata[1]`` at about +47 ps. If the ECO's timing misses hold there or on a chain hop, the
fix stays on metal: a spare ``BUFx4`` or an ``INVx2`` pair of group 00 in
series. No cell is added. Shift mode clocks the APB logic from ``clk`` through
the test clock mux and is judged by sign-off's shift mode and our flat timing.

What the checks will see
------------------------

* ``equiv`` proves the edited top equal to the synthesis of the patched RTL,
  register by register, ``lock`` matched to the spare flop by its function.
  ``rtl`` compares it with the patched RTL.
* ``frozen`` against release 1.6's routed top: ports, placement, base layers,
  pins, pin order, outline and the clock tree are kept, and M8, M9 and their
  vias (V7, V8, V9) and the bump layer are held. The ECO routes on M2 to M7.
  The new sink on ``clknet_0__03920_`` may show as a clock tree change. If
  so, ``spare_group00_sdfh_1`` is the one ``except`` entry, with that reason.
* Our scan shift counts 795 flops on chain 17 and shifts through ``lock``. Our
  spare check takes both ECOs' lists of spares taken, and fails on a used
  spare that is not listed or a listed one still tied. The floorplan check
  sees ``lock`` as a chained flop. The four-state bench runs on the patched
  copy.
* Views. The top's LEF, pins and bump plan are unchanged. The top's
  integration notes gain CONTROL.LOCK. The partitions' views are release
  1.6's.

What the router touches
-----------------------

Nets whose pins change lose their wires and are routed again on M2 to M7:

* 11 new nets: ``lock_n``, ``lock``, the next state, the open write access,
  the open COMMIT decision, four in the ``pslverr`` term and two in the read
  of ``lock``.
* 29 existing nets gain or lose a pin: ``_04349_``, ``net1862``,
  ``_04995_``, ``_13700_``, ``_13760_``, ``_05027_``, ``_05026_``,
  ``_04594_``, ``_04592_``, ``_05304_``, ``_04344_``, ``_04345_``, the nine
  decode nets, ``net539``, ``net572``, ``_04341_``, ``_03117_`` (``bypass``'s
  ``QN``, which the flop's ``SI`` joins), ``scan_enable_leaf_19``,
  ``clknet_0__03920_``, and the two groups' tie nets (DR96).
* Neighbours that the detailed router reroutes: release 1.6's ECO moved 5
  beside its 195.

That is 40 by script and about 45 with neighbours. The goal is 60.

Sign-off configurations and goals
---------------------------------

``signoff/pnc_top_lock.toml`` and ``pnc_top_lock_1200.toml`` include the
locked limits and release 1.4's goals, with ``files.synth`` the patched RTL's
synthesis and a ``[frozen]`` table against release 1.6's routed top. Release
1.7's partition configurations are release 1.6's.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
   * - ``cells_added``
     - 0
   * - ``cells_removed``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 60
   * - ``power_mw``, ``die_area_um2``
     - release 1.4's (219.8 / 245.4 mW, 57,331.5 um2)

Our own goals: 13 spares taken, all in groups 00 and 01, the flop's stub at
most 15 um, hold at FF in both modes positive with no cell added, and chain 17
at 795 flops.

Tests
-----

* Cases of the patched copy, each at 930 ps, at 833 ps and at 833 ps with
  ``pclk`` half a cycle later: LOCK set, then writes to a pilot, a frequency
  word, a time word and COMMIT (read back unchanged, ``pslverr`` high); a
  locked write in the access right after the one that set LOCK; BYPASS,
  COUNTER_CLEAR and STATUS's write-one-to-clear while locked; CONTROL with
  bit 1 clear; unmapped words inside and beside the locked ranges; an APB
  reset alone in mid-traffic with an access in the first cycle after it;
  a core reset alone.
* Lock faults: 33 small edits of the new logic, each caught by a case
  (``make lock-faults``), among them the decode's ranges one word off at
  each end and a pilot decode that ignores the upper address bits (DR94).
* The lock case writes all 31 locked words and COMMIT, reads STATUS after
  each locked COMMIT, and writes unmapped words including the aliases of
  locked words in the upper address bits (DR94).
* The bench on the routed top through sign-off's ``gatesim``, and our scan
  shift, four-state run, spare check, flat timing, port skew, clock slew,
  drop and power on the edited layout at both grades.
