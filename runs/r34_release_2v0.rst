.. ======================================================================
.. r34_release_2v0.rst
.. Release 2.0: clean-checkout sign-off and release run
.. ======================================================================

=====================================================
r34 to r37: release 2.0, clean-checkout sign-off
=====================================================

Release 2.0 was signed off from clean checkouts: first of 9f1843a (run
r34), which holds the release layout's flow, views and record, then of
f24b335 (runs r35 and r36), which adds the register comparison of run
r31, the records and the documents, and last of the release commit
7882571 (run r37), which doubles the sign-off command's time-outs. Each
clone stood beside the locked copy, so that the lock check ran, with
``build/`` a link to an empty folder and eight threads in every step
(``make signoff THREADS=8``). Runs r34 and r35 ran on one machine, r36
and r37 on its replacement, where the gate-level runs of the bench took
about 1.7 times as long (``gatesim`` 3,154 s in r37, against 1,894 s in
r34), with the unit benches' mutant sets (``make unit-mutants``, three
simulator build jobs) running beside them.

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

2 Run r35, f24b335, cut off
===========================

The sign-off command's run gave ``SIGNOFF PASS`` with 30 checks passed.
Of the own checks that followed, the final netlist's proof passed and
the scan shift simulation failed: the disk had filled, and the simulator
could not write its build. With space freed, ``make own-signoff-checks``
passed the proof, the scan shift and the four-state run; the layout and
gating checks and the release run of the sign-off command were then cut
off when the machine was shut down, with no result. The run is not
counted.

3 Run r36, f24b335, on the replacement machine
==============================================

The flow rebuilt the same final DEF (``bf9a7875...``), netlist and views,
byte for byte, but for the GDS and the SPEF, which carry the time at which
they were written. The sign-off command failed one check:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 3256 s
           fail final/test=efficiency: fails from seed1, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL tubeworm_kf (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults

The bench's efficiency test on the final netlist took 1,164 s of one core
from its second random start, which passed, and its other three starts
ran past the command's 20-minute limit of a run. Every other check passed with the figures
of runs r33 and r34 (setup +29.9 ps at SS, hold +10.1 ps at FF, 26.615
mW), the record's 18 items among them, and every own check passed. The
release commit adds ``patience = 2`` to the sign-off configuration, which
doubles each tool's time-out; no limit or check changes.

4 Run r37, the release commit 7882571
=====================================

``make signoff`` rebuilt the design from synthesis to the GDS and the
views in 9 minutes, with the same synthesized netlist, final DEF
(``bf9a7875...``), hand-off netlist, SDC, LEF and timing models as run
r36, byte for byte, and the same final DEF, LEF and timing models as run
r34 (whose ``rebuilt`` check held the last two to the committed ones). The sign-off command's run took 53 minutes
and the own checks 16 more.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  ir           2 of 2 items passed, 2743 s
   PASS  mutants      2 of 2 items passed, 3107 s
   PASS  gatesim      24 of 24 items passed, 3154 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_event_cycles=812 bench_converged_pct=85.8 bench_converged_pairs_pct=48
            bench_duplicate_events=0 synth_cells=56892 die_area_um2=21771 cell_area_um2=10245
            wire_length_um=4.2639e+05 power_mw=26.615 setup_slack_ns=0.029948 hold_slack_ns=0.010135

The figures equal those of runs r33, r34 and r36: setup +29.9 ps at SS
(``u_kalman_lane.s13_res_minus[2]`` to ``u_mul_dchi_minus.low_q[23]``),
hold +10.1 ps at FF (``s_axi_wdata[20]``), shift mode +5.68 ns and
+10.1 ps, clock slew 26.9 ps at TT, port register skew 15.0 ps, drop
1.55% on VDD and 1.61% on VSS, coverage 99.8% of lines and 99.0% of
branches, and 30 of 30 and 20 of 20 mutants caught. The power by group,
from the run's instance powers (``scripts/power_by_unit.py``), is clock
3.57, sequential 5.40, combinational 3.46 and macros 14.19 mW, 26.62 mW in
all, with 10,958 of 13,145 flops behind 335 gates.

Every own check passed:

.. code-block:: text

   own check equivalence-final: pass
   own check scan-sim: pass      (0 to 5: 1,866, 6: 1,860, 7: 89 flops, 0 wrong bits)
   own check fourstate: pass     (every control output known 10,593 cycles after the resets)
   own checks: 8 passed, 0 failed (outline 1.399:1, 52.9%, SLVT 4.1%, candidate
                                   file 97.9%, readout 265 bits, drop 1.87% a rail,
                                   gating share 83.4% by unit as table 15.6)

The release run of the sign-off command then ran on the same build:

.. code-block:: text

   $ signoff run signoff/tubeworm_kf.toml --release -j 8 --out build/signoff/release
   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  gatesim      24 of 24 items passed, 3316 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives the verdict ``PASS`` with ``release`` true and no check
left out, the same figures as the run before it, and nothing pending:
neither ``signoff/pending`` nor ``tb/pending`` stands in the project. The run took 55 minutes.
