Speed grade 1.2 GHz of release 1.4
===================================

Release 1.4 lays both levels out from RTL for 833 ps (1.2 GHz) and signs the
one layout off at both grades, 833 ps and the specification's 930 ps. The
plan is the note "Speed grade 1.2 GHz, release 1.4", and its review is DR54
to DR63 in the design review record. Three layouts stand behind this record.

* ``release_1_3`` is commit c959371 (``runs/release_1_3.rst``), whose
  sign-off databases, timed at 833 ps, gave the plan its failing classes,
  and whose top gave the grid analysis its drop by layer.
* ``trial_1_4_part`` is a partition of release 1.3's RTL, synthesized with
  the new estimate figures at 833 ps and laid out once before the plan was
  committed (below).
* ``trial_1_4`` is the main build, laid out from RTL at d921722 (partition)
  and at 458365b (top, after the two fixes below), with ``NUM_CORES=8``. All
  four configurations gave SIGNOFF PASS with ``--record`` there, and the own
  checks ran on it.

Order of the work
-----------------

The plan was written from static timing of ``release_1_3``'s databases at
833 ps, from synthesis runs without layout, and from sign-off's drop of 1.3's
partition at 1.2 GHz with the new landing points. One layout came before the
plan was committed, against the order that the plan sets: the partition
trial ``trial_1_4_part``, which reached +12.6 ps of setup at SS in the flow's
own final report, with 7.5% SLVT and 53.3% utilization at global placement.
It set no goal and is not the plan's layout. The plan and its goals were
committed at 04aeb3c, before the main build's first layout. The goals have not
moved since.

Cause and fix
-------------

At 833 ps release 1.3's partition failed 167 endpoints, worst -68.9 ps, in the
derotator's partial sums and the interpolator's accumulators. Synthesis had
built those products and adders as ripple chains of ``FAx1`` at 930 ps,
since its estimate left them time. Its estimate leaves out the 5% derate that
sign-off applies, and the routed partition came out about 50 ps slower than
the estimate. Synthesis now counts the derate and aims at 95% of the period,
and the derotator registers its operands beside the products, which moved the
worst launch off a register with 16 loads. The derotator's last stage, a
plain delay, was removed, so its latency and every port's 208 cycles stay.

The top failed 112 endpoints, worst -38.5 ps, in the Wiener filter's products
and sums, and on ``presetn``'s one-cycle bound to the APB read data. The
former closed with synthesis at 833 ps. The latter was met by repair on the
first top at 833 ps and missed by 7.1 ps on the second. Every endpoint of
``presetn`` is on ``pclk``, so it is now bounded as an APB input is (DR60).

The top's worst VSS drop was never at the partitions. It was at a register
file in the stripe, whose own current and M4 rails took most of it. The top's
M7 straps now stand every 2.88 um (4.32 um) and the register files' M5 straps
every 0.54 um (1.08 um). Global routing still ended with 3 overflowing edges
(2 in 1.3), which detailed routing cleared.

Flat timing of the first top in shift at FF missed hold at ``prdata[27]`` by
3.2 ps, while the top alone held 33 ps there. The flat block's mean clock
arrival counts the partitions' registers, about 37 ps later at FF than the
stripe's own, and the port budgets count from it. The top's shift hold repair
now treats ``prdata`` and ``pslverr`` as 45 ps tighter.

Report lines
------------

Sign-off of ``trial_1_4``, each configuration::

    SIGNOFF PASS pnc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pnc_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pnc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pnc_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's worst setup path at both grades is the scan enable into a
delay-line register, whose budget moves with the period (310 ps inside at both
grades). Its worst path between registers at 833 ps, timed on sign-off's
database and extraction::

    g_slice[5].u_slice.u_derotator.quadrature_high[11]$_DFF_P_/D  953.39  915.98  37.41 (MET)

The floorplan check at global placement::

    PASS aspect ratio 1.5000 (1.5 to 1.7), core 129.60 x 86.40 um
    PASS utilization 53.9% (54 within 2 points), cells 3038 um2, macros 3000 um2
    PASS chain lengths 914 to 915 flops

Own checks, every step of ``make signoff`` at each grade that it depends
on, all passing. Flat timing at 833 ps, by mode and corner::

    mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps crossing_setup_wns_ps crossing_hold_wns_ps
    func SS 4.1 0.0 21.4 0.0 4.1 63.2
    func FF 251.4 0.0 7.2 0.0 251.4 24.7
    shift FF 5401.0 0.0 7.2 0.0 5643.9 22.5
    FLAT TIMING PASS

The worst flat path at 833 ps is ``rst_n``'s one-cycle bound through its
synchronizer's test bypass into ``u_part3``'s reset pipeline (+4.1 ps). At
930 ps flat setup reads +101.1 ps. Power and the memories at each grade::

    logic power 53.60 mW (limit 58.2 mW): 4 x 12.14 mW partition copies, 5.03 mW stripe
    memories' table power 109.14 mW (reference 109.21 mW, tolerance 1%)
    logic power 59.73 mW (limit 65 mW): 4 x 13.53 mW partition copies, 5.60 mW stripe
    memories' table power 121.19 mW (reference 121.93 mW, tolerance 1%)

The flat drop map at 1.25 times the 1.2 GHz grade's peak power::

    specification  VDD  0.88  6.15   u_part3/clkbuf_4_0__f_clk
    specification  VSS  0.87  6.09   u_part0/clkbuf_leaf_46_clk
    sign-off       VDD  1.59  11.11  u_part3/g_slice\[7\].u_slice.u_delay_line.u_memory.u_macro
    sign-off       VSS  1.69  11.85  u_history.g_pair\[0\].g_half\[0\].u_memory.u_macro

Release 1.3 and 1.4
-------------------

Every 1.4 figure is from ``trial_1_4``, every 1.3 figure from
``release_1_3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 930 ps
     - 1.4 at 930 ps
     - 1.4 at 833 ps
   * - Setup at SS, partition
     - +20.4 ps
     - +27.3 ps
     - +27.3 ps (between registers +37.4 ps)
   * - Setup at SS, top
     - +58.5 ps
     - +200.2 ps
     - +103.2 ps
   * - Setup at SS, flat
     - +28.1 ps
     - +101.1 ps
     - +4.1 ps
   * - Hold at FF, partition / top
     - +8.1 / +9.7 ps
     - +9.1 / +7.2 ps
     - +9.1 / +7.2 ps
   * - Hold at FF flat, ``func`` / ``shift``
     - +8.1 / +1.4 ps
     - +7.2 / +7.2 ps
     - +7.2 / +7.2 ps
   * - Clock slew at SS, partition / top
     - 48.1 / 42.3 ps
     - 45.0 / 43.7 ps
     - same
   * - Port register skew
     - 16.1 ps
     - 15.6 ps
     - 15.6 ps
   * - ``power_mw``, partition / top
     - 48.67 / 212.32 mW
     - 49.27 / 215.13 mW (goals 50.5 / 219.8)
     - 53.34 / 233.33 mW (goals 56.4 / 245.4)
   * - Logic power
     - 50.75 mW
     - 53.60 mW (limit 58.2)
     - 59.73 mW (goal 65.0)
   * - Sign-off drop, top VDD / VSS
     - 9.52 / 11.35 mV
     - 7.71 / 8.63 mV
     - 8.47 / 9.48 mV (limit 11.9)
   * - Sign-off drop, partition VDD / VSS
     - 2.46 / 2.88 mV
     - 2.26 / 2.08 mV
     - 2.43 / 2.31 mV (limit 3.5)
   * - Flat drop map, specification / conservative (worst rail)
     - 1.01 / 2.03%
     - 0.79 / 1.54%
     - 0.88 / 1.69%
   * - Utilization at global placement
     - 52.4%
     - 53.9%
     - same layout
   * - Instances without fill (block)
     - 113,076
     - 120,574
     - same layout
   * - SLVT, partition / top
     - 6.9 / 2.6%
     - 6.0 / 0.7%
     - same layout
   * - Scan flops
     - 17,040
     - 17,808
     - same layout

The partition's setup at 930 ps equals its setup at 833 ps because its worst
path at both is a stripe-interface path, whose budget keeps the same 310 ps
inside the partition at either period. The top's M7 at 2.88 um did not cost
routing: global routing ended with 3 overflowing edges (2 in 1.3) and
detailed routing with none.

What failed or went unchecked
-----------------------------

* The partition trial came before the plan, as above.
* The second top at 833 ps missed the ``presetn`` bound, and the first missed
  flat shift hold. Both were fixed before the records.
* The bench's APB cases are written for 930 ps. At 833 ps the runs
  ``config``, ``counter_clear`` and ``clear_resets`` fail on release 1.3's RTL
  and on 1.4's alike, since the core cycle at which an APB write takes effect
  depends on the ratio of the two clocks. The other nine runs pass at 833 ps,
  ``workload`` among them (32 symbols a cycle, 208 cycles). The case generator
  refused to settle the ``config`` case at 833 ps, so no cases were written
  for that period, and the bench stays as locked.
* Sign-off counts the memories' fixed power at the specification's 1.075 GHz
  figures at both grades. Our own breakdown and drop map at 1.2 GHz scale
  them.
* Not run: timed shift simulation, ATPG, and our own equivalence proof of the
  routed top.
