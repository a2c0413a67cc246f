.. ======================================================================
.. r24_eco_signoff_2.rst
.. Sign-off of the second ECO layout of release 1.1
.. ======================================================================

================================================
r24: sign-off of the second 1.1 layout
================================================

The sign-off command judged the second ECO layout (r23, DEF SHA-256
``bc482e12...``) in the main work tree, with the frozen table written from
the stage, the goal of no duplicate event and the standard time-outs:

.. code-block:: text

    make eco-signoff THREADS=8

The command passed 29 checks and failed two, ``goals`` and ``record``.
Neither is a fault of the layout:

.. code-block:: text

    FAIL  goals        4 of 5 items passed
            fail pending/bench_duplicate_events: nothing fails under the pending
            row tubeworm_kf-eco:goals:bench_duplicate_events: remove the row
    FAIL  record       12 of 18 items passed
            fail wire_length_um: 4.0047e+05, recorded as 4.5821e+05
    SIGNOFF FAIL tubeworm_kf-eco (not signed off): 29 passed; failed: goals, record

The duplicates goal itself passed (0 duplicate events), so its pending row
was removed. ``record`` compares with the first layout's figures in
``runs/signoff.csv``. The run with ``--record`` that renews them, and the
release run, were not made, and ``record`` stands in ``signoff/pending``.

1 Figures
=========

The main figures are given in the following table beside the first
layout's (r17). Power and drop rest on typical-only SRAM views and are
estimates.

===========================  ============  ============
Figure                       First (r17)   Second
===========================  ============  ============
setup slack, SS, ps          +16.2         +25.2
hold slack, FF, ps           +2.4          +4.9
wire length, um              458,207       400,470
cell area, um2               10,880.5      10,214.0
cells after synthesis        60,989        57,010
power, workload, mW          36.0          35.8
converged, single tracks     86.6%         85.8%
both tracks of a pair        46.8%         48.0%
duplicate events             105           0
event interval, cycles       802           812
===========================  ============  ============

Release 1.0 has +26.3 ps of setup and +5.5 ps of hold. The aim of the
amendment, +20 ps and +5 ps, is met for setup and missed for hold by
0.1 ps.

2 Equivalence
=============

The command's ``equiv`` check passed, 6 of 6 items, at the standard
time-outs, against the full synthesis of the patched RTL, and its ``rtl``
check passed, 7 of 7. The tool row of the first layout was removed. The
project's own proof of the final netlist (``make eco-equivalence-final``)
ended inconclusive on this netlist (exit 2): it found no relation between
registers of the radius table's write path. It is listed in
``signoff/pending`` and was not diagnosed.

3 Own checks
============

The scan shift simulation through every chain, the four-state run, the
layout and drop checks (7 of 7) and the frozen table check passed.

4 Not done
==========

The ``--record`` run, the ``--release`` run and a clean-checkout ``make
signoff`` of this layout were not made. The drop at Hough bank 0 was
judged only by the command's ``ir`` check, which passed.
