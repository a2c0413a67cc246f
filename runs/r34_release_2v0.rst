.. ======================================================================
.. r34_release_2v0.rst
.. Release 2.0: clean-checkout sign-off and release run
.. ======================================================================

=====================================================
r34, r35: release 2.0, clean-checkout sign-off
=====================================================

Release 2.0 was signed off from clean checkouts: first of 9f1843a (run
r34), which holds the release layout's flow, views and record, and then
of the release commit (run r35), which adds the register comparison of
run r31, the records and the documents. Each clone was made at
``/work/rel20``-like paths beside the locked copy, so that the lock check
ran, with ``build/`` a link to an empty folder and eight threads in every
step (``make signoff THREADS=8``).

1 Run r34, 9f1843a
==================

``make signoff`` rebuilt the design from synthesis to the GDS and the
views in about 8 minutes. The synthesized netlist and the final DEF
(``bf9a7875...``) were equal byte for byte to those of the work tree's
run r33. The sign-off command's run took 32 minutes and the own checks 12
more.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 639 s
   PASS  ir           2 of 2 items passed, 1595 s
   PASS  mutants      2 of 2 items passed, 1756 s
   PASS  gatesim      24 of 24 items passed, 1894 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure equalled ``runs/signoff.csv``. The drop, on the
bumps centred on the die, was 1.55% on VDD and 1.61% on VSS. Four checks
did not apply: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a
hardened block) and ``faults`` (no project fault is listed).

Every own check passed (``own checks: 8 passed, 0 failed`` and the three
before them):

.. code-block:: text

   own check equivalence-final: pass
   own check scan-sim: pass      (0 to 5: 1,866, 6: 1,860, 7: 89 flops, 0 wrong bits)
   own check fourstate: pass     (every control output known 10,593 cycles after the resets)
   outline_aspect         1.399:1    1.4:1 +/- 0.01      PASS
   start_utilization      52.9%      53% +/- 1           PASS
   slvt_share             4.1%       <= 28%              PASS
   candidate_file_gating  97.9%      >= 90%              PASS
   readout_depth          265 bits   265 bits            PASS
   ir_drop_VDD            1.87%      <= 2%               PASS
   ir_drop_VSS            1.87%      <= 2%               PASS
   gating_share           83.4%      table 15.6, by unit PASS

The own drop estimate takes the SRAMs at their Liberty power at 960 MHz
(18.8 mW) and the cells at their sign-off power, fed at the 80 source
points of each rail in the sign-off configuration.

2 Run r35, the release commit
=============================

The clean-checkout ``make signoff`` of the release commit and the release
run of the sign-off command (``--release``) are recorded in the commit
that follows the release commit.
