Mauritius-PNC specification
===========================

Mauritius-PNC removes equalization-enhanced phase noise from one polarization
of a 200G coherent DSP. The dispersion compensator delivers 32 subbands of
8-bit I/Q symbols, one symbol per subband per cycle. Every 64th symbol is a
known QPSK pilot, aligned across subbands. The block estimates the phase
surface over subbands and time from those pilots, derotates every symbol by it
and hands the symbols to the MIMO equalizer exactly 208 cycles after they
arrived. The chip holds two copies, one per polarization, and the equalizer
needs them aligned, so the latency never depends on data or state.

The block is built in ASAP7 at 1.075 GHz (34.4 GBd over 32 subbands), and the
same layout is also signed off as a faster grade at 1.2 GHz (38.4 GBd). It has
a stripe top level ``pnc_top`` and four identical hardened partitions
``pnc_part``. What is seen at the ports and registers is in the interface
specification. This note covers the structure, the clocks, the floorplan and
the grid that the implementation builds on.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level, module and sign-off level
     - ``pnc_top``
   * - Partition, module and sign-off level (``u_part0`` north to ``u_part3`` south)
     - ``pnc_part``
   * - Sizing parameter N, never overridden at instantiation
     - ``pnc_pkg::SUBBANDS_PER_PART`` = 8, accepted from 6 to 10
   * - Core clock, port and timing clock
     - ``clk``, 0.930 ns in ``func`` (0.833 ns at the 1.2 GHz grade), 10 ns
       in ``shift``
   * - APB clock
     - ``pclk``, 10 ns, asynchronous to ``clk``
   * - Resets, both active low
     - ``rst_n`` (core), ``presetn`` (APB)
   * - Modes
     - ``func``, ``shift``
   * - Bench figures of the workload run
     - ``FIGURE symbols_per_cycle``, ``FIGURE latency_cycles``

Every width, count and index follows N. Throughput is 4N symbols per cycle,
32 at N = 8.

Units
-----

Each partition holds N identical subband slices and a little shared control.

* **Input and pilot extraction.** The symbol is registered at the west pin and
  again one stage later, where it lines up with the accepted valid and frame
  that reach the partition two cycles after the top's pins. On an accepted
  frame the symbol is captured and multiplied by the pilot's conjugate with
  adders. The N phasors go to the stripe together on ``pil_phasor``.
* **Delay line.** One single-port 256x34 macro per subband. A word holds two
  symbols with an even parity bit each. Writes and reads alternate by cycle,
  and the read address trails the write address by a fixed count, 98 words,
  that makes the port-to-port latency exactly 208 cycles. So 98 of the 256
  words are in use.
* **Interpolator.** A two-entry queue of surface points, an accumulator with
  six fraction bits and a slope for each subband. At each epoch start the
  accumulator loads S(k) and the slope S(k+1) - S(k), and every symbol adds the
  slope, which gives S(k) + n (S(k+1) - S(k)) / 64 exactly.
* **Derotator.** The delayed symbol times the conjugate of the interpolated
  phasor, rounded and saturated to 8 bits, in four stages. The first
  registers the operands beside the products, the second the six sums of 8 by
  4 bit chunk products (power recovery plan of release 1.2), the third rounds
  and the fourth saturates into the output (speed grade plan of release 1.4).
  Bypass holds the phasor at (1024, 0), which passes the symbol with the same
  latency. The output saturates to [-127, 127], bypass symbols included,
  because the MIMO equalizer negates each component and -128 has no positive
  counterpart.

The stripe holds:

* **Gather.** A register bank for the 4N phasors of an epoch, which all
  partitions deliver on the same cycle.
* **Wiener frequency pass.** One subband per cycle for 4N cycles, five taps
  over subbands s-2 to s+2, with band-edge coefficient sets for subbands 0, 1,
  4N-2 and 4N-1.
* **History.** ceil(4N/32) pairs of 1R1W 32x46 register files addressed by
  subband, each subband's last four filtered phasors with a parity bit each.
* **Wiener time pass.** Four taps over epochs k-2 to k+1, which gives S(k) once
  pilot k+1 has arrived.
* **Return.** One surface point a cycle to each partition on ``srf_*``.
* **Control.** APB register file, clock-domain crossings, reset synchronizers,
  stream control, output control and the status counters. The register file
  holds LOCK, CONTROL bit 1, which firmware sets after start-up. While it is
  set, writes to COMMIT, the pilots and the coefficients change nothing and
  complete with ``pslverr`` high, and only an APB reset clears it (interface
  specification, Register lock).

Latency budget
--------------

A symbol of epoch k needs S(k) and S(k+1). S(k+1) rests on pilot k+2, which
reaches the west pins 128 cycles after the first symbol of epoch k. The other
80 cycles cover the work on that pilot and the trip back, for the last
subband.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input registers and stream-control alignment
     - 2
   * - Pilot capture and removal
     - 2
   * - Trip to the stripe
     - 1
   * - Gather, frequency pass, history and time pass, last subband
     - about 45
   * - Trip back and surface-point register
     - 2
   * - Interpolator load window
     - up to 10
   * - Interpolation, derotator and output register
     - about 10
   * - Spare, taken up by the delay line
     - the rest

The stripe delivers every point of a pass between 8 and 60 cycles after the
pass's grid edge. The interpolator loads epoch k between 190 and 200 cycles
after its grid edge, which is after S(k+1) has arrived and before S(k+2) can
arrive, so a two-entry queue is enough.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Where
     - Use
   * - ``fakeram7_256x34``, 8.93 x 42 um, pins on one long edge (M4)
     - 4N (N per partition)
     - partitions
     - delay line
   * - ``fakeregfile_32x46``, 6.08 x 16.8 um, 1R1W
     - 2 per 32 subbands
     - stripe
     - pilot history

Both sit behind wrappers (``pnc_sram_256x34``, ``pnc_rf_32x46``). The kit ships
no usable simulation model of the register file, so we write our own. The
Liberty views are typical only, so macro timing carries a 10% derate and every
figure that rests on them is an estimate. For power each 256x34 counts 1.6 mW
and each 32x46 0.6 mW.

Clocks, resets and modes
------------------------

* ``clk`` drives everything but the APB register file. Its tree starts at the
  stripe's west end, reaches every partition's ``clk`` pin with equal latency
  (the outer partitions over the inner ones on M7, with a buffer in the
  channel) and is balanced so that the stripe's registers see the same latency
  as the partitions' registers behind their own trees. Port registers in all
  five places lie within 30 ps of the mean arrival at every corner.
* ``pclk`` drives the APB register file only. In ``shift`` a test clock mux in
  a wrapper clocks those registers from ``clk``.
* Control flops reset synchronously from a reset synchronizer of their domain.
  Datapath flops have no reset. Only the synchronizer flops reset
  asynchronously, and they stay off the scan chains. The partitions get the
  core reset through one stripe register and one register at their own pin.
  LOCK is a ``pclk`` register beside BYPASS, so the APB reset clears it and a
  core reset does not.
* ``func``: ``test_mode`` and ``scan_en`` low. ``shift``: both high, ``clk`` at
  10 ns.
* Full scan: 20 chains, four per partition and four in the stripe. The ``pclk``
  registers go at the end of their chains. Every clock gate
  (``pnc_clock_gate``, an integrated gate with its test enable on ``scan_en``)
  passes the clock in shift.
* Each level holds tied spare cells for ECOs on metal alone (the note "Spare
  cells, release 1.5"). They serve no function until an ECO takes them.
  Their flops have clock, data and scan pins tied low and are the only flops
  off the chains.

Floorplan
---------

The outline is a rectangle with two partitions north and two south of a
stripe that holds the interpolator's stripe logic and its register files. Data
enters on the west edge and leaves on the east edge, each partition carrying
its 128 bits straight across. APB, clocks and scan pins enter at the stripe's
west end.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built
   * - Partition core
     - 86.4 um tall (a column of two 42 um macros with 1.2 um keep-outs),
       138.24 um wide from 54% utilization counting cells, taps and macros,
       1.6:1
     - 129.6 x 86.4 um, 11,197 um2 against a goal of at most 11,197.5 um2,
       1.50:1 (138.24 um and 1.60:1 up to release 1.2). The column is a 1.2 um
       keep-out, two 42 um macros 72 nm apart and a 1.128 um keep-out. 52.4%
       at global placement and 54.1% routed in ``trial_1_3``
   * - Stripe
     - about 137 x 36 um
     - 138.24 x 34.56 um, the whole die width
   * - Channels
     - at most 12 um, between P0 and P1, P1 and the stripe, the stripe and P2,
       P2 and P3
     - 8.64 um, and 8.616 um between the stripe and P2, since the mirrored
       copies stand 24 nm north of the plan
   * - Die
     - about 141 x 425 um, P0 at the north edge and P3 at the south
     - 138.24 x 414.72 um, 57,331 um2 against a goal of at most 57,331.5 um2,
       with 4.32 um beside the partitions on each side for the port buffers

The plan column is the floorplan as fixed after the design review (the design
review record, DR7). The built column is what the flows draw from their
floorplan settings since release 1.3, whose partition width the note Area
recovery, release 1.3 derives again from the cell area, with the area goals of
the sign-off configurations. Utilization is as the run ``trial_1_3``
measured it.

The northern partitions are placed R0 and the southern ones MX, so one LEF
serves all four and every interface pin faces the stripe. Partition sizes, the
channels and the stripe are whole multiples of 8.64 um, which holds whole rows
(0.27 um), sites (0.054 um) and the M5 and M6 tracks, so that mirrored copies
keep their pins on track.

Inside a partition the macros stand in four columns of two. The two macros of
a column stand 72 nm apart, because the upper macro's pins would otherwise lie
closer to the lower one's obstruction than M4 spacing allows. The seam comes
off the north keep-out, which is 1.128 um. Each column's pins face a logic
gap, 21.4 um wide between keep-outs, that holds the slices of its two subbands, so a
slice's write, read, interpolator and derotator sit at its macro's pins.
Symbol buses run west to east on M4 and M6, crossing the columns over the
macros on M6. If synthesis gives an aspect ratio outside 1.5 to 1.7 at
86.4 um, the columns become single macros (42 um) and the height follows the
area.

The stripe places the APB logic, crossings and reset synchronizers at its west
end, the gather bank and the Wiener datapath in the middle with the register
files beside them, and the output control at the east end. The outer
partitions' ``pil_*``, ``srf_*`` and clock nets cross the inner partitions on M7
in two corridors, over the first and the last macro column rather than a
derotator gap. The two register files stand in the middle of the stripe,
13.36 um apart, with keep-outs of 1.08 um at their sides and 0.54 um above and
below.

Power grid
----------

Supply enters only at the package bumps over the block. Their centres stand
on a 50 um grid, three columns by eight rows, with VDD where column plus row
is even and VSS where it is odd, 12 bumps a rail. The array is centred on the
die in both axes. The plan asked for the outer rows and columns within 35 um
of the die's edges, and they lie 19.12 um from the west and east edges and
32.36 um from the south and north.

The plan gave each bump a 16 um square landing pad on M9. M9 may be at most
2 um wide, so the built pad is 14 x 16 um, five M9 strips 2 um wide and 1 um
apart, each with V8 arrays down to the M8 straps of its rail beneath.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Cell rails.
   * - M5, M6
     - Partition straps every 4.32 um, M6 0.544 um wide and M5 0.216 um. The
       M6 straps are the partition's power pins. M5 has a second set in each
       derotator gap, with a 2.4 um bus corridor kept open at each macro
       edge.
   * - M7
     - Top straps 0.544 um wide every 4.32 um, at a fixed offset from the
       partitions' west edge, landing on every partition M6 strap they cross.
       Two signal corridors over the inner partitions stay free of them.
   * - M8, M9
     - Top mesh, power only, VDD and VSS interleaved, straps 2 um wide every
       6 um. Each bump feeds the M8 straps of its rail under its pad, and M9
       runs on between the pads of a bump column.

The limit is 3% per rail at 1.25 times the workload's power. Static drop is
linear in current, so that is 2.4% at the workload's power. The levels share
it: 1.7% for the top from bump to partition pin and 0.5% inside a partition,
which is fed only at the M7 landing points. The remaining 0.2% covers drop that
neither level counts. The workload's power here is the peak power with each
memory at the figure of Memories above. Our own script draws the flat map at
1.25 times that power and names each rail's worst instance and its nearest
bump. It also judges the map at 1.25 times sign-off's power, which takes the
memories' Liberty power and is the conservative case.

Timing plan
-----------

* Setup at SS 0.63 V 100 C and hold at FF, both timed at both corners, with
  30 ps setup and 8 ps hold uncertainty and 5% derate. After flop clock to
  output and setup, a stage has about 750 ps of logic and wire inside a level
  and 700 ps between levels at 930 ps, and 653 and 603 ps at the 1.2 GHz
  grade's 833 ps.
* West inputs have 370 ps outside, so each goes straight into a flop at its
  pin. East outputs leave from flops at their pins, with 420 ps outside. APB
  has 4.5 ns each way at 10 ns.
* Macro read data (240 ps with derate) goes into a flop before any parity or
  select logic.
* LVT is the base flavour for flops and the clock tree. SLVT is held to 32% of
  instances and used on critical paths only.
* Exceptions: the APB crossings and asynchronous resets get a maximum delay
  with the hold check removed, and scan inputs and outputs are not timed in
  ``func``. There are no others.

Verification
------------

The interface specification and a bit-exact reference model come first. The
self-checking top-level testbench is written from them, independently of the
RTL. Its runs include a sustained workload (every subband random 16QAM, which
gives throughput, latency and the activity for power), stream start, stop and
quick restart, misplaced and missing frames, clipped pilots, parity injection
at the memory models, every APB register with commits during traffic, and each
reset alone and together in mid-traffic. Each finding of the design review has
a test or run of its own. The test plan is in the verification note.
