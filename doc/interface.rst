Mauritius-PNC interface
=======================

Mauritius-PNC corrects equalization-enhanced phase noise on one polarization of
the coherent DSP. It takes 32 subbands of 8-bit I/Q symbols from the dispersion
compensator, estimates the phase surface from a QPSK pilot that arrives every
64th symbol, derotates every symbol by that surface and hands it to the MIMO
equalizer exactly 208 cycles after it arrived. This note says what is seen at
the ports and registers, fully enough to verify the block from. Every width and
count follows ``pnc_pkg::SUBBANDS_PER_PART`` (N). Figures are given for N = 8,
which makes B = 4N = 32 subbands.

Conventions
-----------

* Edge n is the n-th rising edge of ``clk``. A symbol "sampled at edge n" is
  the value on the input pins at that edge.
* Latency is 208 cycles: a symbol sampled at edge n is on ``dout_*`` so that the
  receiver samples it at edge n + 208. This holds for every symbol, in both
  modes of ``cfg_bypass``, in every state.
* round(v / 2^k) means floor((v + 2^(k-1)) / 2^k), that is round half up, on
  the exact integer sum. sat(v, L) clamps v to [-L, L].
* Subband s of a bus is bits [16s+15:16s]. The upper byte is I and the lower
  byte is Q, both two's complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.075 GHz, or 1.2 GHz at the faster grade; 100 MHz scan
       shift in test
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``din_data``
     - in
     - 16B
     - clk
     - One symbol per subband
   * - ``din_valid``
     - in
     - 1
     - clk
     - Symbol present
   * - ``din_frame``
     - in
     - 1
     - clk
     - Pilot in every subband this cycle
   * - ``dout_data``
     - out
     - 16B
     - clk
     - Derotated symbols, zero when ``dout_valid`` is low
   * - ``dout_valid``
     - out
     - 1
     - clk
     - Accepted ``din_valid`` delayed by 208 cycles
   * - ``dout_frame``
     - out
     - 1
     - clk
     - Accepted ``din_frame`` delayed by 208 cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - AMBA APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address; bits [1:0] are ignored
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - pclk
     - Write and read data
   * - ``pready``
     - out
     - 1
     - pclk
     - Always high; no transfer waits
   * - ``pslverr``
     - out
     - 1
     - pclk
     - High only for a refused commit and a locked write (Register lock)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - Low in function; high in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - clk
     - Scan chains, four per partition and four in the stripe

Normal operation
----------------

Stream
~~~~~~

A stream is a run of cycles with ``din_valid`` high that begins with an
accepted frame. ``din_frame`` is read only while ``din_valid`` is high.

The block has three states for the input side.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - A symbol with ``din_valid`` high
   * - idle
     - reset, end of drain
     - is not accepted; with ``din_frame`` high it starts a stream (see below)
       or is counted as a rejected frame
   * - active
     - accepted start frame
     - is accepted
   * - drain
     - first edge with ``din_valid`` low in active
     - is not accepted; with ``din_frame`` high it is a rejected frame

A frame sampled in idle starts a stream when the core holds a configuration
copied since its last reset and no commit is waiting to be applied (see
Configuration). Its edge is G0, the grid edge of epoch 0. Epoch e starts at
Ge = G0 + 64e, and the symbol at position j of epoch e is sampled at Ge + j.

While active, at each edge:

* ``din_valid`` low ends the stream. Call that edge Nend. The symbol there is
  not accepted and the state becomes drain.
* ``din_valid`` high at a grid edge with ``din_frame`` high: the pilot of that
  epoch is captured. This is an accepted frame.
* ``din_valid`` high at a grid edge with ``din_frame`` low: a missing frame. It
  counts as a frame error and the epoch has no captured pilot.
* ``din_valid`` high off the grid with ``din_frame`` high: a misplaced frame. It
  counts as a frame error, is not captured and passes as a data symbol.

Drain lasts 208 cycles. A frame sampled at edge Nend + 208 or later is seen in
idle.

Output
~~~~~~

* ``dout_valid`` is the accepted ``din_valid`` (high for every accepted symbol)
  delayed by 208 cycles.
* ``dout_frame`` is the accepted frame (high only for the start frame and
  captured pilots) delayed by 208 cycles. Missing and misplaced frames give no
  ``dout_frame``.
* ``dout_data`` is the derotated symbol (or the symbol itself in bypass) when
  ``dout_valid`` is high, and zero in every other cycle. No component reads
  -128 (Derotation).

Pilot removal
~~~~~~~~~~~~~

The pilot of subband s is p = a + jb with a, b = +1 or -1, given by the pilot
pattern (bit 2s+1 set means a = -1, bit 2s set means b = -1). For a captured
pilot symbol (I, Q) the 9-bit phasor is

* P_I = sat(a·I + b·Q, 255)
* P_Q = sat(a·Q - b·I, 255)

This multiplies by the conjugate of the pilot. A noise-free pilot of amplitude A
on each component gives P = 2A·e^(jθ), at gain √2 and no residual angle. The
clamp at 255 matters only for a clipped pilot (I = Q = -128), which would
otherwise read +256 and turn by 180 degrees.

Frequency pass
~~~~~~~~~~~~~~

For every epoch the block forms a filtered phasor F(e, s) for each subband from
the phasors of subbands s-2 to s+2, with five signed coefficients c0 to c4.

F(e, s) = sat(round((c0·P(s-2) + c1·P(s-1) + c2·P(s) + c3·P(s+1) + c4·P(s+2)) / 2^6), 1023)

for I and Q alike. A phasor of a subband below 0 or above B-1 is zero.
Subbands 0, 1, B-2 and B-1 each use their own coefficient set; all others use
the interior set. F is 11-bit, at four times the phasor's scale for
coefficients that sum to 256.

An epoch without a captured pilot (a missing frame, or the pass after the
stream ends) takes F(e, s) = F(e-1, s).

Time pass
~~~~~~~~~

The surface point of epoch k uses the filtered phasors of epochs k-2 to k+1
and four signed coefficients h0 to h3:

S(k, s) = sat(round((h0·F(k-2) + h1·F(k-1) + h2·F(k) + h3·F(k+1)) / 2^7), 2047)

* At stream start, F of an epoch below 0 is F(0).
* S(k) is computed at G(k+1), once pilot k+1 is in (or known to be missing).
* If the stream ends before G(k+1), the block still computes S(k) at the first
  grid edge at or after Nend, with F(k+1) = F(k). This covers a stream shorter
  than one epoch, whose S(0) then rests on F(0) alone.

S is 12-bit, at eight times the phasor's scale for unit-gain filters.

Interpolation
~~~~~~~~~~~~~

The symbol at position j of epoch k is derotated by

* P(j) = round((64·S(k) + j·(S(k+1) - S(k))) / 2^6), when the stream contains
  the grid symbol of epoch k+1 (then S(k+1) exists),
* P(j) = S(k) otherwise, which holds the last point with zero slope.

Derotation
~~~~~~~~~~

For a symbol x = (x_I, x_Q) and P = (P_I, P_Q):

* y_I = sat(round((x_I·P_I + x_Q·P_Q) / 2^10), 127)
* y_Q = sat(round((x_Q·P_I - x_I·P_Q) / 2^10), 127)

The output gain is \|P\| / 1024. A noise-free pilot of amplitude 64 per
component with unit-gain filters gives \|P\| = 1024, so the output equals the
input derotated by θ. With ``cfg_bypass`` set, y = (sat(x_I, 127),
sat(x_Q, 127)), the input through the same clamp.

Both components saturate symmetrically because the MIMO equalizer negates
each component, and an 8-bit -128 has no positive counterpart. A rounded
value of -128 or below therefore reads -127, and so does a bypass component
of -128. Every other value is unchanged.

Configuration
-------------

APB writes go to shadow registers. A write to COMMIT copies the whole shadow
set into a hold register and sends one request to the core. The core copies the
hold register into its active set:

* at the next grid edge at which the stream is still valid, while a stream is
  active; the set then serves that epoch's pilot, the passes run at that edge
  and later, and the bypass of every symbol from that grid symbol on;
* at once in idle;
* in drain, at edge Nend + 208, where a frame sampled at that edge is
  rejected, so that a stream that has ended finishes with its own set.

The core then acknowledges. A frame sampled while a commit waits in idle is
rejected. A COMMIT write while a request is pending completes with ``pslverr``
high and sets STATUS.BUSY; the set is not sent. Shadow registers can be written
at any time, except that LOCK refuses writes to the pilots, the coefficients
and COMMIT (Register lock).

Call W the rising ``pclk`` edge that samples the COMMIT's access phase. The
request reaches the core at the second or third ``clk`` edge after W. The
acknowledge is a four-phase handshake, and STATUS.PENDING falls 4 to 7 ``pclk``
cycles after the core applies the set. A commit therefore reaches the core
within 40 ns, and STATUS.PENDING falls within 80 ns of the commit when the core
applies at once.

Registers
~~~~~~~~~

Registers are 32 bits wide. Unused bits read zero and ignore writes. Unmapped
addresses read zero and ignore writes, without error, whether LOCK is set or
not. Coefficients are signed,
10 bits, with 8 fraction bits (256 is 1.0), and read back as written in bits
[9:0].

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW, bit 1 set only
     - 0
     - [0] BYPASS, [1] LOCK, set by writing 1 and cleared only by an APB
       reset (Register lock)
   * - 0x004
     - COMMIT
     - W
     -
     - any write commits; reads zero
   * - 0x008
     - STATUS
     - R, W1C
     - 0
     - [0] PENDING (read-only), [1] BUSY (write 1 to clear)
   * - 0x010 + 4i
     - PILOT_i
     - RW
     - 0
     - bits [2j+1:2j] give the pilot of subband 16i + j; i < ceil(2B/32)
   * - 0x040 + 20c + 4t
     - FREQUENCY_c_t
     - RW
     - table below
     - coefficient t (subband s-2+t) of set c
   * - 0x0C0 + 4t
     - TIME_t
     - RW
     - table below
     - coefficient t (epoch k-2+t)
   * - 0x100
     - PARITY_ERRORS
     - R
     - 0
     - [15:0] delay-line parity mismatches
   * - 0x104
     - HISTORY_ERRORS
     - R
     - 0
     - [15:0] history parity mismatches
   * - 0x108
     - FRAME_ERRORS
     - R
     - 0
     - [15:0] missing and misplaced frames
   * - 0x10C
     - REJECTED_FRAMES
     - R
     - 0
     - [15:0] frames that could not start a stream
   * - 0x110
     - COUNTER_CLEAR
     - W
     -
     - [3:0] clear the counters at 0x100 + 4n; reads zero

Coefficient sets and their reset values (each set sums to 256):

.. list-table::
   :header-rows: 1

   * - Set c
     - Used for
     - Reset, taps 0 to 4
   * - 0
     - subbands 2 to B-3
     - 32, 64, 64, 64, 32
   * - 1
     - subband 0
     - 0, 0, 128, 80, 48
   * - 2
     - subband 1
     - 0, 48, 96, 64, 48
   * - 3
     - subband B-2
     - 48, 64, 96, 48, 0
   * - 4
     - subband B-1
     - 48, 80, 128, 0, 0
   * - time
     - every subband
     - 0, 64, 128, 64

STATUS.PENDING is high from a COMMIT write, a core request or an APB reset until
the core has acknowledged. After ``rst_n`` falls, with ``presetn`` high, it reads
high from the fifth rising ``pclk`` edge on and falls only once the core has
applied its copy. STATUS.BUSY is set by a refused commit and stays set until
written with 1.

Register lock
~~~~~~~~~~~~~

Firmware can lock the pilots and coefficients after writing them at
start-up, so that a stray write can't change them until the next APB reset.
LOCK is CONTROL bit 1, an APB register beside BYPASS with the same reset.
Like every APB register it is unknown after power-up and may be left set by
scan test, so the APB reset that comes first clears it (Resets).

* A CONTROL write with bit 1 set sets LOCK. A write with bit 1 clear leaves it
  as it is, and BYPASS takes bit 0 of every CONTROL write, locked or not.
  CONTROL bit 1 reads LOCK.
* While LOCK is set, a write to COMMIT, PILOT_i, FREQUENCY_c_t or TIME_t
  changes nothing and completes with ``pslverr`` high. A locked COMMIT sends
  no set and leaves STATUS.PENDING and STATUS.BUSY as they are, whether a
  request is pending or not.
* The write that sets LOCK completes as any CONTROL write. The next transfer
  is the first that LOCK refuses.
* Reads of every register, and writes to CONTROL, STATUS, the counters,
  COUNTER_CLEAR and unmapped addresses, are served as without LOCK.
* Only an APB reset clears LOCK. A core reset leaves it set.

``pslverr`` is decided at the setup phase. It is high in two cases only.

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``pslverr``
     - Effect
   * - COMMIT write while a request is pending, LOCK clear
     - high
     - no set sent, STATUS.BUSY set
   * - COMMIT, PILOT_i, FREQUENCY_c_t or TIME_t write while LOCK is set
     - high
     - nothing changes
   * - every other transfer, unmapped addresses included
     - low
     - as described above

Counters
~~~~~~~~

The four counters saturate at 0xFFFF and clear at a core reset and by
COUNTER_CLEAR. The core sends a snapshot of all four to the APB side
continuously. A count reaches its register within 16 ``pclk`` cycles of the
event.

* PARITY_ERRORS counts each symbol of an accepted stream whose parity fails
  when it is read from the delay line. Symbols outside a stream are not counted,
  so words never written after power-up cause no count.
* HISTORY_ERRORS counts, for each pass and subband, each history slot that the
  pass reads and uses whose parity fails. A slot is used only if it was written
  earlier in the same stream: pass 1 reads slot 0, pass 2 slots 0 and 1, and
  pass e from 3 on slots (e-3) to (e-1) mod 4.
* FRAME_ERRORS counts missing and misplaced frames.
* REJECTED_FRAMES counts frames sampled with ``din_valid`` high in idle that
  could not start a stream, and every frame sampled in drain.

Counter clear
~~~~~~~~~~~~~

COUNTER_CLEAR lets firmware clear the counters without a core reset, which
would also drop the stream and the active configuration.

* A write with bit n set clears counter n. Any subset clears in one write, a
  write of zero does nothing, and the register reads zero.
* Call W the rising ``pclk`` edge that samples the write's access phase. Each
  named counter is cleared in one ``clk`` cycle that ends at the third or
  fourth rising ``clk`` edge after W, chosen for each bit alone, so two
  counters of one write may clear one cycle apart. The clear acts as a
  synchronous reset of that counter at that edge. The counter then counts
  events from the next cycle on and saturates at 0xFFFF as before.
* An event is applied when its counter takes it. A frame sampled at edge n is
  applied, as a frame error or a rejected frame, at edge n + 2. Whether an
  event applied within 32 ``clk`` cycles of W is counted depends on the
  crossing; events applied earlier are cleared and events applied later are
  counted.
* While neither reset is asserted between W and the read, a read whose setup
  phase is sampled at the 17th rising ``pclk`` edge after W or later returns
  only events applied after the clear. The clear reaches the core within one
  ``pclk`` cycle, and the next snapshot reaches the register within 16 ``pclk``
  cycles, as for any event. Earlier reads return the old count or the new one.
* After a core reset the counters read as after any core reset. After an APB
  reset the registers read zero, then possibly one snapshot taken before the
  reset, then the core's counts.

Memories and parity
~~~~~~~~~~~~~~~~~~~

Parity is even: the parity bit is the XOR of the bits that it covers. A
mismatch is counted and the value is used as read.

* Delay line, one ``fakeram7_256x34`` per subband. A word is
  {parity_b, symbol_b, parity_a, symbol_a}: bits 33 and 16 are parity, each over
  its 16-bit symbol. symbol_a is the earlier of two consecutive symbols.
* History, ceil(B/32) pairs of ``fakeregfile_32x46``, addressed by subband mod 32.
  The first of a pair holds slots 0 and 1, the second slots 2 and 3. A word is
  {parity, F_I, F_Q} of the odd slot in bits [45:23] over those of the even slot
  in bits [22:0]. Epoch e writes slot e mod 4 with the write mask. Subband s is
  read in one cycle and written two cycles later, so a read and a write never
  meet on one address.

Resets
------

Both resets are asserted asynchronously and released through synchronizers.
Either may be asserted at any time, alone or with the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - The other domain sees
   * - ``rst_n``
     - 4 ``clk`` cycles, ``clk`` running
     - stream state, counters, active configuration (to reset values), the
       partitions' control; not the memories or the datapath
     - STATUS.PENDING while the core fetches its copy; counters read their old
       values until the first snapshot after the reset, then zero
   * - ``presetn``
     - 4 ``pclk`` cycles, ``pclk`` running
     - every APB register, LOCK included, the commit handshake; then an
       automatic commit of the reset values
     - the core applies the reset values at its next apply point; the stream
       runs on

The minimum lengths flush the synchronizers of the domain being reset. Every
APB register, LOCK included, is unknown after power-up and holds shifted data
after scan test, so an APB reset of the minimum length comes before the first
configuration after either. The counter clear crossing needs no longer reset. From power-up its random state
may clear a counter once, at one of the first three ``clk`` edges, which the
first core reset covers, since counters are undefined until then.

Core reset
~~~~~~~~~~

* The output registers of ``dout_valid``, ``dout_frame`` and ``dout_data`` load
  zero at the fourth rising edge of ``clk`` after ``rst_n`` falls, so the
  receiver samples zero from the fifth edge on. What they load at the first
  three edges may still be correct outputs of accepted symbols. An edge
  counts here once ``rst_n`` has fallen at least 0.3 ns before it at the
  pins, since the core reset reaches its last flops later than the clock at
  the slow corner. A later fall counts from the next edge.
* A running stream is dropped. Nothing is accepted while ``rst_n`` is low.
* From the fall of ``rst_n`` the core asks the APB side for a fresh copy of
  the hold register (the last committed set). A commit that waits in the core
  at the reset serves as that copy. Every frame sampled with ``rst_n`` high
  before the copy has been applied is rejected and counted, from the first
  edge after release on, so no stream runs on reset values by accident.
* The core applies the copy only once the partitions have left reset. A frame
  sampled at one of the first four rising edges of ``clk`` after ``rst_n``
  rises is therefore rejected and counted even when the copy is already at the
  core, as after a long reset, and the first frame that can start a stream is
  sampled at the fifth.
* With ``presetn`` low or ``pclk`` stopped the copy waits, and so do streams,
  once an APB reset of the minimum length has run since power-up or scan test.
  Before that the core may apply an unknown set and start streams on it.
* The first frame after the copy starts a stream as in idle.

APB reset
~~~~~~~~~

* The APB logic leaves reset through a two-stage synchronizer, at the second
  rising edge of ``pclk`` after ``presetn`` rises. A transfer is served when its
  setup phase is sampled at the third such edge or later. Earlier transfers,
  and every transfer while ``presetn`` is low, have no effect, read zero and
  give ``pslverr`` low. ``pready`` is always high.
* A transfer whose setup phase is sampled at the second edge is served in
  part. A write to a register that loads at the access phase (CONTROL, PILOT,
  FREQUENCY, TIME, STATUS.BUSY and COUNTER_CLEAR) takes effect, while a
  COMMIT write is ignored with ``pslverr`` low and a read returns zero.
* After release, the block commits the reset values (not the shadow registers)
  by itself. A COMMIT write before the core has acknowledged that commit is
  refused. Shadow writes from the first served transfer on are kept.
* An APB reset clears LOCK, so the first served transfer can write every
  register again. A core reset does not clear LOCK. A CONTROL write
  with bit 1 set at the second edge loads at its access phase and sets LOCK.
* Counter registers read zero until the next snapshot, then the core's counts.
* An APB reset clears no counter.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A commit and the core's fetch after a reset: a COMMIT whose setup phase comes
  before the APB side has seen the fetch is sent, and its request serves both.
  A later one finds PENDING high and is refused.
* An APB reset while a commit waits in the core for its apply point: the
  commit is withdrawn, unless that point comes within one ``pclk`` cycle plus 3
  ``clk`` cycles of the fall of ``presetn``. The active set then stays until
  the automatic commit lands.
* A commit reaching the core in the same cycle as a frame in idle: the frame is
  rejected and the set applied. The crossing time decides which of two nearby
  events comes first; either order is correct.
* A commit and a grid edge: the set applies at the first grid edge after the
  request has been seen. A commit within the crossing time of a grid edge may
  apply at that edge or the next one.
* The history is read two cycles before it is written for each subband, so the
  two never meet. The delay-line memory is written and read on alternate
  cycles.
* A counter event and a snapshot on the same edge: the event is in that
  snapshot.
* A counter event in the cycle in which a clear of that counter is applied: the
  clear wins and the event is not counted.
* A second COUNTER_CLEAR write while the first is crossing: APB transfers are
  at least two ``pclk`` cycles apart and a clear reaches the core within one,
  so the first has been applied before the second arrives. Each is applied in
  its own cycle, whether it names the same bits or others.
* A clear applied in the cycle of a snapshot: that snapshot holds the count
  before the clear, with the cycle's events; the next one holds the count after
  it.
* A clear and a core reset: the counter holds the events applied after the
  later of the clear and the core's release, whichever order they come in. A
  clear that lands while the core is in reset changes nothing.
* An APB reset while a clear crosses: the clear still applies, since the
  COUNTER_CLEAR pulse register takes its reset at a ``pclk`` edge, where the
  pulse ends anyway. An APB reset never starts a clear.
* A COUNTER_CLEAR write in the first transfer that is served after an APB reset,
  or in the first ``pclk`` cycle after ``rst_n`` rises, is applied as in normal
  operation.

Partition interface
-------------------

The four partitions are identical. Partition p serves subbands pN to pN+N-1
and its ports carry them in that order (index i is subband pN+i).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing and meaning
   * - ``din_data``
     - in
     - 16N
     - From the top pins, registered at the west pins
   * - ``din_valid``, ``din_frame``
     - in
     - 1
     - Accepted valid and frame; the partition's pin register holds, after
       edge n+1, the values for the symbol sampled at edge n
   * - ``pil_phasor``
     - out
     - 18N
     - Phasor i in [18i+17:18i], P_I in the upper 9 bits
   * - ``pil_valid``
     - out
     - 1
     - High for one cycle; the stripe samples it at edge n+4 for a pilot
       sampled at edge n
   * - ``srf_point``
     - in
     - 24
     - S_I in [23:12], S_Q in [11:0]
   * - ``srf_index``
     - in
     - ceil(log2 N)
     - Subband index i within the partition
   * - ``srf_valid``
     - in
     - 1
     - One point a cycle; the point of each subband from the pass at grid
       edge G is sampled between edges G+8 and G+60
   * - ``cfg_pilot``
     - in
     - 2N
     - Pilot pattern of the partition's subbands; the value registered at the
       pins at edge n+2 removes the pilot sampled at edge n
   * - ``cfg_bypass``
     - in
     - 1
     - Registered at the pins; the value registered at edge G+2 serves the
       epoch whose grid edge is G
   * - ``sts_parity_count``
     - out
     - ceil(log2(N+1))
     - Parity mismatches among accepted symbols read in that cycle
   * - ``dout_data``
     - out
     - 16N
     - From a register at the east pins
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is synchronous and comes from the stripe's reset pipeline
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - Test; ``test_mode`` takes the reset straight from the pin
