.. ======================================================================
.. r29_power_record.rst
.. Power of release 1.1 by unit, busy fractions, gating estimate
.. ======================================================================

==============================================================
r29: power record of release 1.1 before clock gating
==============================================================

Release 1.1's clean-checkout sign-off (r27, commit 5df3f98) gives 35.80 mW
at TT on the workload. This record splits that figure by unit and by group,
measures how often each register group that release 2.0 gates loads on the
workload, and estimates the saving of the gates. No RTL was changed and no
sign-off was run. The SRAM figures rest on the macros' typical-only Liberty
views, so every figure here that holds a macro is an estimate.

1 Power by unit and group
=========================

``scripts/power_by_unit.py`` reads the sign-off's instance power table
(``power/instances.tsv``) and the final DEF. A cell is in the clock group
when a clock reaches one of its outputs from ``clk`` or ``axi_clk`` through
buffers, inverters and clock gates. Cells that are not standard cells are
macros, and the 1.5 mW that the specification books for each macro's drop
budget is added once to the macro group. A flop counts as gated when its
clock pin is driven, through buffers and inverters only, by an integrated
clock gate. Cells take the unit of their ``u_<unit>`` prefix (``eco_`` left
aside), cells in the clock group go to the clock tree, and everything else
(port, hold and repair buffers, the two reset flops) to the top level.

The script was run as follows:

.. code-block:: sh

   S=/var/cache/tubeworm_kf/s16/releasebuild/eco
   scripts/power_by_unit.py --instances $S/signoff/full/power/instances.tsv \
       --def $S/final/tubeworm_kf.def --report $S/signoff/full/report.json \
       --groups $S/signoff/full/power/clocks.log --busy scripts/gating_plan.tsv

Every group total agrees with the sign-off report to 1 uW, and the clock and
sequential groups found from the DEF hold exactly the 875 and 13,145 cells
that the sign-off lists. With ``--macro-budget-mw 0`` the check was seen to
fail (28.30 mW against 35.80 mW, exit 1).

The split by unit is given in the following table (mW).

=========================  ======  ======  =====  ==========  =============  =====  =====  =====
Unit                       Cells   Flops   Gated  Sequential  Combinational  Clock  Macro  Total
=========================  ======  ======  =====  ==========  =============  =====  =====  =====
Kalman lane                22,741   4,597      0  5.79        1.15                         6.94
Hough seeder               5,324      913      0  1.14        0.28                  5.26   6.68
Configuration registers    5,251    1,693      0  1.96        0.00                         1.96
Readout bus                792        530      0  1.12        0.50                         1.62
Hit buffers                2,788    1,449  1,152  0.36        0.01                  1.18   1.55
Track output               2,399      652      0  0.74        0.02                         0.76
Peak finder                6,514      564    213  0.39        0.10                         0.49
Intake                     792        207      0  0.23        0.00                  0.24   0.48
Candidate file             7,066    2,046  2,004  0.18        0.14                         0.32
AXI core                   1,485      231      0  0.27        0.01                         0.27
Event control              533        173      0  0.20        0.00                         0.20
AXI slave                  233         88      0  0.05        0.00                         0.06
Top level                  8,497        2      0  0.00        1.38                         1.38
Clock tree                 875          0      0                             5.60          5.60
Macro budget (5 x 1.5 mW)                                                                  7.50   7.50
Total                      65,290  13,145  3,369  12.43       3.59           5.60   14.19  35.80
=========================  ======  ======  =====  ==========  =============  =====  =====  =====

The clock tree holds 431 leaf buffers of ``clk`` (4.60 mW), 220 clock gates
(0.17 mW) and 224 other buffers (0.82 mW). An ungated flop draws 1.255 uW
on average (9,776 flops) and a gated one 0.049 uW (3,369 flops). Against
release 1.0's split, the peak finder has 213 gated flops from release 1.1's
track gate, and the track output 652 flops instead of 546.

2 Busy fractions on the workload
================================

``scripts/busy_fractions.py`` builds the locked testbench in the
simulator (Verilator, RTL with the SRAM and clock gate models) with
``scripts/busy_monitor.sv`` as a second top, which reads the design
through hierarchical names only, and runs ``+test=workload``. The bench
passed with 812 cycles an event. Two windows of ``clk`` cycles were
counted: the steady workload, from the write that sets ``run`` to the one
that clears it (10,518 cycles, 12 events), and the whole run out of reset
(19,214 cycles), which is close to the window that the sign-off's
activity is averaged over (20,047 ns, 19,246 cycles).

.. code-block:: sh

   scripts/busy_fractions.py --work build/r29/busy --out build/r29/busy.tsv

The measured fractions are given in the following table. A "changes" row
counts the cycles in which any flop of the group takes a new value, which
is a lower bound of its loads.

=========================================  ======  =====
Group and condition                        Steady  Whole
=========================================  ======  =====
Lane ``valid_q[k]``, each k from 1 to 16   0.491   0.269
Lane, any ``valid_q``                      0.510   0.279
Candidate file port 0 read enable          0.515   0.282
Fit parameter writes (6 in the run)        0       0.0003
Layer table writes (48 in the run)         0       0.0025
Track output record pushes                 0.021   0.011
Track output store writes                  0       0
Peak finder ``active`` (36 an event)       0.041   0.023
Intake accept                              0.055   0.030
Event control seed sequence busy           0.083   0.046
Event control registers, changes           0.022   0.012
AXI core request in flight                 0.0001  0.037
AXI core registers, changes                0.0006  0.162
Hough seeder ``active`` (780 an event)     0.890   0.487
Hough seeder vote issue                    0.876   0.480
=========================================  ======  =====

The valid flags are set in 27% of the whole run, as section 1 of the release 2.0 plan found, but in
49% of the steady workload: the rest of the run is configuration, the
drain and the end-of-case reads, when the lane is idle. The sign-off's
``power_mw`` averages over the whole run, so its saving follows the
"whole" column, while an engine that runs without pause follows the
"steady" one. No record went through the track output's store, because
the bench's track port takes every record from the head register.

3 Gating plan and estimated saving
==================================

``scripts/gating_plan.tsv`` names the flops of each planned gate by a
pattern on their layout names, with the measured fraction of the gate's
enable. The saving of a group is its flop count times the mean measured
power of those flops less 0.078 uW (a flop behind a closed gate) times one
less the busy fraction, plus its share of the leaf buffers (10.7 uW a leaf
buffer for each 22.7 ungated flops) times one less the busy fraction. The
stage registers take ``rd0_en`` for stage 1 and ``valid_q[k]`` otherwise,
the reset flags, ``valid_q``, the slot counter and ``s7_hb_re`` stay
ungated, and the AXI core takes the larger of its two measured fractions.

The estimated saving by group is given in the following table (mW).

===============  =============================  =====  =========  ======  =====
Unit             Registers                      Flops  uW a flop  Steady  Whole
===============  =============================  =====  =========  ======  =====
Configuration    fit parameters, layer table    1,559  1.159      2.42    2.41
Kalman lane      stage 1                        233    1.206      0.18    0.27
Kalman lane      stages 2 to 17, multipliers    4,330  1.263      3.65    5.24
Track output     record store                   448    1.151      0.68    0.68
Peak finder      queue and held rows            326    1.096      0.47    0.47
Intake           stage and fill data            127    1.108      0.18    0.18
Event control    seed and event registers       123    1.152      0.17    0.18
AXI core         request and data registers     216    1.150      0.33    0.28
Hough seeder     vote pipeline                  694    1.245      0.13    0.58
Total                                           8,056             8.21    10.31
===============  =============================  =====  =========  ======  =====

Of the whole-run total, 7.28 mW is flops and 3.03 mW leaf buffers. On the
sign-off's window that would take 35.80 mW to about 25.5 mW before the
cost of the gates, their enables and a deeper tree, against the goal of
30.0 mW. In steady operation the saving is about 8.2 mW.

4 What was not checked
======================

- The leaf buffer share assumes that the tree builder puts whole leaves
  behind each gate. Leaves shared between gated and ungated flops keep
  switching, so that share is an upper bound.
- The mean flop power includes the data switching of the loaded cycles,
  which a gate does not remove, so the flop share is slightly high. The
  gates' own power, the enable logic and the deeper tree are not
  subtracted.
- The busy fractions come from the RTL, not the final netlist that the
  sign-off simulates. The event control and AXI core groups rest on
  "changes" counts or on a wider condition, not on each register's own
  load enable.
- The monitor was seen to fail only on a build without the clock gate
  model. No bad input was given to its counters.
