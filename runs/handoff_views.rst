Hand-off views: timing models and abstracts
============================================

The chip times ``pnc_top`` from its Liberty models and places it from its LEF
abstract. The top itself was built with the partition's views. We check both
levels' models against the flat timing of the routed blocks, and both
abstracts against the GDS and the ports. The first check, on the views of the
sign-off runs ``pnc_part_final`` and ``pnc_top_final`` at commit 85b68c9,
failed. After the fixes below, the clean-checkout sign-off run ``clean_1``
(``make signoff`` at commit 68570c2) rebuilt both levels, wrote the views and
ran both checks.

Method
------

* Each level, mode, corner and view is one session with four threads
  (``scripts/model_check.tcl``). The flat view reads the final netlists and
  the sign-off SPEF, each partition copy's at its path. The model view reads a
  wrapper with the same ports around one instance of the Liberty cell.
* Both views read the same constraints of the mode, with the port delays taken
  from the clock port's edge, as a chip times the block. For each input we take
  the worst setup and hold slack of paths from it, for each output the worst of
  paths to it. The difference is model slack less flat slack. A positive one is
  optimism: a later setup check, an earlier output for setup, or an earlier hold
  check and a later output for hold.
* A port that the flat netlist times and the model leaves untimed fails as
  well. The limit is 5 ps of optimism at any port.
* The top's shift mode is timed on its shift model, and where that is missing
  the functional one stands in. The partition's one model serves both modes, as
  in the top's build.
* The constraints' derates apply to the model instance as to every cell. The
  model's checks carry the block's derates, but its clock-to-output arcs carry
  none, so a chip must derate the model like its own cells.
* The reset and crossing bounds ignore clock latency, which a model that folds
  the insertion into its checks cannot honour. Both views count the latency
  there. A bound from a port also ends where constants stop the path, with no
  check and no clock. Such ends are left out.

Cause
-----

On the views of ``pnc_part_final`` and ``pnc_top_final`` the model check
failed::

    miss pnc_top stream outputs output min func SS: 90 of 514 ports over 5 ps optimistic, worst 12.9 ps at dout_data[298] (u_part2/dout_data[42]$_DFF_P_/QN)
    miss pnc_top scan outputs output max shift SS: 4 of 20 ports over 5 ps optimistic, worst 158.0 ps at scan_out[18] (u_status.acknowledge$_SDFF_PP0_/QN)
    miss pnc_top scan inputs setup shift SS: 20 ports timed flat and left untimed by the model, as scan_in[0]
    miss pnc_part stripe inputs setup func SS: 3 of 48 ports over 5 ps optimistic, worst 8.4 ps at cfg_pilot[15] (pilot_pin[15]$_DFF_P_/D)
    miss pnc_part scan inputs setup shift SS: 4 ports timed flat and left untimed by the model, as scan_in[0]
    MODEL CHECK FAIL

There were three causes.

* The partition's views were written from the flow's own extraction
  (``6_final.spef``), not from the sign-off SPEF that the flat timing reads,
  which holds 8% less capacitance in all. The partition's model was then up to
  11.8 ps optimistic in hold at its east outputs and 8.4 ps in setup at
  ``cfg_pilot``, and the top's model inherited 12.9 ps at ``dout_data``.
* The partition's views took the functional constraints, whose setup false
  path from ``scan_in`` the writer keeps. The model had no setup arc at
  ``scan_in``, so neither the top's shift timing nor the top's model timed
  the chains into the partitions.
* The top had one model, written in function. There ``test_mode`` is low, the
  scan ports are false paths and the APB registers run on ``pclk``. Timed in
  shift, that model left ``scan_in`` and the resets' hold untimed, and was
  158 ps optimistic at the four stripe chains' ``scan_out``, whose last flops
  move to ``clk`` in shift. The APB ports were 158 ps off the same way.

Fix
---

* The top's build takes the partition's sign-off folder
  (``TOP_PART_SIGNOFF``), and its partition views are timed from that
  extraction. Sign-off's rules give the same RC at SS, TT and FF, so its SS
  SPEF serves every corner. ``make signoff`` passes it to the top's flow.
* The partition's views are timed from constraints that drop
  ``set_driving_cell`` and the two ``set_false_path -setup`` lines of the scan
  chains, so the model keeps the scan ports' setup checks. The top's
  functional constraints still cut the chains at its own ports.
* ``make views`` writes a shift model of the top for each corner,
  ``pnc_top_shift_<corner>.lib``, in a second session a corner with
  ``MODE=shift`` and the shift constraints without ``set_driving_cell``.
* The hand-off LEF of ``pnc_top_final`` was the router's abstract as
  written, with the supplies as rail and strap ends on M1, M2, M6 and M8 and
  every layer up to M9 blocked. ``scripts/handoff_lef.py`` now rewrites both
  abstracts for the level above. The top's blocks M1 to M8 over the whole
  outline and gives VDD and VSS on M9, where the chip lands. M8 carries the
  block's mesh with no pin, and a chip wire there would short it. The
  partition's blocks M1 to M6 and gives its supplies on M6.
* The trial views, written beside the build to test these fixes, passed the
  model check then. They and their target are gone, since the build itself
  now writes its views that way.

Both checks run in ``make signoff`` after ``make views``, on the sign-off
folders of both levels:

.. code-block:: sh

   make model-check TOP_SIGNOFF=build/signoff/pnc_top PART_SIGNOFF=build/signoff/pnc_part
   make abstract-check TOP_SIGNOFF=build/signoff/pnc_top PART_SIGNOFF=build/signoff/pnc_part

In ``clean_1`` the model check took 13 s and the abstract check 4 s.

Models on ``clean_1``
---------------------

Both levels pass::

    MODEL CHECK PASS

The top's model against the flat netlist, functional groups in ``func`` and
scan groups in ``shift`` (on the shift model after the fix, on the functional
one before). Worst is the most optimistic port, or the most pessimistic where
none is optimistic. Before is the hand-off views of ``pnc_top_final``, after
those of ``clean_1``. Where names the port and its register in the flat
netlist on ``clean_1``.

.. list-table::
   :header-rows: 1

   * - Arc group
     - Corner
     - Before, worst (ps)
     - After, worst (ps)
     - Where after
   * - stream inputs, setup
     - SS
     - +4.2 optimistic
     - +0.6 optimistic
     - ``din_data[174]``, ``u_part1/input_data[46]/D``
   * - stream inputs, setup
     - FF
     - +2.5 optimistic
     - +0.6 optimistic
     - ``din_data[388]``, ``u_part3/input_data[4]/D``
   * - stream inputs, hold
     - SS
     - +2.3 optimistic
     - +4.5 optimistic
     - ``din_data[122]``, ``u_part0/input_data[122]/D``
   * - stream inputs, hold
     - FF
     - +1.5 optimistic
     - +4.0 optimistic
     - ``din_data[250]``, ``u_part1/input_data[122]/D``
   * - APB inputs, setup
     - SS
     - -0.7 pessimistic
     - -0.7 pessimistic
     - ``pwdata[18]``, ``u_apb.g_pilot[1].value[18]/D``
   * - APB inputs, setup
     - FF
     - -0.4 pessimistic
     - -0.4 pessimistic
     - ``pwdata[5]``, ``u_apb.g_frequency[16].value[5]/D``
   * - APB inputs, hold
     - SS
     - +0.5 optimistic
     - +0.5 optimistic
     - ``pwdata[18]``, ``u_apb.g_pilot[0].value[18]/D``
   * - APB inputs, hold
     - FF
     - +0.5 optimistic
     - +0.5 optimistic
     - ``pwdata[18]``, ``u_apb.g_pilot[0].value[18]/D``
   * - test controls, setup
     - SS
     - -0.2 pessimistic
     - +0.6 optimistic
     - ``scan_en``, ``u_history.g_pair[0].u_read_gate.u_icg/SE``
   * - test controls, setup
     - FF
     - +1.0 optimistic
     - +0.2 optimistic
     - ``scan_en``, ``u_part0/g_slice[5].u_slice.u_delay_line.read_word[6]/SE``
   * - test controls, hold
     - SS
     - -1.4 pessimistic
     - -0.6 pessimistic
     - ``scan_en``, ``u_status.snapshot[16]/SE``
   * - test controls, hold
     - FF
     - -1.4 pessimistic
     - -0.7 pessimistic
     - ``scan_en``, ``u_status.parity_registered[13]/SE``
   * - resets, setup
     - SS
     - -48.6 pessimistic
     - -45.5 pessimistic
     - ``rst_n``, ``u_config.u_active_gate.u_icg/ENA``
   * - resets, setup
     - FF
     - -10.5 pessimistic
     - -10.8 pessimistic
     - ``rst_n``, ``u_config.u_active_gate.u_icg/ENA``
   * - stream outputs, output max
     - SS
     - -13.9 pessimistic
     - -1.8 pessimistic
     - ``dout_data[165]``, ``u_part1/dout_data[37]/QN``
   * - stream outputs, output max
     - FF
     - -7.0 pessimistic
     - -1.8 pessimistic
     - ``dout_data[424]``, ``u_part3/dout_data[40]/QN``
   * - stream outputs, output min
     - SS
     - +12.9 optimistic
     - +1.0 optimistic
     - ``dout_data[40]``, ``u_part0/dout_data[40]/QN``
   * - stream outputs, output min
     - FF
     - +5.7 optimistic
     - +0.7 optimistic
     - ``dout_data[404]``, ``u_part3/dout_data[20]/QN``
   * - APB outputs, output max
     - SS
     - -0.5 pessimistic
     - -0.5 pessimistic
     - ``prdata[10]``, ``u_apb.prdata[10]/QN``
   * - APB outputs, output max
     - FF
     - -0.3 pessimistic
     - -0.3 pessimistic
     - ``prdata[29]``, ``u_apb.prdata[29]/QN``
   * - APB outputs, output min
     - SS
     - +0.1 optimistic
     - +0.1 optimistic
     - ``prdata[24]``, ``u_apb.prdata[24]/QN``
   * - APB outputs, output min
     - FF
     - +0.1 optimistic
     - +0.1 optimistic
     - ``prdata[15]``, ``u_apb.prdata[15]/QN``
   * - scan inputs, setup
     - SS
     - no arc
     - +0.7 optimistic
     - ``scan_in[18]``, ``u_status.count[36]/SI``
   * - scan inputs, setup
     - FF
     - no arc
     - +0.7 optimistic
     - ``scan_in[18]``, ``u_status.count[36]/SI``
   * - scan inputs, hold
     - SS
     - no arc
     - +1.4 optimistic
     - ``scan_in[6]``, ``u_part1/g_slice[0].u_slice.u_derotator.in_quad[1][4]/SI``
   * - scan inputs, hold
     - FF
     - no arc
     - +2.0 optimistic
     - ``scan_in[6]``, ``u_part1/g_slice[0].u_slice.u_derotator.in_quad[1][4]/SI``
   * - scan outputs, output max
     - SS
     - +158.0 optimistic
     - -1.9 pessimistic
     - ``scan_out[7]``, ``u_part1/srf_point_pin[16]/QN``
   * - scan outputs, output max
     - FF
     - +91.4 optimistic
     - -1.5 pessimistic
     - ``scan_out[2]``, ``u_part0/last_data[44]/QN``
   * - scan outputs, output min
     - SS
     - +7.6 optimistic
     - +0.7 optimistic
     - ``scan_out[11]``, ``u_part2/srf_point_pin[16]/QN``
   * - scan outputs, output min
     - FF
     - +4.1 optimistic
     - +0.7 optimistic
     - ``scan_out[17]``, ``u_status.counters[13]/QN``

The partition's model against its own sign-off timing, the same way:

.. list-table::
   :header-rows: 1

   * - Arc group
     - Corner
     - Before, worst (ps)
     - After, worst (ps)
     - Where after
   * - west data, setup
     - SS
     - +3.9 optimistic
     - +0.3 optimistic
     - ``din_data[46]``, ``input_data[46]/D``
   * - west data, setup
     - FF
     - +1.7 optimistic
     - +0.2 optimistic
     - ``din_data[11]``, ``input_data[11]/D``
   * - west data, hold
     - SS
     - +2.2 optimistic
     - +4.3 optimistic
     - ``din_data[122]``, ``input_data[122]/D``
   * - west data, hold
     - FF
     - +1.5 optimistic
     - +3.3 optimistic
     - ``din_data[122]``, ``input_data[122]/D``
   * - stripe inputs, setup
     - SS
     - +8.4 optimistic
     - +0.3 optimistic
     - ``srf_point[1]``, ``srf_point_pin[1]/D``
   * - stripe inputs, setup
     - FF
     - +4.9 optimistic
     - +0.2 optimistic
     - ``cfg_pilot[10]``, ``pilot_pin[10]/D``
   * - stripe inputs, hold
     - SS
     - +2.3 optimistic
     - +4.7 optimistic
     - ``cfg_pilot[13]``, ``pilot_pin[13]/D``
   * - stripe inputs, hold
     - FF
     - +1.9 optimistic
     - +3.9 optimistic
     - ``cfg_pilot[13]``, ``pilot_pin[13]/D``
   * - test controls, setup
     - SS
     - +0.4 optimistic
     - +0.2 optimistic
     - ``test_mode``, ``u_control.memory_address[7]/D``
   * - test controls, setup
     - FF
     - +0.2 optimistic
     - +0.2 optimistic
     - ``test_mode``, ``u_control.memory_address[7]/D``
   * - test controls, hold
     - SS
     - -3.1 pessimistic
     - -0.3 pessimistic
     - ``test_mode``, ``u_control.valid_stage[201]/D``
   * - test controls, hold
     - FF
     - -1.4 pessimistic
     - -0.2 pessimistic
     - ``test_mode``, ``u_control.valid_stage[201]/D``
   * - east data, output max
     - SS
     - -12.2 pessimistic
     - -0.8 pessimistic
     - ``dout_data[36]``, ``dout_data[36]/QN``
   * - east data, output max
     - FF
     - +0.2 optimistic
     - -0.5 pessimistic
     - ``dout_data[46]``, ``dout_data[46]/QN``
   * - east data, output min
     - SS
     - +11.8 optimistic
     - +0.3 optimistic
     - ``dout_data[114]``, ``dout_data[114]/QN``
   * - east data, output min
     - FF
     - +4.8 optimistic
     - +0.2 optimistic
     - ``dout_data[44]``, ``dout_data[44]/QN``
   * - stripe outputs, output max
     - SS
     - -8.4 pessimistic
     - -0.8 pessimistic
     - ``pil_phasor[29]``, ``u_pilot.pil_phasor[29]/QN``
   * - stripe outputs, output max
     - FF
     - -4.0 pessimistic
     - -0.5 pessimistic
     - ``pil_phasor[123]``, ``u_pilot.pil_phasor[123]/QN``
   * - stripe outputs, output min
     - SS
     - +6.5 optimistic
     - +0.3 optimistic
     - ``pil_phasor[113]``, ``u_pilot.pil_phasor[113]/QN``
   * - stripe outputs, output min
     - FF
     - +3.2 optimistic
     - +0.2 optimistic
     - ``pil_phasor[6]``, ``u_pilot.pil_phasor[6]/QN``
   * - scan inputs, setup
     - SS
     - no arc
     - +0.3 optimistic
     - ``scan_in[1]``, ``u_pilot.pil_phasor[62]/SI``
   * - scan inputs, setup
     - FF
     - no arc
     - +0.2 optimistic
     - ``scan_in[0]``, ``pilot_pin[1]/SI``
   * - scan inputs, hold
     - SS
     - -1.3 pessimistic
     - -0.3 pessimistic
     - ``scan_in[0]``, ``pilot_pin[1]/SI``
   * - scan inputs, hold
     - FF
     - -0.7 pessimistic
     - -0.2 pessimistic
     - ``scan_in[0]``, ``pilot_pin[1]/SI``
   * - scan outputs, output max
     - SS
     - -8.0 pessimistic
     - -0.7 pessimistic
     - ``scan_out[0]``, ``u_control.input_position[3]/QN``
   * - scan outputs, output max
     - FF
     - -3.7 pessimistic
     - -0.4 pessimistic
     - ``scan_out[0]``, ``u_control.input_position[3]/QN``
   * - scan outputs, output min
     - SS
     - +6.7 optimistic
     - +0.2 optimistic
     - ``scan_out[0]``, ``u_control.input_position[3]/QN``
   * - scan outputs, output min
     - FF
     - +3.3 optimistic
     - +0.1 optimistic
     - ``scan_out[3]``, ``srf_point_pin[16]/QN``

* The sign-off extraction removed the optimism at the outputs, from 12.9 ps
  to 1.0 ps at the top's ``dout_data`` and from 11.8 ps to 0.3 ps at the
  partition's, and in setup at the partition's stripe inputs from 8.4 ps to
  0.3 ps.
* The scan ports are timed in both levels' models, and the shift model
  brings ``scan_out`` from 158.0 ps optimistic to 1.9 ps pessimistic. In
  shift the APB ports are within 1.6 ps and the resets within 0.9 ps.
* Hold at the input registers moved the other way, from 2.3 to 4.5 ps
  optimistic at the top's ``din_data`` and from 2.3 to 4.7 ps at the
  partition's stripe inputs, at ``cfg_pilot[13]``. That is the worst port of
  the check, 0.3 ps inside the limit.
* The pessimism at ``rst_n`` (45.5 ps at SS) is the partition's model, which
  times its reset pin with ``test_mode`` free, where the top holds it low and
  blocks that path.

Read as written, the latency-ignoring bounds would make the model optimistic
by the clock insertion at the registers behind ``rst_n``, ``presetn`` and
``scan_en``. The chip times these ports as ordinary checks against the
model's clocks, and must derate the model's clock-to-output arcs, which lack
the late 5%, like its own cells.

The check failed, as it should, on a copy of ``clean_1``'s views with the
output arcs of ``dout_data[100]`` in ``pnc_top_slow.lib`` made 8 ps faster,
the other models linked unchanged. ``CLEAN`` stands for ``clean_1``'s build
folder.

.. code-block:: sh

   python3 scripts/model_check.py quicken $CLEAN/views/pnc_top/pnc_top_slow.lib 'dout_data[100]' 8 \
     build/integration_notes/views_bad/pnc_top/pnc_top_slow.lib
   make model-check MODEL_VIEWS=build/integration_notes/views_bad MODEL_OUT=build/integration_notes/model_bad \
     TOP_SIGNOFF=$CLEAN/signoff/pnc_top PART_SIGNOFF=$CLEAN/signoff/pnc_part

It ended with::

    miss pnc_top stream outputs output max func SS: 1 of 514 ports over 5 ps optimistic, worst 6.8 ps at dout_data[100] (u_part0/dout_data[100]$_DFF_P_/QN)
    MODEL CHECK FAIL

Abstracts on ``clean_1``
------------------------

``scripts/abstract_check.py`` reads each LEF, the GDS's pin shapes and labels
through KLayout, and the final netlist's ports. Both levels pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Ports, LEF pins, GDS labels
     - Sides and layers
     - Supply pins
   * - ``pnc_top``
     - 146.88 x 414.72
     - 1,155
     - ``dout_data``, ``dout_valid``, ``dout_frame`` E on M4, the rest W on M4
     - VDD and VSS on M9, obstructions M1 to M8
   * - ``pnc_part``
     - 138.24 x 86.4
     - 464
     - ``din_data`` W and ``dout_data`` E on M4, the rest S on M3
     - VDD and VSS on M6, obstructions M1 to M6

Every supply shape of both LEFs lies on the GDS's metal of its layer. The
top's sides agree with the integration notes, Pins and placement. The check
failed on a copy of the top's LEF with ``din_data[7]`` moved to the east
edge:

.. code-block:: sh

   make abstract-check MODEL_VIEWS=$CLEAN/views ABSTRACT_TOP_LEF=build/integration_notes/pnc_top_moved_pin.lef \
     ABSTRACT_OUT=build/integration_notes/abstract_bad TOP_SIGNOFF=$CLEAN/signoff/pnc_top \
     PART_SIGNOFF=$CLEAN/signoff/pnc_part

It ended with::

    miss din_data[7]: LEF side E, GDS side W
    miss din_data[7]: LEF pin shape misses the GDS pin shape
    ABSTRACT CHECK pnc_top FAIL

Views, plan and manifest checks seen to fail
--------------------------------------------

``make views`` compares the strap and bump plan that it reads from the routed
top with the integration notes' tables, and writes the manifest only where
every view is there and not empty. On ``clean_1``'s plan, a copy of the notes
with the M7 VDD pitch changed from 4.32 to 8.64 um failed::

    python3 scripts/doc_tables.py --generated $CLEAN/views/pnc_top/pnc_top_grid_plan.rst \
      --doc build/views_work/integration_bad_pitch.rst
    -   M7, VDD, vertical, 0.544, 4.32, 8.64, 32, y 1.448 to 414.16, ...
    +   M7, VDD, vertical, 0.544, 8.64, 8.64, 32, y 1.448 to 414.16, ...
    miss table 'Supply straps of pnc_top' differs
    DOC TABLES FAIL: 5 tables compared with build/views_work/integration_bad_pitch.rst

A copy of ``clean_1``'s views with the top's fast model emptied and the
partition's shift constraints taken out failed the manifest. The first line
is right too, since ``clean_1``'s top sign-off had failed its record::

    miss the top's sign-off in build/signoff/pnc_top gives FAIL
    miss pnc_top/pnc_top_fast.lib is empty
    miss pnc_part/pnc_part_shift.sdc is missing
    VIEWS FAIL

What failed and what was not compared
-------------------------------------

* In ``clean_1``, ``make views`` wrote every view and the strap and bump plan,
  and then stopped at the comparison with the integration notes' tables. One
  bump's current was 20.7 mA where the notes held 20.8 mA (VSS at 73.44,
  232.36). Both checks ran on the views that were written, but the manifest
  was not. The notes' tables are now ``clean_1``'s, written by
  ``scripts/doc_tables.py --update``.
* The top's sign-off in ``clean_1`` failed its record check alone, with a
  setup slack of 76.5 ps at SS against the 96.5 ps recorded for
  ``pnc_top_final``. The views and both checks rest on that layout.
* The typical corner, which ``MODEL_CORNERS="SS TT FF"`` adds.
* ``test_mode`` at the top, which both modes hold constant, ``paddr[1:0]``,
  which reach no register, ``pready``, a constant, and the resets' hold in
  function, a false path. These are untimed in both views.
* Each port gives its worst path alone, at the constraints' 10 fF load and
  BUFx4 driver. Other loads and slews, and rise and fall apart, are not swept.
* Pulse width, period and clock tree arcs, transition and capacitance limits,
  and the obstructions of the abstracts.
