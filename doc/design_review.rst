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
