.. ======================================================================
.. r18_clean_checkout.rst
.. Clean-checkout sign-off of both releases
.. ======================================================================

=============================================
r18: clean-checkout sign-off of both releases
=============================================

A clean clone of e7352a5, with an empty ``build/`` and an empty home
folder, built both releases (``make views eco-views THREADS=4``) and then
ran ``make signoff THREADS=4``, which signs off release 1.0 and then builds
and signs off release 1.1. While the release 1.0 part ran, the clone was
moved forward to 2776e65 and then 5bf222d, which change only the ECO's
configuration, ``signoff/pending`` and ``runs/signoff.csv``.

1 Release 1.0
=============

The build gave release 1.0's final DEF byte for byte (SHA-256
``a82b4cf5...``), and its LEF and both timing models equal the committed
ones. The sign-off command gave:

.. code-block:: text

    SIGNOFF PASS tubeworm_kf: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults

The own checks then passed: the final netlist proof, the scan shift
simulation of all eight chains, the four-state run (10,559 cycles) and the
seven layout and drop checks (drop 1.91% and 1.87% with Liberty SRAM power,
1.60% and 1.67% in sign-off). The lock check did not apply, because the
clone has no copy of the locked limits beside it.

2 Release 1.1
=============

The same build gave the ECO's final DEF byte for byte (SHA-256
``da62df5f...``) and a LEF and both timing models equal to the committed 1.1 views. Its sign-off
run started at the end of the release 1.0 part and had not completed when
this record was committed, so the clean-checkout sign-off of release 1.1
is not recorded. The release run (``--release``) of the ECO's
configuration was not made, because two items are open (r17).

A separate run of the equivalence check alone at six times the time-outs
left the same 3 Kalman lane registers undecided as at three times, so the
``tool:`` row stands.
