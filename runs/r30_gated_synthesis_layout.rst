.. ======================================================================
.. r30_gated_synthesis_layout.rst
.. Release 2.0: gated synthesis and first layout
.. ======================================================================

====================================================
r30: release 2.0, gated synthesis and first layout
====================================================

The clock gates of release 2.0 were merged into the RTL and the whole
flow was run from synthesis with the release flow's settings
(``make place``, then ``make final`` and ``make committed-views``, eight
threads). Synthesis reported its cells by unit before any layout stage
started, which is the trial synthesis of this record. The locked bench
passed unchanged on the gated RTL, with the same figures as release 1.1:
812 cycles an event, 85.8% converged, 48% of pairs, no duplicate event
(``signoff run --only lock,design,bench``, every run BENCH PASS). Every
unit bench passed (``make unit``).

1 Trial synthesis
=================

The following table compares release 2.0's synthesized netlist with
release 1.1's (clean-checkout synthesis of 5df3f98, run r27), by unit.

================  ======  ======  ======  ======  ======  =====  ======
Unit              Cells   Cells   Flops   Gated   Gated   Gates  Gates
                  1.1     2.0             1.1     2.0     1.1    2.0
================  ======  ======  ======  ======  ======  =====  ======
kalman_lane       22,829  22,863  4,597   0       4,563   0      38
candidate_file    6,757   6,730   2,046   2,004   2,004   20     20
config_regs       5,402   5,337   1,693   0       1,552   0      52
hit_buffers       3,063   2,981   1,449   1,152   1,152   194    194
hough_seeder      5,251   5,182   913     0       100     4      6
peak_finder       6,452   6,373   564     213     510     1      3
track_output      2,394   2,403   652     0       594     0      9
axi_core          1,472   1,510   231     0       222     0      4
intake            795     821     207     0       125     1      6
event_control     486     474     173     0       136     0      3
readout_pipe      795     795     530     0       0       0      0
axi_slave         238     230     88      0       0       0      0
top               1,076   1,193   2       0       0       0      0
Total             57,010  56,892  13,145  3,369   10,958  220    335
================  ======  ======  ======  ======  ======  =====  ======

The share of flops behind a gate rises from 25.6% to 83.4%. The
synthesized area is 8,534.8 um2 against 8,516 um2, and 9,493.1 um2 at
scan-flop size against release 1.1's 9,474 um2. The gated netlist is
therefore 19.1 um2 (0.2%) larger at scan-flop size, which misses the rule
that it must not be larger. The outline does not move, because the
floorplan rounds the die up to whole rows and pitches: it is 174.528 x
124.740 um (21,771 um2), within the die goal of 21,780 um2, at a start
utilization of 52.9%.

The power was estimated before layout from the busy fractions of run r29
over the sign-off's activity window, with each unit's saving of r29
scaled to the flops that it now gates. The Hough seeder gates 100 flops
where r29 planned 694, and the track output 594 where r29 planned 448.
The estimate is about 10.0 mW below release 1.1's 35.80 mW, so about
25.9 mW, before the cost of the added hold buffers. It rests on
typical-only SRAM views and is an estimate.

2 First layout
==============

The layout was built with release 1.1's flow unchanged. Its figures
against release 1.1's clean-checkout layout are given in the following
table (flow reports, not sign-off).

==============================  ============  ============
Figure                          Release 1.1   Release 2.0
==============================  ============  ============
Setup WNS after the tree, SS    +18.5 ps      +18.6 ps
Setup WNS after routing, SS     +18.4 ps      +35.4 ps
Hold WNS after routing, FF      +5.5 ps       +5.1 ps
Hold buffers                    1,575         4,343
``clk`` mean insertion, SS      306.4 ps      321.9 ps
Cells, final                    65,285        66,928
Cell area, final                10,214.0 um2  10,488.0 um2
Router markers                  0             0
==============================  ============  ============

Release 1.1's column is release 1.0's layout with the ECO on it, whose
tree was not rebuilt. The hold buffers nearly tripled: the tree builder
balances the gated branches against the free ones coarsely, and the gate
adds its own delay ahead of its flops. Those buffers cost area and some
power. The flow's own drop estimate, which assumes every macro at its
Liberty power, reads 2.91% on VDD and 2.51% on VSS.

The flow's work on the gated tree was not done before this layout: the
gates were not moved among their flops, the enables were not put in a
path group of their own, and the tree was not balanced between gated
and free branches. These remain open.

3 Sign-off run
==============

The sign-off command judged this layout in one whole run (``signoff run
signoff/tubeworm_kf.toml -j 8``, work tree of this record's commit, not a
clean checkout, and without the own checks). Its figures against release
1.1's clean-checkout sign-off (r27) are given in the following table.
Power and drop rest on typical-only SRAM views and are estimates.

===================================  ============  ============
Figure                               Release 1.1   Release 2.0
===================================  ============  ============
Workload power at TT                 35.80 mW      26.78 mW
Clock group                          5.60 mW       3.65 mW
Sequential group                     12.43 mW      5.45 mW
Combinational group                  3.59 mW       3.49 mW
Macro group, with 7.5 mW of budget   14.19 mW      14.19 mW
Kalman lane                          6.94 mW       3.20 mW
Configuration registers              1.96 mW       0.16 mW
Leaf buffers of ``clk``              4.60 mW       2.07 mW
Setup WNS at SS, ``func``            +25.2 ps      +41.7 ps
Hold WNS at FF                       +4.9 ps       +5.2 ps
Static drop, VDD / VSS               1.58 / 1.65%  1.53 / 1.59%
===================================  ============  ============

The power by unit and group comes from ``scripts/power_by_unit.py`` on the
run's instance powers, whose group totals equal the command's. An
ungated flop draws 1.43 uW on average and a gated one 0.21 uW. The lane
falls from 6.94 to 3.20 mW and the configuration registers from 1.96 to
0.16 mW, and the leaf buffers of ``clk`` fall from 431 to 182 cells. The
gates themselves draw 0.44 mW. The worst hold path at FF starts at the AXI
input ``s_axi_wstrb[2]``; the worst setup path was not read.

The run ended ``SIGNOFF FAIL`` with 29 checks passed and one failed,
``record``, which is listed as pending: ``runs/signoff.csv`` still holds
release 1.1's figures, and the run with ``--record`` was not made. The
goals passed (``power_mw`` 26.778 at most 30.0, 85.8% converged, no
duplicate event), and so did gatesim on the synthesized and final
netlists, equiv, rtl, coverage and mutants. ``frozen``, ``antenna``,
``levels`` and ``faults`` did not apply.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2157 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       8 of 15 items passed, 0 s
   figures: ... synth_cells=56892 die_area_um2=21771 cell_area_um2=10488
            wire_length_um=4.1886e+05 power_mw=26.778 setup_slack_ns=0.041683
            hold_slack_ns=0.005246
   SIGNOFF FAIL tubeworm_kf (not signed off): 29 passed; failed: record
