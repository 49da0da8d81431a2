Power recovery, release 1.2
===========================

Release 1.2 draws at least a tenth less logic power than release 1.1 at the
sustained workload, with every target of the specification still met and the
same outline, pins, pin order, grid, strap plan and bump plan. Logic power is
every cell but the 34 memories, at sign-off's gate-level power of the workload
run (``+test=workload``), with the memories at the specification's figures. It
was 64.7 mW in ``release_1_1``, four partition copies of 15.01 mW and the
stripe's 4.67 mW. The limit is 58.2 mW, a tenth below.

This note is the plan. It gives the baseline's breakdown, the measure that we
take and its saving estimated from that breakdown, its costs, the goals that
sign-off holds, and the measures that we keep in reserve. Release 1.2 is a new
implementation from RTL, both levels laid out again on release 1.1's
floorplan, grid and bumps, not an ECO. The review of the plan is DR28 to DR39
in the design review record.

Baseline
--------

The baseline is the tree with the counter clear of release 1.1 in its RTL,
laid out again from RTL on the 1.1 floorplan, grid and bumps, before any power
change (run ``baseline_1_2``, ``runs/power_recovery.rst``). The breakdown is
``make top-power``, from sign-off's instance tables of both levels. Each cell
takes the first class that it matches.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition copy (mW)
     - Stripe (mW)
     - Block (mW)
   * - Flops
     - 7.92 (4,490)
     - 2.06 (3,180)
     - 33.72
   * - Clock tree
     - 2.51
     - 1.25
     - 11.29
   * - Combinational
     - 2.91
     - 0.34
     - 11.99
   * - Hold buffers
     - 0.82 (2,542)
     - 0.18 (3,288)
     - 3.46
   * - Repair buffers
     - 0.61
     - 0.09
     - 2.54
   * - Port buffers
     - 0.21
     - 0.66
     - 1.50
   * - Clock gates
     - 0.03
     - 0.02
     - 0.14
   * - Logic
     - 15.01
     - 4.60
     - 64.64

Flop and buffer counts in brackets. The partition's figures equal release
1.1's to the last digit, since its RTL is the same once synthesis has swept
the queue assertions' flag. The stripe reads 4.60 mW against 4.67 mW, a new
layout of the same logic.

In a partition copy, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Power (mW)
   * - Derotators, eight slices
     - 2,016
     - 4.64
   * - Buffers added in layout (tree, hold, repair, ports)
     -
     - 4.15
   * - Logic without a unit name (flat synthesis)
     -
     - 2.90
   * - Port and stage registers of the partition
     - 692
     - 1.54
   * - Delay lines
     - 544
     - 1.02
   * - Interpolators
     - 896
     - 0.60
   * - Control and pilot capture
     - 342
     - 0.14

Flops are half of the logic. A flop whose data changes in every cycle draws
about 2.3 uW, and a flop that only sees the clock about 1.3 uW, so the clock
pin alone is more than half of a busy flop's power. The derotators hold
2,016 of a copy's 4,490 flops, all of them busy, and their clock tree share
follows them.

Measure: the derotator registers its partial sums
-------------------------------------------------

The derotator multiplies each delayed symbol by the conjugate of its phasor.
Each 12-bit phasor component is split into three 4-bit chunks, so that no
product is wider than 8 by 4 bits. Release 1.1 registered all twelve products
(144 bits a slice) at stage 201 and added them in pairs at stage 202. Release
1.2 adds each pair before the register, so that only the six partial sums
(70 bits) are registered at stage 201. The sums of release 1.1's stage 202
move up by one stage, and the freed stage goes to the end of the derotator,
where the path is narrowest. The derotated symbol still leaves at stage 204.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1, bits a slice
     - Release 1.2, bits a slice
   * - 201
     - twelve products, 144
     - six partial sums, 70
   * - 202
     - six partial sums, 70
     - two rounded sums, 22
   * - 203
     - two rounded sums, 22
     - clamped symbol, 16
   * - 204
     - clamped symbol, 16
     - derotated symbol, 16
   * - Flops a slice, a copy
     - 252, 2,016
     - 124, 992

Each component's three sums are 13, 13 and 9 bits wide. The lowest keeps its
bits from 4 up, shifted with the sign (a floor), as in release 1.1. The upper
chunks are signed 5-bit values and the lower ones unsigned 4-bit values
widened to 5, so each product is 8 by 5 bits. The arithmetic is unchanged bit
for bit: the same products, sums, rounding and clamp in the same order, so the
reference model and every case stand as they are.

The phasor is the upper bits of the interpolator's accumulators, with no
register between, so the new stage-201 path runs from the accumulators through
an 8 by 5 bit multiply and a 13-bit add. Bypass needs nothing here: in bypass
the interpolator holds the unit phasor (1024, 0), which the derotator passes
unchanged. The zero mask of invalid cycles sits at the output register at the
east pins, after stage 206. Neither moves.

Saving, estimated from the baseline's breakdown:

.. list-table::
   :header-rows: 1

   * - Class
     - Basis
     - Estimate a copy (mW)
   * - Flops
     - 1,024 fewer derotator flops at their mean of 2.30 uW
     - 2.36
   * - Clock tree
     - 2.51 mW for 4,490 sinks, 85% of it in the leaf level, which follows the
       sinks: 2.51 x 0.85 x 1,024 / 4,490
     - 0.49
   * - Hold buffers
     - 0.82 mW, of which 966 buffers end at scan inputs, about one for every
       4.6 flops; their share for 1,024 flops, 0.82 x 966 / 2,542 x 1,024 /
       4,490
     - 0.07
   * - Combinational
     - the same adders, in one stage instead of two; none removed. Sign-off
       takes its activity from a run without cell delays, so glitches of the
       products that now reach the adders count in neither release
     - 0
   * - Copy
     -
     - 2.9
   * - Block, four copies
     -
     - 11.6

From the baseline's 64.64 mW the measure gives about 53.0 mW, 5.2 mW under
the limit of 58.2 mW. The cut needed from the baseline is 6.44 mW, so the
estimate has 80% of margin.

A partition trial of the measure (run ``derotator_trial``,
``runs/power_recovery.rst``) read 11.79 mW of logic a copy against the
baseline's 15.01 mW, 3.22 mW less. Flops fell by 2.55 mW, the clock tree by
0.61 mW and the hold buffers by 0.15 mW (2,337 against 2,542). Setup at SS was
+27.3 ps and hold +6.7 ps in sign-off, against +11.1 and +8.5 ps. SLVT was
4.0% of instances at global placement against the baseline's 3.6%, and
utilization at global placement 49.2%.

Costs
-----

* **Timing.** Stage 201 now holds an 8 by 5 bit multiply and a 13-bit add,
  about 150 ps more at SS than the product alone. The paths of stage 202 lose
  their adder. No path out of the derotator changes. In the baseline the
  partition's worst path at SS is the pilot phasor output, and the trial's
  worst setup slack was +27.3 ps.
* **Hold.** Fewer flops mean fewer short paths and fewer scan hops, but the
  step from stage 203 to 204 is a direct flop-to-flop hop, 128 a copy, which
  may take about 28 hold buffers. The partition's tree loses a quarter of its
  sinks and may lose a level, so its insertion delay can move by a buffer
  stage. The stripe's tree gets more buffers on its gated branches. Short
  paths across the partition's edge (``srf_*``, ``cfg_*``, ``din_valid``,
  ``din_frame``, ``rst_n`` in, ``pil_*`` and ``sts_*`` out) and the port
  registers' spread about the mean arrival are what can move. The partition's
  timing views are written again from its new layout, and we check hold at
  both levels and flat in both modes at SS, TT and FF, the port skew, and
  clock slew at every corner and mode of both levels.
* **Area.** About 1,024 flops and their hold buffers go, some 330 um2. At
  global placement the partition's utilization falls from 52.6% to about
  49.8% (the trial read 49.2%), below the specification's 54% within 2 points.
  The partition's outline is part of the hand-off views and stays, and we
  neither pad the design nor move the outline. The miss stands in the pending
  list with its figure and cause, and the floorplan check accepts it only with
  that row.
* **SLVT share.** Fewer instances raise the share of any SLVT cells left. The
  baseline's routed partition holds 10.2% SLVT, far from the limit of 32%.
* **Clock tree of the stripe.** Release 1.2 also builds the stripe's tree to
  60 ps at SS, which adds a few buffers on two gated branches; we count
  +0.05 mW for it.

What stays
----------

* The function at every port and register, the latency of 208 cycles, 32
  symbols a cycle.
* The memories' access pattern. The delay line is untouched, and each memory is
  read and written on alternate cycles as before.
* Full scan. The new flops are scan flops on the same four chains. Clock gating
  is unchanged: this measure gates no new register.
* Every timing limit with its uncertainty and derate, SLVT at most 32% of
  instances, and the static drop limit, which the lower power eases.

Goals
-----

Sign-off holds two goals, set from this plan before a recovered layout of the
block was measured.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Figure
     - Goal
     - From
   * - ``pnc_top``
     - ``power_mw``
     - at most 219.8 mW
     - 226.32 mW of ``release_1_1`` less the 6.47 mW that the target removes
   * - ``pnc_part``
     - ``power_mw``
     - at most 50.5 mW
     - the plan takes the whole cut in the partitions, 6.47 / 4 = 1.62 mW a
       copy, from 52.15 mW of ``release_1_1``

Sign-off's ``power_mw`` is the logic power plus, for each memory, the kit's
table power and the specification's figure. ``make top-power`` splits it so:
64.64 mW of logic, 109.21 mW of table power and 52.4 mW of memory figures in
the baseline. A memory's table power does not move with the logic, which the
breakdown holds to release 1.1's within 1%.

A partition trial of the measure was laid out and its power read before the
goals were written. The goals rest on the target's share, not on that trial.
``make top-power`` holds the block's logic power to 58.2 mW and the
memories' table power to release 1.1's 109.21 mW within 1%.

Measures in reserve
-------------------

Each is chosen from the same breakdown and is not taken, since the measure
above meets the target with margin.

* **Gating the stripe's filter pipelines.** The frequency and time passes hold
  728 flops at about 1.45 uW, mostly idle, for 1.06 mW. Gating each stage by
  its valid would save about 0.4 mW. The valid and reset registers and the
  active coefficient set would have to stay ungated, and the enable would have
  to cover a reset in idle and every pass that runs, the passes for a missing
  pilot and at the stream's end among them.
* **Two partition stages into the delay line.** ``east_data`` and
  ``last_data`` carry the derotated symbols to the east pins, 256 busy flops,
  0.6 mW a copy. Reading the delay line two cycles later would drop them, but
  moves the interpolator's load window to 192 to 202 cycles, where S(k+2) can
  already have arrived, so the two-entry queue would need a third entry. It
  also lengthens the wire from the slices to the output register.
* **Hold buffers at scan inputs.** About 0.2 mW a copy, by ordering the chains
  so that fewer hops need hold repair.
