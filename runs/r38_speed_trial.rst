.. ======================================================================
.. r38_speed_trial.rst
.. Release 3.0: trial at 947 ps before any RTL change
.. ======================================================================

====================================================
r38: release 3.0, trial at 947 ps
====================================================

Release 2.0's RTL, unchanged, was synthesized and laid out with the core
clock at 947.0 ps and the AXI clock at 1,894.0 ps, on release 2.0's die of
174.528 x 124.740 um held as a fixed floorplan setting (commits 6e8e09a and
b96ddd6, ``make views THREADS=8``, 4 minutes to the views). The layout flow
was release 2.0's otherwise. The layout was then judged by a partial
sign-off run (``signoff run --only slack,clocks,electrical,sdc,power,ir -j
6 --out build/signoff/trial``, 25 minutes) and by the own checks (``make
own-checks``). Timing by class comes from ``make timing-classes`` (the
flow's timer at SS in ``func``, with propagated clocks after the tree and
extracted parasitics after routing).

As a reference, release 2.0 was rebuilt from a clean clone of 7882571
through routing. Its synthesized netlist was the released one byte for
byte (``5dd712c6...``), and its routed database (64,038 cells) was timed
with release 3.0's constraints by the same script. Release 2.0's RTL
synthesized with release 2.0's constraints by today's synthesis also gave
``5dd712c6...``.

1 Synthesis
===========

The following table compares the synthesized netlists by unit (cells and
area at plain flop size, and SLVT cells).

================  ======  ======  =========  =========  =====  =====
Unit              Cells   Cells   Area 2.0   Area 3.0   SLVT   SLVT
                  2.0     3.0     um2        um2        2.0    3.0
================  ======  ======  =========  =========  =====  =====
kalman_lane       22,863  23,592  3,414.1    3,471.4    2,169  2,237
candidate_file    6,730   6,709   1,162.4    1,159.7    200    153
config_regs       5,337   5,352   809.2      811.7      47     52
hit_buffers       2,981   2,978   596.4      596.5      7      21
hough_seeder      5,182   5,390   738.6      754.8      305    445
peak_finder       6,373   6,450   765.5      773.1      383    529
track_output      2,403   2,406   356.5      357.4      15     20
axi_core          1,510   1,537   226.6      228.5      11     17
intake            821     836     115.7      117.0      2      3
event_control     474     472     80.9       80.7       0      1
readout_pipe      795     795     166.1      166.1      0      0
axi_slave         230     236     40.3       40.6       1      3
top               1,193   1,147   62.4       59.3       140    158
Total             56,892  57,900  8,534.8    8,616.9    3,280  3,639
================  ======  ======  =========  =========  =====  =====

At scan-flop size the netlist takes 9,575.2 um2 (release 2.0: 9,493.1),
which on the fixed core of 21,475.3 um2 with 1,872.6 um2 of macros is a
starting utilization of 53.3%, within the floorplan check's 53% +/- 1
point and under the 53.5% aim. The die did not move, and the abstract's
outline, signal pins and supply pins equal release 2.0's (``make
compare-lef``: 757 signal pins and 2 supply pins with 132 shapes).

The RTL writes every multiplier half and every sum after it with ``*``
and ``+``, so synthesis chooses their carry networks from the clock. At
947 ps it builds each half as a radix-4 product whose carry network is
planned for speed, and the worst path through a multiplier half in its
estimate runs through 2 majority cells and 7 full adders after the
partial products. At 1,041.6 ps the worst one ran through 6 majority cells
and 10 full adders. The netlist holds 243 majority cells against 351.
No RTL change was needed for the carry chains.

2 Timing by class
=================

The following table gives the worst setup slack at SS and the endpoints
that fail, by path class, for release 2.0's routed layout timed at 947 ps
and for this trial's routed layout (flow timer, extracted parasitics). A
class with no endpoint within 114.6 ps of slack shows "--".

==============================================  ========  =======  ========  =======
Class                                           2.0 at    Failing  r38       Failing
                                                947 ps             routed
==============================================  ========  =======  ========  =======
Lane multipliers, partial products              -72.3 ps  193      +26.1 ps  0
Lane, full-width sums after a multiplier        -62.7 ps  66       +71.4 ps  0
Lane, gain, reciprocal and other stages         -56.6 ps  60       +79.0 ps  0
Hough seeder                                    -65.3 ps  40       +70.9 ps  0
Peak finder                                     -21.7 ps  26       +70.5 ps  0
``trk_ready`` into the track output             -40.0 ps  5        +28.8 ps  0
AXI core                                        -9.0 ps   3        --        0
Candidate file                                  -2.2 ps   1        +74.3 ps  0
Hit buffers                                     +12.2 ps  0        +78.0 ps  0
Track record outputs                            +37.2 ps  0        +99.5 ps  0
Clock gate enables                              +42.1 ps  0        --        0
``hit_valid`` into the intake                   +65.8 ps  0        --        0
Total                                           -72.3 ps  394      +26.1 ps  0
==============================================  ========  =======  ========  =======

Release 2.0's TNS at 947 ps is -11,902 ps, and 584 of its endpoints lie
under the +20 ps aim. In the trial no endpoint is under the aim at any
stage: WNS is +63.8 ps at placement with ideal clocks, +27.4 ps after the
tree and +26.1 ps after routing. The worst path stays a lane multiplier
(``u_mul_cxx_partial.low_q[22]`` from ``s2_dz[4]``), and ``trk_ready``
into ``stored_q[1]`` follows at +28.8 ps.

The SLVT share by unit rose as follows (routed layouts).

================  ========  ========
Unit              2.0       r38
================  ========  ========
kalman_lane       5.2%      10.6%
hough_seeder      3.7%      8.3%
peak_finder       2.1%      8.1%
hit_buffers       1.2%      3.7%
track_output      0.5%      2.5%
intake            0.6%      2.7%
axi_core          1.1%      1.5%
candidate_file    1.0%      1.7%
config_regs       0.9%      1.1%
top (repair)      11.2%     9.9%
Total             4.1%      7.2%
================  ========  ========

3 Sign-off figures
==================

The following table compares the partial sign-off run of the trial with
release 2.0's release run (r37). Power and drop rest on typical-only SRAM
views and are estimates.

===================================  ============  ============
Figure                               2.0 (r37)     r38
===================================  ============  ============
Setup WNS at SS, ``func``            +29.9 ps      +28.7 ps
Hold WNS at FF                       +10.1 ps      +6.3 ps
Port register skew, ``clk``, SS      15.0 ps       12.7 ps (bar 47.35)
Clock slew at TT                     26.9 ps       31.4 ps
Workload power at TT                 26.62 mW      29.18 mW
Clock group                          3.57 mW       4.06 mW
Sequential group                     5.40 mW       6.13 mW
Combinational group                  3.46 mW       4.21 mW
Macro group, with 7.5 mW of budget   14.19 mW      14.79 mW
Leakage                              0.69 mW       0.73 mW
Static drop, VDD / VSS               1.55 / 1.61%  1.65 / 1.71%
Own drop, SRAMs at Liberty power     1.87 / 1.87%  2.06 / 2.05%
Cells, final                         64,038        65,623
Cell area, final                     10,245 um2    10,477 um2
===================================  ============  ============

Power stays within the 30.0 mW goal with 0.82 mW to spare. Of the 2.56
mW that it rose, the clock, sequential and combinational groups give 1.95
mW, about 10% of release 2.0's as the clock rate predicts, and the rest
comes from the macros at the faster clock and from 1,585 more cells. The
Hough seeder draws 7.28 mW and the lane 3.64 mW (``scripts/
power_by_unit.py``).

Two items failed. The ``electrical`` check found 34 scan-enable pins of
the candidate file, event control, lane and Hough seeder over the 320 ps
slew limit at SS (worst 399 ps, behind two inverters of the ``scan_en``
tree that drive 16 and 18 pins over up to 128 um). The flow's repair did
not see them: case analysis holds ``scan_en`` in both modes, and the timer
computes no slew on a constant net, while sign-off checks every net. With
the case analysis lifted, the flow's timer found the same 35 pins on the
routed database. The own drop check, with the SRAMs at their Liberty
power at 1,056 MHz (20.6 mW), read 2.06% on VDD and 2.05% on VSS, both at
the Hough banks on the west edge, over the 2% limit.

4 Closure plan
==============

Synthesis at the new period closes every path class, so no RTL change is
made, and no class needs Vt swaps, placement by pins or useful skew
beyond what the flow's repair does. The plan by class is therefore:

- Lane multipliers and ``trk_ready``, the two classes nearest the aim:
  the flow's repair as it is, with routing started only if setup after
  the tree stays above +20 ps.
- The ``scan_en`` tree: repair with the case analysis on ``scan_en``
  lifted, in placement and after global routing.
- The drop: the straps below M8 are strengthened where it helps most. On
  the trial's layout, with its instance power, the own drop estimate gave
  the following figures for grids rebuilt in a scratch session (one
  change each).

  ===========================================  ===========  ===========
  Grid below M8                                VDD          VSS
  ===========================================  ===========  ===========
  release 2.0's (M7 at 10.8 um)                2.06%        2.05%
  macro M5 straps 0.216 um wide, not 0.120     1.89%        1.89%
  M6 straps 0.576 um wide, not 0.288           1.85%        1.82%
  M7 straps at 5.4 um, not 10.8                1.74%        1.77%
  ===========================================  ===========  ===========

  M7 at 5.4 um pitch is taken, since it leaves the most margin and
  changes neither the macros' straps nor M6, whose vias reach every
  standard-cell row.
- Power: no recovery is needed at 29.18 mW; the figure is watched after
  each change.
