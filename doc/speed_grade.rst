Speed grade 1.2 GHz, release 1.4
================================

Release 1.4 is a faster speed grade of the same block. The core clock runs
at 1.2 GHz (833 ps, 38.4 GBd over 32 subbands) at SS 0.63 V 100 C, and the
same layout is also signed off at the specification's 1.075 GHz (930 ps), so
that one die serves both grades. Function, ports, outline, bumps, latency
(208 cycles) and throughput (32 symbols a cycle) are release 1.3's, and the
testbench is unchanged.

This note is the plan. It times release 1.3's routed databases at 833 ps,
sorts the failing endpoints by class and cause, and gives the fix for each
class, then the cost of the fixes in SLVT, area, tree, hold, power and drop
at both grades, and the hand-off figures that change. Its review is DR54
onwards in the design review record. The plan, its review and the goals come
before the first layout at 833 ps.

Figures marked 1.3 come from the release run ``release_1_3`` (commit
c959371) and its databases. Figures for 1.4 are estimates until a run names
them.

Constraints at two periods
--------------------------

Both levels' constraints take the period from ``CLOCK_PERIOD`` (ps) and
default to 930 ps, so the specification's grade reads exactly release 1.3's
constraints. The flow builds both levels at 833 ps. Port budgets at the
block's pins are the specification's and do not scale.

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.075 GHz (930 ps)
     - 1.2 GHz (833 ps)
   * - West inputs, outside the top's pins
     - 370 ps
     - 370 ps
   * - East outputs, outside the top's pins
     - 420 ps
     - 420 ps
   * - APB, each way
     - 4.5 ns at 10 ns
     - 4.5 ns at 10 ns
   * - Shift
     - 10 ns on ``clk``
     - 10 ns on ``clk``
   * - Partition west inputs (``din_data``), input delay
     - 410 ps
     - 410 ps
   * - Partition east outputs (``dout_data``), output delay
     - 460 ps
     - 460 ps
   * - Partition stripe inputs, input delay
     - 620 ps
     - 523 ps
   * - Partition stripe outputs, output delay
     - 590 ps
     - 493 ps
   * - Reset and crossing bounds at the top
     - 930 ps
     - 833 ps

Between the levels the partition keeps its share at both grades, 310 ps
after its stripe input delay and 340 ps before its stripe output delay, and
the stripe and channel give up the whole 97 ps. Release 1.3 timed flat at
833 ps shows why that split holds. Every path through a partition pin has at
least 48.8 ps of slack there (``rst_n`` into the partition's reset
pipeline), so no boundary path needs work at either level.

The bound on ``presetn`` was one core cycle, as for ``rst_n``. It reaches
the APB read data through the test-mode bypass of its synchronizer, and at
833 ps that path misses by 19 ps on 1.3's layout. The plan kept the bound and
left it to the flow's repair. The first top laid out at 833 ps met it, and
the second, with more hold buffers in shift, missed it by 7.1 ps after
repair. Every one of the 498 endpoints that ``presetn`` reaches is on
``pclk`` (1.3's top, timed at 833 ps), so ``presetn`` is now bounded as an
APB input is, to 4.5 ns, at both grades. ``rst_n`` keeps one core cycle.

Release 1.3 at 833 ps
---------------------

We timed release 1.3's sign-off databases and SS extraction at 833 ps with
the constraints above, partition alone, top with the partition's views, and
flat with both netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Failing endpoints
     - Worst slack
     - Total
   * - Partition
     - 167
     - -68.9 ps
     - -5,707 ps
   * - Top
     - 112
     - -38.5 ps
     - -2,046 ps
   * - Flat (four copies and the stripe)
     - 786
     - -68.9 ps
     - -25,329 ps

By class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Cause
   * - Partition, derotator partial sums (accumulators and delay line into
       ``in_phase_*``, ``quadrature_*``)
     - 135
     - -68.9 ps
     - products built as ripple chains of full adders, launched from a
       register with 16 loads
   * - Partition, interpolator accumulators
     - 32
     - -62.7 ps
     - 18 bit add as a ripple chain, launched from the same loaded register
   * - Top, Wiener filter products from the coefficient registers
     - 65
     - -38.5 ps
     - products built as ripple chains, coefficient fanout
   * - Top, Wiener filter sums and results
     - 39
     - -31.6 ps
     - sums built as ripple chains
   * - Top, ``presetn`` to ``prdata`` under the one-cycle reset bound
     - 8
     - -19.0 ps
     - a bound of one core cycle; synthesis never timed it (below)
   * - Flat, across a partition pin
     - 0
     - +48.8 ps
     -
   * - Ports, memories, clock gates, scan enable
     - 0
     - above 0
     -

Flat timing fails 786 endpoints, six more than the levels alone (4 x 167 +
112). All six miss by 4.7 ps at most: ``quadrature_low[5]`` of slice 0 in
each partition copy (4.4 ps) and two Wiener filter products (4.7 and
1.7 ps). Flat timing sees the partition's clock pin through the top's tree and
both extractions, where each level alone sees its own view, and earlier
releases showed the same few picoseconds. So the flow repairs setup at both
levels to a margin of 5 ps (``SETUP_SLACK_MARGIN``, 0 in 1.3).

The worst partition path spends 105 ps in the launching flop
(``accumulator_quadrature[12]``, 16 loads, 133 ps slew), then 19 cells, 13 of
them ``FAx1``, to a partial-sum register. Synthesis built the 8 by 4 bit
products and the accumulators' adders as chains of full adders because its
estimate at 930 ps left them time. Two figures of that estimate explain why it
did: it leaves out the constraints' 5% derate, and the routed partition came
out about 50 ps slower than estimated.

Fixes
-----

**Synthesis.** Both levels are synthesized at 833 ps with the derate counted
and an aim of 95% of the period. Synthesis then builds wider adders and
products where the time is short. On the partition's RTL of 1.3 it moved the
worst derotator path from 783 ps to 713 ps by the estimate, for 1.3% more
cell area. At the top the estimate misses 833 ps by 2 ps, at a partition's
output port, where the estimate does not know the port budget's clock
reference.

**Derotator retiming.** The derotator's operands are registered beside the
products, so the products start from registers with their own placement and no
other loads, and the accumulators drive only themselves and one register.
This adds one stage in front of the partial sums. The derotator's last stage
was a plain delay of the clamped result, kept for the slice's latency, and it
is removed, so the clamp register drives the output. The derotator keeps its
four cycles from stage 200 to 204.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.3
     - 1.4
   * - 200
     - symbol and phasor (inputs)
     - symbol and phasor (inputs)
   * - 201
     - six partial sums
     - registered symbol and phasor
   * - 202
     - sum and rounding
     - six partial sums
   * - 203
     - clamp
     - sum and rounding
   * - 204
     - output delay
     - clamp, output

No other module changes, so every port-to-port latency stays at 208 cycles at
every port. The derotator has no control input. Bypass acts in the
interpolator, which holds the phasor at (1024, 0), so the bypass and its
switch at an epoch boundary travel through the new stage with the data. Each slice gains 40 registers and loses 16, so a partition gains
192 scan flops (3,466 to 3,658) and its chains lengthen from 866 or 867 to 914
or 915. The block then has 17,808 scan flops (17,040).

**Top.** No RTL change. The Wiener filter paths miss by at most 38.5 ps, and
synthesis at 833 ps with the derate removes the ripple chains there. The reset
bound from ``presetn`` to the APB read data was never seen by synthesis,
because the top's synthesis cuts every path between ``clk`` and ``pclk`` to
get past the test clock mux, and ``presetn`` is timed from ``clk``. The flow's
repair times it with the constraints as written, and it misses by 19 ps.

**Repair and SLVT.** The flow repairs setup after the tree at 833 ps with LVT
and SLVT, as in 1.3, to the 5 ps margin above. The synthesis of the retimed partition at 833 ps misses
the aim by at most 6.7 ps by its estimate. We expect SLVT at about 12% of the
partition's instances (1.3: 6.9%) and 4% of the top's (2.6%), both well
under the 32% limit.

Area and utilization
--------------------

Synthesis at 833 ps with the estimate figures gives the partition 17,643 cells
and 5,535 um2 with its macros, against 16,058 cells and 5,367 um2 in 1.3
(+3.1%). In 1.3 the cells grew by 1.21 times from synthesis to global
placement (swap to scan flops, taps, buffers), and by 1.22 to 1.24 times in
the trial layout below, so the globally placed partition should hold 3,070 to
3,140 um2 of cells beside 3,000 um2 of macros, 54.2 to 54.8% of the
11,197 um2 core. The band, 54% within 2 points, holds at global placement,
where the floorplan check measures it. Routed, 1.3 grew 1.066 times more, so
1.4 should read about 56 to 57% routed. The outline, pins, keep-outs and bumps
stay exactly as in 1.3.

Clock tree and hold
-------------------

The trees are built as in 1.3, with the same buffers, slew aim (36 ps) and
skew bound (30 ps). The partition has 192 more sinks on its existing leaves,
about 5 more leaf buffers. The period does not enter hold, so hold at FF keeps
its 8 ps uncertainty and the flow's 10 ps margin. The new operand registers
take their data straight from the accumulators and the delay line's output
register, so they will need hold buffers at FF, about one for each of the 40
bits of a slice that sits close to its source. Hold inside a partition read 4
to 6 ps worse flat than alone in earlier releases, so the flow's margin stays.

Power
-----

Sign-off's power at the grade's period counts the workload run at that period.
Dynamic power scales with the clock, 930 / 833 = 1.116 times. Leakage and the
memories' fixed figures do not.

The specification gives 1.6 mW per 256x34 and 0.6 mW per 32x46 at 1.075 GHz.
At 1.2 GHz these scale to 1.786 mW and 0.670 mW. Sign-off adds the limits'
``macro_mw``, which holds the specification's 1.075 GHz figures, so at the
1.2 GHz grade sign-off counts the memories' fixed power unscaled, 6.1 mW less
than the scaled figures for the block. Our own breakdown at 1.2 GHz uses the
scaled figures.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 1.3 at 1.075 GHz
     - 1.4 at 1.075 GHz
     - 1.4 at 1.2 GHz
     - Goal 1.075 / 1.2 GHz
   * - Partition ``power_mw``
     - 48.67
     - about 50.1
     - about 54.3
     - 50.5 / 56.4
   * - Top ``power_mw``
     - 212.32
     - about 218.1
     - about 236.9
     - 219.8 / 245.4
   * - Logic power (``make top-power``)
     - 50.75
     - about 56.6
     - about 62.6
     - 58.2 / 65.0
   * - Memories' table power
     - 109.17
     - 109.2
     - about 121.9
     - within 1% of 109.21 / within 1% of 121.93

The partition's 48.67 mW in 1.3 is 11.54 mW of logic (leakage included),
24.33 mW of the memories' Liberty power and 12.8 mW of their fixed figures.
The estimate adds 10% to the logic for the larger cell count and 0.3 mW for
the 192 registers' clock pins, 12.99 mW, and keeps the memories, 50.1 mW. The
1.075 GHz partition goal then holds only 0.4 mW of room, before the leakage of
the larger SLVT share (about 0.1 mW), so the fixes spend area only where paths
need it, and the first routed partition's ``power_mw`` decides whether the
synthesis aim can stay at 95%. At 1.2 GHz the partition is 1.08 mW of
leakage, 12.8 mW of fixed memory power and 1.116 times the rest, and the
stripe 0.29 mW of leakage, 1.2 mW of fixed power and 1.116 times its 16.15 mW.

The 1.2 GHz goals scale 1.3's goals with the clock, fixed memory power
included, so they hold about 2 mW (partition) and 8.5 mW (top) of room. With
the memories at the scaled figures, as our own breakdown counts them, the
grade's estimates are 55.8 mW and 243.0 mW, and the bump currents of the
integration notes at 1.2 GHz are on that basis.

Power grid and drop
-------------------

Static drop scales with current, so with the power. The top carries the whole
block's current from the bumps to the partitions' pins, and its drop scales
with the top's power.

The top's limit is 11.9 mV a rail (1.7% of 0.7 V) and the partition's
3.5 mV (0.5%). Against 1.3's sign-off power, at 1.2 GHz the top's rises by
about 236.9 / 212.3 = 1.116 times, and the partition's by 54.3 / 48.67 =
1.116 times, or 1.145 and 1.147 times with the memories at the scaled
figures.

.. list-table::
   :header-rows: 1

   * - Sign-off drop (mV)
     - 1.3 at 1.075 GHz
     - 1.3's grid at 1.2 GHz
     - Limit
   * - Top VDD
     - 9.52
     - about 10.6
     - 11.9
   * - Top VSS
     - 11.35
     - about 12.7
     - 11.9
   * - Partition VDD
     - 2.46
     - about 2.7
     - 3.5
   * - Partition VSS
     - 2.88
     - about 3.2
     - 3.5

So the top's VSS needs a grid change. The partition's worst VSS node in 1.3
is a leaf clock buffer at (20.7, 77.8) um in the west logic gap, beside the
corridor over the first macro column, where the top leaves M7 out and the
partition is fed sideways along M6 from the nearest landing points. Scaled
by the logic power alone, which the derotators and the clock tree there
draw, it could reach 3.5 mV. The top's change below gives the partition one
and a half times the landing points. We checked it before the first layout:
sign-off's power and drop of ``pnc_part_1200`` on release 1.3's routed
partition, with the new landing points, read 52.68 mW and a worst VSS drop of
3.20 mV at the same buffer (VDD 2.7 mV), against 3.5 mV. The new landings
leave that node where it was, since it is fed along M6 beside the corridor.
With 1.4's larger logic it should read about 3.3 mV. Should the 1.4
partition read above 3.4 mV, the west gap's M5 straps are doubled.

The worst VSS node of the top is not at a partition pin. It is a register
file in the stripe (``u_history.g_pair[0].g_half[0]``, at 59.2, 206.5 um),
whose pins read 11.35 mV, while the partitions' pins read 6.4 to 6.9 mV. Of
that, 7.45 mV is the register file's own 9.3 mA on its way to the bumps, and
its M4 pin rails and the V4 vias onto them take 2.7 mV. Its current returns
mostly through the VSS bump at (69.12, 232.36) and the two VSS strips of that
bump column on M9. We apportioned the worst drop of each rail along the way,
from release 1.3's sign-off current and voltage tables, by each layer's share
of the sensitivity of that node to its resistance.

.. list-table::
   :header-rows: 1

   * - Layer (mV at 1.3's power)
     - VSS
     - VDD
   * - M9
     - 1.96
     - 2.31
   * - V8
     - 0.38
     - 0.31
   * - M8
     - 2.85
     - 1.90
   * - V7
     - 0.27
     - 0.27
   * - M7
     - 1.40
     - 1.05
   * - V6
     - 0.22
     - 0.25
   * - M6
     - 1.12
     - 0.84
   * - M5 and V5
     - 0.38
     - 0.31
   * - V4 (register file landings)
     - 1.23
     - 1.35
   * - M4 (register file pin rails)
     - 1.48
     - 0.90
   * - M1 to M3
     - 0.06
     - 0.05
   * - Total
     - 11.35
     - 9.54 (9.52 solved)

M8 and M9 are already at the kit's widest straps and closest spacing for
them (2 um straps 1 um apart), and M7 at its widest strap (0.544 um). We
solved the candidate grids on release 1.3's database with sign-off's own
setup, shapes added in memory:

.. list-table::
   :header-rows: 1

   * - Change
     - VSS / VDD at 1.3's power (mV)
     - Cost
   * - Register file straps on M5 every 0.54 um (was 1.08)
     - 10.16 / 8.73
     - none outside the two register files
   * - M7 pitch 2.88 um (was 4.32)
     - 10.58 / 8.34
     - power takes half of M7's tracks outside the corridors (a third now)
   * - Both
     - 9.39 / 7.65
     - as M7 pitch 2.88
   * - M7 pitch 2.16 um
     - 9.37 / 8.05
     - power takes two thirds of M7's tracks

We take both changes. At 1.2 GHz the top's VSS should then read about
9.39 x 1.116 = 10.5 mV, and VDD 8.5 mV, 1.4 mV inside the limit, or 10.8 mV
with the memories at the scaled figures. The M7
pitch stays a whole number of M7 tracks (36 x 0.08 um) and keeps its offset
from the partitions' west edge, so every M7 strap still lands on every
partition M6 strap of its net, with one and a half times the landing points.
The signal corridors over the first and last macro columns stay free. Should
the top's global routing overflow with M7 at 2.88 um, the register file
straps alone give about 10.16 x 1.116 = 11.3 mV at sign-off's power (11.6 mV
with scaled memories), still within the limit, and M7 goes back to
4.32 um.

At the specification's grade the same grid reads about 9.39 x 218.1 /
212.3 = 9.6 mV (VSS) on the top, against 11.35 mV in 1.3. Our own flat map at
1.25 times the grade's peak power read 0.80 and 1.01% in 1.3. It scales with
the workload's power at the specification's memory figures, about 1.16 times
at 1.2 GHz, so it stays near 1.2%, far inside 3%.

Specification
-------------

The specification and the interface specification gain the 1.2 GHz grade:
the core clock's period at both grades, the derotator's stages as above (the
first registers the operands, the second the six partial sums, the third
rounds and the fourth saturates into the output), and the budget of a stage,
about 750 ps inside a level and 700 ps between levels at 930 ps, and 653 and
603 ps at 833 ps. Ports, registers, latency and behaviour do not change.

Hand-off figures that change
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Period
     - 833 ps (1.2 GHz grade) and 930 ps (1.075 GHz grade), one layout
   * - Partition stripe budgets
     - input delay 523 ps, output delay 493 ps at 833 ps; 620 and 590 ps at
       930 ps, as before
   * - Liberty views
     - new arcs from the new layout, one set for both grades
   * - Power and bump currents
     - given for both grades
   * - Drop
     - given for both grades
   * - Partition netlist and scan chains
     - 3,658 scan flops a partition, chains of 914 or 915
   * - Instance counts, SLVT share
     - new figures
   * - Strap and bump plan
     - M7 straps every 2.88 um, register file M5 straps every 0.54 um
       (with them the ends of the register files' M6 straps), bumps
       unmoved
   * - LEF abstracts
     - outline, pins and their order as 1.3

Goals
-----

Sign-off reads the same databases in four configurations. ``pnc_part`` and
``pnc_top`` judge the specification's grade with 1.3's goals.
``pnc_part_1200`` and ``pnc_top_1200`` include the same locked limits and
judge the 1.2 GHz grade.

.. list-table::
   :header-rows: 1

   * - Goal
     - ``pnc_part``
     - ``pnc_top``
     - ``pnc_part_1200``
     - ``pnc_top_1200``
   * - ``period_ns`` at most
     - limits' 0.930
     - limits' 0.930
     - 0.833
     - 0.833
   * - ``power_mw`` at most
     - 50.5
     - 219.8
     - 56.4
     - 245.4
   * - ``die_area_um2`` at most
     - 11,197.5
     - 57,331.5
     - 11,197.5
     - 57,331.5

Our own checks hold the rest at each grade: flat timing, port skew within
30 ps, clock slew 60 ps at every corner and mode, SLVT at most 32%, the drop
map at most 3% per rail at 1.25 times the grade's peak power, logic power at
most 58.2 mW and 65.0 mW, and the memories' table power within 1% of
109.21 mW at 1.075 GHz and of 121.93 mW (the same scaled with the clock) at
1.2 GHz. Goals are not moved once a layout has been measured.

One trial layout of the partition at 833 ps was run before this plan was
committed: release 1.3's RTL synthesized with the estimate figures above,
without the derotator retiming. Its flow reached +12.6 ps of setup at SS in
the flow's own final report, with 7.5% SLVT and 53.3% utilization at global
placement. It set no goal, and it is not the plan's layout.
