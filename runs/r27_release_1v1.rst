.. ======================================================================
.. r27_release_1v1.rst
.. Clean-checkout sign-off of both releases and release run of 1.1
.. ======================================================================

==============================================================
r27: release run of commit 5df3f98, release 1.1 with 1.0
==============================================================

A fresh clone of main at 5df3f98, with ``build/`` linked to an empty folder
under ``/var/cache`` and an empty home folder, ran at eight threads, one
after the other:

1. ``make signoff THREADS=8``: 76 min 35 s of wall time, exit 0. It built
   release 1.0 from the sources and signed it off with its own checks,
   then built release 1.1 on release 1.0's database and signed it off with
   its own checks.
2. ``signoff run signoff/tubeworm_kf.toml -D variant=eco -D tag=-eco
   --release -j 8 --out build/eco/signoff/r27-release``: 29 min 14 s,
   exit 0.

The clone has no copy of the locked limits beside it, so the lock check
did not apply in either run; in the work tree (r26) it passed. The commits
after 5df3f98 change ``doc/``, ``README.md`` and ``runs/`` other than
``runs/signoff.csv``, and add the picture of release 1.1's layout (a make
target and a line of ``flow/picture.tcl``), none of which ``make
signoff`` or the sign-off command reads or runs.

1 make signoff
==============

The steps took the times of the following table, read from the files'
times and the sign-off command's own counts.

=========================================================  ========
Step                                                       Minutes
=========================================================  ========
release 1.0: synthesis to GDS and views                    5
release 1.0: sign-off command                              20
release 1.0: own checks                                    9
release 1.1: patched tree, synthesis, ECO stage and views  4
release 1.1: sign-off command                              28
release 1.1: own checks                                    10
=========================================================  ========

Release 1.0's final DEF is byte for byte that of r11 (SHA-256
``a82b4cf5...``), and release 1.1's that of r23 and r26 (SHA-256
``bc482e12...``). The built LEF and timing models of both releases equal
the committed ones.

.. code-block:: text

    SIGNOFF PASS tubeworm_kf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    own check equivalence-final: pass
    own check scan-sim: pass
    own check fourstate: pass
    own checks: 7 passed, 0 failed
    sign-off command exit status (release 1.0) 0
    SIGNOFF PASS tubeworm_kf-eco: 30 passed; not applicable: lock, antenna, levels, faults
    own check eco-equivalence-final: pass
    own check eco-scan-sim: pass
    own check eco-fourstate: pass
    own checks: 7 passed, 0 failed
    own check eco-own-checks: pass
    own check eco-frozen-check: pass
    sign-off command exit status (release 1.1) 0

Release 1.1's ``record`` check passed 18 of 18 items, every figure equal
to the one that r26 recorded. Its main figures: setup +25.2 ps at SS, hold
+4.9 ps at FF (the scan link of r26), port register skew 14.0 ps, clock
slew 46.6 ps at TT, drop 1.58% and 1.65%, 35.80 mW, 57,010 cells after
synthesis and 65,285 placed, 400,475 um of wire, 0 router and DRC
violations, LVS pass, coverage 99.7% and 99.8%, 30 of 30 and 20 of 20
mutants, 812 cycles, 85.8% and 48.0% converged and no duplicate event.
The sign-off command counts 17,621 nets that the ECO routed again, where
the stage counted 13,874 (r23); the two count differently, and the
difference was not traced.

The ECO's figures before and after, both from the sign-off command in
this run, are given in the following table. Power and drop are
estimates.

=========================  ============  ============
Figure                     Release 1.0   Release 1.1
=========================  ============  ============
setup, SS, ps              +26.3         +25.2
hold, FF, ps               +5.5          +4.9
drop, VDD and VSS          1.60%, 1.67%  1.58%, 1.65%
router and DRC violations  0, 0          0, 0
wire length, um            365,659       400,475
cells placed               59,245        65,285
cell area, um2             9,592.4       10,214.0
power, workload, mW        35.74         35.80
=========================  ============  ============

The own proof of release 1.1's final netlist passed both steps of r25,
and the scan shift simulation traced chains of 1,865 flops (0, 1 and 3
to 6, inverting), 1,866 (chain 2, not inverting) and 89 (chain 7,
inverting), with no wrong bit.

2 Release run of 1.1
====================

The release run judged release 1.1's layout, built by step 1, with every
check and nothing pending, and wrote no figures:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  rtl          7 of 7 items passed, 1015 s
    PASS  drc          3 of 3 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  gatesim      24 of 24 items passed, 1742 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tubeworm_kf-eco: 30 passed; not applicable: lock, antenna, levels, faults

Its report marks the run as a release run, with no check left unrun.

3 Second clean checkout (r28)
=============================

A second fresh clone, of 4bd6258 (the commits after 5df3f98 up to the
README's line for the picture target), with an empty build folder and an
empty home folder, ran ``make signoff THREADS=8`` again: 80 min 24 s,
exit 0. Both final DEFs were the same byte for byte (``a82b4cf5...`` and
``bc482e12...``), and it gave the same verdicts:

.. code-block:: text

    SIGNOFF PASS tubeworm_kf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    sign-off command exit status (release 1.0) 0
    SIGNOFF PASS tubeworm_kf-eco: 30 passed; not applicable: lock, antenna, levels, faults
    sign-off command exit status (release 1.1) 0

Every own check of both releases passed. The landing check (``.ci/run``)
passed on a clean clone of 4bd6258 with an empty home folder in 12 min
15 s.

4 Not done
==========

Release 1.0's release run was not repeated; it is r11. The 1.1 views were
not read back as the chip reads them. The hold aim of +5 ps at FF is
missed by 0.1 ps (r26), and no hold buffer was added for it.
