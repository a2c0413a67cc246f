.. ======================================================================
.. r20_clean_checkout.rst
.. Clean-checkout sign-off of both releases, completed
.. ======================================================================

=======================================================
r20: clean-checkout sign-off of both releases, complete
=======================================================

A clean clone of 0d168d9, with an empty ``build/`` and an empty home
folder, ran ``make signoff THREADS=4``. It built release 1.0 from the
sources, signed it off with its own checks, then built release 1.1 on
release 1.0's database and signed it off with its own checks. The whole
target took 166 min 52 s of wall time. The commits after 0d168d9 up to the
one of this record change the README, ``runs/``, the reason text of a
pending row, and add a probe script with its own make target (r19), none of
which ``make signoff`` reads.

1 Release 1.0
=============

The final DEF is byte for byte that of r11 (SHA-256 ``a82b4cf5...``), and
the built LEF and both timing models equal the committed ones.

.. code-block:: text

    SIGNOFF PASS tubeworm_kf: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults
    own check equivalence-final: pass
    own check scan-sim: pass
    own check fourstate: pass
    own checks: 7 passed, 0 failed
    sign-off command exit status (release 1.0) 0

The lock check did not apply, because the clone has no copy of the locked
limits beside it.

2 Release 1.1
=============

The ECO's final DEF is byte for byte that of r16 and r17 (SHA-256
``da62df5f...``), and ``rebuilt`` found the built 1.1 LEF and timing models
equal to the committed ones.

.. code-block:: text

    SIGNOFF OPEN tubeworm_kf-eco (not signed off): 28 passed; open: equiv,
    goals; not applicable: lock, antenna, levels, faults
    OPEN  equiv   5 of 6 items passed
          error registers: 3 of 14026 registers' next states are undecided:
          u_kalman_lane.u_mul_cxtp.low_q[18], u_kalman_lane.u_mul_cxxp.low_q[17],
          u_kalman_lane.u_mul_cxxp.low_q[18]
    OPEN  goals   3 of 4 items passed
          fail bench_duplicate_events: 105 (at most 73)
    figures: bench_event_cycles=802 bench_converged_pct=86.6
             bench_converged_pairs_pct=46.8 bench_duplicate_events=105
             setup_slack_ns=0.016214 hold_slack_ns=0.002442 power_mw=35.995
    sign-off command exit status (release 1.1) 0

Release 1.1 is therefore not signed off: both open items stand in
``signoff/pending``. Every other check passed, among them ``frozen`` (10,094
cells added, 229 removed, none moved or resized, 12,199 nets rerouted),
``slack`` and ``corners`` (setup +16.2 ps at SS, hold +2.4 ps at FF), ``ir``
(1.68%), ``drc``, ``lvs``, ``gatesim`` (24 of 24), ``mutants`` and ``bench``.
The figures equal those of r17 on the main work tree.

The own checks of release 1.1 then passed:

- the final-netlist proof against the patched RTL, 1,481 of 1,481 compare
  points with ``scan_en`` at 0;
- the scan shift simulation: chains 0 to 6 with 1,990 flops each, not
  inverting, and chain 7 with 89, inverting, every bit read back right;
- the four-state run, every control output known 10,559 cycles after the
  resets;
- the seven layout and drop checks, with drops of 1.91% on VDD and 1.88% on
  VSS with Liberty SRAM power (estimates, on the typical-only SRAM views).

The make target exits 0, because the sign-off command exits 0 on an open
verdict; the verdict line, not the exit status, says that release 1.1 is
not signed off.

3 Equivalence retried
=====================

The equivalence check alone, on the main work tree's ECO layout
(``signoff run ... -D variant=eco --only equiv``, four threads, patience 3
as configured), ran again before this run and took 919 s. It left the same
three multiplier registers of the Kalman lane undecided as the full run
above, and decided every register of release 1.0's layout in the
release 1.0 part. The ``tool:`` row stands, with the project's own proof as
its stand-in.

4 Not run
=========

The release run (``--release``) of the ECO's configuration was not made:
with two open items it cannot pass. The release 1.0 part was not repeated
as a release run; r11 holds that.
