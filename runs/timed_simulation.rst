Simulation with routed delays, release 1.6
==========================================

Until now the bench ran the routed netlists without cell delays, so release
1.6's ECO had never been simulated with them. We now run the routed top with
the delays of both levels at one corner: the APB cases of the patched source
and a scan shift through all twenty chains (``make timed-sim``, run on
release 1.6's build with ``TIMED_BUILD`` pointing at it).

Setup
-----

* The router's timer reads both levels' final netlists and sign-off SPEFs,
  each partition copy's SPEF at its own path, the top's constraints of the
  mode and the SS libraries, and writes one SDF for the whole block. We split
  it into a file for the top and one for each copy, which the simulator
  annotates at the copy's own scope. The partition alone is written too.
* SS with the late derate is the setup-like corner (the files' maximum). The
  same targets take FF and the early derate for a hold-like run.
* The three SPEF names of each sign-off run (``SS``, ``TT``, ``FF``) hold one
  and the same extraction, so the corners differ by their libraries alone.
* Cells are the kit's RVT models with their specify blocks, copied at run time
  as ``_L`` and ``_SL`` cells with 1 ps precision, flops and clock gates
  included. The memories and register files keep the bench's models, which
  have no timing. The simulator times them at their pins from the SDF file.
* Every run starts from X in four states, with timing checks on.

.. list-table::
   :header-rows: 1

   * - File
     - Cells
     - Paths
     - Wires
     - Checks
   * - Top
     - 19,185
     - 194,451
     - 48,422
     - 138,061
   * - Each partition copy
     - 21,577
     - 161,476
     - 52,267
     - 156,427
   * - Whole block
     - 105,493
     - 840,355
     - 257,490
     - 763,769

Every cell, path, wire and check of the five files landed in every run. The
session that writes them reads the flat setup slack at 930 ps as +118.1 ps,
as flat timing gives it for release 1.6, and takes 4 s for the top. Both modes
and the partition alone take 14 s.

Results
-------

APB cases at SS, each at its own period, from one ``make timed-sim`` on 4
threads (17 minutes with the files, the models and the shift). A second run
of ``make timed-apb`` gave the same results:

.. list-table::
   :header-rows: 1

   * - Case
     - Period
     - Result
     - Run time
     - First error
   * - ``config``
     - 930 ps
     - miss
     - 73 s
     - line 144, commit expected pslverr 0, actual 1
   * - ``counter_clear``
     - 930 ps
     - miss
     - 149 s
     - line 119, injected faults 72,576, expected 72,608
   * - ``clear_resets``
     - 930 ps
     - pass
     - 89 s
     -
   * - ``apb_reset``
     - 930 ps
     - pass
     - 48 s
     -
   * - ``p833_config``
     - 834 ps
     - pass
     - 83 s
     -
   * - ``p833_config_shifted``
     - 834 ps
     - pass
     - 81 s
     -
   * - ``p833_counter_clear``
     - 834 ps
     - pass
     - 151 s
     -
   * - ``p833_counter_clear_shifted``
     - 834 ps
     - miss
     - 139 s
     - line 119, injected faults 71,776, expected 71,744
   * - ``p833_clear_resets``
     - 834 ps
     - miss
     - 80 s
     - line 62, injected faults 96, expected 128
   * - ``p833_clear_resets_shifted``
     - 834 ps
     - pass
     - 85 s
     -

Two of the lines that the target printed::

    apb_reset                    pass    48 s, exit 0, annotated 105498 cells, 840355 paths,
      257490 wires, 763769 checks from 5 files; violations 31 at the start, 4 at synchronizers, 0 elsewhere
    TIMED APB FAIL: config counter_clear p833_counter_clear_shifted p833_clear_resets

The cell count takes in the five files' own entries for the top and the
copies. The same cases pass without delays. Besides the first errors above, the
misses show only their consequences. In ``config`` the refused commit leaves
the new coefficients unapplied, so the stream differs from edge 4083 on. In
``p833_clear_resets`` the parity counter reads 96 where the model expects 128,
which is the number of faults that the memories injected. After the first
clock edge, timing checks failed only at synchronizers' first stages (up to
15 a run).

Scan shift of all twenty chains at 100 MHz (``make timed-scan-shift``)::

    SCAN SHIFT PASS 1772 bits over 20 chains

at SS with the late delays (25 s) and at FF with the early ones (25 s), with
no timing violation in either.

Cause of the misses
-------------------

The clock reaches the stripe's registers about 297 ps after the ``clk`` pin at
SS, the memories 324 to 339 ps after it, and the APB synchronizers 132 ps
after ``pclk``. The bench drives and checks at the pins' own edges, so each
miss is a case whose expectation sits within that depth of a clock edge.

* ``config``: the core acknowledges a commit 145 ps before a ``pclk`` edge
  without delays. With them the acknowledge leaves its register about 352 ps
  after the ``clk`` edge, while the synchronizer's clock arrives 277 ps after
  that edge, so it takes the acknowledge one ``pclk`` cycle later. Pending
  then falls 50.2 ns after the apply, where the case allows 40 ns, and the
  commit 50 ns after the apply is refused. The 930 ps cases keep the 40 ns acknowledge bound they
  were written with, while the design holds pending up to 50 ns. The 1.2 GHz
  cases take 80 ns and pass.
* ``counter_clear``, ``p833_counter_clear_shifted``, ``p833_clear_resets``:
  the bench's memory models count injected faults at their clock edge, and
  the bench sets and checks the fault settings at ``pclk`` edges. Each miss
  has a fault action 15, 214 or 227 ps after a ``clk`` edge, inside the
  memories' clock depth, so one cycle of 32 memory writes falls on the other
  side of it. Every case with fault actions at least 353 ps after a ``clk``
  edge passes.

As a check, the zero-delay bench with ``pclk_offset_ps`` 250 ps earlier gives
``config``, ``counter_clear`` and ``p833_counter_clear_shifted`` the same
first error, with the same counts. ``p833_clear_resets`` then fails first on a
read at line 53, since moving ``pclk`` alone also moves the APB side, which
the delays do not. For the same reason ``clear_resets``, ``p833_counter_clear``
and ``p833_clear_resets_shifted`` fail at that offset, though they pass with
the delays, so the offset stands in for the delays only roughly.

No miss points at the design. They stay in the list. Mending them belongs to
the case generator (the 930 ps cases' acknowledge bound, and a margin of one
memory clock depth around fault actions), not to this run.

Release 1.7
-----------

The same targets on the main build ``trial_1_7``, with the lock's patched
source, release 1.7's routed top and the spare list of its ECO
(``TIMED_SPARES_TAKEN``), and the three lock cases added to
``TIMED_CASES``. Every file again landed whole (105,498 cells, 840,355 paths,
257,490 wires, 763,769 checks). At SS:

.. list-table::
   :header-rows: 1

   * - Case
     - Period
     - Result
     - Run time
   * - ``config``, ``counter_clear``
     - 930 ps
     - miss, miss, at the same first errors as release 1.6
     - 71 s, 145 s
   * - ``clear_resets``, ``apb_reset``
     - 930 ps
     - pass, pass
     - 84 s, 52 s
   * - ``p833_config``, ``p833_config_shifted``, with the lock's steps
     - 834 ps
     - pass, pass
     - 108 s, 104 s
   * - ``p833_counter_clear``, ``p833_counter_clear_shifted``
     - 834 ps
     - pass, miss (same first error as release 1.6)
     - 152 s, 136 s
   * - ``p833_clear_resets``, ``p833_clear_resets_shifted``
     - 834 ps
     - miss (same first error), pass
     - 84 s, 85 s
   * - ``lock``
     - 930 ps
     - pass
     - 26 s
   * - ``p833_lock``, ``p833_lock_shifted``
     - 834 ps
     - pass, pass
     - 28 s, 29 s

::

    lock                         pass    26 s, exit 0, annotated 105498 cells, 840355 paths,
      257490 wires, 763769 checks from 5 files; violations 31 at the start, 14 at synchronizers, 0 elsewhere
    TIMED APB FAIL: config counter_clear p833_counter_clear_shifted p833_clear_resets

``config`` stops at its first error (line 144), before its lock steps, as in
release 1.6. The lock's steps therefore ran with delays in the three lock
cases and the two 833 ps configuration cases, all of which pass. At FF with
the early derate (``TIMED_CORNER=FF TIMED_MTM=min``), the scan shift and the
five cases with the lock's steps pass::

    SCAN SHIFT PASS 1771 bits over 20 chains
    TIMED SCAN SHIFT PASS
    TIMED APB PASS

The scan shift at SS passes too (``SCAN SHIFT PASS 1771 bits over 20
chains``), through chain 17 with the lock's spare flop (795 flops). The four
misses are release 1.6's and stay listed.

Bad inputs
----------

* The partition's SDF file given as the top's: 1,653 of 21,578 cells matched,
  360,671 entries not applied, and the case failed.
* The partition's SPEF given as the top's: the timer reported the file as for
  another design and nets without parasitics, and ``timed-sdf`` stopped.

Not run or unchecked
--------------------

* Release 1.7, whose build does not exist yet. Its lock cases join
  ``TIMED_CASES`` when they do.
* The APB cases at FF, the other cases of the bench, and any corner but SS
  and FF.
* The simulator meets the flops' negative hold limits by delaying their data,
  and reports 3,689 checks a copy and 3,206 in the top that it cannot meet
  that way. We did not look at which.
* The memories are timed at their pins from their typical-only views, and
  their models hold no checks of their own.
* The timer leaves out arcs that start at an output (93,786, such as a full
  adder's carry to sum). The models take the sum from the inputs instead.
* Capture in shift mode, and glitch power from these runs.
