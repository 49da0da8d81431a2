Mauritius-PNC integration notes
===============================

Mauritius-PNC is delivered to chip integration as one hard block, ``pnc_top``.
It holds the stripe, with the APB registers, the Wiener passes and the two
history register files, and four copies of the hardened partition
``pnc_part``, each with eight delay-line memories. The chip places two copies
of the block, one per polarization. This note says what the block needs from
the chip around it and what it hands over. The behaviour at the ports is in
the interface specification.

Every measured figure below comes from a run of ``make signoff``, which
rebuilds both levels from RTL and runs sign-off and our own checks on them.
Release 2.1 is the hand-off. It is release 2.0 with two repairs of the core
reset's handling in the stripe, both levels laid out again from RTL (the note
Release 2.1). Release 2.0 had laid release 1.7's function out again from RTL
on every layer, on release 1.5's floorplans (the note Release 2.0).
Releases 1.6 and 1.7 had added the derotator's symmetric clamp ([-127, 127])
and CONTROL.LOCK to release 1.5's layout by metal-only ECOs on spare cells
(the notes Symmetric clamp, release 1.6 and Register lock, release 1.7). In
2.0 both are in the RTL, and the spare cells are all back and unused, 640 in
each partition and 432 in the stripe (the note Release 2.0, Netlists).
Release 1.5 added the spare cells to release 1.4, the 1.2 GHz speed grade,
whose one layout is signed off at the specification's 1.075 GHz (930 ps) and
at 1.2 GHz (833 ps). Function, ports, register map and latency are release
1.7's, and outline, pins and bumps release 1.4's.

For integration, release 2.1 changes nothing in pins, outline, straps or
bumps. What is new against release 2.0:

* The top's timing views, netlist and parasitics, from the new layout. The
  partition's layout and views are release 2.0's byte for byte.
* The stripe's scan chains, stitched again on the new placement. Release
  2.0's test patterns do not serve 2.1, and patterns are generated again
  from 2.1's netlists (see Test).
* After a core reset the first frame that can start a stream is sampled at
  the fifth ``clk`` edge after ``rst_n`` rises, and the chip reads STATUS
  from the fifth ``pclk`` edge after ``rst_n`` falls (see Alignment of the
  two copies).
* After power-up and after scan test the chip gives an APB reset before it
  configures the block and before its first frame (see Test).

CONTROL bit 1 sets LOCK until the next APB reset, as in release 1.7 (the
interface specification, Register lock).

Figures marked 2.1 or ``release_2_1`` come from the release run of 2.1.
Figures marked 2.0 or ``trial_2_0`` come from run ``trial_2_0``, whose final
DEFs and sign-off figures the release run ``release_2_0`` reproduced byte for
byte. They stand for the partition of 2.1, which is release 2.0's. Figures of
earlier releases name their release or run. Where a figure depends on the
grade, we give it at both. The bump tables below are release 2.1's, which
``make views`` checks line for line, and release 1.5's stand in the note
Hand-off tables of release 1.5.

``make signoff`` compares release 2.1's views with release 1.7's, which the
tree keeps in ``tests/cases/release_1_7``, and allows no planned difference
(``tests/cases/release_1_7/changes_2_0.toml``). On ``release_2_1`` it found
none, the bump currents aside (RELEASE COMPARE PASS, 0 differences). Release
1.7's views equal release 1.6's, 1.6's equal release 1.5's, and 1.5's equal
release 1.4's in ``tests/cases/release_1_4``, each with no difference planned
or found.

The floorplan, as drawn by ``make top-layout-picture`` (north at the top):

.. image:: layout.png
   :width: 376

The README opens with release 2.0's routed top, drawn by ``make
top-routed-picture TOP_RUN=main PART_RUN=main``
(``flow/pnc_top/routed_picture.py``) from the final DEF of the top and of the
partition. It is turned a quarter to the left, with north at the left and
the west edge at the bottom. Placed logic cells are grey, signal wires take
one colour a layer from M2 to M7, the grid's M5 and M6 straps are grey and
the top's M7 straps violet. The M8 and M9 mesh is a light stipple, the
delay-line memories are green and the history register files orange, and the
bump pads' M9 strips are red for VDD and blue for VSS.

Pins and placement
------------------

* Die 138.24 x 414.72 um, as in release 1.3, with the partitions
  from north to south P0, P1, the stripe, P2 and P3. Each partition is
  129.6 x 86.4 um and stands 4.32 um from the west edge. The northern
  partitions are placed R0 and the southern ones MX.
* Every signal pin is on M4 at the west or the east edge. The north and south
  edges have none.
* The west pins span x 0 to 0.084 um and the east pins x 138.156 to
  138.24 um. Release 1.3 moved the east pins 8.64 um west of release 1.2's,
  and every release since keeps every pin where release 1.3 had it.
* ``din_data[128p+127:128p]`` enters on the west edge level with partition p,
  and ``dout_data`` leaves on the east edge in the same order. Bit 0 of each
  group lies at the group's end nearer the stripe.
* Signal routing inside the block stays on M7 and below, and M8 and M9 carry
  its supply mesh. The LEF abstract blocks M1 to M8 over the whole outline, and
  M9 holds the supply pins, so the chip routes nothing across the block.

Pins of ``pnc_top`` from the hand-off LEF of release 2.1 (``release_2_1``),
each edge from south to north. The span is the pins' centres, from the die's
south edge. Every span is the same as in release 1.3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - Count
     - Span (um)
   * - West
     - ``din_data[511:384]`` (P3)
     - in
     - M4
     - 128
     - 1.548 to 84.876
   * - West
     - ``din_data[383:256]`` (P2)
     - in
     - M4
     - 128
     - 96.588 to 179.916
   * - West
     - ``scan_in[19:0]``, ``scan_en``, ``test_mode``
     - in
     - M4
     - 22
     - 190.716 to 196.188
   * - West
     - ``paddr[11:0]``, ``pwdata[31:0]``, ``psel``, ``penable``,
       ``pwrite``, ``pclk``, ``presetn``
     - in
     - M4
     - 49
     - 196.428 to 208.908
   * - West
     - ``din_valid``, ``din_frame``, ``clk``, ``rst_n``
     - in
     - M4
     - 4
     - 209.196 to 209.964
   * - West
     - ``pready``, ``pslverr``, ``prdata[31:0]``
     - out
     - M4
     - 34
     - 210.204 to 218.796
   * - West
     - ``scan_out[19:0]``
     - out
     - M4
     - 20
     - 219.084 to 224.028
   * - West
     - ``din_data[255:128]`` (P1)
     - in
     - M4
     - 128
     - 234.828 to 318.156
   * - West
     - ``din_data[127:0]`` (P0)
     - in
     - M4
     - 128
     - 329.868 to 413.196
   * - East
     - ``dout_data[511:384]`` (P3)
     - out
     - M4
     - 128
     - 1.548 to 84.876
   * - East
     - ``dout_data[383:256]`` (P2)
     - out
     - M4
     - 128
     - 96.588 to 179.916
   * - East
     - ``dout_valid``, ``dout_frame``
     - out
     - M4
     - 2
     - 206.844 to 207.852
   * - East
     - ``dout_data[255:128]`` (P1)
     - out
     - M4
     - 128
     - 234.828 to 318.156
   * - East
     - ``dout_data[127:0]`` (P0)
     - out
     - M4
     - 128
     - 329.868 to 413.196
   * - North, south
     - none
     -
     -
     - 0
     -

That makes 1,155 signal pins, 641 on the west edge and 514 on the east edge.
On ``release_2_1`` the release comparison read the same abstract as release
1.7's, 138.24 x 414.72 um with 1,157 pins, 1,155 of them signal
(``build/views_logs/release_compare.rpt``). ``make abstract-check`` found
every port of the final netlist as a LEF pin and a GDS label on the same side
and layer, on a LEF and a GDS die of 138.24 x 414.72 um, and so it did for
the partition on its own die (ABSTRACT CHECK PASS on ``release_2_1`` for both
levels).

The block lands on the package's 50 um bump array with its bump (0, 0) at
(19.12, 32.36) um from its origin. The origin therefore lies 19.12 um west and
32.36 um south of the package bump under that pad, as in release 1.3. In
release 1.2 it lay 23.44 um west, so from release 1.3 the origin sits 4.32 um
further east on the array, and the die stays centred on it. With the bumps
where they were, the chip sees the west pins 4.32 um further east and the east
pins 4.32 um further west than release 1.2's.

Clocks
------

* ``clk`` clocks the whole datapath, in function at 930 ps (1.075 GHz) or
  833 ps (1.2 GHz) by grade, and at 10 ns in shift. The constraints take the
  period from ``CLOCK_PERIOD`` and read 930 ps without it. Its tree starts at
  the stripe's west end and reaches the four partitions with equal latency,
  balanced against their own insertion delay. Port registers in the stripe
  and in every partition copy lie within 14.7 ps of the mean arrival at every
  corner on ``release_2_1``, the most at SS in the stripe, against a limit of
  30 ps (``make top-port-skew``).
* ``pclk`` clocks the APB registers only, at 10 ns at both grades,
  asynchronous to ``clk``. On ``release_2_1`` it reaches them 92 to 259 ps
  after its pin at SS (``make top-clock-latency``).
* The block was closed with a ``BUFx4_ASAP7_75t_L`` driving every input
  (``set_driving_cell`` in the constraints, and no ``set_input_transition``),
  and sign-off's port settings give every input that driver and every output
  a 10 fF load. On the flat netlists of ``release_2_1`` this gives a 37.5 ps
  transition at ``clk`` at SS, 25.6 ps at TT and 19.6 ps at FF, and 6 to
  53 ps at the other inputs, the most at ``scan_in[5]`` at SS and TT and at
  ``test_mode`` at FF (``make top-clock-latency``). The Liberty models
  were written without the driving cell, so their arcs take the transition of
  the chip's own driver.

The tree and its delays are the same at both grades, since one layout serves
both. Insertion delay from the ``clk`` pin on ``release_2_1``, rising edge,
from the final netlists of both levels with sign-off's extraction. The mean is
over the 16,988 registers on ``clk`` (``make top-port-skew``). The earliest
and latest are over every clock pin, memories included, with the 0.95 and 1.05
derates, as ``make top-clock-latency`` reports them. At every corner the
earliest is the stream control's register ``u_stream.draining`` in the
stripe. At SS the latest is the pass sequencer's register
``u_pass.used_slots[1]`` in the stripe. At TT and FF it is the clock pin of a
delay-line memory, in ``u_part2`` at TT and in ``u_part3`` at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Transition at ``clk`` (ps)
     - Mean at the registers (ps)
     - Earliest to latest (ps)
   * - SS
     - 37.5
     - 288.4
     - 252.6 to 330.8
   * - TT
     - 25.6
     - 215.8
     - 186.8 to 244.6
   * - FF
     - 19.6
     - 174.8
     - 149.4 to 199.4

The port budgets count from the mean arrival at the block's registers, so
the chip's tree sees them after the insertion delay above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block at 1.075 GHz (930 ps)
     - Outside the block at 1.2 GHz (833 ps)
   * - ``din_data``, ``din_valid``, ``din_frame``
     - ``clk``
     - 370 ps before the register at the pin, hold 0
     - 370 ps before the register at the pin, hold 0
   * - ``dout_data``, ``dout_valid``, ``dout_frame``
     - ``clk``
     - 420 ps after the register at the pin, hold 0
     - 420 ps after the register at the pin, hold 0
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 200 ps, static in function
     - 200 ps, static in function
   * - APB inputs and outputs
     - ``pclk``
     - 4.5 ns of the 10 ns cycle each way, hold 0
     - 4.5 ns of the 10 ns cycle each way, hold 0
   * - ``rst_n``
     - ``clk``
     - asynchronous, released within 930 ps, see Resets
     - asynchronous, released within 833 ps, see Resets
   * - ``presetn``
     - ``clk``
     - asynchronous, released within 4.5 ns, see Resets
     - asynchronous, released within 4.5 ns, see Resets
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - not timed in function, see Test
     - not timed in function, see Test

The budgets at the block's pins are the specification's and do not scale with
the period. At 1.2 GHz the chip keeps the same time outside the block, and the
block gives up the 97 ps inside it. Of the pins, only the release of ``rst_n``
follows the core cycle.

Both clocks carry 30 ps setup and 8 ps hold uncertainty.

Inside the block the partition's constraints, which its hand-off SDC holds,
share each cycle with the stripe. The partition keeps 310 ps after its stripe
input delay and 340 ps before its stripe output delay at both grades, so only
the stripe interface's budgets move with the period. Its west and east budgets
are the top's 370 and 420 ps plus 40 ps for the top's port buffer and wire.
Every budget counts from the partition's mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports of ``pnc_part``
     - Budget
     - 1.075 GHz (930 ps)
     - 1.2 GHz (833 ps)
   * - ``din_data`` (west)
     - input delay, not scaled
     - 410 ps
     - 410 ps
   * - ``dout_data`` (east)
     - output delay, not scaled
     - 460 ps
     - 460 ps
   * - Stripe inputs and ``scan_in``
     - input delay, the period less 310 ps
     - 620 ps
     - 523 ps
   * - Stripe outputs and ``scan_out``
     - output delay, the period less 340 ps
     - 590 ps
     - 493 ps

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low. Either may be asserted
at any time, asynchronously, alone or with the other, and each is released
through a two-stage synchronizer of its domain. The interface specification,
Resets, gives their minimum lengths, which flush the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Released
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - at the second rising edge of ``clk`` after the pin rises
   * - ``presetn``
     - 4 ``pclk`` cycles, with ``pclk`` running
     - at the second rising edge of ``pclk`` after the pin rises, with
       transfers served from the third

The release of ``rst_n`` is bounded to one core cycle from the pin, 930 ps or
833 ps by grade. The release of ``presetn`` is bounded to 4.5 ns, as an APB
input is, at both grades. In release 1.3 it had one core cycle as well, but
every register it reaches is on ``pclk``. Neither reset has a hold check. In
the Liberty models each bound is an ordinary setup check of the reset against
its clock (see Timing models).

Flat timing at SS meets the ``rst_n`` bound with 506.1 ps to spare at 930 ps
on ``release_2_1``, at the two stages of the core reset's synchronizer, the
only flops that ``rst_n`` reaches in function, and at 833 ps with 409.1 ps
(``make top-flat-timing``).

After ``rst_n`` falls the stream outputs read zero from the fifth ``clk`` edge
on, counted from the first edge that comes at least 0.3 ns after the fall at
the pins. In the timed simulation of release 2.1 at SS, a fall a quarter
period before an edge (232 ps at 930 ps, 208 ps at 833 ps) reached some
flops up to 21 ps inside their setup window, and the outputs read zero one
edge later. In shift, with ``test_mode`` high, each reset bypasses its synchronizer and
comes straight from the pin.

APB
---

The configuration port is an AMBA APB slave in the ``pclk`` domain, described
in the interface specification, Configuration and Registers, with the
register map and reset values. The chip provides ``pclk`` at 100 MHz,
``presetn`` and an APB master. The block leaves 4.5 ns of each 10 ns cycle
outside it on either side, from the master's flops to the block's inputs and
from the block's outputs to the master's flops.

* ``paddr`` is a 12-bit byte address whose bits [1:0] are ignored.
* ``pready`` is always high, so no transfer waits. ``pslverr`` is high only for
  a refused commit and a locked write.
* A commit reaches the core within 40 ns. The configuration and status
  crossings lie inside the block.
* The core cycle at which a write takes effect depends on the ratio of the two
  clocks, so it differs between the grades.

Alignment of the two copies
---------------------------

Each copy hands every symbol on exactly 208 cycles after it was sampled, in
both modes of ``cfg_bypass`` and in every state (the interface specification,
Conventions). Sign-off's workload run of ``release_2_1`` measured 208 cycles at
both grades, and every port's latency is release 1.7's. The latency is
counted in cycles, about 193 ns at 1.075 GHz and 173 ns at 1.2 GHz. Since the
latency never depends on data or state, the X and Y outputs stay
aligned as long as both copies sample their inputs on the same ``clk`` edge.
The chip feeds both from the same core clock, and its tree reaches both
copies' ``clk`` pins with equal latency. Both copies then add the same
insertion delay above.

Which frame starts a stream does depend on state. A frame sampled before a
copy has applied its configuration after a reset is rejected, and the
crossing time varies by a cycle (the interface specification, Core reset and
Configuration). The chip therefore sends the first frame to both copies only
once both have applied their configuration, which STATUS.PENDING shows by
falling (the interface specification, Registers). After a core reset the chip
reads STATUS from the fifth ``pclk`` edge after ``rst_n`` falls, since PENDING
rises only once the core's fetch has crossed.

Power
-----

Supply enters only at the package bumps over the block. The bump plan is
fixed by the package and the block's grid is designed to it. The chip lands
on the block's M9, which the LEF abstract gives as the VDD and VSS pins.

* VDD where column plus row is even and VSS where it is odd, 12 bumps a rail.
* Each pad is a group of M9 strips with V8 arrays down to every M8 strap of
  its rail beneath it.
* From release 1.1 the GDS labels each pad with its net on M9's label layer
  (GDS 90/2), at the pad's centre. Release 1.0's GDS labels VDD and VSS on
  M1, M2, M6 and M8 only.
* M9 and M8 form a power-only mesh. M9 fills the bands between the bump
  columns, and within a column each pad's strips run on towards the next pad
  of their rail. Beside each outer column M9 has one strap a rail, where
  release 1.2 had two.
* M7 straps stand every 2.88 um, 46 a rail (every 4.32 um in release 1.3), at
  the same offset from the partitions' west edge. They land on every M6 supply
  pin of the partitions that they cross, about one and a half times as often
  as in release 1.3. Two signal corridors over the inner partitions and the
  stripe keep M7 free of straps.
* Over the two history register files the top's own M5 straps stand every
  0.54 um (1.08 um in release 1.3).

Supply current and peak power at each grade on ``release_2_1``, at the workload's
activity (``make top-power``, ``build/signoff-top/power_breakdown.rpt``
and ``build/signoff-top-1200/power_breakdown.rpt``), with each rail's current
at 1.25 times that power and 0.7 V. The specification's figures count each
256x34 memory at 1.6 mW and each 32x46 register file at 0.6 mW at 1.075 GHz,
and at 1.786 and 0.670 mW, scaled with the clock, at 1.2 GHz. Sign-off's power
adds each memory's table power from its typical-only view, which is heavier
and the conservative case for the chip's supply. At 1.2 GHz sign-off counts
the memories' fixed power unscaled, at 1.6 and 0.6 mW, as its locked limits
hold them, so its figures at that grade are 6.1 mW short of the scaled figures
over the block. All of these rest on the memories' figures and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.075 GHz, by the specification's memory figures
     - 1.075 GHz, by sign-off's power (conservative)
     - 1.2 GHz, by the specification's memory figures, scaled
     - 1.2 GHz, by sign-off's power (fixed memory power unscaled)
   * - Each partition copy (mW)
     - 24.78, of it 12.80 memories
     - 49.10
     - 27.64, of it 14.29 memories
     - 53.15
   * - Stripe (mW)
     - 6.05, of it 1.20 register files
     - 17.89
     - 6.74, of it 1.34 register files
     - 19.77
   * - Block, peak (mW)
     - 105.15
     - 214.28
     - 117.30
     - 232.38
   * - Block at 1.25 times (mW)
     - 131.44
     - 267.85
     - 146.62
     - 290.48
   * - Current a rail at 1.25 times (mA)
     - 187.8
     - 382.6
     - 209.5
     - 415.0

Release 2.0 read 214.38 and 232.49 mW for the block at sign-off's power (its
run record). The bumps of the middle column carry most
of the current. At 1.075 GHz they carry up to 30.0 mA, at the VSS bump at
(69.12, 32.36), against 8.3 to 12.3 mA at the outer columns. At 1.2 GHz
they carry up to 33.4 mA at the same bump, against 9.2 to 13.7 mA. Bump currents were drawn at the specification's figures alone. At
sign-off's power each rail carries 2.04 times as much at 1.075 GHz, and
1.98 times at 1.2 GHz with the memories' fixed power unscaled.

Bump currents at 1.2 GHz on ``release_2_1``, at 1.25 times the grade's peak
power by the scaled memory figures, from the same drop analysis
(``build/signoff-top-1200/spec_drop/bump_currents.csv``). Each rail adds up
to 209.5 mA, with VDD from 9.2 to 32.7 mA and VSS from 10.3 to 33.4 mA. The currents at 1.075 GHz are in the table Bumps of pnc_top below.

.. list-table:: Bump current at 1.2 GHz (mA)
   :header-rows: 1

   * - Row
     - y (um)
     - Column 0, x 19.12 um
     - Column 1, x 69.12 um
     - Column 2, x 119.12 um
   * - 0
     - 32.36
     - VDD, 11.7
     - VSS, 33.4
     - VDD, 13.2
   * - 1
     - 82.36
     - VSS, 11.1
     - VDD, 31.3
     - VSS, 12.6
   * - 2
     - 132.36
     - VDD, 11.0
     - VSS, 27.1
     - VDD, 12.4
   * - 3
     - 182.36
     - VSS, 10.3
     - VDD, 24.3
     - VSS, 12.2
   * - 4
     - 232.36
     - VDD, 9.2
     - VSS, 21.6
     - VDD, 10.9
   * - 5
     - 282.36
     - VSS, 12.0
     - VDD, 27.6
     - VSS, 13.7
   * - 6
     - 332.36
     - VDD, 11.7
     - VSS, 31.8
     - VDD, 13.3
   * - 7
     - 382.36
     - VSS, 11.2
     - VDD, 32.7
     - VSS, 12.4

The static drop budget is 3% per rail at 1.25 times the workload's power,
shared as 1.7% for the top, 0.5% inside a partition and 0.2% held back. The
flat drop of both levels at the specification's figures is 0.74% on VDD and
0.85% on VSS at 1.075 GHz on ``release_2_1``, and 0.83% and 0.94% at
1.2 GHz. At sign-off's power it is 1.47% and 1.54% at 1.075 GHz, and 1.58%
and 1.69% at 1.2 GHz, where sign-off's power counts the memories' fixed power
unscaled
(``make top-ir-map``, ``build/signoff-top/ir_map/ir_map.rpt`` and
``build/signoff-top-1200/ir_map/ir_map.rpt``).

Worst instance of each flat drop on ``release_2_1``, with the nearest bump of
its rail. Places count from the die origin. The same instances are the worst
at both grades.

.. list-table::
   :header-rows: 1

   * - Power
     - Net
     - Drop at 1.075 GHz
     - Drop at 1.2 GHz
     - Instance
     - At (um)
     - Nearest bump (um)
     - Distance (um)
   * - Specification's figures
     - VDD
     - 0.74%, 5.21 mV
     - 0.83%, 5.81 mV
     - repair buffer ``rebuffer2239`` of the stripe
     - 83.05, 207.09
     - 69.12, 182.36
     - 28.4
   * - Specification's figures
     - VSS
     - 0.85%, 5.92 mV
     - 0.94%, 6.61 mV
     - repair buffer ``rebuffer2239`` of the stripe
     - 83.05, 207.36
     - 69.12, 232.36
     - 28.6
   * - Sign-off's power
     - VDD
     - 1.47%, 10.27 mV
     - 1.58%, 11.09 mV
     - delay-line memory ``g_slice[7].u_slice.u_delay_line`` of ``u_part3``
     - 106.90, 22.32
     - 119.12, 32.36
     - 15.8
   * - Sign-off's power
     - VSS
     - 1.54%, 10.75 mV
     - 1.69%, 11.81 mV
     - register file ``u_history.g_pair[0].g_half[0]``
     - 59.20, 206.50
     - 69.12, 232.36
     - 27.7

Sign-off holds each level to its share at sign-off's power. On ``release_2_1``
the top reads 7.68 mV (1.10%) on VDD and 8.60 mV (1.23%) on VSS at 1.075 GHz,
and 8.43 mV (1.20%) and 9.45 mV (1.35%) at 1.2 GHz, against 1.7%. Both rails
are worst at the register file ``u_history.g_pair[0].g_half[0]``. Release
2.0's partition, which 2.1 keeps, reads 2.26 mV (0.32%) and 2.34 mV (0.33%)
at 1.075 GHz, and 2.43 mV (0.35%) and 2.61 mV (0.37%) at 1.2 GHz on
``trial_2_0``, against 0.5%. The figures at 1.2 GHz rest on sign-off's power,
which counts the memories' fixed power unscaled. Release 2.1 keeps release
1.4's grid, whose denser M7 straps and register file M5 straps (the note
Speed grade 1.2 GHz, release 1.4, Power grid and drop) took the top's VSS
from 11.35 mV on ``release_1_3`` to 8.63 mV on ``trial_1_4`` at 1.075 GHz.
The middle column's M9 strips between its pads stay three on VDD and two on
VSS, and neither fallback of that plan (M7 back at 4.32 um, or doubled M5
straps in the partition's west gap) was needed.

The check also holds our drop analysis against sign-off's, both at sign-off's
power and over the same source boxes. On ``release_2_1`` this item passed at
both grades, and every instance of both levels agrees with sign-off's to the microvolt, against
the check's limit of 5% of sign-off's worst drop. The drops and bump currents
in this section come from that analysis.

The tables below are written by ``scripts/grid_plan.py`` from the routed top's
final DEF and the partition LEF that the top was built with. ``make views``
writes them into ``build/views/pnc_top/pnc_top_grid_plan.rst`` and fails where
they differ from this note. Offsets and extents count from the die origin, a
partition's pins from its own origin. Each bump's current is at 1.25 times the
specification's peak power at 1.075 GHz, from the drop analysis of release
2.1's layout on ``release_2_1``
(``build/signoff-top/spec_drop/bump_currents.rpt``), and adds up to P/V on
each rail.

.. csv-table:: Bumps of pnc_top
   :header: "Column", "Row", "Net", "x (um)", "y (um)", "Pad (um)", "M9 strips", "Current (mA)"
   :widths: 8, 8, 8, 10, 10, 12, 8, 12

   0, 0, VDD, 19.12, 32.36, 14 x 16, 5, 10.5
   0, 1, VSS, 19.12, 82.36, 14 x 16, 5, 9.9
   0, 2, VDD, 19.12, 132.36, 14 x 16, 5, 9.9
   0, 3, VSS, 19.12, 182.36, 14 x 16, 5, 9.3
   0, 4, VDD, 19.12, 232.36, 14 x 16, 5, 8.3
   0, 5, VSS, 19.12, 282.36, 14 x 16, 5, 10.7
   0, 6, VDD, 19.12, 332.36, 14 x 16, 5, 10.5
   0, 7, VSS, 19.12, 382.36, 14 x 16, 5, 10.0
   1, 0, VSS, 69.12, 32.36, 14 x 16, 5, 30.0
   1, 1, VDD, 69.12, 82.36, 14 x 16, 5, 28.1
   1, 2, VSS, 69.12, 132.36, 14 x 16, 5, 24.3
   1, 3, VDD, 69.12, 182.36, 14 x 16, 5, 21.8
   1, 4, VSS, 69.12, 232.36, 14 x 16, 5, 19.4
   1, 5, VDD, 69.12, 282.36, 14 x 16, 5, 24.8
   1, 6, VSS, 69.12, 332.36, 14 x 16, 5, 28.5
   1, 7, VDD, 69.12, 382.36, 14 x 16, 5, 29.3
   2, 0, VDD, 119.12, 32.36, 14 x 16, 5, 11.8
   2, 1, VSS, 119.12, 82.36, 14 x 16, 5, 11.3
   2, 2, VDD, 119.12, 132.36, 14 x 16, 5, 11.1
   2, 3, VSS, 119.12, 182.36, 14 x 16, 5, 10.9
   2, 4, VDD, 119.12, 232.36, 14 x 16, 5, 9.8
   2, 5, VSS, 119.12, 282.36, 14 x 16, 5, 12.3
   2, 6, VDD, 119.12, 332.36, 14 x 16, 5, 11.9
   2, 7, VSS, 119.12, 382.36, 14 x 16, 5, 11.1

.. csv-table:: Bump current by rail
   :header: "Net", "Bumps", "Total (mA)", "Highest (mA)", "Lowest (mA)"
   :widths: 10, 10, 15, 15, 15

   VDD, 12, 187.8, 29.3, 8.3
   VSS, 12, 187.8, 30.0, 9.3

.. csv-table:: Supply straps of pnc_top
   :header: "Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)", "Left out (um)"
   :widths: 6, 6, 10, 7, 7, 8, 6, 16, 34

   M1, VDD, horizontal, 0.018, 0.54, 0.27, 768, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M1, VSS, horizontal, 0.018, 0.54, 0, 769, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M2, VDD, horizontal, 0.018, 0.54, 0.27, 768, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M2, VSS, horizontal, 0.018, 0.54, 0, 769, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VDD, vertical, 0.12, 4.32, 0.792, 32, y 0.247 to 414.473, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VDD, vertical, 0.12, 0.54, 56.892, 10, y 199.5 to 214.992, none
   M5, VDD, vertical, 0.12, 0.54, 76.332, 10, y 199.5 to 214.992, none
   M5, VDD, vertical, 0.12, single, 136.524, 1, y 0.247 to 414.473, "from y 87.233 to 94.207, 182.273 to 232.447 and 320.513 to 327.487"
   M5, VSS, vertical, 0.12, 4.32, 0.6, 32, y -0.023 to 414.743, over 2 fakeregfile_32x46 and 4 pnc_part
   M5, VSS, vertical, 0.12, 0.54, 56.7, 11, y 198.768 to 215.604, none
   M5, VSS, vertical, 0.12, 0.54, 76.14, 11, y 198.768 to 215.604, none
   M5, VSS, vertical, 0.12, single, 136.716, 1, y -0.023 to 414.743, "from y 87.503 to 94.477, 182.543 to 232.717 and 320.499 to 327.757"
   M6, VDD, horizontal, 0.544, 4.32, 1.72, 96, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M6, VDD, horizontal, 0.288, 1.08, 199.644, 15, x 56.608 to 81.252, every strap from x 61.812 to 76.272
   M6, VSS, horizontal, 0.544, 4.32, 1.08, 96, x 0 to 138.24, over 2 fakeregfile_32x46 and 4 pnc_part
   M6, VSS, horizontal, 0.288, 1.08, 199.26, 16, x 56.64 to 81.632, every strap from x 62.16 to 75.328
   M7, VDD, vertical, 0.544, single, 1.36, 1, y 1.448 to 414.16, "from y 88.392 to 92.168, 183.432 to 230.408 and 321.672 to 325.448"
   M7, VDD, vertical, 0.544, 2.88, 7.92, 46, y 1.448 to 414.16, "x = 28.08, 30.96, 33.84, 102.96, 105.84, 108.72, 111.6 from y 94.968 to 321.128"
   M7, VSS, vertical, 0.544, single, 2.832, 1, y 0.808 to 411.752, "from y 87.752 to 91.528, 183.16 to 229.768 and 321.16 to 324.808"
   M7, VSS, vertical, 0.544, 2.88, 6.48, 46, y 0.808 to 411.752, "x = 26.64, 29.52, 32.4, 35.28, 104.4, 107.28, 110.16 from y 93.16 to 319.752"
   M8, VDD, horizontal, 2, 6, 5.16, 69, x 0 to 138.24, none
   M8, VSS, horizontal, 2, 6, 2.16, 69, x 0 to 138.24, none
   M9, VDD, vertical, 2, 128.16, 5.56, 2, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 13.12, 3, y 40.36 to 373.36, at 6 bump pads
   M9, VDD, vertical, 2, 6, 32.6, 5, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 63.12, 3, y 41.36 to 374.36, at 6 bump pads
   M9, VDD, vertical, 2, 6, 82.6, 5, y 4.16 to 414.16, none
   M9, VDD, vertical, 2, 6, 113.12, 3, y 40.36 to 373.36, at 6 bump pads
   M9, VSS, vertical, 2, 128.16, 2.56, 2, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 16.12, 2, y 41.36 to 374.36, at 6 bump pads
   M9, VSS, vertical, 2, 6, 29.6, 5, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 66.12, 2, y 40.36 to 373.36, at 6 bump pads
   M9, VSS, vertical, 2, 6, 79.6, 5, y 1.16 to 411.16, none
   M9, VSS, vertical, 2, 6, 116.12, 2, y 41.36 to 374.36, at 6 bump pads

.. csv-table:: Supply pins of pnc_part
   :header: "Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Count", "Extent (um)"
   :widths: 8, 8, 12, 10, 10, 10, 8, 20

   M6, VDD, horizontal, 0.544, 4.32, 1.72, 20, x 0 to 129.6
   M6, VSS, horizontal, 0.544, 4.32, 1.08, 20, x 0 to 129.6

.. csv-table:: M7 landing points on the partitions
   :header: "Copy", "Origin (um)", "Orientation", "VDD", "VSS", "Crossings without a via"
   :widths: 12, 18, 12, 12, 12, 20

   u_part0, "4.32, 328.32", N, 880, 900, 0
   u_part1, "4.32, 233.28", N, 740, 760, 0
   u_part2, "4.32, 95.064", FS, 740, 760, 0
   u_part3, "4.32, 0.024", FS, 880, 900, 0

Source of the specification's drop case
---------------------------------------

In the specification's case our drop analysis feeds each bump of the top as a
16 um square on its pad, and the bump currents above count every M9 node of
the pad as held at the rail's voltage. ``make top-spec-drop`` now checks this
in the top's current tables before the partition runs (``scripts/spec_drop.py
pads``, report ``bump_pads.rpt``). The tables give no node voltages, so a node
counts as held when M9 edges that carry no current join it to a node whose
only current leaves on one edge, which only a source can feed. On release
2.1's layout (``release_2_1``) every M9 node of all 24 pads is held at
1.075 GHz and at 1.2 GHz, 8,000 nodes with 300 or 400 a pad (BUMP PADS
PASS). The bump currents
and drops above therefore stand, and every ``make signoff`` runs the check at
both grades. The source files in ``tests/cases/spec_sources_small_pads``
shrink one VDD source to 2 um and move one VSS source 5 um east. On release
1.4's layout (the ``release_1_4`` build) the check then fails with 383 of 400
nodes untied at (69.12, 82.36) and 110 of 400 at (69.12, 32.36). That case
was not run again on 2.1's layout.

.. list-table::
   :header-rows: 1

   * - Sources (``release_1_4`` layout, 1.075 GHz)
     - Pads with untied nodes
     - Untied M9 nodes
     - Result
   * - 16 um square a bump
     - 0 of 24
     - 0 of 8,000
     - pass
   * - ``spec_sources_small_pads``
     - 2 of 24
     - 493 of 8,000
     - fail

Placing the two copies
----------------------

The package's bump array has a 50 um pitch, with VDD where column plus row is
even, and both copies of the block land on it. The block's bumps follow the
same rule, in all 24 rows of the bump table above and of the bump table in
release 1.3's hand-off views. Its bump columns and rows lie symmetrically about
the block's centre lines (19.12 + 119.12 = 138.24 um and 32.36 + 382.36 =
414.72 um), so a mirrored copy still has its pads on the 50 um grid.

We take the first copy at N. The second copy's lower-left corner lies dx
pitches east and dy pitches north of the first's, in whole 50 um pitches. Its
bump (c, r) then meets the package bump (c', r') counted from the first copy's
bump (0, 0), and keeps its net only where c' + r' and c + r are both even or
both odd.

.. list-table::
   :header-rows: 1

   * - Orientation of the second copy
     - Bump (c, r) meets package bump
     - Rails kept when dx + dy is
     - Rails swapped when dx + dy is
   * - N (R0)
     - (dx + c, dy + r)
     - even
     - odd
   * - FN (MY, mirrored about the y axis)
     - (dx + 2 - c, dy + r)
     - even
     - odd
   * - FS (MX, mirrored about the x axis)
     - (dx + c, dy + 7 - r)
     - odd
     - even
   * - S (R180)
     - (dx + 2 - c, dy + 7 - r)
     - odd
     - even

Mirroring about the y axis maps column c to 2 - c, which keeps the parity of
c + r. Mirroring about the x axis maps row r to 7 - r, which flips it, so an
FS or S copy keeps its rails only at an odd dx + dy. A swapped copy puts all 12
VSS pads on VDD bumps and all 12 VDD pads on VSS bumps.

* Each copy is placed N or FN, with dx + dy even. The first copy may equally be
  FN.
* FN puts the pins of the west edge on the east edge and those of the east
  edge on the west edge, in the same order from south to north.
* FS and S are not used. They keep the rails at an odd dx + dy, but they move
  the signal pins off the M4 tracks of an N copy. Every pin's centre lies
  12 nm above a multiple of the 48 nm M4 pitch from the block's lower edge,
  and 36 nm above one when mirrored. No whole number of 50 um pitches makes up
  the 24 nm between them.
* The turned orientations (E, W, FE, FW) are not used. They put the M4 signal
  pins on the north and south edges, across M4's horizontal direction, and
  make the 3 by 8 bump array 8 by 3.
* Where one M4 track grid runs over both copies, dy is also a multiple of 3,
  since 150 um is 3,125 tracks and 50 or 100 um is no whole number of them.

The die is 138.24 um wide and 414.72 um high, so a second copy needs dx of at
least 3 beside the first or dy of at least 9 above it.

.. list-table::
   :header-rows: 1

   * - Second copy, N or FN
     - dx
     - dy
     - Between the dies (um)
     - Rails
   * - beside, same height
     - 3
     - 0
     - 11.76
     - swapped, not used
   * - beside, 50 um higher
     - 3
     - 1
     - 11.76
     - kept
   * - beside, same height
     - 4
     - 0
     - 61.76
     - kept
   * - above, 50 um east
     - 1
     - 9
     - 35.28
     - kept

At dx = 3 and dy = 1 the copies stand staggered by 50 um, which puts their M4
tracks on different grids. Where one M4 track grid runs over both, the copies
stand dx = 4 apart at the same height. Stacked, dy = 9 needs dx = 1 or another
odd step, and keeps the M4 grid.

Hand-off views
--------------

``make signoff`` builds both levels from a clean checkout, and ``make views``
then collects the hand-off views into ``build/views``. Every view comes from the
routed database of its level. The chip needs those of ``pnc_top``. The
partition's are there for the record of how the top was built.

In release 2.1 the top's views come again from the main top's routed database
and its sign-off run, and the partition's from its own routed database and
sign-off run. Releases 1.6 and 1.7 took them from the ECOs' databases. Within
``make signoff``, ``make views`` compares the top's and the partition's LEF
abstracts, the strap and bump plan and the bump table with release 1.7's
hand-off views, which the tree keeps in ``tests/cases/release_1_7``. It fails
on any difference but the bump currents, and release 2.1 plans none
(``tests/cases/release_1_7/changes_2_0.toml``). On ``release_2_1`` it found
none (RELEASE COMPARE PASS, 0 differences,
``build/views_logs/release_compare.rpt``).

* Both LEF abstracts are release 1.7's, with the same outline, pins, pin
  order and obstructions.
* The strap plan and the M7 landing points on the partitions are release
  1.7's.
* Every bump current changes, and no bump moves.

The timing views, netlists and parasitics are new with the layout and are not
compared. Nor are the scan chains, which change (see Test). In release 1.4 the
strap plan last changed, with the top's M7 straps every 2.88 um and the
register files' M5 straps every 0.54 um (the note Speed grade 1.2 GHz,
release 1.4, Hand-off figures that change).

The views hold one set of models, SDC and parasitics for both grades. The SDC
takes the period from ``CLOCK_PERIOD``, 930 ps when it is unset and 833 ps at
the fast grade.

The comparison leaves out the Liberty models, which ``make model-check``
reads.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - ``pnc_top`` with the partitions' cells merged, and ``pnc_part``
     - the flow's stream-out and merge, and for ``pnc_top`` a supply label on
       each M9 pad, which the main flow adds after the merge
       (``scripts/supply_labels.py``)
   * - LEF abstract
     - ``pnc_top`` and ``pnc_part``
     - abstract writer of the router, from the routed database, rewritten by
       ``scripts/handoff_lef.py`` with obstructions on M1 to M8 (M1 to M6 for
       ``pnc_part``) over the whole outline, and the supply pins on M9 (M6
       for ``pnc_part``), where the level above lands
   * - Liberty, functional, one file a corner (``pnc_top_slow``,
       ``_typical``, ``_fast``)
     - ``pnc_top`` and ``pnc_part``
     - timing model of the routed database with sign-off's extraction, one
       corner a session, from the functional constraints without a driving
       cell
   * - Liberty, shift, one file a corner (``pnc_top_shift_slow``,
       ``_typical``, ``_fast``)
     - ``pnc_top``
     - the same from the shift constraints
   * - Netlist
     - both levels
     - the routed database, with fill and taps left out
   * - SPEF, one file a corner
     - both levels
     - the extraction that sign-off uses, whose rules give the same RC at
       SS, TT and FF
   * - SDC
     - both levels, ``func`` and ``shift``
     - ``constraints/``
   * - Strap and bump plan
     - ``pnc_top``
     - ``scripts/grid_plan.py``, from the final DEF and the drop analysis's
       bump currents, as tables and a bump CSV
   * - Manifest
     - both levels
     - ``scripts/views_manifest.py``, with each file's level, kind, corner or
       mode, size and sha256, the commit and the runs it came from

The partition's models, which the top was built and timed with, are
timed from the partition's sign-off extraction and keep the scan ports' setup
checks, so that the top's shift timing reaches the chains inside the
partitions.

Timing models
-------------

The chip times ``pnc_top`` from its Liberty models, the functional one in
function and the shift one in shift, one of each a corner. In shift the test
clock mux moves the APB registers onto ``clk`` and the scan ports are timed,
which the functional model cannot show. Each model keeps the block's own
insertion delay in its arcs from ``clk`` and ``pclk``. One set of models serves
both grades, and the chip times it at its own period. Its arcs are new in
release 2.1, from the top's new layout.

* The constraints' 0.95 and 1.05 derates are already in the model's setup and
  hold checks, but not in its clock-to-output arcs. The chip must derate the
  model's clock-to-output arcs as it derates its own cells. Left underated,
  the outputs come out 5% optimistic.
* The reset and crossing bounds of the constraints
  (``set_max_delay -ignore_clock_latency``) cannot be honoured by a model that
  folds the insertion delay into its checks. The model carries them as
  ordinary setup checks against the clock that the model names, ``clk`` at
  ``rst_n``, ``pclk`` at ``presetn`` and both at ``scan_en``. The chip times
  them as such, without ``-ignore_clock_latency`` and without hold at the
  resets.
* Memory timing rests on the memories' typical-only views with a 10% derate
  at every corner, so each arc that passes through a memory is an estimate.
  The block's port arcs start or end at registers at the pins and pass
  through none.

``make model-check`` compares each model with the flat timing of the routed
netlists, port by port, and fails where a model is more than 5 ps optimistic
or leaves untimed a path that the netlist times. On ``release_2_1`` it passed,
in both modes at SS and FF, with the views' Liberty models of both levels
(MODEL CHECK PASS). The top's model was at most 2.28 ps optimistic, in hold at
the scan inputs in shift at FF. The model of release 2.0's partition, which
2.1 keeps, was at most 4.39 ps optimistic, in hold at ``srf_point`` at SS in
both modes. The typical corner was not compared, and the check reads the
specification's grade; the models hold no period, so they serve both.

Test
----

* ``shift`` mode: ``test_mode`` and ``scan_en`` high and ``clk`` at 10 ns
  (100 MHz). The APB registers are clocked from ``clk`` through a test clock
  mux, so ``pclk`` may stop. Each reset comes straight from its pin, and the
  chip holds both high while it shifts.
* In function the chip holds ``test_mode`` and ``scan_en`` low.
* After scan test, as after power-up, the chip gives an APB reset of at least
  4 ``pclk`` cycles before it configures the block and before its first frame,
  since the APB registers, CONTROL.LOCK among them, hold shifted data.
* Every clock gate passes the clock while ``scan_en`` is high.
* Scan inputs and outputs have 4 ns outside the block each way in shift, at
  10 ns. They are not timed in function.

Scan chains of release 2.1 on ``release_2_1``, traced and shifted through the
final netlists (``make scan-shift``). Chains 0 to 15 are those of release
2.0's partition, which 2.1 keeps. The stripe's chains are stitched again on
the new placement, so release 2.0's test patterns do not serve 2.1. Patterns
are generated again from 2.1's netlists, with the lengths and polarities below.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Where
     - Flops a chain
   * - 0 to 15
     - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - four in partition p, the odd ones inverting
     - 914 and 915
   * - 16 to 18
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - stripe, ``pclk`` registers last, not inverting
     - 794
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - stripe, ``pclk`` registers last, inverting
     - 795

All 17,809 scan flops sit on a chain, 3,658 in each partition copy and 3,177
in the stripe, and random bits shifted through all 20 chains came out intact
(SCAN SHIFT PASS). LOCK is an ordinary scan flop of the stripe. The stitcher
cuts the stripe's flops, sorted from south to north, into four bands, and the
northern band takes the one left over, so chain 19 holds 795 flops. Each
flop's inverted output drives the next scan input, so a chain of odd length
inverts. Release 1.7 had chain 17 at 795 and inverting, with the lock's spare
flop on it, and the other stripe chains at 794. The 200 spare flops, 32 in
each partition copy and 72 in the stripe, are tied and on no chain.

A chain of 915 flops takes 9.15 us to load at 100 MHz. Shift runs at 10 ns at
both grades, so its timing is the same at both. The flat timing of
``release_2_1`` in shift leaves 8.3 ps of hold slack at FF, at the scan input
of ``g_slice[1].u_slice.u_delay_line.read_word[7]`` in each partition copy,
and 5.09 ns of setup slack at SS, at the APB read data register
``u_apb.prdata[8]`` (``make top-flat-timing``).
