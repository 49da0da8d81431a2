Design review record
====================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below comes with
a case that fails on the plan as it stood. The plan and the interface
specification were then fixed, and each finding names the test or run that
covers it. A second reading of the plan gave DR11 to DR16. Covering runs are
the testbench's cases (named by their ``+test=`` argument) unless stated.
Built figures come from the flows' settings and from the clean-checkout
sign-off run ``clean_1`` (``make signoff`` at commit 68570c2).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The core took APB values only at an epoch boundary while APB never
       waited, so a write on the core's copy cycle gave a half-old, half-new
       coefficient set. With no stream at boot the first handshake never
       completed, and a core-only reset left the core on defaults.
     - high
     - Shadow, commit and hold registers, a four-phase handshake, ``pslverr``
       and BUSY on a commit while pending, apply at the next grid edge or at
       once in idle, and a fetch by the core after its reset.
     - ``config``, ``core_reset``, ``reset_sweep``
   * - DR2
     - A new frame 2 cycles after a stop overwrote the gather bank mid-pass,
       the new stream's points were taken as the old stream's, the old tail had
       no point, and a misplaced frame put a data symbol into the history.
     - high
     - Epoch counter from the accepted frame, off-grid frames counted and not
       captured, a drain of 208 cycles before a new stream, a final pass and
       a zero-slope hold for the tail.
     - ``start_stop``, ``frames``
   * - DR3
     - At 10 subbands per partition the history overflowed two register files,
       ``srf_index`` could not name subbands 8 and 9, and the band-edge sets
       were fixed at 32 subbands.
     - high for N = 9, 10
     - Every width and index follows N, ceil(4N/32) register-file pairs, band
       edges at 0, 1, 4N-2 and 4N-1.
     - ``make bench-sizes`` (N = 6 and 10), synthesis at N = 6 and 10
   * - DR4
     - With ``dout_valid`` defined as the raw input delayed, a short core reset
       in mid-traffic gave symbols marked valid but built from a half-written
       history, and the partitions drove data for 3 cycles after valid fell.
     - medium
     - A stream is accepted only from a frame after reset; output valid and
       frame are the accepted ones delayed; the output control resets through
       the partitions' reset depth.
     - ``core_reset``, ``both_resets``; zero data with valid low checked at every
       edge of every run
   * - DR5
     - A quadrant rotation of a diagonal QPSK pilot left 45 degrees in every
       surface point, so noise-free 16QAM left as a diamond.
     - medium
     - Multiply by the pilot's conjugate with adders; the output gain is stated.
     - ``pilots``
   * - DR6
     - ``din_frame`` reached the partitions after the pilot had left the west
       register, so capture took a data symbol.
     - medium
     - Stream controls reach every partition two cycles after the top's pins,
       and capture taps the input pipeline two stages down.
     - ``workload`` (latency exactly 208, phasors through the model), ``pilots``
   * - DR7
     - Two stacked 42 um macros make an 84 um column while 54% at 1.6:1 gave a
       core of 82 to 83 um.
     - medium
     - Core height 86.4 um from the column and its keep-outs, width from 54%;
       single-macro columns if the aspect ratio leaves 1.5 to 1.7. Built
       138.24 x 86.4 um with a 72 nm seam and a 1.128 um north keep-out. At
       1.60:1 the columns stayed pairs, and ``clean_1`` placed it at 52.6%
       utilization.
     - floorplan check in CI and in ``clean_1``
   * - DR8
     - With the bump array anchored at a corner, the north 45 um had no bumps
       and one bump fed a far larger area, dropping twice as much.
     - medium
     - Array centred on the die with outer rows within 35 um of the edges; the
       mesh sized from the worst corner. Built as three columns by eight rows,
       the outer ones 23.44 um from the west and east edges and 32.36 um from
       the south and north.
     - own flat IR map; sign-off IR at both levels with the bumps as sources
   * - DR9
     - Partition M6 pins under an M7 signal corridor over a derotator gap got
       no landing, a drop that neither level's check saw.
     - medium
     - Corridors over macro columns; the partition's check fed only at the M7
       landing points; shares of 1.7%, 0.5% and 0.2%.
     - partition sign-off with landing points as sources; own flat IR map
   * - DR10
     - A stage budget of 855 ps still contained clock to output and setup, so
       a stage built to it missed by about 100 ps.
     - medium
     - 750 ps of logic and wire inside a level, 700 ps between levels.
     - placed timing at SS in the trial netlist run
   * - DR11
     - A clipped pilot (I = Q = -128 with a = b = -1) gave +256 in a 9-bit
       field, stored as -256, turning the phasor by 180 degrees.
     - medium
     - Both phasor components saturate to 255 in the partition; stated in the
       specification and the model.
     - ``pilots`` (all four pilots at -128 and +127)
   * - DR12
     - A late or missing frame left an epoch without a phasor, and the history
       slot kept a phasor four epochs old, used for the next three points.
     - medium
     - A grid edge without a frame still runs the pass with the subband's
       previous filtered phasor and returns points on the normal schedule.
     - ``frames`` (drifting phase)
   * - DR13
     - A stream of 64 symbols or fewer never got a surface point, so its
       symbols used an old point or unreset flops.
     - medium
     - A final pass at the first grid edge after the stream ends computes S(k)
       with F(k+1) = F(k); a short stream gets S(0) from pilot 0 alone.
     - ``start_stop`` (a 40-symbol stream)
   * - DR14
     - After a core reset a frame could be accepted before the configuration
       copy arrived, so its pilot was removed with the wrong pattern.
     - medium
     - Frames are rejected after a core reset until the fetched copy has been
       applied.
     - ``core_reset`` (non-default pilot pattern, frames right after release)
   * - DR15
     - A commit arriving just after ``din_valid`` fell was applied at once
       while the old stream was still in the frequency pass and the delay line.
     - medium
     - "No stream runs" means the drain has ended; until then a commit waits,
       and no new stream is accepted while one waits.
     - ``config``
   * - DR16
     - Parity was counted on memory words never written, so a healthy chip
       reported thousands of errors after power-up.
     - medium
     - Count delay-line mismatches only for accepted symbols and history
       mismatches only for slots written in the current stream.
     - ``parity`` (memory models start random)

Counter clear, release 1.1
--------------------------

The plan of COUNTER_CLEAR was reviewed before its RTL was written, by a
reviewer with no part in the change who read only the requirements, the
interface specification and the plan. The reviewer worked each meeting case,
both resets at their minimum length from a random start, and the crossing at
both ends of its window, with a two-clock cycle model of the plan. No finding
was of high severity. The specification and the plan were fixed before the
RTL and the ECO were written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR17
     - The plan gave the pulse register the APB reset without saying that it
       acts at a ``pclk`` edge. With the block's asynchronous assertion,
       ``presetn`` falling 0.3 ns after the write cleared the pulse before the
       first ``clk`` edge, and the clear was lost in a quarter of such runs.
     - medium
     - The register takes its reset synchronously, at the next ``pclk`` edge,
       where the pulse ends anyway. The specification says the clear still
       applies.
     - ``clear_resets`` (``presetn`` falling just after the write)
   * - DR18
     - The 17-edge read bound made no exception for resets. A core reset kept
       the old count readable until the first snapshot after it, and an APB
       reset held back the handshake, so a pre-clear snapshot could load at
       edge 104.
     - medium
     - The bound holds while neither reset is asserted between the write and
       the read. After either reset the counters read as the Resets section
       says.
     - ``clear_resets``
   * - DR19
     - The plan asked that ``rst_n`` stay low from power-up until a ``pclk``
       edge had passed with ``presetn`` low. A random start can clear a counter
       only at the first three ``clk`` edges, inside any core reset, so the
       rule was not needed and took away the resets' independence.
     - medium
     - The rule is gone. The specification says the crossing may clear a
       counter once from power-up, which the first core reset covers.
     - sign-off's gate-level runs from random and all-ones starts
   * - DR20
     - The specification gave no delay from an event to its counter, so a
       test could not tell which events near the clear must count.
     - medium
     - Events applied within 32 ``clk`` cycles of the write may count or not.
       Earlier ones are cleared and later ones counted.
     - ``counter_clear``
   * - DR21
     - The bits of one write cross alone and may clear one cycle apart, while
       the specification said "in one cycle".
     - low
     - The specification says each counter clears at the third or fourth edge
       on its own.
     - ``counter_clear`` (all four cleared by one write)
   * - DR22
     - Two rules for a clear meeting a core reset overlapped, and one said the
       clear "changes nothing" where it could erase the first events after
       the release.
     - low
     - One rule: the counter holds the events applied after the later of the
       clear and the core's release.
     - ``clear_resets``
   * - DR23
     - The plan's snapshot arithmetic counted the handshake loop twice and
       put the cleared count in the register by the 14th edge, where the
       sixth is the worst case.
     - low
     - The derivation is corrected. The stated bound stays at 17 edges, the
       16 of any event plus one for the crossing.
     - ``counter_clear`` (reads at the 17th edge)
   * - DR24
     - The plan did not say that the clear is a synchronous reset of the
       counter. As an asynchronous clear, the snapshot in the clear's cycle
       would have held only that cycle's events.
     - low
     - The clear is a synchronous reset taken at its clock edge, in the
       counter's register and in its clock gate's enable.
     - ``counter_clear`` (snapshot in the clear's cycle), sign-off ``equiv``
   * - DR25
     - The plan wrote "word 0x044", which reads as byte offset 0x044, the
       register FREQUENCY_0_1.
     - low
     - The plan gives byte offset 0x110, ``paddr[11:2]`` = 0x044.
     - ``counter_clear`` (writes at 0x110, coefficients read back)
   * - DR26
     - The plan's cell table counted 24 cells for the synchronizers where the
       reviewer counted 16.
     - low
     - The row names its 12 flops and 12 inverters, since the scan flops give
       only QN.
     - sign-off ``frozen`` (cells added)
   * - DR27
     - Found by the release 1.1 cases, not by the review: the specification
       served APB transfers from the third ``pclk`` edge after ``presetn``
       rises, while the design, since release 1.0, also serves in part a
       transfer whose setup phase is sampled at the second. A COUNTER_CLEAR or
       TIME write there took effect.
     - low
     - The specification now states the design's behaviour: at the second edge
       writes to registers that load at the access phase take effect, a COMMIT
       write is ignored and a read returns zero. The design is unchanged.
     - ``clear_resets`` (transfers at the first, second and third edges)

Power recovery, release 1.2
---------------------------

The power recovery plan was reviewed by a reviewer with no part in it, who
read only the requirements, the specification, the interface specification
and the plan. A partition trial of the measure had been laid out before the
review, and the plan's RTL did not change after it. The reviewer worked a
gated register when a pilot arrives, a COMMIT and a COUNTER_CLEAR in a gated
window, each reset at its minimum length and in the middle of a derotation,
scan through the new flops, hold at FF after the trees change, latency and
bypass, and the new stage's timing. The plan gates no register, so the gated
cases had nothing to act on. Five numeric cases at the extremes (symbol -128,
phasor components at -2047 and 2047, rounding at exactly one half) and 300,000
random ones gave the same result in the old and the new stage arrangement. The
reviewer recomputed the saving as 2.91 mW a copy and 11.65 mW for the block,
which leaves 53.1 mW of logic against 58.2 mW.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR28
     - 330 um2 fewer cells take the partition from 52.6% to about 49.8% at
       global placement, below the specification's 54% within 2 points, so
       the plan's "every target still met" did not hold. The reviewer
       proposed a narrower partition core.
     - high
     - The partition's outline is part of the hand-off views and stays, as
       the 1.1 floorplan does. The miss stands in the pending list with its
       figure and cause, the README states it, and the plan says so. The
       floorplan check fails unless that row gives the measured figure.
     - ``make part-check-floorplan`` (LISTED line), ``make signoff``
   * - DR29
     - The plan gave no SLVT share. With a tenth fewer instances, a baseline
       above about 30% would pass 32%.
     - medium
     - The plan gives the baseline's 10.2% routed, and 3.6% against the trial's
       4.0% at global placement.
     - floorplan check, ``make instance-count``
   * - DR30
     - The plan gave no slack for the new stage-201 path and did not say where
       the path starts. Without a register after the interpolator's
       accumulators, the path is accumulator, multiply and add.
     - medium
     - The plan names the start point (the accumulators) and the trial's
       worst setup slack at SS, +27.3 ps.
     - sign-off ``slack`` of both levels, flat timing
   * - DR31
     - 64.7 mW of logic and 109.21 mW of table power do not add up to
       226.32 mW. The plan did not say how ``power_mw`` is made up.
     - medium
     - The plan gives the split: logic, each memory's table power, and the
       specification's 52.4 mW of memory figures.
     - ``make top-power`` (sums against sign-off's ``power_mw``)
   * - DR32
     - The plan said that a partition trial was laid out but gave none of its
       figures.
     - medium
     - The plan gives the trial's logic power by class, slack, hold buffers,
       SLVT share and utilization, and ``runs/power_recovery.rst`` records it.
     - run ``derotator_trial``
   * - DR33
     - The plan allowed up to +0.1 mW for product glitches that now reach the
       adders, with no basis. At +0.5 mW a copy the margin shrinks to 3 mW.
     - medium
     - Sign-off takes its activity from a run without cell delays, so glitch
       power is in neither release's figures. The plan says so, and the
       record lists it as not measured.
     - not run: no power analysis with timed activity
   * - DR34
     - The plan did not list what can move in hold: the partition's tree
       loses a quarter of its sinks, the stripe's tree gets more buffers, the
       step from stage 203 to 204 is a new direct hop, and the short paths
       across the partition's edge and the port registers' spread depend on
       both trees.
     - medium
     - The plan lists them and the checks: both levels' hold, flat timing in
       both modes at SS, TT and FF, port skew, clock slew at every corner and
       mode of both levels, and the partition's timing views written again.
     - ``make signoff`` (flat timing, port skew, clock slew, model check)
   * - DR35
     - Reserve measure: reading the delay line two cycles later moves the
       interpolator's load window to 192 to 202 cycles, where S(k+2) can have
       arrived at 200, and the two-entry queue overflows.
     - medium
     - The reserve note says it would need a third queue entry. The measure
       is not taken.
     - not taken
   * - DR36
     - Reserve measure: gating the stripe's filters by valid would hold a
       valid flop at 1 after the last subband, miss a synchronous reset in
       idle, skip the passes for a missing pilot and at the stream's end, and
       the note said 1.2 mW where 728 flops at 1.45 uW give 1.06 mW.
     - medium
     - The reserve note keeps valid, reset and coefficient registers ungated
       and gives 1.06 mW. The measure is not taken.
     - not taken
   * - DR37
     - The plan did not say where the bypass and the output zero mask sit
       against the new stage 204.
     - low
     - The plan says that bypass is the interpolator's unit phasor, which the
       derotator passes unchanged, and that the mask is at the output register
       at the east pins. Neither moves.
     - ``pilots`` and ``config`` (bypass runs), ``core_reset``
   * - DR38
     - The plan said "8 by 4 bit" products where a zero-widened lower chunk
       makes them 8 by 5, and gave no sum widths. A 12-bit top sum would wrap
       at 2048 for symbol (-128, -128) and phasor (-2047, -2047).
     - low
     - The plan gives 8 by 5 bit products and sums of 13, 13 and 9 bits, the
       lowest shifted with its sign.
     - sign-off ``bench`` and ``equiv``, the reviewer's arithmetic
   * - DR39
     - Small slips: 0.08 mW of hold buffers where the arithmetic gives 0.07,
       "about 49%" where 330 um2 gives 49.8%, and no word on whether release
       1.2 is an ECO or a new layout.
     - low
     - Corrected. Release 1.2 is laid out again from RTL, not an ECO.
     - this plan

Area recovery, release 1.3
--------------------------

The area recovery plan was reviewed by a reviewer with no part in it, who read
only the requirements, the specification, the plan and the kit's LEFs and
track definitions. The reviewer recomputed the utilization at every stage, the
width bounds, the gap widths and fills, the routing usage, the pin pitches,
the strap totals, the bump positions and the nearest bump to the register
files, the stripe's utilization, the scan chain lengths and the latency, and
worked the M7 landings, the M5 straps of each gap, the drop at the new density,
the placement of two copies on the package's array and the hand-off list.
Most figures matched. The findings below were fixed in the plan before any
layout of the new outline.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR40
     - The top's drop estimate, 1.2's plus 3%, is no bound. A middle-column
       bump draws from an area that lies inside both dies, where the
       partitions' current density rises by 1.067, so VSS reaches 12.19 mV if
       the whole drop lies on the shared path, over the limit of 11.9 mV once
       that share passes 62%. The fallback named, M7 at half pitch over the
       register files, does not act on that path.
     - high
     - The plan gives the bound and has the first routed trial's sign-off
       drop decide. The fallback acts on the shared path: the middle column's
       M9 strips between rows 3 and 4 split three to VSS and two to VDD.
     - sign-off ``ir`` on ``pnc_top``, ``make top-ir-map``, the area recovery
       record
   * - DR41
     - 129.6 / 86.4 in floating point is 1.4999999999999998, so a check of
       "at least 1.5" fails on the plan's own outline. The ratio is exactly
       the lower edge of the accepted range.
     - high
     - The floorplan check takes the ratio in database units. The plan states
       that 1.5 is accepted at the range's edge.
     - ``make part-check-floorplan``, seen to fail one site narrower
   * - DR42
     - The utilization margin is 0.47 points, 52.8 um2 of cells, and every
       effect of the narrower core lowers the cell area. No other width on the
       grid is legal.
     - medium
     - The plan states the floor and that a miss stands in the pending list
       with its cause, at 129.6 um.
     - ``make part-check-floorplan`` on the first global placement
   * - DR43
     - Congestion was scaled over the whole core, but every cell lies in the
       gaps, which narrow by about 10%. The east gap's south pins, 113% in
       1.2, reach about 125%.
     - medium
     - The macro plan shares the gaps equally (see DR50), which gives the east
       gap 0.86 um back (about 120%). The first trial's global route is judged
       gap by gap.
     - trial global route, ``runs/area_recovery.rst``
   * - DR44
     - The partition drop took the mildest factor, 32/30. The west gap loses
       two M5 pairs for the same current (1.22), and "a pair every 2.16 um is
       kept" contradicts the strap table.
     - medium
     - The plan gives the estimate per gap, 2.88 mV where 1.2 was worst and a
       bound of 3.26 mV against 3.5 mV, and a fallback for the west gap.
     - sign-off ``ir`` on ``pnc_part``
   * - DR45
     - The first and last columns move by odd multiples of half the M7 pitch,
       so the M7 straps left out over the corridors change rail. The inner
       partitions' landings were not counted per rail.
     - medium
     - Counted from the column positions: 26 VSS and 25 VDD a strap row (27
       and 27 in 1.2). The partition estimate uses 1.08.
     - the landing points in the partition's sign-off sources, sign-off ``ir``
   * - DR46
     - The rule for two copies is wrong for N side by side: at dx = 3, dy = 0
       every VDD bump meets a package VSS bump, and the rule ignored the
       orientation.
     - medium
     - The plan gives the rule by orientation and the side-by-side cases that
       keep the rails (dx = 3 with dy = 1, or dx = 4).
     - integration notes, bump table of the views
   * - DR47
     - The bumps do not move, so the die does: in the chip's frame the west
       pins move 4.32 um east, which the hand-off did not say.
     - medium
     - The plan and the integration notes give the block origin's offset on
       the array.
     - integration notes
   * - DR48
     - The timing models were missing from the hand-off list.
     - medium
     - Listed with what changes and what stays. The views comparison does not
       read them, the model and abstract checks do.
     - ``make views`` (model check)
   * - DR49
     - Flat hold at FF and the partition's clock slew lie a few ps from their
       limits, and the plan named no fallback for either.
     - medium
     - Fallbacks named: a 15 ps hold margin in the partition, and a buffer
       every 30 um in its tree.
     - sign-off ``timing``, ``make top-flat-timing``, clock slew checks of
       both levels
   * - DR50
     - The gap table summed to 85.51 um against the 86.68 um said to be
       shared equally, and the east gap's fill was 40.6%, not 38%.
     - low
     - Derived again from the seven keep-outs, with the gaps equal and the
       fill of each.
     - ``make part-check-floorplan`` (gaps)
   * - DR51
     - The top table dropped the 24 nm offset of the mirrored copies, without
       which their M4 pins lie half a track off.
     - low
     - The plan keeps it (8.616 um between the stripe and P2).
     - ``make top-check-floorplan``
   * - DR52
     - Slips: die areas of 57,330.9 and 60,914.1 um2, 8.64 um of wire saved a
       crossing, and south pin pitches compared unsnapped.
     - low
     - Corrected.
     - this plan
   * - DR53
     - The memories' 109.21 mW does not follow from the specification's
       figures (52.4 mW).
     - low
     - The plan names it as sign-off's Liberty table power of the memories at
       the workload in release 1.1.
     - ``make top-power``

Speed grade 1.2 GHz, release 1.4
--------------------------------

The speed grade plan was reviewed by a reviewer with no part in it, who read
only the requirements, the specification with the interface specification,
and the plan. The reviewer worked the retimed derotator against the 208-cycle
latency at every port, the stripe and partition budgets at both periods, hold
after the tree and retiming, the drop at 1.2 GHz with the new grid, and the
SLVT share and power at both grades, and recomputed the plan's tables. The
latency, the scan counts, the failing classes, the clock ratio, the scaled
memory figures, the top's drop scaling and the M7 landings matched. The
findings below were fixed in the plan before the first layout at 833 ps,
except where the fix column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR54
     - The partition's drop was scaled by 1.085, a ratio between two 1.4
       figures, against a drop measured at 1.3's power (1.110 is right, and
       VSS reads 3.20 mV). Scaled by logic power alone, a worst node in a
       derotator gap would reach 3.51 to 3.59 mV against 3.5 mV. The plan
       never named the worst node.
     - high
     - The plan names the node (a leaf clock buffer in the west gap, fed
       sideways beside the corridor) and scales by 1.116. Sign-off's drop of
       1.3's partition at 1.2 GHz with the new landing points read 3.20 mV
       there before the first layout, and the plan names a fallback above
       3.4 mV.
     - sign-off ``ir`` of ``pnc_part_1200`` on 1.3's partition and on the
       1.4 layout
   * - DR55
     - If bypass or a control select acted inside the derotator, the removed
       stage would make it act one cycle early, at an epoch boundary.
     - medium
     - None needed: the derotator has no control input, and bypass holds the
       phasor at (1024, 0) in the interpolator, so it crosses the new stage
       with the data. The plan says so.
     - sign-off's bench, ``+test=config`` (commits that switch bypass during
       traffic), on RTL and netlists
   * - DR56
     - Sign-off counts the memories' fixed power unscaled at 1.2 GHz, 6.1 mW
       low for the block and 1.49 mW for a partition, so its drop and power
       at that grade are not the conservative case, and the goals of 56.4
       and 245.4 mW leave room that the scaled figures would take.
     - medium
     - Goals stay as set. Our own breakdown and drop map at 1.2 GHz count the
       scaled figures (1.786 and 0.670 mW), and the plan gives both bases and
       names the one the bump currents use.
     - ``make top-power`` and ``make top-ir-map`` at 1.2 GHz
       (``MEMORY_SCALE``)
   * - DR57
     - The partition's power at 1.075 GHz was 49.8 mW. The plan's own terms
       add up to 50.1 mW, so the goal of 50.5 mW has 0.4 mW of room, not 0.7,
       before the SLVT share's leakage.
     - medium
     - Corrected, with the top at 218.1 mW. The first routed partition's
       ``power_mw`` decides whether the synthesis aim stays.
     - sign-off ``goals`` of ``pnc_part``
   * - DR58
     - With the trial layout's growth from synthesis (1.22 to 1.24), the
       partition reads 54.4 to 54.8% at global placement and about 56 to 57%
       routed. The plan did not say at which stage the band applies.
     - medium
     - The plan says the band holds at global placement, where the floorplan
       check measures it, and gives the routed estimate.
     - ``make part-check-floorplan``; the run record's routed figure
   * - DR59
     - Flat timing failed 786 endpoints at 833 ps against 780 for the levels
       alone. Six fail flat only.
     - low
     - Named in the plan (4.7 ps at most). The flow repairs setup to a 5 ps
       margin at both levels.
     - ``make top-flat-timing`` at both grades
   * - DR60
     - ``presetn`` to the APB read data is bounded by one core cycle, which
       at 833 ps spends repair on a path whose ends are both in the APB
       domain.
     - low
     - Kept at first and left to the flow's repair. The second top layout
       at 833 ps missed it by 7.1 ps, and every endpoint of ``presetn`` is
       on ``pclk``, so ``presetn`` is now bounded as an APB input, 4.5 ns.
     - sign-off ``timing`` of ``pnc_top_1200``
   * - DR61
     - The partition was said to keep 200 ps between levels, which the table
       of input and output delays does not show (310 and 340 ps).
     - low
     - Stated in the table's terms.
     - sign-off ``sdc`` of both partition configurations
   * - DR62
     - Slips: the top's estimates did not add up (216.8 and 235.8 mW), the
       VDD layer column summed to 9.54 mV, the top's VSS at 1.075 GHz is
       about 9.6 mV, and the flat map scales by 1.16, to about 1.2%.
     - low
     - Corrected.
     - this plan
   * - DR63
     - The specification still gave 0.930 ns alone, the derotator's fourth
       stage as a hold, and 750 and 700 ps a stage.
     - low
     - The plan lists the edits, made with the RTL change.
     - the specification and interface specification of release 1.4

Spare cells, release 1.5
------------------------

The spare cell plan was reviewed by a reviewer with no part in it, who read
only the requirements, the specification and the plan, with the kit's
Liberty and LEF. The reviewer recomputed the plan's figures and worked four
cases at 833 ps: a gate and a flop beside the farthest stage-204 register,
and a gate and a flop in the stripe's APB logic. A gate there adds 71 to
90 ps (about +330 ps of slack left from +419.2) in a partition and 96 to
127 ps on ``pclk``, and needs nothing the plan lacks. A flop needed clock
rules that the plan did not give. No finding was high. All were fixed in the
plan before the layouts that the release 1.5 record measures. A first
partition layout with spares ran after the plan's commit and before the
review came back. Its sign-off found the drop of DR78.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR64
     - Leakage averaged the kit's VSS entries, which are all zero, so the
       spares' leakage was half the kit's: 17.1 / 165.0 nW a partition group
       at TT / SS, not 8.5 / 82.5.
     - low
     - VDD entries only. The power conclusions stand.
     - sign-off ``power`` of release 1.5, spares as a unit in the breakdown
   * - DR65
     - The stripe's cell area came to 2,815 um2, where 18 groups add
       53.5 um2 to 2,807.
     - low
     - Corrected, with the second select (DR72).
     - instance and area report of release 1.5
   * - DR66
     - The stripe kit is 11.0 um of row, but two rows of about 4 um hold 8.
     - medium
     - Each row is half the kit's width, 3.5 um in a partition and 5.8 um
       in the stripe, computed by the flow from the cells.
     - spare check (groups complete, distance) on release 1.5
   * - DR67
     - A centre was not defined, and subband 0's and 3's groups could land
       on a memory column and move 30 um from their westmost registers.
     - medium
     - A centre is the mean of the cells' lower left corners at global
       placement. The plan says which subband's group moves and that the
       base grid serves its far registers.
     - spare groups report of the partition flow
   * - DR68
     - A spare flop's clock is tied, and the plan gave no rule for joining
       it to a clock net: which leaf, how far, ``pclk`` after the test clock
       mux, what runs again.
     - medium
     - A section on using a spare flop. No rehearsal was run. Release 1.6
       takes gates only.
     - listed as not run
   * - DR69
     - After the first ECO the checks fail: a taken spare is neither tied
       nor in a complete group.
     - medium
     - The ECO lists the spares it takes. The check holds listed spares to
       driving a net with no input left tied, and counts the spares left.
     - ``tests/cases/spare_check`` (a taken gate passes with the list and
       fails without it)
   * - DR70
     - One ``TIELOx1`` drives 46 pins (58 in the stripe), about 26 fF
       (34 fF), and repair cannot split the net.
     - medium
     - Kept, with the reason in the plan: the output is constant, the pin
       has no capacitance limit and the specification no fanout limit.
     - sign-off ``electrical`` of every release 1.5 configuration
   * - DR71
     - The requirements ask that every cell serve the function and for
       full scan. The plan named neither.
     - medium
     - The specification states the spares as the ECO provision and as
       the only flops off a chain. The floorplan check fails on any other
       flop off a chain.
     - ``make part-check-floorplan``, scan shift check
   * - DR72
     - Capacity was counted in cells. The stripe's APB groups hold six
       selects, too few for a 16-bit register, and 24 flops, 1.5 times
       release 1.1's 16, not more than twice.
     - medium
     - A second ``AO22x1`` in the stripe kit, and the plan counts by kind
       and says what the kits lack.
     - spare check of the stripe
   * - DR73
     - The block total came from other counts than the levels' 20,981 and
       19,855.
     - low
     - All counts are our own instance report's, without fill.
     - ``make instance-count``
   * - DR74
     - The plan's stripe band of 51.84 um is the stripe and both channels.
     - low
     - Said so, since 1.4's stripe registers stand in all of it.
     - spare check of the stripe (farthest register)
   * - DR75
     - A gate that drives a hop back takes 44 to 114 ps, not 20 to 40, and
       wires run across and up, 21.6 and 24.5 um for the goals' 15.3 and
       17.4 um.
     - low
     - Both stated.
     - this plan
   * - DR76
     - The view goal cannot hold for netlists, SPEF and GDS, which change
       by design and cannot be kept in the repository.
     - low
     - The compare names the LEFs, strap and bump plan and bump table.
     - ``make views`` against release 1.4's views
   * - DR77
     - The CI flow now places spares: unclocked flops could fail its
       unconstrained endpoint check, and its proof could stop on unmatched
       registers.
     - low
     - Both were run on the first partition layout with spares and pass.
     - CI at the first landing with spares
   * - DR78
     - Found by sign-off, not by the review. The first partition layout
       with spares dropped 3.75 mV on VSS at 833 ps (0.536%, limit 0.5%),
       at a ``BUFx12f`` of the clock tree with hold buffers beside it in
       the corridor at a macro edge, where the grid has no second M5 set.
       Release 1.4's worst was 2.31 mV.
     - high
     - After the tree, its buffers in a corridor move just past it into
       the fully strapped part of the gap.
     - sign-off ``ir`` of ``pnc_part_1200``

Symmetric clamp, release 1.6
----------------------------

The ECO plan for the symmetric clamp was reviewed by a reviewer with no part
in it, who read only the requirements, the specification, the spare cell
plan and the ECO plan, with the kit's Liberty and LEF. The reviewer proved
the three-spare network against the new clamp for all 256 old outputs and
every rounded value from -1024 to 1023, bypass included, checked the cells'
functions and pins, the bit ranges, the counts and the 192 nets, and timed
the worst new path at +197 ps (833 ps) and +294 ps (930 ps) with ``xp5``
drivers, +139 and +236 ps with ``xp33``. The findings below were fixed in the
plan before the ECO ran.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR79
     - The edit assumes each stage-204 register holds its bit as named. The
       scan flop has only ``QN``. An inverted bit 0 would make -127 read
       -128, an inverted sign would make 0 read 1.
     - high
     - The plan states why polarity holds (synthesis keeps it) and which
       checks fail if it does not.
     - sign-off ``equiv`` and ``gatesim`` of ``pnc_part_clamp``
   * - DR80
     - The drivers of ``d1`` to ``d7`` were taken as ``xp5``. Most are
       ``xp33``, and a 49 um branch on one gives about 350 ps of slew,
       over the Liberty's 320 ps.
     - medium
     - Drivers read from release 1.5 and listed. The longest branch is now
       32 um.
     - sign-off ``electrical`` of ``pnc_part_clamp``
   * - DR81
     - The slew fallback took a ``BUFx4`` from the same group, at the far
       end of the long wire.
     - medium
     - From the group nearest the driver.
     - second attempt, if the first fails ``electrical``
   * - DR82
     - Groups were chosen by total wire, which gave 49.3 and 43.6 um
       branches.
     - medium
     - Chosen by the longest branch to the nearest pin of each net, then by
       total wire. The longest is now 32 um (45 um for the ``AO21x1``'s own
       output).
     - the ECO's spare list and its run record
   * - DR83
     - The top's frozen table frees no layer while its GDS changes, and the
       plan said only the GDS changes, though the partition's netlist and
       SPEF change too.
     - medium
     - The plan says the top's DEF is frozen and its GDS differs only
       inside the partition copies, and which partition views the checks
       read.
     - sign-off ``frozen`` of ``pnc_top_clamp``
   * - DR84
     - The timing estimate had no derate and started from release 1.4's
       slack.
     - low
     - Release 1.5's +430.3 ps and the 5% derate.
     - sign-off ``slack`` of both partition ECO configurations
   * - DR85
     - "Only longer paths" missed the new path from ``d7`` through the
       ``AO21x1`` into bit 0.
     - low
     - Stated, with why its hold is no worse than ``d7``'s.
     - sign-off ``slack`` hold at FF
   * - DR86
     - Unmeasured claims: the port arcs of the new views, whether new nets
       count as rerouted, clock nets left to the router.
     - low
     - Each says where it is measured, and the goal counts new nets.
     - top ECO sign-off, flat timing, ``nets_rerouted``
   * - DR87
     - The spare plan's goals were missing from the ECO.
     - low
     - The spare check reads the list of spares taken.
     - ``make spare-check`` on the ECO's layout
   * - DR88
     - "Signed off at 930 ps with the 833 ps miss listed" left the README's
       status open.
     - low
     - The README then says plainly that 1.6 is not signed off at 1.2 GHz.
     - README
   * - DR89
     - No test named the values that catch a miswired spare input.
     - low
     - The cases reach -126, -124, -120, -112, -96, -64 and 0 besides the
       clamp edges, in I and Q of every subband.
     - the patched copy's case checker and bench

Register lock, release 1.7
--------------------------

The register lock plan was reviewed by a reviewer with no part in it, who
read only the requirements, the specification and interface specification
of release 1.6, the plan and the spare cell rules it cites, with the kit's
Liberty. The reviewer built the edited nets from the cells' functions and
compared ten next-state functions with the required behaviour over all 1024
words and every value of the APB controls, LOCK, the reset, a pending
request and the data bits (262,016 combinations, in eight variants for the
three release 1.6 functions that the plan left unstated, 2,096,128 in all),
worked a cycle model of a locked write right after the one that set LOCK,
of unmapped words and of a minimum-length APB reset from either power-up
state, and estimated hold from the FF tables. The reviewer had no layout and
no timing run. The plan was corrected before the ECO ran. DR90 and DR91 rest
on a function of release 1.6 that the plan had not given, and the netlist
shows the edit right as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR90
     - LOCK set, nothing pending, COMMIT written. If ``_13700_`` were
       ``_04995_ | !(COMMIT at setup)``, the gated decision would read as a
       refused COMMIT and set STATUS.BUSY.
     - high
     - On release 1.6's netlist ``_13700_`` is an ``OR2`` of the inverted
       COMMIT decision and a term that is low while a request is pending, so
       with the gated decision ``refused`` stays low while LOCK is set. The
       plan now gives that function. No change to the edit.
     - lock case (locked COMMIT with and without a pending request, STATUS
       read after), lock fault ``locked_commit_sets_busy``, sign-off
       ``equiv`` on ``busy``
   * - DR91
     - A locked COMMIT while a request is pending. If the RTL's ``refused``
       took the ungated decision, RTL and netlist would both set STATUS.BUSY
       and ``equiv`` would not show it.
     - high
     - The RTL builds ``refused`` from the gated decision
       (``commit_setup`` holds ``!lock``), so a locked COMMIT sets no BUSY
       in RTL and netlist. The plan now says so.
     - lock case, lock fault ``locked_commit_sets_busy``
   * - DR92
     - ``prdata[1]``'s new term has no ``psel`` or ``!penable``. If
       ``prdata`` loaded in an idle cycle with ``paddr`` 0 and LOCK set, bit
       1 would change where the RTL holds it.
     - medium
     - ``prdata`` is clocked by the read clock gate, whose enable is the
       setup phase or the reset, so it loads at a read's setup phase alone,
       as ``prdata[0]``'s ``BYPASS`` term does. The plan now says so. No
       change to the edit.
     - sign-off ``equiv`` (clock gates proved as enables) on
       ``prdata[1]``, lock case
   * - DR93
     - The plan left the interface specification as release 1.6's, whose
       ``pslverr`` row, CONTROL row, Configuration, APB reset and Where
       requests meet are wrong with LOCK.
     - medium
     - The interface specification and the specification state LOCK, its
       reset and every case of ``pslverr`` (Register lock).
     - the interface specification, Register lock
   * - DR94
     - Decode faults that only some words show: word 0x028, aliases of
       locked words in ``paddr[11:10]`` (word 0x104, byte 0x410), a STATUS
       read after a locked COMMIT.
     - medium
     - The lock case writes all 31 locked words and COMMIT, and reads
       STATUS after each locked COMMIT. Its unmapped words now include the
       aliases 0x101, 0x104, 0x128, 0x210 and 0x333. A 33rd lock fault,
       ``error_for_pilot_alias``, drops the upper bits from the pilot
       decode.
     - ``make lock-faults``
   * - DR95
     - Chain 17 grows to 795 flops, all ``QN`` to ``SI``, so its output
       polarity flips. A shift check that keeps release 1.6's polarity fails
       and one that takes either passes a wrong chain.
     - low
     - Our shift check traces every chain in the final netlist and expects
       its length and inversions from that trace. The plan now states 795
       flops and the inverted polarity.
     - ``make scan-shift`` on release 1.7's layout
   * - DR96
     - Counts: the decode nets are nine, not eleven, so 40 nets change by
       script, and ``_03117_``'s role was not given.
     - low
     - Corrected: 11 new nets and 29 existing, ``_03117_`` is ``bypass``'s
       ``QN``, which the new flop's ``SI`` joins. The goal of 60 stands.
     - the ECO's list of changed nets, sign-off ``nets_rerouted``
   * - DR97
     - Hold table: ``bypass``'s ``D`` and ``SI`` gain the stub's 1 to 2 ps,
       the ``prdata[1]`` estimate left out the 8 ps hold uncertainty and
       used too low a clock to ``QN``, and ``lock``'s ``SI`` (about +23 ps)
       had no figure, nor had shift mode.
     - low
     - The table now gives the reviewer's estimates (``prdata[1]`` about
       +47 ps, ``lock`` ``SI`` about +23 ps) and says that shift mode is
       measured by sign-off and flat timing.
     - sign-off ``slack`` hold at FF in both modes, flat timing
   * - DR98
     - ``_22688_`` and ``_14954_`` stay with inputs connected and outputs
       open, serve no function and are in no spare list.
     - low
     - The plan and the ECO's record name both. They stay placed, as no
       cell may be removed.
     - the ECO's record

Release 2.0 plan
----------------

The release 2.0 note was reviewed before its first layout, against the
requirements, the specification and the interface specification, the notes
Spare cells, release 1.5 and Register lock, release 1.7, the records of the
partition clock tree, the spare cells and the reset bypass, main's RTL and
flow scripts, and the builds of releases 1.5 and 1.7. The review worked LOCK
through power-up, a minimum APB reset, a core reset and scan, the stitcher's
split of 3,177 stripe flops, and the tree fix at both levels and both grades.
The note's synthesis counts (3,164 ``DFFHQNx1`` and 13 ``DFFHQNx2`` at the
top, so 3,177 scan flops), partition chains, spare counts, release 1.7
figures and goals agree with the builds. No layout, tree trial, top flow or
sign-off was run.

For the tree fix, release 1.7's sign-off layouts were timed flat again, in
the session of our flat timing, with the partitions' 888 clock tree cells
derated to 0.90 of their delay at FF and 0.933 at SS. That puts the
partitions' registers 9.0 ps (FF) and 10.9 ps (SS) earlier, about the gap
between releases 1.4 and 1.5, while the top's tree and every buffer stay as
built. The figures are estimates of the change before either level's repair
reacts. Worst hold slack at FF through each group of partition pins and at
the top's outputs, and port registers against the flat mean:

.. list-table::
   :header-rows: 1

   * - Paths
     - ``func``, 1.7
     - ``func``, tree earlier
     - ``shift``, 1.7
     - ``shift``, tree earlier
   * - ``din_data``
     - 23.5 ps
     - 24.3 ps
     - 21.4 ps
     - 23.1 ps
   * - ``scan_in[15:0]``
     - not timed
     - not timed
     - 24.6 ps
     - 26.4 ps
   * - ``srf_*``, ``cfg_*``, ``din_valid``, ``din_frame``, ``rst_n``
     - 36.2 ps
     - 45.9 ps
     - 36.2 ps
     - 45.9 ps
   * - ``pil_phasor``
     - 35.3 ps
     - 26.9 ps
     - 35.3 ps
     - 26.9 ps
   * - ``sts_parity_count``
     - 71.0 ps
     - 62.5 ps
     - 71.0 ps
     - 62.5 ps
   * - ``dout_data``
     - 46.0 ps
     - 47.7 ps
     - 45.1 ps
     - 45.9 ps
   * - ``scan_out[15:0]``
     - not timed
     - not timed
     - 61.5 ps
     - 62.3 ps
   * - Stripe outputs (``dout_valid``, and ``prdata`` in ``shift``)
     - 32.7 ps
     - 42.8 ps
     - 18.0 ps
     - 27.3 ps
   * - Port registers off the flat mean, SS and FF
     - 23.5 and 18.2 ps
     - 14.1 and 10.4 ps
     -
     -

Each finding below names the correction that the note takes before the first
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR99
     - LOCK from power-up with X, then an APB reset of 4 ``pclk`` cycles.
       The control gate's enable is the reset, latched while ``pclk`` is
       low, so the first rising edge with the reset low clears LOCK and the
       two edges after ``presetn`` rises clear it again. A CONTROL read set
       up at the second edge returns zero, LOCK reads 0 from the third, and
       a core reset leaves it, all as specified. But LOCK is a scan flop, as
       release 1.7's spare flop on chain 17 was, so a scan test leaves the
       bit shifted into it. With LOCK at 1 after test, every pilot,
       coefficient and COMMIT write of the next start ends with ``pslverr``
       high until an APB reset. Neither specification says that an APB
       reset must follow power-up and scan test.
     - medium
     - The interface specification (Resets, Register lock) and the
       integration notes (Test) state that LOCK, as every APB register, is
       unknown after power-up and holds shifted data after scan, and that
       an APB reset of the minimum length comes before the first
       configuration. No design change.
     - the four-state check (LOCK unknown before the first APB reset, 0
       after), an APB reset case from a random start state with LOCK at 1
   * - DR100
     - The stitcher cuts the stripe's flops, sorted by y, into four bands
       by integer division, the last band taking the remainder. With 3,177
       flops that is 794, 794, 794 and 795, so chain 19, the northern band,
       takes 795 wherever LOCK lands. Each ``QN`` drives the next ``SI``,
       so chain 19 turns inverting and chain 17 comes back to 794 and not
       inverting, where release 1.7 had chain 17 at 795 and inverting.
       Every chain is stitched again on a new placement. The note plans no
       hand-off difference and says only "one chain of 795", and the
       integration notes (Test) still read 794 for chains 16 to 19 and
       17,808 flops. A test program of release 1.7 fails its first flush on
       chains 17 and 19.
     - medium
     - The note names chain 19 at 795 flops, inverting, and chain 17 at
       794, and lists the scan chains (lengths, polarity and order) among
       the hand-off's planned differences from 1.7, with test patterns made
       again. The integration notes' scan table gives 3,177 stripe flops
       and 17,809 in all.
     - ``make scan-shift`` on release 2.0's netlists, its chain lines
       against the integration notes' table
   * - DR101
     - No check holds the note's counts. Our scan shift traces the chains
       it finds and passes any length, the top's floorplan check has no
       chain check (the partition's holds its four within one flop), and
       the instance count lists scan flops without a bound. A register that
       the scan swap does not take, any flop cell but ``DFFHQN``, sits on no
       chain and is counted nowhere, and 17,809 would read 17,808 in a log
       line only. Release 2.0 has 200 spare flops (32 a partition, 72 in
       the stripe), not release 1.7's 199, and the note gives no figure.
     - medium
     - The note gives 3,177 stripe and 17,809 scan flops, the chain lengths
       and 200 spare flops. The scan shift takes the expected scan flops
       from synthesis (registers less the four synchronizer flops, 3,177 at
       the top and 3,658 in the partition) and fails on another count or on
       stripe chains more than one flop apart.
     - ``make scan-shift``, seen to fail once on a count one off
   * - DR102
     - The note says the top's tree aims at the views' latency, and that an
       earlier partition clock helps hold into the partition and costs it
       on paths out. The top balances on the SS gap with ``BUFx4`` steps of
       24 to 28 ps and keeps the count nearest the 15 ps route drift. In
       release 1.5 the gap went +74.1, +45.8, +21.6 and -2.6 ps with none
       to three buffers, and two were kept. Two stay for any drop of the
       partition's insertion from -5 to +21 ps, so the tree does not follow,
       and the partitions' registers come the whole drop earlier against
       the stripe. With the tree 9 ps earlier at FF (table above), paths
       from stripe registers into the partitions gain 9.6 to 9.7 ps and
       ``pil_*`` and ``sts_*`` lose 8.4 to 8.5 ps. ``din_data``, ``scan_in``,
       ``dout_data`` and the partitions' ``scan_out`` move less than 2 ps,
       since their budgets count from the flat mean, which moves 0.87 times
       as far. Hold stays positive and port skew falls to 14.1 ps at SS.
     - low
     - The note says that the top keeps its two delay buffers, gives the
       figures above as estimates with the shift session's offset at FF
       down from 13.8 to about 6.5 ps (minimum output delay -15 ps against
       -22), and names the ``pil_*`` hold that the top's repair takes up
       against the new views.
     - flat timing and port skew of release 2.0 at both grades, the top's
       tree log
   * - DR103
     - The tree ranges are the 14 draws' extremes. The lowest of five read
       186.1 to 195.2 ps in trials (mean 191.6, deviation 2.8), and the
       flow's tree stage reads 0.4 to 0.8 ps above its trial (192.2 against
       191.8, 207.0 against 206.2), so 196 ps is a draw already seen.
       Sign-off read 11.0 and 14.9 ps below the flow, so 186 to 196 ps at
       the flow is 171 to 185 ps at sign-off, not 176 to 186. The
       ``din_data`` row names no measure. Release 1.5's partition view at
       SS gives its hold from 83.3 to 129.1 ps (rise) and 96.6 to 141.8 ps
       (fall) at 20 ps slews, and no stated rule gives 108.6 or 128.0. It is
       the partition's view, not the top's, and hold is judged at FF, where
       the same view reads 62.8 to 92.7 ps.
     - low
     - Ranges from the spread, mean and three deviations (flow 184 to 201
       ps, sign-off 169 to 190 ps), a figure outside them a record and not
       a fault. The ``din_data`` row names the partition's view, SS and FF,
       the table point and the statistic, with release 1.5's and 1.7's
       values read the same way.
     - the tree pick report and the tree stage of release 2.0, its run
       record
   * - DR104
     - The shift hold buffers row says "not recorded" for release 1.4. The
       record of the reset bypass gives 705 for release 1.4 as released, at
       a fixed -45 ps, and 350 on release 1.4's partition with the derived
       offset. Release 1.5 has 509 in the release runs' flow logs and 486
       in the records of the spare cells and of the partition tree. If the
       tree comes back to 1.4's depth and the buffers fall toward 350, the
       top loses up to about 160 instances, while the note holds 122,583
       instances within 100 (38 cells more from synthesis, ten a partition
       copy and two fewer at the top).
     - low
     - The row gives 705 and 350 for 1.4 and 509 for 1.5 (486 in an
       earlier run) and expects 350 to 509. The instance figure is 122,621
       less the fall in shift hold buffers, within 100.
     - the top's shift hold log and ``make instance-count`` of release 2.0
   * - DR105
     - Ties and threads are deterministic as written. Means compare at 0.1
       ps and the lower aim wins a tie, and the 2-thread trials on releases
       1.4 and 1.5 gave the 8-thread flow's summaries. The check is weaker
       than the note says. It compares the builder's one-line summary
       (latency range, skew and largest slew to 0.1 ps, wire to 1 um), so
       another tree with the same four figures passes, and the figure that
       the pick ranks, the SS mean at the registers before the macro
       buffers, the corridor move and repair, is never read back from the
       flow's tree. The note's table reads the tree stage after those
       steps, 0.4 to 0.8 ps later, so two aims within 1 ps may rank the
       other way there.
     - low
     - The flow's tree step writes the try's mean, least and most arrival
       at SS before its own changes, and the check compares them with the
       chosen try's besides the summary. The note says that the pick ranks
       trial means.
     - the tree pick cases (a flow log with the same summary and another
       mean fails), the tree stage of release 2.0
   * - DR106
     - Timed simulation joins ``make signoff`` only if every APB case passes
       on 2.0. Release 1.6's timed run failed four of ten APB cases on the
       cases' own timing, and release 1.7 kept them as listed misses. If
       they fail on 2.0 the step stays out and its misses are listed
       nowhere, though a failing test stays in as a listed miss.
     - medium
     - Timed simulation is a step of ``make signoff`` on release 2.0 at SS
       and FF, with its misses in the pending list and their cause, as
       release 1.7's record gives them.
     - ``make signoff`` of release 2.0, its timed simulation step
   * - DR107
     - Sign-off power may move 0.5 mW a partition copy, 2 mW at the top,
       but the logic power, which carries the whole move (12.16 mW of a
       copy's 49.29, the rest the memories' tables), must stay within 0.5
       mW for the block, four times tighter. The drop must stay within 0.2
       mV, though a new tree draw put the partition's worst VSS drop at
       3.75 mV against 2.31 on the first layout with spares (DR78). The
       outlines read 11,197.5 and 57,331.5 um2, the goals' bounds, and
       measure 11,197.44 and 57,330.89 um2.
     - low
     - Logic power within 2 mW of release 1.7's (0.5 a copy) and below 58.2
       and 65.0 mW, sign-off drop within 1 mV of 1.7's and below the limits
       shared out between the levels, a larger move a record, and the
       outlines as measured.
     - ``make top-power`` and sign-off ``ir`` of release 2.0
