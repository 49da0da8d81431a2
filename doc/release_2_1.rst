Release 2.1
===========

Release 2.1 repairs two faults in the stripe's handling of the core reset and
lays both levels out again from the repaired RTL. Ports, pins, outline,
straps, bumps, register map, latency and the partition's RTL stay as in
release 2.0. This note says what changed in the source, what the tests are,
and what the layout and its figures were to show.

Source
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 2.1
   * - ``pnc_stripe_reset``
     - the stream control on the synchronizer's output, the output control
       on two further stages
     - both on ``stream_reset_n``, the two further stages, which is the
       partitions' own timing
   * - ``pnc_stripe_stream``
     - applies a set whenever one waits and the stream allows it
     - applies none while it is in reset
   * - ``pnc_stripe_config``, core side
     - the acknowledge cleared by the core reset
     - the acknowledge has no core reset; it rises only on an apply outside
       reset and falls only after the request
   * - ``pnc_stripe_config``, APB side
     - PENDING from the handshake and the automatic commit
     - PENDING also from the fetch, from the edge at which the APB side sees
       it
   * - ``pnc_stripe_status``
     - snapshot crossing
     - unchanged

Frames after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the stream control left reset two ``clk`` edges before the
partitions. A request that stood at the core at the release, the fetch served
during a long reset or a commit that waited for its grid edge, was applied in
the first cycle, and a frame at the third edge after the release (E3) started
a stream that the partitions never saw. It came out 208 cycles later with
``dout_valid`` and ``dout_frame`` high and zero data, and the epochs after it
lacked its pilot.

From 2.1 the stream control leaves reset with the partitions and applies no
set before that. A frame sampled at E1 to E4 is rejected and counted, and the
first frame that can start a stream is sampled at E5.

Commit after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 a core reset cleared the acknowledge while the request still
stood. The APB side dropped its request on that short pulse, the core applied
the stale request again after the release, and between the two acknowledges
PENDING read 0 for one ``pclk`` cycle. A COMMIT decided there completed with
``pslverr`` low and was dropped at its access phase, and the design's own
check that a commit meets an idle handshake fired.

From 2.1 each phase of the handshake runs whole through a core reset, and the
core applies each request once. The fetch that follows is covered by PENDING
as soon as the APB side sees it, so a COMMIT after the handshake's end is
refused with BUSY, and one decided before the fetch was seen is sent and
serves both.

We read the counter snapshot crossing for the same cause. A core reset drops
the snapshot request, but the core takes no new snapshot for 64 cycles and
never while the APB side's acknowledge is up, so the APB side never copies a
snapshot that moves. An APB reset clears the acknowledge at a ``pclk`` edge,
at least one ``pclk`` cycle after it rose, which the core always sees. It
stays as it was.

Tests
-----

Each test below was seen to fail on release 2.0's RTL and to pass on 2.1's.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
     - On release 2.0
   * - ``reset_release``, ``p833_reset_release``,
       ``p833_reset_release_shifted``, ``n10_reset_release``
     - written by the model: the fetch served during a 40-edge reset and a
       COMMIT that waits for its grid edge, each with the first frame at E3,
       E4 and E5 and a stream after it
     - a stream from E3, ``dout_valid`` and ``dout_frame`` high with zero
       data 208 cycles later
   * - ``make commit-reset``
     - directed bench: both resets, CONTROL written, ``rst_n`` low 4 cycles
       at each ``clk`` edge from 10 to 120 ns after ``presetn`` rises, a
       COMMIT at each of the next ten ``pclk`` edges, then a stream. The
       COMMIT must be refused with BUSY or reach the core, and no assertion
       may fire
     - 12 trials fail at 930 ps and 12 at 833 ps, each with ``pslverr`` low,
       no bypass and the commit check firing

The case generator applies a request that stands at the core at the release
at E4, which the model is told, and stops a case where a fetch may land
within 8 edges of a release without surely standing at it. Its acknowledge
bound is now the specification's 4 to 7 ``pclk`` cycles from the apply (40
to 70 ns), and fifteen cases were written again with it. The locked workload
case and the bench code are unchanged.

Layout and goals
----------------

* Both levels are laid out again from RTL by ``make signoff``, on release
  2.0's floorplans and flow settings, for 833 ps, and signed off at both
  grades. The partition's RTL did not change, so its layout and figures were
  expected to equal release 2.0's.
* The goals stay release 1.4's, as in release 2.0, and so do the four
  configurations.
* The hand-off views are compared with release 1.7's, as in release 2.0,
  with no planned difference.
* The ECO scripts and patches of releases 1.1, 1.6 and 1.7 stay in ``eco/``
  with their make includes, outside the build and CI. Release 2.1 needs none
  of them.
