Mauritius-PNC verification
==========================

Mauritius-PNC is checked at its ports by one self-checking testbench,
``pnc_tb``, written from the interface specification without reference to the
RTL's internals. The expected outputs come from the bit-exact reference model,
which writes each test as a case folder under ``tests/cases/``. The bench
replays a case edge by edge, runs its APB actions on ``pclk`` and compares every
output against the model. A short four-state simulation adds the check that no
output is unknown after reset, which a two-state simulator cannot see.

Testbench
---------

The design stands once as ``dut``, with its parameters as the sizing package
sets them. The bench reaches no signal inside it, uses no DPI and writes no
file. It only reads the three case files.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - none
     - Case folder ``tests/cases/NAME/``
   * - ``+period_ns=P``
     - 0.93
     - ``clk`` period
   * - ``+case_root=DIR``
     - ``tests/cases``
     - Another folder of cases, for work outside the repository

``clk`` starts low and rises first at P/2, so edge c is at P/2 + cP. ``pclk``
has a 10 ns period and rises first at the case's ``pclk_offset_ps``. The bench
changes the stream inputs a quarter period after each ``clk`` edge and samples
the outputs a quarter period before each edge, which is the value the receiver
takes at that edge. ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

Both resets begin with a real falling edge. ``rst_n`` starts high and takes the
first stimulus line a quarter period before edge 0, and ``presetn`` falls
halfway to the first ``pclk`` edge. A reset held low from time 0 gives no edge,
so the synchronizers' asynchronous flops would only reset at the first clock
edge, later than the specification's timing assumes.

A run lasts for the stimulus lines plus 260 idle edges, longer only if APB
actions are still queued. It ends with ``BENCH PASS`` when nothing failed.
Otherwise each failure is printed with its edge, expected and actual value
(for data, subband by subband as I and Q), the run goes on to at most 10
errors, and its last line is ``BENCH FAIL``. A broken case file, such as a
data field whose width does not match the package's subband count, fails at
once. A watchdog ends the run with ``BENCH FAIL`` at twice the expected number
of edges.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - ``dout_valid``, ``dout_frame`` and ``dout_data`` equal the expected line
     - every edge whose line is not ``?``, from the fifth edge of the first core
       reset on; lines beyond the file expect zero
   * - ``dout_data`` is zero while ``dout_valid`` is low
     - every edge from the same point, whatever the file says
   * - no X or Z on ``dout_*``, ``prdata``, ``pready`` or ``pslverr``
     - every edge after the first release of ``rst_n``
   * - ``pready`` high
     - every edge after the initial APB reset, and at the end of every transfer
   * - ``pslverr`` low
     - every edge with ``psel`` low after the initial APB reset, and at the end
       of every read
   * - ``pslverr`` equals the case's ERR
     - at the end of every write
   * - ``prdata`` equals the case's DATA
     - at the end of every read whose DATA is not ``-``
   * - injected fault counts equal the case's
     - at every ``C`` action

Outputs before the first core reset has acted are not judged, since the design
starts from unknown or random state there. The first four edges are open for
that reason even if the file gives them a value.

APB master
~~~~~~~~~~

Each action starts at the first ``pclk`` rising edge after its ``clk`` edge, or
when the previous action ends if that is later. The bench drives APB signals a
quarter ``pclk`` period after an edge and samples ``prdata``, ``pready`` and
``pslverr`` a quarter period before the edge that completes a transfer.

.. list-table::
   :header-rows: 1

   * - Action
     - Bench
     - Length
   * - ``W``, ``R``
     - setup phase after the start edge, access phase after the next, done at
       the edge after that
     - 2 ``pclk`` cycles
   * - ``P LEN``
     - ``presetn`` low after the start edge and high after the edge LEN cycles
       later, so LEN edges see it low
     - LEN cycles
   * - ``F DL HI``
     - sets the fault periods at the start edge itself
     - none
   * - ``C DL HI``
     - compares the injected counts at the start edge
     - none

``presetn`` is low from before the first ``pclk`` edge until the initial
``0 P 4`` action ends.

Fault injection
~~~~~~~~~~~~~~~

The behavioral models of ``fakeram7_256x34`` and ``fakeregfile_32x46`` start
with random contents and read their fault settings from ``pnc_fault_pkg``. With
a period of DL, every DL-th write of each delay-line macro has one parity bit
inverted (bit 33 and bit 16 in turn), and with HI every HI-th write of each
history macro has the parity bit of the slot it writes inverted. Every new
setting restarts the write count of each model, so a period runs from the
``pclk`` edge of its ``F`` action, as the reference model counts it. The models
also count what they inverted, and the ``C`` action compares those counts. The
effect on ``PARITY_ERRORS`` and ``HISTORY_ERRORS`` is checked by the case's
counter reads.

The kit ships no clock-gate model that Verilator can run, so the bench carries
a latch-based model of ``ICGx1_ASAP7_75t_L``.

Figures
~~~~~~~

The run with ``+test=workload`` prints two figures, measured at the ports.

* ``FIGURE symbols_per_cycle N`` counts the edges with ``dout_valid`` high
  between the first and the last such edge, divided by the edges in that
  window and multiplied by the subband count.
* ``FIGURE latency_cycles N`` is the edge of the first ``dout_frame`` minus the
  edge of the first ``din_frame`` sampled with ``din_valid``.

Runs
----

Every case has its own run. The design review record names the runs that cover
each finding.

.. list-table::
   :header-rows: 1

   * - Run
     - Exercises
     - Covers
   * - ``workload``
     - sustained random 16QAM on every subband with a drifting phase surface,
       non-default coefficients and pilot pattern; figures and power activity
     - DR6 (latency exactly 208)
   * - ``start_stop``
     - stop and restart 2, 64, 128, 200, 207, 208 and 209 edges after a stop,
       drops mid-epoch, a 40-symbol stream and a stream of one epoch plus five
       symbols; rejected-frame and frame-error counters
     - DR2, DR13
   * - ``frames``
     - a missing frame, a frame one edge late and misplaced frames in a
       drifting stream; frame-error counter
     - DR2, DR12
   * - ``pilots``
     - all four pilot values, clipped pilots at -128 and +127, noise-free
       constant phase at 0, 90, 180, 270 and 30 degrees, bypass, a pilot
       pattern change in traffic
     - DR5, DR6, DR11
   * - ``config``
     - every register read at reset and written back, commits idle, in traffic,
       in drain and refused, a bypass switch
     - DR1, DR15
   * - ``core_reset``
     - ``rst_n`` low four edges in traffic, frames in the first eight edges
       after release, later streams on the committed set
     - DR1, DR4, DR14
   * - ``apb_reset``
     - ``presetn`` low four ``pclk`` cycles in traffic and in idle, a refused
       COMMIT, reset values read and applied, counters zero until the snapshot
     - DR1
   * - ``both_resets``
     - both resets together at minimum length, then each alone, the first
       access after each, clean streams after
     - DR4
   * - ``reset_sweep``
     - a COMMIT followed by ``presetn`` at each ``pclk`` cycle 0 to 7 after it
       and by ``rst_n`` at each ``clk`` edge 0 to 40 after it, each followed by
       a short stream
     - DR1, DR4
   * - ``parity``
     - parity bits inverted in delay-line and history writes inside a stream,
       the counters against the injected counts, a later stream that must not
       count the random start contents
     - DR16
   * - ``n6_workload``, ``n10_workload``
     - the workload at N = 6 and N = 10 (``make bench-sizes``)
     - DR3

Four-state check
----------------

``pnc_four_state_tb`` holds ``rst_n`` low for eight ``clk`` edges and
``presetn`` for five ``pclk`` edges, sends a 200-symbol stream and a few APB
accesses (including a refused COMMIT), and checks a quarter period before each
of 600 ``clk`` edges after both releases that ``dout_valid``, ``dout_frame``,
``dout_data``, ``pready``, ``pslverr`` and ``prdata`` hold no X or Z. The window
takes the stream out through the delay line. ``tools/four_state.sh`` runs it in
the four-state simulator and exits non-zero on any unknown output or on a
failure to run. The script takes another RTL folder as its argument.

The run also fails when no valid output is seen in the window, since the data
path would then go unchecked. We saw the check fail on a scratch copy of the RTL
in which the output stream delay had its reset tied off: ``dout_valid`` and
``dout_frame`` were unknown from the first checked edge on, and the script
exited with 1. The RTL as committed passes, with 193 of the 600 checked edges
carrying valid output, in the clean-checkout sign-off run ``clean_1``
(``make signoff`` at commit 68570c2).

With ``FOUR_STATE_CASES`` set to a list of case names, the script also runs the
main bench on those cases in the four-state simulator, where its X and Z check
has force. All ten cases at N = 8 passed there in a run on commit 4c68056,
whose RTL and cases are those of ``clean_1``.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make bench``
     - builds the bench in ``build/bench/`` and runs every case in
       ``BENCH_TESTS`` (default: all cases without the ``n6_`` or ``n10_``
       prefix); fails if any run fails
   * - ``make bench BENCH_TESTS=frames``
     - one case
   * - ``make bench-sizes``
     - builds with N = 6 and N = 10 in ``build/bench/n6`` and ``build/bench/n10``
       from a copy of the sizing package, and runs the matching workloads
   * - ``make four-state``
     - the four-state check
   * - ``make four-state FOUR_STATE_CASES="workload frames"``
     - the four-state check, then the main bench on those cases in four states

Logs are in ``build/bench/logs/``. A run passes only if its last line of its
own is ``BENCH PASS`` and it exited cleanly.

The clamp's and the lock's faults and the clamp case check have targets of
their own, which the section Release 2.0 gives.

Results
-------

Every case passes on the committed RTL in Verilator, and the ten cases at
N = 8 pass in four states as well. The ten cases at N = 8 are those that
sign-off's bench ran in ``clean_1``, with the edges from its logs. The two
sizes come from ``make bench-sizes`` on commit 4c68056, whose RTL and cases
are those of ``clean_1``, after a build of about 11 s each with 4 jobs. The
run time is the simulator's own for the run alone. The ten sign-off runs take
3.0 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges checked
     - Result
     - Run time
   * - ``workload``
     - 4,320
     - pass
     - 0.17 s
   * - ``start_stop``
     - 4,155
     - pass
     - 0.28 s
   * - ``frames``
     - 3,471
     - pass
     - 0.15 s
   * - ``pilots``
     - 4,052
     - pass
     - 0.26 s
   * - ``config``
     - 4,518
     - pass
     - 0.30 s
   * - ``core_reset``
     - 3,550
     - pass
     - 0.23 s
   * - ``apb_reset``
     - 3,629
     - pass
     - 0.24 s
   * - ``both_resets``
     - 4,382
     - pass
     - 0.27 s
   * - ``reset_sweep``
     - 22,790
     - pass
     - 0.86 s
   * - ``parity``
     - 4,213
     - pass
     - 0.29 s
   * - ``n6_workload``
     - 1,541
     - pass
     - 0.06 s
   * - ``n10_workload``
     - 1,520
     - pass
     - 0.10 s

The workload gives ``symbols_per_cycle 32`` and ``latency_cycles 208``.

To see that the runs can fail, we built the bench on scratch copies of the RTL
with one fault each. Every fault was caught by at least one run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
   * - ``pslverr`` never set
     - ``config``, ``apb_reset``
   * - rejected frames never counted
     - ``start_stop``, ``config``, ``core_reset``, ``both_resets``
   * - ``dout_frame`` for every grid edge, captured or not
     - ``frames``, ``core_reset``, ``apb_reset``
   * - at most one history error counted per cycle
     - ``parity``

The sign-off command's function checks run in CI on both levels: the top with
its own draw of mutants, and the partition tested where it stands in the top's
bench, with a draw from the partition's RTL. Sign-off runs the same checks at
both levels, and the figures below are from its runs in ``clean_1``. Its
survivors are those that the CI runs on commits 1ec9575 (partition) and
c1ea8de (top) left, listed further below.

.. list-table::
   :header-rows: 1

   * - Check
     - ``pnc_top``
     - ``pnc_part``
   * - line coverage
     - 99.3 % (547 of 551)
     - 100 % (212 of 212)
   * - branch coverage
     - 95.3 % (184 of 193)
     - 98.5 % (66 of 67)
   * - mutants, all
     - 29 of 30 caught
     - 27 of 30 caught
   * - mutants in control logic
     - 17 of 20 caught
     - 17 of 20 caught

Every survivor was read against the specification. None of them changes an
output under any stimulus that keeps to the specification, so no test can be
written for them. We list each one as a weakness of the design, and the design
was left as it is.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why no legal stimulus shows it
   * - top
     - ``!issue_automatic`` stuck at 0 in ``automatic_pending``
       (``pnc_stripe_config``)
     - The flag then clears one cycle after the APB reset ends. It matters
       only if the handshake is busy in that cycle, which needs the core's
       acknowledge still high. A ``presetn`` pulse of the minimum four cycles
       outlasts the core's drop of the acknowledge and its synchronizer, so
       the handshake is always idle there and the automatic commit is issued
       at once either way.
   * - top
     - ``ring_write`` inverted in partition 3's bypass ring
     - The ring entry of an epoch is then written on every other cycle of the
       epoch instead of its first. ``cfg_bypass`` changes only at an apply,
       which comes at a grid edge in a stream or while no stream is in
       flight, so every write of an entry sees the same value.
   * - top
     - ``captured`` stuck at 1 in partition 0's pilot unit
     - ``pil_phasor`` is then recomputed every cycle from the held pilot
       symbols. It only differs from the captured phasor after an apply
       between pilots, and the gather bank is read only in the pass that
       follows a fresh capture, which reloads it.
   * - top
     - ``pil_valid`` of partition 3 stuck at 1 in the gather bank's clock
       enable
     - The bank then reloads the partition's unchanged ``pil_phasor`` between
       passes. A pass without a captured pilot takes its phasors from the
       history, so the bank's content then is never used.
   * - partition
     - ``position[1]`` inverted in the epoch counter's compare
       (``pnc_stream_delay``)
     - ``epoch_out`` then steps two cycles early, but it is read only at the
       grid, where both versions hold the same epoch.
   * - partition
     - bit 1 stuck at 0 at the first adder of ``mismatch_count``
     - That adder's input is the first subband's one-bit count, whose bit 1 is
       always 0.
   * - partition
     - ``ring_write`` input inverted (``pnc_part_control``)
     - As for the top's survivor in the same ring.
   * - partition
     - ``!append`` stuck at 0 in a queue count
     - The count then stays at 2 after the last point of a stream. The next
       load computes a zero slope from two equal entries, which is the hold
       that a count of 1 gives.
   * - partition
     - ``count == 2`` stuck at 1 in the queue shift
     - A load with one point then also shifts the queue, which copies the
       pending entry into an entry that no later load of that stream reads.
   * - partition
     - reset value of ``write_cycle`` inverted
     - The delay line's write and read phases swap after reset. The pairs are
       aligned to the free-running phase, so every symbol keeps its latency.

Not covered
-----------

* Scan in this bench. ``scan_out`` is not checked here; the shift through all
  twenty chains of the routed block is a check of its own (``make scan-shift``).
* Unknown values in the main bench. Verilator is two-state, so the X and Z check
  there only counts when the cases are also run in four states, which
  ``make four-state`` does only with ``FOUR_STATE_CASES`` set.
* Lines the model leaves open (``?``): the three edges after a core reset falls
  and any output that depends on where a crossing lands inside its window.
  Only the zero-data rule is checked there.
* Crossing timing. Each case runs at one ``pclk`` phase, so every crossing is
  exercised at one point of its window.
* ``prdata`` outside the end of a read, which the specification leaves free.
* Other ``clk`` periods. The cases are written for 930 ps. The bench warns when
  run at another period, and crossings may then land elsewhere.
* The mutant survivors above, which no legal stimulus reaches.
* In release 1.0, the interpolator's point queue has no assertion of its own.
  Its checks for an arrival into a full queue and a load from an empty one
  fired on the state that a gate-level run starts from, in the two cycles
  before the partition's pipelined reset arrives, and were taken out. A queue
  fault still shows as wrong output data in every case. Release 1.1 has the
  checks again, as the next section says.
* Gate-level runs in this note's figures. The sign-off command runs every case
  on the synthesized and the final netlists of both levels, from three random
  starts and from all ones, and those runs pass at both levels in
  ``clean_1``.
* Memory output while a macro is not read. The models hold their last read data,
  so a design that relied on that would pass here.

Release 1.1
-----------

Release 1.1 adds COUNTER_CLEAR at offset 0x110 as a functional ECO. In
release 1.1, at its commit, we checked it on the patched copy of the released
tree (``make eco-source``), whose model, generator and bench carried the
change. From release 1.2 on the tree holds it in its own source (Release 1.2).
Two new runs bring the bench to the sign-off limit of twelve.

.. list-table::
   :header-rows: 1

   * - Run
     - Exercises
     - Covers
   * - ``counter_clear``
     - each counter cleared alone and all four in one write, writes that clear
       nothing (zero, upper bits only, other registers with low bits set),
       frames at every edge around a clear's window, a second clear while the
       first crosses with the same and with other bits, nine reads back to
       back up to the read bound after each of six clears, a saturated
       PARITY_ERRORS cleared, HISTORY_ERRORS cleared at byte address 0x112
     - DR20, DR21, DR23, DR24, DR25
   * - ``clear_resets``
     - a clear while ``rst_n`` is low, ``rst_n`` falling and rising while a
       clear crosses, ``presetn`` falling a quarter cycle after a clear's
       write, both resets at minimum length while a clear crosses, a clear as
       the first served transfer after each reset, transfers while ``presetn``
       is low and at the first, second and third ``pclk`` edge after it rises
     - DR17, DR18, DR22, DR27

Counter reads
~~~~~~~~~~~~~

The specification does not say in which cycle a counter takes its event. It
lets a clear apply at either of two edges and a count take 16 ``pclk`` cycles
to reach its register. In the two new runs a counter read is therefore checked
against the set of counts that a snapshot may hold over every placement of
each event and clear. The model gives each event a window of ``clk`` edges
around the edge at which it sees the event.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event window
   * - FRAME_ERRORS, REJECTED_FRAMES
     - 0 to 4 edges after the frame
   * - PARITY_ERRORS
     - 32 edges before to 16 after the symbol leaves the delay line
   * - HISTORY_ERRORS
     - 0 to 72 edges after the grid edge of the pass

A read whose setup phase is sampled 17 ``pclk`` edges or more after the edge
that samples a clear's write must show the clear, so its set holds no count
from before it. ``counter_clear`` reads each cleared counter at that bound,
and after eight of its clears also before it. In ``apb.txt`` a set is written
as values and ``LOW:HIGH`` ranges joined by commas, and the bench accepts any
value in it. The new action ``Q LEN`` is the ``P`` pulse without holding the
bus, so that the following transfers meet ``presetn`` low and the edges after
it. The model's note gives both formats
(Reference model, sections Counter reads and Case files).

Resets and the second edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clear_resets`` holds the reset cases of the change.

* ``rst_n`` low for twelve edges around a clear's whole window, falling two
  edges before the window, and rising inside it, where the frames rejected
  after the release may count or not.
* ``presetn`` falling a quarter cycle after the write, where the clear still
  applies and starts no other (DR17).
* Both resets at their minimum length while a clear crosses, and a core reset
  alone, which takes every counter to zero.
* A clear as the first served transfer after an APB reset, and after a core
  reset with its access phase at the first ``pclk`` edge after ``rst_n``
  rises, once early and once late in that ``pclk`` cycle.
* Clears and reads while ``presetn`` is low and at the first edge after it
  rises, which have no effect and read zero, and a read at the third edge,
  which is served.

The release 1.1 cases found that the design serves in part a transfer whose
setup phase is sampled at the second ``pclk`` edge after ``presetn`` rises,
where the specification then said the third. The APB logic leaves reset at
that edge, so the registers that load at the access phase take the write
while ``pslverr``, the COMMIT decision and the read data, all registered at the
setup phase, are still held. Release 1.0 behaves the same. The specification
now states it (Interface specification, APB reset), the design review record
lists it as DR27, and the design is unchanged. ``clear_resets`` checks it with
four ``presetn`` pulses in idle, each with one transfer at the second edge.

.. list-table::
   :header-rows: 1

   * - Transfer at the second edge
     - Checked by
   * - COUNTER_CLEAR of REJECTED_FRAMES
     - REJECTED_FRAMES reads zero after it and FRAME_ERRORS keeps its count
   * - TIME_1 write
     - TIME_1 reads back the written value
   * - COMMIT
     - ``pslverr`` low, and STATUS.BUSY clear after it, where a served COMMIT
       would be refused while the reset values are pending
   * - read of TIME_1
     - zero, and the same read right after it gives the reset value 0x040

The model tests run each of the four transfers at the first, second and third
edge. We saw the case fail on two bad copies of it. One was written by a model
that serves nothing at the second edge, and five of its reads failed. The other
held the values of a transfer served in full, and the COMMIT's ``pslverr``,
the STATUS read and the TIME_1 read failed.

Interpolator queue assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL has the two checks on the interpolator's point queue again. A
point may not arrive into a full queue that does not shift, and an epoch may
not load from an empty queue. They are armed once the partition's pipelined
reset has arrived, by a flag that ``reset_n`` low sets, which only the checks
read and synthesis removes. The start state before that no longer fires them.
``scripts/queue_assertions.sh`` builds the bench from an all-ones start, runs
``frames`` on the RTL as it is, and runs it again on two copies with a planted
queue fault, each of which must fail at its own assertion. In release 1.1,
at its commit, ``make signoff`` and CI ran it on the patched copy
(``make eco-queue-assertions``). Main runs it on the tree's RTL (Release 1.2,
Queue assertions). In our run
the clean copy passed, a load that leaves the queue counted full fired the
full-queue check, and a first point that is not counted fired the empty-queue
check.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release run ``release_1_1`` (``runs/release_1_1.rst``),
whose ``make signoff`` ran ``signoff/pnc_top_counter_clear.toml`` and
``signoff/pnc_part_counter_clear.toml`` on the patched copy with the model and
cases above, drawing mutants with the default seed (no ``--seed``). Both end
in ``SIGNOFF PASS``. The patched model's tests give 37 passed. All twelve runs
pass, on the RTL and on the synthesized and final netlists from three random
starts and from all ones, ``counter_clear`` with 8,853 edges checked and
``clear_resets`` with 9,357, each in about 0.5 s. The partition's figures on
the patched copy are 100% of lines, 98.6% of branches, 27 of 30 and 17 of 20
mutants.

.. list-table::
   :header-rows: 1

   * - Check on ``pnc_top``
     - Release 1.0 (``release_1_0``)
     - Release 1.1 (``release_1_1``)
   * - line coverage
     - 99.3 % (547 of 551)
     - 99.3 % (562 of 566)
   * - branch coverage
     - 95.3 % (184 of 193)
     - 96.0 % (193 of 201)
   * - mutants, all
     - 29 of 30 caught
     - 29 of 30 caught
   * - mutants in control logic
     - 17 of 20 caught
     - 17 of 20 caught

Three survivors (17, 98 and 102) are release 1.0's, listed above. Survivor 104
is in the changed logic. It holds ``counter_reset_n`` at 0 inside
``!counter_reset_n`` in the clock-gate enable of counter 2 (FRAME_ERRORS), so
the gate is always on. The register then also loads in cycles without an
event, where ``count_next`` equals the count, and no output changes. Sign-off's
proof of that did not finish in time, so it stays a survivor that no test can
show, and the design is left as it is. Release 1.2 answers it with a check of
its own (Release 1.2, Counter gate check).

We also made 29 faults by hand on scratch copies of the patched RTL, each one
edit to a changed line of the pulse register (enable, data bits, reset and idle
value) or of the counters (edge detect, synchronized bits, reset and
clock-gate enable), and ran all twelve runs on each. 28 were caught, each by at
least one of the two new runs. The 29th holds counter 1's clock-gate enable on
through its reset term, the same always-on enable as survivor 104.

Not covered in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Survivor 104 and the 29th hand-made fault, which change no output.
* Where an event or a clear lands inside its window. A read accepts every
  count that the windows allow, so a counter that took its events at another
  edge inside the window would pass.
* The clear's crossing at more than one point. Each case runs at one ``pclk``
  phase, as the other crossings do.
* At the second edge after ``presetn`` rises, writes to CONTROL, PILOT,
  FREQUENCY and STATUS.BUSY. The runs write TIME_1 there as the one shadow
  register, and run the four transfers there only in idle.
* A COMMIT while ``presetn`` is low or at the first edge after it rises.
* Gate-level runs with cell delays. Sign-off's gate-level runs of the
  patched design have none, and ``make eco-four-state``, at release 1.1's
  commit, ran the four-state bench only, not the new cases.

Release 1.2
-----------

Release 1.2 holds the counter clear in the tree's own RTL, model, cases and
bench, and its derotator registers partial sums instead of products (the power
recovery plan). The bench is the one that sign-off's lock holds, release 1.1's
patched bench, with the same twelve runs.

Counter gate check
~~~~~~~~~~~~~~~~~~

Each of the four status counters in ``pnc_stripe_status`` has its own clock
gate, which may pass the clock only in a cycle with an event, a clear of that
counter or the core reset. An assertion beside each gate reads the enable at
the gate cell's pin (``u_gate.u_icg.ENA``), so that a fault in the enable's
expression reaches it. It fails when that enable is not low in a cycle with
``core_reset_n`` high, no clear of the counter and a zero increment. An
unknown in those reference terms never fires it, but an unknown enable in such
a cycle does.

The assertion is armed once ``core_reset_n`` has been low, by a flag
(``reset_seen``) that starts at zero from its declaration, whatever the
simulator's start, and sets at the first reset cycle. Only the assertions read
the flag, so synthesis removes it.

``scripts/counter_gate_check.sh`` builds the bench on a copy of the RTL and
runs ``frames`` from all ones and from a random start, and neither may fire a
check or fail. It then builds a copy with counter 2's (FRAME_ERRORS) enable
tied high (``tests/cases/counter_gate_faults``) and runs it from all ones.
That run must fail at the assertion's line, in ``g_counter[2]``. CI and
``make signoff`` run it. In our run on commit 85556a0 both clean starts
passed, and the faulted copy failed at the gate assertion in
``g_counter[2]``.

This is the test for survivor 104, whose stuck reset term holds the same
enable always on. Sign-off's mutant runs read the RTL without its assertions,
so they cannot count a mutant that only this check catches.

Queue assertions
~~~~~~~~~~~~~~~~

The interpolator's queue assertions of release 1.1 are now in the tree's RTL,
and ``scripts/queue_assertions.sh`` runs on the tree itself, in CI and in
``make signoff``, as the section Interpolator queue assertions describes. In
our run on commit 85556a0 the clean copy passed and each planted fault fired
its own assertion.

Clamp edges in the pilots case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant draw on the release 1.2 partition in run ``trial_1_2`` left
one survivor in the derotator: bit 1 of the clamp's constant 127 inverted, so
that a rounded component of 126 leaves as 127. No case gave a rounded 126 in
that slice. The ``pilots`` case now ends with five streams of noise-free
pilots of amplitude 65, a phasor of 1040, at 0, 90, 180, 270 and 30 degrees,
whose data symbols drive every subband's rounded components through 125,
126, 127, -127, -128 and both clamps. The generator derives each of those
outputs again from the model's steps and fails below 10 hits of each value in
any subband and component. The first part of the case is unchanged, and the
bench keeps its twelve runs, the most that sign-off allows.

A copy with that mutant in partition 0's slice 5 fails the extended case
(subband 5 expected 7ef3, actual 7ff3), and so does one with the lower
clamp's constant moved to -126. The clean copy passes. In ``release_1_2`` the
partition's draw catches 27 of 30.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures come from sign-off's ``coverage`` and ``mutants`` in the release
run ``release_1_2``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``pnc_top``
     - ``pnc_part``
   * - line coverage
     - 99.3 % (570 of 574)
     - 100 % (221 of 221)
   * - branch coverage
     - 96.1 % (197 of 205)
     - 98.6 % (70 of 71)
   * - mutants, all
     - 29 of 30 caught
     - 27 of 30 caught (1 proved equivalent)
   * - mutants in control logic
     - 17 of 20 caught
     - 17 of 20 caught (1 proved equivalent)

The survivors are release 1.0's, read against the specification in the
section above, and survivor 104 of release 1.1. At the top they are the
automatic commit's flag (17), partition 3's ring write (98), partition 0's
``captured`` (102) and the counter gate enable (104), which the counter gate
check above catches outside sign-off. In the
partition they are the epoch counter's compare (11), the first adder of
``mismatch_count`` (12), the ring write input (20), the queue's ``!append``
(93) and ``count == 2`` (95), and the reset value of ``write_cycle`` (107).

Release 1.3
-----------

Release 1.3 keeps release 1.2's RTL and bench on a narrower outline (Area
recovery, release 1.3).

Views compared with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` compares the views with release 1.2's hand-off views in
``tests/cases/release_1_2`` and allows only the differences that the plan
lists (Area recovery, release 1.3, Hand-off figures that change), written out
in ``changes_1_3.toml`` beside them. Before any 1.3 layout existed we ran
``scripts/release_compare.py`` by hand on commit 6744b0f, on 1.2's views and
on copies of them.

* 1.2's own views fail with 694 differences, since nothing has moved. They are
  both sizes, the 642 east pins, both M9 supply pins and the x of the 24 bumps
  in both plan files.
* A copy of 1.2's views moved as the plan says passes with 0 differences.
* That copy with the top's ``din_data[0]`` moved 0.048 um north::

      miss pnc_top pin din_data[0] on M4: 1 shapes in the release, 1 in the views, release only 0 329.856 0.084 329.88, views only 0 329.904 0.084 329.928
      RELEASE COMPARE FAIL: 1 differences from the release

* The copy fails on that pin alone with the partition's ``din_data[64]`` moved
  0.048 um east, and with the top's ``dout_valid`` moved 8.60 um west instead
  of 8.64 um.

On the views of ``trial_1_3`` (commit 2a8645d) ``make views`` passed with
``RELEASE COMPARE PASS: 0 differences from the release``. The same views with
the top's ``din_data[0]`` moved 0.048 um north fail on that pin alone::

    miss pnc_top pin din_data[0] on M4: 1 shapes in the release, 1 in the views, release only 0 329.856 0.084 329.88, views only 0 329.904 0.084 329.928
    RELEASE COMPARE FAIL: 1 differences from the release

Release 1.4
-----------

Release 1.4 changes one RTL module, the derotator, for the 1.2 GHz grade
(Speed grade 1.2 GHz, release 1.4). It registers its operands beside the
products and drops its output delay stage, so its latency stays four cycles.
The bench, the cases and the model are release 1.3's.

* Sign-off's bench runs the twelve runs at 930 ps on the RTL and on both
  levels' netlists at both grades' configurations, and every run passes with
  208 cycles of latency and 32 symbols a cycle. Its power run takes the
  workload at the grade's period, and at 833 ps it passes too.
* Sign-off's ``equiv`` and ``rtl`` pass at both levels, and so does our own
  proof of the partition's final netlist (``make part-proof``).
* At 833 ps we ran the bench's twelve runs by hand
  (``make bench BENCH_PERIOD_NS=0.833``). Nine pass. ``config``,
  ``counter_clear`` and ``clear_resets`` fail, on release 1.3's RTL as on
  1.4's, because their APB cases give the core cycle at which each write takes
  effect for the two clocks' ratio at 930 ps. The case generator refused to
  settle the ``config`` case at 833 ps, so no cases for that period exist, and
  the APB interaction at 833 ps is checked by no run of the bench.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The figures come from sign-off's ``coverage`` and ``mutants`` in the run
``trial_1_4``. They are release 1.2's counts. The partition's draw moved with
the changed derotator, so its survivors carry new numbers.

.. list-table::
   :header-rows: 1

   * - Check
     - ``pnc_top``
     - ``pnc_part``
   * - line coverage
     - 99.3 % (572 of 576)
     - 100 % (223 of 223)
   * - branch coverage
     - 96.1 % (197 of 205)
     - 98.6 % (70 of 71)
   * - mutants, all
     - 29 of 30 caught
     - 27 of 30 caught (1 proved equivalent)
   * - mutants in control logic
     - 17 of 20 caught
     - 17 of 20 caught (1 proved equivalent)

At the top the survivors are 17, 98, 102 and 104, as in release 1.2. In the
partition they are the epoch counter's compare (10), the first adder of
``mismatch_count`` (11), the ring write input (21), the queue's ``!append``
(93) and ``count == 2`` (95), and the reset value of ``write_cycle`` (107),
the same changes as release 1.2's under new numbers. The mutant proved
equivalent in the draw of all modules (14) holds bit 4 of the derotator's
sum at 1. The rounding adds 32 and drops six bits, so no bit below bit 5 of
that sum reaches the result.

Views compared with release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` compares the views with release 1.3's hand-off views in
``tests/cases/release_1_3`` under ``changes_1_4.toml``, which lets the rows of
the top's M7 straps and of the register files' M5 and M6 straps come or go,
and the landing point counts change. On ``trial_1_4`` it passed with
``RELEASE COMPARE PASS: 0 differences from the release``. Before the M6 rows
were listed, the same views failed on the register files' M6 strap ends, the
three differences that the M5 change brings. The views with the top's
``din_data[0]`` moved 0.048 um north fail on that pin alone::

    miss pnc_top pin din_data[0] on M4: 1 shapes in the release, 1 in the views, release only 0 329.856 0.084 329.88, views only 0 329.904 0.084 329.928
    RELEASE COMPARE FAIL: 1 differences from the release

Release 1.5
-----------

APB at 833 ps
~~~~~~~~~~~~~

The APB cases give the ``clk`` edge at which each transfer starts, so each
case holds for one ratio of the two clocks. In release 1.4 ``config``,
``counter_clear`` and ``clear_resets`` failed at 833 ps, and the generator
could not settle ``config`` there (Release 1.4). We found three causes, none
of them in the design.

* The bench rounds its half period to whole picoseconds, so
  ``+period_ns=0.833`` gives a ``clk`` of 834 ps. The grade's cases are
  written for 834 ps, and the bench prints no period note for them.
* The generator counts its waits for a crossing to settle in ``clk`` edges
  chosen at 930 ps. At 834 ps they end about 10% sooner, so its own checks
  stopped it at a STATUS read in ``config`` and ``clear_resets`` and at the
  saturation window in ``counter_clear``.
* The generator lets PENDING fall 20 to 40 ns after the core applies a
  commit, and decides the next COMMIT at its access edge. The design's
  four-phase handshake holds PENDING until the acknowledge has returned to
  zero, up to 50 ns after the apply, and decides a COMMIT at its setup edge.
  In ``config`` the COMMIT after the drain commit had its setup edge 37.3 ns
  after the apply at 834 ps, where 930 ps gave 50.1 ns. The design refused it
  with ``pslverr`` high, and the next stream ran on the old set.

The specification bounds PENDING only for a commit applied at once, at 80 ns
(Interface specification, Configuration). We measured 60 ns there at both
periods, and 50 to 60 ns after a later apply. We keep the design as it is and
write the grade's cases for its handshake.

* Each case has its own ``clk`` period, which its ``apb.txt`` header gives.
* Waits for a crossing grow with the period and with the acknowledge bound.
  At 930 ps with 40 ns they are the old counts, so the twelve cases at 930 ps
  come out byte for byte as before.
* The grade's cases let PENDING fall up to 80 ns after the apply. The COMMIT
  after the drain commit and the STATUS reads after an apply move later.
* The saturation window of ``counter_clear`` lasts until its clears are done.

``pclk`` keeps no phase to ``clk`` (Interface specification, Top-level ports),
so each case also runs with ``pclk`` half a ``clk`` period later. At 834 ps a
``pclk`` edge slips 8 ps against ``clk`` every cycle, so one case sweeps about
seven ``clk`` periods, and the shifted case moves every transfer to the other
half of the ``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - ``pclk`` offset
     - Edges checked
     - Result
     - Run time
   * - ``p833_config``
     - 5,550 ps
     - 5,023
     - pass
     - 0.20 s
   * - ``p833_config_shifted``
     - 5,967 ps
     - 5,024
     - pass
     - 0.19 s
   * - ``p833_counter_clear``
     - 4,470 ps
     - 9,523
     - pass
     - 0.37 s
   * - ``p833_counter_clear_shifted``
     - 4,887 ps
     - 8,756
     - pass
     - 0.34 s
   * - ``p833_clear_resets``
     - 7,230 ps
     - 10,090
     - pass
     - 0.36 s
   * - ``p833_clear_resets_shifted``
     - 7,647 ps
     - 10,090
     - pass
     - 0.37 s

The figures come from ``make bench`` on commit d21fb20 with this change, which
ran all eighteen runs, the twelve at 930 ps and the six ``p833_`` runs at
833 ps, and all passed. ``make bench-833`` runs the six alone, and CI runs it
as the step ``bench-833``. The twelve cases at 930 ps regenerated byte for
byte, and the model's tests give 37 passed.

We saw every new run fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing runs
   * - the cases written with the 40 ns bound
     - ``p833_config`` and its shifted run, a COMMIT with ``pslverr`` high
       where the case expects it low
   * - one output line changed in a copy of each case
     - all six
   * - one read value changed in a copy of each case
     - all six
   * - ``pslverr`` never set (``tests/cases/p833_faults``)
     - ``p833_config``, ``p833_config_shifted`` and ``config``
   * - a counter clear that acts for the whole APB pulse
       (``tests/cases/p833_faults``)
     - the four ``p833_`` counter runs, ``counter_clear`` and ``clear_resets``

By hand we also generated the three cases at 834 ps at eight ``pclk``
offsets, 0 to 729 ps later in steps of 104 ps, and all 24 runs passed.

Not checked
~~~~~~~~~~~

* 833 ps itself. The bench runs the grade at 834 ps.
* The cases at 930 ps still let PENDING fall within 40 ns. With 80 ns the
  ``config`` case no longer settles at 930 ps, and ``frames`` and ``pilots``
  change where their first COMMIT lands, so they stay as they are.
* A clear one ``clk`` edge late, at the fourth or fifth edge, passes all nine
  APB runs at both periods. The read sets take every placement of each event
  in its window (Not covered in release 1.1).
* Sign-off's bench, its gate-level runs and the four-state check run none of
  the ``p833_`` cases.
* Phases other than the two in the repository, outside our run by hand.

Release 1.6
-----------

Release 1.6 saturates every output component to [-127, 127], bypass symbols
included (Interface specification, Derotation). In release 1.6, at its commit,
we checked it as in release 1.1 on a patched copy of the tree
(``make eco-source``). ``eco/symmetric_clamp.patch`` changed the derotator's
clamp, the model, the case generator and its tests, and added the clamp
faults. The generator in the copy then wrote every case again. The bench
code is unchanged and sign-off keeps its twelve runs. Only the expected
outputs of ``config``, ``p833_config`` and ``p833_config_shifted`` change, where bypass symbols at -128 now read -127.
``pilots`` changes as described below. Every other case, the locked
``workload`` among them, is written again byte for byte.

These targets ran it at release 1.6's commit, bb46b28. Main has none of
them, and runs the same checks on its own source with the targets of the
section Release 2.0.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make eco-source``
     - copies RTL, testbench, model, cases and design files to
       ``build/eco/source``, applies the patch and writes the cases again
   * - ``make eco-model``
     - the patched model's tests
   * - ``make eco-bench``
     - ``make bench`` inside the copy, on its RTL and cases
   * - ``make eco-clamp-cases``
     - the clamp case check on the copy's cases
   * - ``make eco-clamp-faults``
     - each clamp fault on its own copy of the patched RTL, all runs

Clamp cases
~~~~~~~~~~~

The bench already runs the twelve runs that sign-off allows, so ``pilots``
grows instead of adding a run. Before its clamp streams it now sends three
epochs in bypass. Their data components cycle through -128, -127, 127, the
values of the layout ECO's edit (-126, -124, -120, -112, -96, -64 and 0, as
the symmetric clamp plan's section Tests asks) and a random value, on I and Q
of every subband. The clamp streams now also aim at -125 and -126, so that a
lower bound moved by one shows. The generator derives each of these outputs
again and fails below 10 hits of a value in any subband and component. The
first part of the case is unchanged.

Clamp case check
~~~~~~~~~~~~~~~~

``scripts/clamp_cases.py`` reads a folder of cases and proves the coverage
from the case files alone. It imports the model's arithmetic up to the
derotator, not its clamp.

* No output line of any case has a component at -128.
* A steady stream has equal pilots at every grid edge, frames nowhere else,
  and no COMMIT, APB reset or core reset near it. Its phasor follows from the
  pilot and the set last committed in ``apb.txt``, or is (1024, 0) in bypass.
  Every output of it must equal the rounded value clamped to [-127, 127].
* Over the cases with 32 subbands, each rounded value -129, -128, -127, -126,
  126, 127 and 128 of a derotated stream, each bypass value -128, -127 and
  127, and each output -126, -124, -120, -112, -96, -64 and 0 must come at
  least 10 times in every subband on I and on Q.

Results
~~~~~~~

The figures come from our run on the tree of commit 1eb3aae with the patch
(``make eco-source eco-model eco-clamp-cases eco-bench eco-clamp-faults``).

* The patched model's tests give 45 passed. The same tests on release 1.5's
  model give 4 failed, the derotation and bypass tests at -128 and -129.
* The clamp case check passes on the copy's 20 cases, with 2,532 outputs of
  ``pilots``, 40 of ``start_stop`` and 36 of ``reset_sweep`` derived. On the
  checkout's cases of release 1.5 it fails with 16,861 problems. They are
  outputs at -128 and outputs that are not the clamped value in ``config``,
  both ``p833_config`` cases and ``pilots``, and values missing in 942
  subband components.
* ``make eco-bench`` passes all 18 runs, the twelve of sign-off and the six
  at 833 ps, with 208 cycles of latency and 32 symbols a cycle. The n6 and n10
  workloads pass too.
* Release 1.5's RTL on the copy's bench and cases fails ``config``, both
  ``p833_config`` runs and ``pilots``, and passes the other 14. The first
  miss in ``pilots`` is subband 31 expected 5781 (87, -127), actual 5780
  (87, -128).

.. list-table::
   :header-rows: 1

   * - Value
     - Fewest hits in a subband and component
   * - derotated, before the clamp, -129, -128, -127, -126
     - 45, 50, 42, 43
   * - derotated, before the clamp, 126, 127, 128
     - 42, 42, 35
   * - bypass -128, -127, 127
     - 19, 16, 23
   * - output -126, -124, -120, -112
     - 60, 17, 17, 17
   * - output -96, -64, 0
     - 1,982, 56, 18

Clamp faults
~~~~~~~~~~~~

The faults in ``tests/cases/clamp_faults`` of the patched copy each change
the new clamp on a copy of its RTL. Three follow the layout ECO's plan, which
keeps release 1.5's clamp and sets bit 0 where it gives 0x80, and get that
edit's terms wrong. All 14 are caught, each by ``config``, both
``p833_config`` runs and ``pilots``, and ``edit_without_bit_4`` also by
``workload`` and the three counter clear runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
   * - ``low_compare_minus_128``
     - lower bound compared with -128
   * - ``low_compare_minus_125``
     - lower bound compared with -125, so -126 reads -127
   * - ``low_return_minus_128``, ``low_return_minus_126``, ``low_return_plus_127``
     - lower clamp returns -128, -126 or +127
   * - ``in_phase_old_clamp``, ``quadrature_old_clamp``
     - I or Q keeps release 1.5's clamp in every subband
   * - ``part2_subband5_in_phase_old_clamp``
     - I of subband 21 alone keeps release 1.5's clamp
   * - ``part0_subband0_quadrature_old_clamp``, ``part3_subband7_quadrature_old_clamp``
     - Q of subband 0 or of subband 31 alone keeps it
   * - ``bypass_old_clamp``
     - symbols under the unit phasor of bypass keep it
   * - ``edit_without_bit_1``, ``edit_without_bit_4``
     - bit-0 edit without bit 1 or bit 4, so -126 reads -125 or -112 reads -111
   * - ``edit_without_sign``
     - bit-0 edit without the sign, so 0 reads 1

Four more in ``tests/cases/clamp_equivalent_faults`` change no output for any
rounded value, which we checked over all 2,048 values of the 11-bit input.
They are the lower bound compared with ``< -126``, ``<= -127`` and
``<= -128``, and the planned bit-0 edit itself. At release 1.6's commit
``make eco-clamp-faults
ECO_FAULTS=build/eco/source/tests/cases/clamp_equivalent_faults`` reported
each as surviving and failed, which shows that the check fails on a fault
that no run sees. On main the same check is
``make clamp-faults CLAMP_FAULTS=tests/cases/clamp_equivalent_faults``
(Release 2.0). That the planned edit passes every run is a check of the
plan's function, not of its layout.

Not covered in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's bench, coverage and mutants on the patched copy. No sign-off
  configuration of the ECO existed at that run, so none ran.
* Gate-level runs of the ECO's netlist, and the four-state check on the
  patched RTL.
* The three equivalent bound faults and the planned edit, which no test can
  tell from the design.

Release 1.7
-----------

Release 1.7 adds CONTROL.LOCK (interface specification, Register lock). In
release 1.7, at its commit, we checked it as for release 1.6 on a patched
copy, ``make lock-source``, which applied ``eco/symmetric_clamp.patch`` and
then ``eco/register_lock.patch`` to a fresh copy of the tree. The lock patch
changed the APB register file, the model, the case generator and its tests,
and added the lock faults. The bench code and the sign-off bench's list of
twelve runs are unchanged.

These targets ran it at release 1.7's commit, bf01012. Main has no
``lock-source``, ``lock-model``, ``lock-bench`` or ``lock-four-state``. Its
``make lock-faults`` runs the same 33 faults on main's own RTL rather than on
a copy (Release 2.0).

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make lock-source``
     - copies RTL, testbench, model, cases and design files to
       ``build/lock/source``, applies both patches and writes every case
       again, the three lock cases too
   * - ``make lock-model``
     - the patched model's tests (82)
   * - ``make lock-bench``
     - ``make bench`` inside the copy, every case
   * - ``make lock-faults``
     - each lock fault on its own copy of the patched RTL, all runs
   * - ``make lock-four-state``
     - the four-state bench on the copy

Lock cases
~~~~~~~~~~

``lock`` (930 ps), ``p833_lock`` and ``p833_lock_shifted`` (833 ps, the
second with ``pclk`` half a cycle later, as release 1.5's ``p833_`` cases)
run the same steps:

* LOCK set while a commit waits for the end of a drain, a refused COMMIT
  having set BUSY. The next access is a locked COMMIT. BUSY is cleared while
  locked, and a locked COMMIT while the commit is pending leaves it clear.
* Every field bit of all 31 pilot, frequency and time words written inverted
  while locked, each with ``pslverr`` high and read back unchanged, and
  COMMIT refused with PENDING low.
* BYPASS written, CONTROL written with bit 1 clear (LOCK stays), COUNTER_CLEAR,
  the counters and STATUS's write-one-to-clear, all served as without LOCK.
* Unmapped words inside, beside and above the locked ranges, and aliases of
  locked words in the upper address bits (0x003, 0x006, 0x00F, 0x029, 0x02F,
  0x034, 0x03F, 0x045, 0x046, 0x0FF, 0x3FF, 0x101, 0x104, 0x128, 0x210,
  0x333), with no error and reading zero.
* A core reset of 16 cycles in traffic, which leaves LOCK set.
* An APB reset in traffic, which clears LOCK, with a pilot written in the
  first served transfer.
* LOCK set by a CONTROL write whose setup phase falls at the second ``pclk``
  edge after ``presetn`` rises, where only the access phase is served.

The sign-off bench already holds twelve runs, its limit, so ``config`` goes
on with the same steps after its own (the generator's ``lock_steps``), at
930 ps and in ``p833_config`` and ``p833_config_shifted``. Sign-off's bench,
its gate-level runs on the synthesized and the edited netlist, coverage and
mutants therefore run the lock.

Two builders of release 1.6 wrote CONTROL with bit 1 set (``0x595fd6fe`` in
``config`` and ``0xfffffffe`` in ``counter_clear``), an unused bit then. With
LOCK that write locks every later write of the case, so both now keep bit 1
clear (``...fc``). ``counter_clear`` and its two ``p833_`` forms differ from
release 1.6's by that one line, ``config`` and its forms by that line and the
lock's steps. Every other case is written again byte for byte.

Lock faults
~~~~~~~~~~~

33 faults in ``tests/cases/lock_faults`` of the copy, each a small edit of
the new logic: LOCK never set, set by bit 0, cleared by a CONTROL write with
bit 1 clear or by the core reset; each kind of locked write and COMMIT not
blocked; no error for each kind; an error for CONTROL, STATUS,
COUNTER_CLEAR, the counters, reads, one cycle late, and for the words one
before and one beyond each locked range; a pilot decode that ignores the
upper address bits; LOCK not read back, read on COMMIT or on bit 2; BYPASS,
STATUS's clear and COUNTER_CLEAR blocked by LOCK; a locked COMMIT that sets
BUSY or commits. Run ``trial_1_7``: ``LOCK FAULTS PASS: 33 of 33 caught``,
each by ``config``, ``lock`` and their ``p833_`` forms.

Sign-off of the copy
~~~~~~~~~~~~~~~~~~~~

``pnc_top_lock`` (run ``trial_1_7``): bench 12 of 12 runs, gate-level runs
from three random starts and all ones on both netlists, coverage 99.3% of
lines and 96.6% of branches, mutants 29 of 30 and 17 of 20. Mutant 27, drawn
in the locked-word decode (``word >= FREQUENCY_WORD`` stuck at 1), was caught
by ``config``, and mutant 106 (``pending`` stuck at 1 in the COMMIT decision)
by ``core_reset``. The survivors are release 1.6's four (17, 98, 102 and 104
in that run's numbering), none in the lock's logic. The four-state bench
passes on the copy, and fails when LOCK's reset is taken out.

Not covered: simulation of the lock with cell delays is in the timed
simulation record, and the lock cases run at N = 8 only.

Release 2.0
-----------

Release 2.0 holds release 1.6's symmetric clamp and release 1.7's
CONTROL.LOCK in main's RTL, model, case generator and cases (the note
"Release 2.0", Source). The checks that ran on a patched copy in those
releases now run on the tree itself, and no target of main makes a copy of
the source. The bench
code and sign-off's twelve runs are unchanged, and ``config`` still carries
the lock's steps. Releases 1.6 and 1.7 are built again at their own commits
with their own targets (Releases, Building a release).

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make bench``
     - every case at N = 8, 21 runs with ``lock`` and the ``p833_`` cases
   * - ``make clamp-faults``
     - each fault in ``CLAMP_FAULTS`` (default ``tests/cases/clamp_faults``)
       on its own copy of ``rtl/``, with every run of ``make bench``
   * - ``make lock-faults``
     - the same for ``LOCK_FAULTS`` (default ``tests/cases/lock_faults``)
   * - ``make clamp-cases``
     - the clamp case check on ``CLAMP_CASES`` (default ``tests/cases``)
   * - ``make four-state``
     - the four-state check on ``rtl/``
   * - ``python3 -m pytest -q model``
     - the model's tests

The fault targets run ``FAULT_JOBS`` faults at a time (4), each bench built
with ``FAULT_BENCH_JOBS`` jobs (2), in ``build/faults/``. A fault counts as
caught only when a run fails. The target fails on a fault that survives,
edits a file outside ``rtl/``, does not apply, does not build or fails the
bench without naming a failed run, and on a folder without faults.

CI (``scripts/ci.sh``) runs these steps in order.

* The model's tests and both levels' sign-off function checks.
* The whole bench, clamp faults, lock faults, clamp cases and four states.
* The tree pick cases and ``bench-833``.
* The queue assertions and the counter gate check.
* The partition flow through global placement, the top's synthesis and
  early sign-off at both grades.

Results
~~~~~~~

The figures come from our runs on a checkout of commit 4a5a28c with the fault
targets above. Its RTL, model and cases are those of commit 1cfecc1. The case
generator then changed its acknowledge bound and the timing of its fault
actions (the record Simulation with routed delays, Cases that follow the
specification's timing), and eleven cases were written again. On those
cases, in ``make signoff`` of release 2.0 (commit a03567c, run
``release_2_0``), the clamp case check, 14 of 14 clamp faults, 33 of 33 lock
faults and the four-state check passed again, and sign-off's bench passed
with the same coverage and mutant figures as below in all four
configurations. CI at that commit ran the whole bench and both fault sets
on them as well.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - model tests
     - 82 passed
   * - ``make bench``
     - 21 of 21 runs pass, 32 symbols a cycle, latency 208 cycles
   * - ``make clamp-faults``
     - ``CLAMP FAULTS PASS: 14 of 14 caught``
   * - ``make lock-faults``
     - ``LOCK FAULTS PASS: 33 of 33 caught``
   * - ``make clamp-cases``
     - ``CLAMP CASES PASS`` on 23 cases. All 32 subbands reach the clamp's
       edges on I and Q, and no output reads -128
   * - ``make four-state``
     - ``FOUR STATE PASS``, 600 edges checked, 193 with valid output

Every clamp fault is caught by ``config``, both ``p833_config`` runs and
``pilots``. ``edit_without_bit_4`` is also caught by ``workload``,
``counter_clear`` and its two ``p833_`` forms. Every lock fault is caught by
``config``, ``lock`` and their four ``p833_`` forms, and
``lock_set_by_bypass`` also by ``pilots``. The clamp faults fall to the same
runs as on release 1.6's copy.

The clamp case check counts the fewest hits of each value in any subband
and component over the 32-subband cases.

.. list-table::
   :header-rows: 1

   * - Value
     - Fewest hits in a subband and component
   * - derotated, before the clamp, -129, -128, -127, -126
     - 45, 50, 42, 43
   * - derotated, before the clamp, 126, 127, 128
     - 42, 42, 35
   * - bypass -128, -127, 127
     - 19, 16, 23
   * - output -126, -124, -120, -112
     - 60, 17, 17, 17
   * - output -96, -64, 0
     - 2,164, 63, 18

Sign-off's function checks ran on ``signoff/pnc_top.toml`` and
``signoff/pnc_part.toml`` with ``--only lock,design,bench,coverage,mutants``
and ``-j 4``. All five checks pass at both levels, and each run ends
``SIGNOFF PARTIAL``, since the other checks were not asked for.

.. list-table::
   :header-rows: 1

   * - Check
     - ``pnc_top``
     - ``pnc_part``
   * - line coverage
     - 99.3 % (573 of 577)
     - 100 % (223 of 223)
   * - branch coverage
     - 96.6 % (196 of 203)
     - 98.6 % (70 of 71)
   * - mutants, all
     - 29 of 30 caught
     - 27 of 30 caught (1 proved equivalent)
   * - mutants in control logic
     - 17 of 20 caught
     - 17 of 20 caught (1 proved equivalent)

The survivors are those read against the specification in the sections
Results and Release 1.1. At the top they are the automatic commit's flag
(17), partition 3's ring write (98), partition 0's ``captured`` (102) and
the counter gate enable (104), which the counter gate check catches outside
sign-off (Release 1.2, Counter gate check). In the
partition they are the epoch counter's compare (10), the first adder of
``mismatch_count`` (11), the ring write input (22), the queue's ``!append``
(93) and ``count == 2`` (95), and the reset value of ``write_cycle`` (107).
None is in the clamp or the lock.

Bad inputs
~~~~~~~~~~

We saw each check fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``make clamp-faults`` on an empty folder
     - ``no faults in ...``, ``CLAMP FAULTS FAIL``
   * - ``make clamp-faults CLAMP_FAULTS=tests/cases/clamp_equivalent_faults``
     - all four survive, ``CLAMP FAULTS FAIL``
   * - ``make lock-faults`` on a stale patch of a lock fault
     - ``does not apply``, the target fails
   * - ``make lock-faults`` on a patch that edits the bench
     - ``edits files outside rtl/``, the target fails
   * - ``make clamp-cases`` on a copy of the cases with one output set to
       0x80
     - ``output at edge 963 reads -128 in subband 31 I``,
       ``CLAMP CASES FAIL``
   * - ``tools/four_state.sh`` on a copy of the RTL without LOCK's reset
     - 53 edges with an unknown ``pslverr``, ``FOUR STATE FAIL``, exit 1

Not covered in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's gate-level runs, equivalence and every layout check. The
  function runs above asked for five checks only, and release 2.0's layout
  and release run come after this note.
* Timed simulation of release 2.0, which this note does not give.
* The N = 6 and N = 10 workloads (``make bench-sizes``) and the bench's cases
  in four states (``FOUR_STATE_CASES``). We did not run them on main's
  source.
* The queue assertions and the counter gate check. CI runs them, but they
  are not in these figures.
* The four equivalent clamp faults, which no test can tell from the design,
  and the mutant survivors above.

Release 2.1
-----------

Release 2.1 repairs the stripe's handling of the core reset (the note
"Release 2.1"). Its tests are a new model case and a directed bench beside
the main bench, and the case generator's acknowledge bound is the
specification's figure. The bench code, sign-off's twelve runs and the
locked workload case are unchanged.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make bench``
     - every case at N = 8, 24 runs with ``reset_release`` and its two
       ``p833_`` forms
   * - ``make bench-sizes``
     - ``n6_workload``, and ``n10_workload`` with ``n10_reset_release``
   * - ``make commit-reset``
     - the directed bench ``tb/pnc_commit_reset_tb.sv`` at 930 and 833 ps,
       with the design's assertions on; ``DIRECTED_RTL`` names another RTL
       folder

The directed bench starts each trial with both resets, writes CONTROL = 1 in
the first served transfer, pulls ``rst_n`` low for 4 cycles at a time D
after ``presetn`` rises and writes COMMIT with its setup phase at the K-th
``pclk`` edge after that. D steps one ``clk`` period from 10 to 120 ns and K
runs from 1 to 10. It then waits for PENDING to fall, reads BUSY and sends
one stream of 80 symbols. A trial passes when the COMMIT is refused with
BUSY set, or completes with ``pslverr`` low, BUSY clear and every symbol of
the stream in bypass, and when no assertion fires. Trials whose COMMIT would
meet the CONTROL write are skipped and counted. A run fails unless both
refused and accepted COMMITs occur.

Results
~~~~~~~

The figures come from our runs on the main checkout at commit 6ea0fcf,
whose RTL, cases and benches release 2.1's run uses.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - model tests
     - 82 passed
   * - ``make bench``
     - 24 of 24 runs pass, 32 symbols a cycle, latency 208 cycles
   * - ``make bench-sizes``
     - both N = 10 runs and the N = 6 workload pass
   * - ``make commit-reset``
     - 930 ps: 1,134 trials, 0 failures, 809 COMMITs refused, 325 accepted,
       56 skipped; 833 ps: 1,267 trials, 0 failures, 903 refused, 364
       accepted, 63 skipped
   * - ``make clamp-faults``
     - ``CLAMP FAULTS PASS: 14 of 14 caught``
   * - ``make lock-faults``
     - ``LOCK FAULTS PASS: 33 of 33 caught``
   * - ``make clamp-cases``
     - ``CLAMP CASES PASS`` on 27 cases
   * - ``make four-state``
     - ``FOUR STATE PASS``, 600 edges checked, 193 with valid output

Seen to fail on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran each new test on release 2.0's RTL (commit 4cc77fb, whose RTL is
release 2.0's), with the new cases copied in.

.. list-table::
   :header-rows: 1

   * - Test
     - On release 2.0's RTL
   * - ``reset_release``, ``p833_reset_release``,
       ``p833_reset_release_shifted``
     - all three fail. At 930 ps the first error is at edge 1068,
       ``dout_valid`` and ``dout_frame`` high where the case expects a
       rejected frame, then ``dout_data`` that differs from the model
   * - ``n10_reset_release``
     - fails
   * - the COMMIT waiting for its grid edge alone (the case's second half,
       written by hand from the same builder and not kept)
     - fails at edge 1395 the same way
   * - ``make commit-reset DIRECTED_RTL=...``
     - 12 of 1,133 trials fail at 930 ps and 12 of 1,267 at 833 ps, all with
       K = 3 or 5 and D of 41 to 46 ns, each a COMMIT with ``pslverr`` low
       whose set never reached the core, and each with one firing of the
       check that a commit meets an idle handshake

The repaired design refuses 209 more COMMITs in the sweep than release 2.0
at 930 ps (809 against 600) and 234 more at 833 ps (903 against 669). These
fall after a core reset, once the APB side has seen the core's fetch and
before its copy is applied, where PENDING now reads high.

Not covered in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's bench runs none of the ``reset_release`` cases, since it holds
  twelve runs. ``make bench`` and CI run them, and so does the timed
  simulation.
* The directed bench places the core reset only against the automatic
  commit after an APB reset, not against a COMMIT in traffic, and sends one
  stream, so it checks that the set reached the core through bypass alone.
* The counter snapshot crossing was read for the same cause and not
  changed. No test places a core reset or an APB reset at each point of its
  handshake.
* The PENDING figure after a core reset (high from the fifth ``pclk`` edge)
  was read from the RTL and is not measured by a test.
