Hand-off views of release 1.1
=============================

Release 1.1 is the counter-clear ECO on the routed top of release 1.0. The
partitions are 1.0's. The chip lands its supply on the top's M9 bump pads,
and the top's LEF abstract puts VDD and VSS there. We build the 1.1 views
from the ECO's database, check that the chip's plan still holds, and label
the pads in the GDS.

Cause
-----

* The flow's merge labels VDD and VSS on M1, M2, M6 and M8, at the die's
  west edge, and on none of the 24 M9 pads. A layout-versus-schematic run of
  the chip would find no VDD or VSS text on the layer where the LEF pins are.
* The abstract check passed 1.0 all the same, since it asked for a supply
  label on any layer.
* ``make views`` took the top's views from ``build/flow/pnc_top/main``, which
  the ECO leaves as it was, and nothing compared a later top with the plan
  that the chip was built to.

Fix
---

* ``scripts/supply_labels.py`` finds the pads in the merged GDS as groups of
  five M9 strips, 2 by 16 um on a 3 um pitch, takes each strip's net from the
  final DEF's special wiring and puts a text of that net on M9's label layer
  (90/2 in the kit's KLayout layer map) at the pad's centre. It fails on no
  pad, on a pad count other than the bump columns times rows, on a strip
  with no net or a pad of two nets, and on a GDS that is labelled already.
* The ECO's ``eco-final`` keeps the flow's merge as ``6_1_merged.gds`` and
  writes ``6_final.gds`` through the script (rule ``eco-labels``). The
  release's flow is unchanged.
* ``scripts/abstract_check.py`` now asks, on every layer of a supply pin, for
  a GDS text of that net on the layer's label or pin datatype lying inside or
  on one of the pin's LEF shapes, and fails on a text of the other supply
  lying on them.
* ``make views`` takes the top from ``VIEWS_TOP_RESULTS`` and
  ``VIEWS_TOP_SIGNOFF``, the ECO's results and sign-off folder by default.
  It writes the top's abstract in a session of its own, once from the ECO's
  database and once from 1.0's, and the strap and bump plan from both.
  ``scripts/release_compare.py`` fails on any difference in size, pins
  (name, direction, use, layer, shape), obstructions and plan files. The
  manifest names the ECO's patch with its sha256, the sign-off run and the
  comparison. ``make signoff`` builds the 1.1 views from the ECO it has just
  signed off, with the ECO's own bump currents.

The labels on the ECO's GDS::

    SUPPLY LABELS PASS: 24 pads of pnc_top labelled on M9.LABEL 90/2, 12 VDD, 12 VSS

KLayout's ``strmxor`` on the merge and the labelled GDS found 90/2 alone
different, so the rewrite kept every other shape.

Results
-------

In the release run ``release_1_1`` (``runs/release_1_1.rst``), ``make views``
took 24 s after the ECO's sign-off had passed::

    abstract pnc_top 146.88 x 414.72 um, 1157 pins (1155 signal) of 1408 shapes, obstructions on M1 M2 M3 M4 M5 M6 M7 M8
    plan pnc_top_grid_plan.rst 94 lines
    plan pnc_top_bumps.csv 25 lines
    RELEASE COMPARE PASS: 0 differences from the release
    DOC TABLES PASS: 5 tables compared with doc/integration.rst
    VIEWS PASS

The ECO's 45 cells moved one bump's current by 0.1 mA (bump (1, 4), 20.7 to
20.8 mA), and the integration notes carry the 1.1 figure. Before the ECO's
sign-off existed, a trial with 1.0's sign-off folder standing in failed the
manifest, as it should: the ECO's DEF and GDS were no input of either run.

The abstract check, 4 s, on the 1.0 views and on the 1.1 views of that run:

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - 1.0, labels of the net on the pins
     - 1.1, labels of the net on the pins
   * - ``pnc_top``
     - VDD on M9, 137 shapes
     - none (FAIL)
     - 12, one a pad (PASS)
   * - ``pnc_top``
     - VSS on M9, 116 shapes
     - none (FAIL)
     - 12, one a pad (PASS)
   * - ``pnc_part``
     - VDD on M6, 20 shapes
     - 1, at 69.12, 1.72 (PASS)
     - the same GDS (PASS)
   * - ``pnc_part``
     - VSS on M6, 20 shapes
     - 1, at 69.12, 1.08 (PASS)
     - the same GDS (PASS)

On 1.0 the check ended with::

    miss supply VDD: no GDS label of VDD on M9 lies on its LEF shapes
    miss supply VSS: no GDS label of VSS on M9 lies on its LEF shapes
    ABSTRACT CHECK pnc_top FAIL

The partition's GDS labels each supply once on M6 (60/2), on the lowest strap
of its net, which is one of its LEF pin shapes. It passes unchanged.

Seen to fail
------------

* The comparison, on a copy of the views' LEF with ``din_data[7]`` moved
  0.576 um north (``VIEWS_COMPARE_LEF=build/views_bad/pnc_top_moved_pin.lef``)::

      miss pin din_data[7] on M4: 1 shapes in the release, 1 in the views, release only 0 334.416 0.084 334.44, views only 0 334.992 0.084 335.016
      RELEASE COMPARE FAIL: 1 differences from the release

* The comparison, on a plan with the M7 VDD pitch changed from 4.32 to
  8.64 um: two lines differ and it fails.
* The labels, with ``tests/cases/supply_labels_no_pad_config.mk``, whose pads
  are 20 um: ``FAIL no M9 pad in pnc_top``.
* The labels, on a DEF whose pad at 23.44, 32.36 has its five strips on M8:
  ``FAIL pad at (23.440, 32.360) has 5 of 5 strips with no net in the DEF``.
* The labels, on their own output: ``already holds 24 supply labels``.
* The abstract check, on a GDS labelled from a DEF with VDD and VSS swapped:
  24 labels of the other supply on the pins, and no label of either net.

Open and unchecked
------------------

* The check asks for one label a net and layer, not one a pad. The labels
  script checks the pad count.
* Sign-off's ``lvs`` and ``drc`` of the ECO passed on the labelled GDS. No
  check of ours reads the labels beyond the abstract check.
