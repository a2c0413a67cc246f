.. ======================================================================
.. r39_speed_closure.rst
.. Release 3.0: closure at 947 ps and work-tree sign-off
.. ======================================================================

====================================================
r39: release 3.0, closure and sign-off
====================================================

The trial (run r38) left three items: 34 slew misses on the ``scan_en``
tree, the own drop estimate over 2% at the Hough banks, and setup margins
that the flow's repair left at about +26 ps. Each was fixed in the flow,
and the whole flow was run again from synthesis after each change
(``make views THREADS=8``, about 8 minutes). No RTL changed. The last
layout (commit 55a44d3, final DEF of build ``b34``) was judged by one
whole sign-off run of the work tree with the record renewed (``make
signoff THREADS=8 SIGNOFF_FLAGS="--out build/signoff/full --record"``),
followed by the own checks. It is not a clean-checkout run.

1 Steps
=======

The following table gives each layout of the closure, with the flow's
figures after routing (SS for setup, FF for hold) and the workload power
where a sign-off run measured it.

=====  ==========================================  ========  ======  ======  ========
Build  Change                                      Setup     Hold    Cells   Power
=====  ==========================================  ========  ======  ======  ========
b30    trial (r38)                                 +26.1 ps  +6.8    65,623  29.18 mW
b31    ``scan_en`` repaired with case analysis     +25.0 ps  +6.8    65,630  --
       lifted
b32    M7 straps at 5.4 um                         +20.4 ps  +6.4    65,271  --
b33    setup margin of 25 ps in placement, after   +46.9 ps  +6.5    66,649  30.70 mW
       the tree and after global routing
b34    setup margin of 20 ps after the tree and    +37.4 ps  +8.1    65,124  28.78 mW
       after global routing only
=====  ==========================================  ========  ======  ======  ========

The partial sign-off run of b31 passed ``electrical`` and ``slack``
(setup +27.9 ps at SS, hold +6.2 ps at FF). With M7 at 5.4 um the
sign-off drop of b33 fell to 1.41% on VDD and 1.50% on VSS (trial: 1.65%
and 1.71%). b33 met setup at SS by +48.9 ps, but its workload power was
30.70 mW, over the goal: the tree builder had made 1,555 buffers of
``clk`` instead of 858 (1,296 leaf buffers against 793), and the clock
group drew 5.63 mW instead of about 4.1 mW. The placements of b32 and b33
differ only by the placement stage's repair, and the flop sizes barely
moved (12,050 against 12,088 x1 flops), so the tree builder's leaf count
follows the placement more than its sinks. In b34 the placement repairs
to zero again, as in release 2.0, and only the repair after the tree and
after global routing keeps 20 ps of margin. Its tree is b32's (858
buffers, 793 leaf buffers).

2 Timing by class
=================

The following table gives the worst setup slack at SS by path class for
release 2.0's routed layout timed at 947 ps, for the trial and for the
release layout (``make timing-classes``, flow timer, extracted
parasitics). No endpoint of b34 fails or lies under +20 ps.

==============================================  ========  ========  ========
Class                                           2.0 at    r38       r39
                                                947 ps    (b30)     (b34)
==============================================  ========  ========  ========
Lane multipliers, partial products              -72.3 ps  +26.1 ps  +38.2 ps
Lane, full-width sums after a multiplier        -62.7 ps  +71.4 ps  +61.1 ps
Lane, gain, reciprocal and other stages         -56.6 ps  +79.0 ps  +43.8 ps
Hough seeder                                    -65.3 ps  +70.9 ps  +37.4 ps
Peak finder                                     -21.7 ps  +70.5 ps  +62.1 ps
``trk_ready`` into the track output             -40.0 ps  +28.8 ps  +48.3 ps
Track record outputs                            +37.2 ps  +99.5 ps  +93.4 ps
Candidate file                                  -2.2 ps   +74.3 ps  +90.6 ps
Failing endpoints                               394       0         0
Endpoints under +20 ps                          584       0         0
==============================================  ========  ========  ========

The SLVT share by unit is given in the following table (routed layouts).

================  ========  ========  ========
Unit              2.0       r38       r39
================  ========  ========  ========
kalman_lane       5.2%      10.6%     9.0%
hough_seeder      3.7%      8.3%      6.0%
peak_finder       2.1%      8.1%      5.2%
track_output      0.5%      2.5%      4.0%
axi_core          1.1%      1.5%      6.9%
intake            0.6%      2.7%      2.9%
candidate_file    1.0%      1.7%      1.4%
config_regs       0.9%      1.1%      1.1%
hit_buffers       1.2%      3.7%      0.1%
top (repair)      11.2%     9.9%      12.6%
Total             4.1%      7.2%      6.6%
================  ========  ========  ========

3 Clock tree
============

The final tree is compared with release 2.0's in the following table
(``make clock-report`` on the hand-off parasitics, and the tree stage's
report).

=======================================  ===========  ===========
Figure                                   2.0 (r33)    r39
=======================================  ===========  ===========
clock buffers, ``clk`` and ``axi_clk``   947          864
leaf buffers of ``clk``                  874          793
clock gates on registers                 328          328
mean insertion of ``clk``, SS            287.6 ps     333.2 ps
mean insertion of ``clk``, FF            151.1 ps     177.5 ps
skew, SS, all registers                  56.5 ps      31.5 ps
skew, SS, gated registers                35.5 ps      31.5 ps
skew, FF, all registers                  25.8 ps      21.2 ps
largest slew at a register, SS           37.5 ps      44.1 ps
``axi_clk`` mean insertion, SS           299.5 ps     364.1 ps
hold buffers, final                      1,963        2,149
=======================================  ===========  ===========

The ``axi_clk`` registers are clocked 30.9 ps after the mean of ``clk``
at SS by the clock report (10.9 ps at FF), and 25.8 ps by sign-off's mean
arrivals (5.6 ps at FF), against 8.4 ps in release 2.0. The tree stage
delays the earlier tree with buffers at its root until the two means lie
within 10 ps. Here ``axi_clk`` started 25 ps early, and the eight buffers
that the loop added put it 16.9 ps late at the tree stage; the loop has
no step back. Every path between the clocks meets setup and hold in
sign-off, and the chip sees the difference in the timing models'
insertion arcs. It is listed as a weakness.

4 Sign-off run
==============

The layout was judged by one whole sign-off run of the work tree at
330c9d2 with the record renewed (about 50 minutes for the command's run,
with eight threads). It is not a clean-checkout run. Its figures against
release 2.0's release run (r37) and the trial's partial run (r38) are
given in the following table. Power, drop and the figures through the
SRAMs rest on typical-only SRAM views and are estimates.

===================================  ============  ============  ============
Figure                               2.0 (r37)     r38           r39
===================================  ============  ============  ============
Period of ``clk``, ``axi_clk``       1,041.6 ps,   947.0 ps,     947.0 ps,
                                     2,083.2 ps    1,894.0 ps    1,894.0 ps
Setup WNS at SS, ``func``            +29.9 ps      +28.7 ps      +44.6 ps
Hold WNS at FF                       +10.1 ps      +6.3 ps       +8.0 ps
Setup WNS at SS, ``shift``           +5.68 ns      +5.71 ns      +5.72 ns
Port register skew, ``clk``, SS      15.0 ps       12.7 ps       12.9 ps
Clock slew at TT                     26.9 ps       31.4 ps       32.2 ps
Workload power at TT                 26.62 mW      29.18 mW      28.78 mW
Clock group                          3.57 mW       4.06 mW       4.07 mW
Sequential group                     5.40 mW       6.13 mW       6.01 mW
Combinational group                  3.46 mW       4.21 mW       3.91 mW
Macro group, with 7.5 mW of budget   14.19 mW      14.79 mW      14.79 mW
Leakage                              0.69 mW       0.73 mW       0.71 mW
Static drop, VDD / VSS               1.55 / 1.61%  1.65 / 1.71%  1.40 / 1.49%
Own drop, SRAMs at Liberty power     1.87 / 1.87%  2.06 / 2.05%  1.74 / 1.77%
Wire length                          426,391 um    --            424,917 um
Cells, final                         64,038        65,623        65,124
Cell area, final                     10,245 um2    10,477 um2    10,350 um2
DRC, LVS                             clean         --            clean
===================================  ============  ============  ============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 592 s
   PASS  power        4 of 4 items passed, 2130 s
   PASS  clocks       16 of 16 items passed, 2163 s
   PASS  routing      6 of 6 items passed, 2425 s
   PASS  drc          3 of 3 items passed, 2548 s
   PASS  ir           2 of 2 items passed, 2568 s
   PASS  mutants      2 of 2 items passed, 2796 s
   PASS  gatesim      24 of 24 items passed, 2930 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tubeworm_kf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals ``period_ns`` at most 0.947, ``period_axi_clk_ns`` at most
1.894 and ``power_mw`` at most 30.0 passed with the release 1.1 efficiency
goals, the event interval (812 cycles) and the die (21,771 um2). The worst
setup path at SS is a lane multiplier half, and the worst hold at FF is
+8.0 ps. The power by unit (``scripts/power_by_unit.py``; every group
agrees with the report) puts 7.24 mW in the Hough seeder with its banks,
3.58 mW in the lane, 1.91 mW in the readout bus, 1.47 mW in the top
level's port, repair and hold buffers, and 4.07 mW in the clock tree (225
leaf buffers of ``clk``, 2.39 mW; 335 clock gates, 0.49 mW). An ungated
flop draws 1.58 uW and a gated one 0.23 uW.

The own checks of ``make signoff`` passed but one: the final netlist was
proved equal to the RTL with ``scan_en`` at 0, the four-state run passed,
the layout, drop and gating checks passed (starting utilization 53.3%,
SLVT 6.6%, candidate file 97.9% gated, readout bus 265 bits with one flop
a stage, own drop 1.74% and 1.77%, gating by unit as the specification's
table 15.6), and the abstract equals release 2.0's (757 signal pins, 2
supply pins with 132 shapes). The scan shift simulation failed with
"chains not traced": repair had sized the inverter behind the last flop
of chain 6 to ``CKINVDCx16``, and the tracer followed BUF, HB and INV
cells only. With CKINV cells taken as inverters (fb8fdc9), ``make
scan-sim`` on the same layout passed: every chain shifted its pattern
through in exactly its length (0 to 5: 1,866 flops, 6: 1,860, 7: 89; only
chain 7 inverts).

5 Read-back
===========

``make readback`` read this layout's views back against the run's timing
after the run (59 of 74 items passed). Its first try failed every Liberty
row: the read-back took the locked budgets in ns only, and the resets and
functional-mode scan ports now carry theirs as a share of the period
(fixed in the read-back script). The layout items passed: the abstract's
size, pins, edges, layers, supply pins and obstructions, the GDS's
outline, pins and labels, and the pin and chain tables of the integration
notes. The 15 misses are the read-back's own bars. The models read the
input setups more optimistic than sign-off by up to 6.2 ps at SS (hit
stream; the resets 5.4 ps) and 8.5 ps at FF, the hold of the hit stream
and readout inputs up to 6.8 ps pessimistic at FF, and the middle of the
``clk`` insertion range of each model lies 6.8 ps (SS) and 7.2 ps (FF)
below sign-off's mean register arrival. The hand-off constraints'
reference registers lie 2.1 ps (``clk``, SS) and 1.1 ps (FF) from
sign-off's, against a bar of 1 ps. Release 2.0 had 3 misses (run r33).
The integration notes ask the chip for 9 ps of setup margin at the
block's inputs over the models.

6 Notes on the run
==================

The layout stages' stamps hold the thread count of the command, so two
reports made with three threads in the work tree while the sign-off ran
(``make timing-classes`` and ``make clock-report``) ran placement to the
final stage again, and the own checks of ``make signoff`` ran them again
with eight. The final DEF re-exported after both equals, byte for byte,
the one that the sign-off run had read, so the flow repeats with either
count. Such reports are now made with the count of the run.

The layout pictures ``runs/layout.png`` and ``runs/layout_routed.png``
were drawn from this layout's final DEF (``make final-picture``).

7 Not checked
=============

The whole unit mutant run (``make unit-mutants``) was not run
again for release 3.0, whose RTL and unit benches are release 2.0's, but
for the new set of the Hough seeder's gate enables, run alone (14 of 14
caught, 7 of 7 power-only mutants passing, 8 minutes).
