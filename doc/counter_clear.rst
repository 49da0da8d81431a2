Counter clear, release 1.1
==========================

Release 1.1 adds COUNTER_CLEAR at offset 0x110, so that firmware can clear the
four status counters without a core reset. The interface specification gives
the register and its outcomes (Counter clear, Where requests meet, Resets). This
note is the change's plan: the logic, the new crossing, its timing, the resets,
and how the change reaches the signed-off layout of release 1.0 as a functional
ECO. The partitions do not change.

Logic
-----

The change is confined to the stripe's APB register file and its status
counters.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Function
   * - ``u_apb.counter_clear[3:0]``
     - ``pclk`` (``apb_clk``)
     - APB reset, synchronous, to 0
     - loads ``pwdata[3:0]`` at the access phase of a write to byte offset
       0x110 (``paddr[11:2]`` = 0x044), and 0 at every other edge
   * - ``u_status.u_clear_sync.stage1[3:0]``, ``stage2[3:0]``
     - ``clk``
     - none
     - two-stage synchronizer of ``counter_clear``
   * - ``u_status.clear_seen[3:0]``
     - ``clk``
     - none
     - ``stage2`` one cycle later

* ``clear[n] = stage2[n] and not clear_seen[n]`` is high for one ``clk`` cycle
  at each rising edge of the synchronized pulse.
* Counter n takes ``core_reset_n and not clear[n]`` as its synchronous reset,
  in its register and in its clock gate's enable. A clear therefore behaves as
  a one-cycle core reset of that counter alone, and an event in that cycle is
  lost.
* The snapshot still loads ``count_next``, which does not see the clear. A
  snapshot in the clear's cycle holds the count before the clear.
* The read multiplexer is unchanged, so word 0x044 reads zero as an unmapped
  word did.

Normal operation
----------------

* Write W samples ``pwdata`` at the access edge. ``counter_clear`` is high for
  exactly one ``pclk`` cycle (10 ns).
* ``stage1`` catches it at the first or second ``clk`` edge after W, ``stage2``
  one edge later, and the clear cycle ends at the third or fourth edge (at most
  4 x 0.93 = 3.72 ns after W).
* The pulse is sampled about ten times, so it cannot be missed. It falls after
  one ``pclk`` cycle, and ``clear_seen`` follows ``stage2``, so one write gives
  one clear cycle.

Snapshot bound
~~~~~~~~~~~~~~

With P = 10 ns and T = 0.93 ns, one loop of the status handshake, from one
snapshot edge to the next, takes at most 4P + 4T: two synchronizer stages and
one registered step on each side, once in each direction. The clear lands by
W + 4T, well before W + P. The next snapshot request is then caught by W + P,
the snapshot in flight is loaded by W + 3P, the next one is taken by W + 3P +
4T and loaded by W + 6P. A read whose setup phase is sampled at the seventh
``pclk`` edge after W is therefore safe. The specification keeps 17, one
``pclk`` cycle for the crossing on top of its 16 for any event, so that the
two bounds read alike, and the testbench checks 17.

Crossing
--------

``u_apb.counter_clear`` to ``u_status.u_clear_sync`` is a level through a
two-stage synchronizer, scheme "synchroniser" like the status and configuration
handshakes. Each bit crosses alone and no bit is combined with another before
the second stage, so bits of one write may be applied in different cycles. That
is allowed, since each counter stands alone.

Resets
------

* Core reset: the synchronizer and ``clear_seen`` have no reset and keep
  running, so a reset neither starts a clear nor repeats one. A pulse that
  arrives while ``core_reset_n`` is low changes nothing, since the counters are
  held at zero.
* APB reset: ``counter_clear`` takes its reset synchronously, at the next
  ``pclk`` edge, where a pulse ends anyway. Its reset value is 0, so a reset
  never makes a rising edge.
* Power-up: ``counter_clear`` and the stages start random, so the crossing may
  clear a counter once, at one of the first three ``clk`` edges. Counters are
  undefined until the first core reset, so this needs no rule. Neither
  minimum reset length grows.

Layout change
-------------

The change is applied to the routed top of release 1.0 by a script, and every
released cell keeps its place.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - APB decode of word 0x044 with ``psel``, ``penable``, ``pwrite`` and the APB
       reset
     - 4
   * - ``counter_clear`` data gates and registers
     - 8
   * - Synchronizers and edge registers (12 flops) and their inverters (12)
     - 24
   * - Counter reset gates (one OA21 each, feeding the counter's existing reset
       gates and clock gate)
     - 4
   * - Timing and hold repair buffers, estimated
     - 20

* Estimate: about 40 logic cells and 20 repair buffers added, none removed
  and none moved. The counters' reset gates are rewired to the new reset nets,
  not replaced.
* Nets: about 45 new nets, the four counters' reset nets, the scan chains
  broken at 16 places and the clock leaves that the 16 flops join. About 90
  nets are routed again. The router may also touch neighbours.
* The 16 new flops are scan flops, stitched into the stripe's nearest chain
  where they are placed. Chain lengths grow by 16 in all.
