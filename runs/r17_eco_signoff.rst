.. ======================================================================
.. r17_eco_signoff.rst
.. First whole sign-off run of release 1.1
.. ======================================================================

=============================================
r17: sign-off of release 1.1
=============================================

The sign-off command judged the ECO layout of r16 (final DEF
``da62df5f...``) in the variant ``eco`` of ``signoff/tubeworm_kf.toml``,
on d8412b5 with the work tree's pending list, four processes and the
figures written to ``runs/signoff.csv``:

.. code-block:: text

    signoff run signoff/tubeworm_kf.toml -D variant=eco -D tag=-eco -j 4 \
        --out build/eco/signoff/full --record

The run took 84 minutes. The gate-level runs of the ``efficiency`` test
took about 10 minutes each, and the last check ended at 4,983 s. Its
verdict was:

.. code-block:: text

    ERROR equiv        5 of 6 items passed, 3166 s
            error registers: 104 of 14026 registers' next states are undecided:
            u_hough_seeder.g_bank[0].sec_low[10], ... and 99 more
    PASS  drc          3 of 3 items passed, 4555 s
    PASS  gatesim      24 of 24 items passed, 4983 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_duplicate_events: 105 (at most 0)
    SIGNOFF FAIL tubeworm_kf-eco (not signed off): 28 passed; failed: equiv;
    open: goals; not applicable: antenna, levels, faults, record

1 Results
=========

Every check of the layout, timing, power and function passed: frozen (7
of 7, with 229 placement and 1,139 clock-tree changes allowed by the
exceptions), LVS, parasitics, electrical, slack (36 of 36), corners,
coverage, the RTL check, power, bench, exceptions, constraints, clocks,
SDC, drop, macros, routing, DRC, gate-level simulation (24 of 24) and
mutants. The main figures, beside release 1.0's run r11, are given in the
following table.

==========================  ============  ============
Figure                      r11 (1.0)     r17 (1.1)
==========================  ============  ============
setup slack, ns             0.026256      0.016214
hold slack, ns              0.005498      0.002442
power, mW                   35.74         35.99
drop, worst rail            1.67%         1.676%
port register skew, ps      12.7          13.6
cell area, um2              9,592.4       10,880.5
wire length, um             365,659       458,207
timed endpoints             53,484        57,722
converged_pct               --            86.6
duplicate_events            --            105
==========================  ============  ============

Coverage reached 99.7% of lines and 99.8% of branches, and the mutants
check caught 30 of 30 and 20 of 20. Power and drop are estimates.

2 Failures
==========

The duplicates bound read 0 in this run, because bringing in the ECO
stage's configuration had put back the placeholder. It is 73 since
5bf222d. The figure of 105 misses either bound and stands in
``signoff/pending`` (r15).

The equivalence check left 104 registers of the Hough seeder undecided.
Neither unit changed in the ECO, and release 1.0's run decides them. A
run of the check alone at three times the time-outs (``patience = 3``,
2776e65) decided those and left 3 multiplier registers of the Kalman lane
undecided:

.. code-block:: text

    ERROR equiv        5 of 6 items passed, 984 s
            error registers: 3 of 14026 registers' next states are undecided:
            u_kalman_lane.u_mul_cxtp.low_q[18], u_kalman_lane.u_mul_cxxp.low_q[17],
            u_kalman_lane.u_mul_cxxp.low_q[18]

The item stands in ``signoff/pending`` as a ``tool:`` row. The project's
own proof of the final netlist against the patched RTL (``make
eco-equivalence-final``) decides every compare point with ``scan_en`` at
0, and stands in for it.

3 Own checks
============

The scan shift simulation passed on all eight chains (1,990 flops on
chains 0 to 6, 89 on chain 7, 0 wrong bits), and the four-state run knew
every control output for 10,559 cycles after the resets. Both ran on the
same work tree. The own proof of the final netlist against the patched
RTL (``make eco-equivalence-final``, run on the same sources and layout
in a second work tree) found the two equivalent, with all 1,481 compare
points decided in 123 s of its 1,200 s budget.
