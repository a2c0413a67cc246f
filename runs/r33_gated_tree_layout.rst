.. ======================================================================
.. r33_gated_tree_layout.rst
.. Release 2.0: layout with the gated-tree flow
.. ======================================================================

==================================================
r33: release 2.0, layout with the gated-tree flow
==================================================

Release 2.0's first layout (r30) used release 1.1's flow unchanged and
needed 4,343 hold buffers after the clock tree, against 1,575 in release
1.1. This run changed the flow for the gated tree at 5162599 and rebuilt
the layout from synthesis with eight threads (``make final views
clock-report final-picture``). The netlist, floorplan and pins are those
of r30: 56,892 cells and 335 gates after synthesis, 174.528 x 124.740 um
at 52.9%. The layout was built twice, in two build folders, and both
final DEFs have the SHA-256 ``bf9a7875...``.

1 Cause
=======

Each hold buffer of r30's tree stage was traced forward to the pin that it
serves, and each pin's flop was marked gated or free by the clock gate
above it. The following table gives the count by pin (tree stage only).

=====================================  ===========  =====  =====
Hold buffers serving                   Release 1.1  r30    r33
=====================================  ===========  =====  =====
scan input, gated to gated flop        299          2,400  34
scan input, other pairs                356          507    23
data input, free to free flop          679          749    673
data input, free to gated flop         0            376    137
inverter and buffer inputs, SRAMs      241          311    211
Total                                  1,575        4,343  1,078
=====================================  ===========  =====  =====

The scan chains were stitched by location alone, so most shift paths ran
from a flop behind one gate to a flop behind another. Such a path has
almost no logic, and the two flops meet the whole skew between their
branches, derated, since their clock paths part at the gates' common
parent. Gated flops rose from 3,369 to 10,958, and so did those links.

2 Fix
=====

Three changes were made, in the global placement, placement and clock
tree stages.

- Within each chain's column the scan stitch takes the flops branch by
  branch: all flops behind one clock gate, or on the free tree, follow one
  another in the serpentine walk, and the branches follow in the order of
  their middle flop. Chain lengths are unchanged (0 to 5: 1,866, 6: 1,860,
  7: 89).
- Each register clock gate is moved to the median of its registers before
  placement repair, so that its subtree starts among them. As placed, the
  gates stood 10.6 um from the middle of their registers on average and
  95.1 um at most; after repair and legalization, 2.8 um and 40.2 um.
- The paths into the gates' enables are a path group of their own
  (``gate_enable``) in the flow, reported at each corner after the tree.
  The group is not a timing exception and is not written into the hand-off
  constraints.

The tree builder balances the gated branches against the free ones by its
own rule. No further balancing was added, since the derated skew between
branches mattered only on the scan links, which no longer cross branches.

3 Clock tree
============

``make clock-report`` reads the final database with the hand-off
parasitics, one corner a session, and gives the register clock pins'
arrival by branch (midway between the early and late arrival). Release
1.1's figures come from the same script on its released layout (r27, the
ECO on release 1.0's tree) and r30's from r30's layout. The following
table gives the figures for ``clk`` in ps.

=====================================  ===========  =====  =====
Figure                                 Release 1.1  r30    r33
=====================================  ===========  =====  =====
clock buffers, ``clk`` and ``axi_clk``  632         868    947
leaf buffers of ``clk``                554          786    874
clock gates on registers               213          328    328
mean insertion, SS                     284.1        298.5  287.6
mean insertion, FF                     150.1        157.5  151.1
skew, SS, all registers                33.0         33.0   56.5
skew, SS, gated registers              30.0         33.0   35.5
skew, FF, all registers                17.5         20.7   25.8
largest slew at a register, SS         67.4         44.3   37.5
``axi_clk`` mean insertion, SS         289.9        334.4  299.5
gate enables, setup at SS              216.2        187.5  156.0
gate enables, hold at FF               83.6         59.3   73.6
=====================================  ===========  =====  =====

The skew of all registers rose at SS because 30 capture registers of the
SRAM read data (hit buffer A's ``rdata``, the radius table's ``rdata``)
and the directory's value flops, on two leaves by the macros' pin side,
arrive at 326 to 328 ps, 40 ps after the mean. The earliest registers are
the readout bus's second stage along the south edge, at 271 ps. Hold
repair absorbed the spread. The gated registers alone spread by 35.5 ps.

4 Results
=========

The following table compares this layout with release 1.1's released
layout and with r30 (flow reports at the final stage).

================================  ============  ============  ============
Figure                            Release 1.1   r30           r33
================================  ============  ============  ============
Hold buffers after the tree       1,575         4,343         1,078
Hold buffers, final               2,346         5,211         1,963
Setup WNS after the tree, SS      +18.5 ps      +18.6 ps      +20.0 ps
Setup WNS after routing, SS       +18.4 ps      +35.4 ps      +22.3 ps
Hold WNS after routing, FF        +5.5 ps      +5.1 ps       +9.5 ps
Cells, final                      65,285        66,928        64,038
Cell area, final                  10,214.0 um2  10,488.0 um2  10,245.0 um2
Router markers                    0             0             0
================================  ============  ============  ============

Release 1.1's column is release 1.0's layout with the ECO on it. The
layout picture is ``runs/layout.png`` (units) and
``runs/layout_routed.png`` (routing), drawn from this run's final DEF.

5 Sign-off run
==============

The layout was judged by one whole sign-off run of the work tree above
d3f4eb2, with the record renewed (``make signoff THREADS=8
SIGNOFF_FLAGS="--out build/signoff/full --record"``, 31 minutes for the
command's run, 42 minutes with the own checks). It is not a clean-checkout
run. Its figures against release 1.1's clean-checkout sign-off (r27) and
r30 are given in the following table. Power, drop and the figures through
the SRAMs rest on typical-only SRAM views and are estimates.

===================================  ============  ============  ============
Figure                               Release 1.1   r30           r33
===================================  ============  ============  ============
Workload power at TT                 35.80 mW      26.78 mW      26.62 mW
Clock group                          5.60 mW       3.65 mW       3.57 mW
Sequential group                     12.43 mW      5.45 mW       5.40 mW
Combinational group                  3.59 mW       3.49 mW       3.46 mW
Macro group, with 7.5 mW of budget   14.19 mW      14.19 mW      14.19 mW
Setup WNS at SS, ``func``            +25.2 ps      +41.7 ps      +29.9 ps
Hold WNS at FF                       +4.9 ps       +5.2 ps       +10.1 ps
Port register skew, ``clk``, SS      14.0 ps       --            15.0 ps
Clock slew at TT                     46.6 ps       --            26.9 ps
Static drop, VDD / VSS               1.58 / 1.65%  1.53 / 1.59%  1.53 / 1.60%
Wire length                          400,475 um    418,860 um    426,391 um
Cells, final                         65,285        66,928        64,038
Cell area, final                     10,214 um2    10,488 um2    10,245 um2
DRC, LVS                             clean         clean         clean
===================================  ============  ============  ============

The worst setup path at SS runs inside the Kalman lane, from
``s13_res_minus[2]`` into the multiplier ``u_mul_dchi_minus`` (+29.9 ps),
and the worst hold at FF from the AXI input ``s_axi_wdata[20]`` into
``u_axi_slave.request_wdata[20]`` (+10.1 ps). The track port input
``trk_ready`` meets setup at SS with +59.5 ps.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 417 s
   PASS  power        4 of 4 items passed, 1112 s
   PASS  clocks       16 of 16 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  mutants      2 of 2 items passed, 1804 s
   PASS  gatesim      24 of 24 items passed, 1868 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tubeworm_kf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed: the final netlist was proved equal to the RTL with
``scan_en`` at 0, every chain shifted its pattern through in exactly its
length (0 to 5: 1,866 flops, 6: 1,860, 7: 89; only chain 7 inverts), the
four-state run found every control output known 10,593 cycles after the
resets, and the layout and drop checks passed (start utilization 52.9%,
SLVT 4.1%, candidate file 97.9% gated, own drop estimate 1.87% on each
rail with the SRAMs at their Liberty power).

The run's drop used the supply sources of the sign-off configuration,
which still held release 1.0's bump checkerboard. Since the bumps are
centred on the die, the configuration now takes the final stage's source
points for release 2.0's outline, and ``signoff run --only ir`` on the same
layout gave 1.55% on VDD and 1.61% on VSS (both within 2%).

6 Power by unit
===============

``scripts/power_by_unit.py`` split the run's power as in r29 (mW; every
group total agrees with the sign-off report).

=========================  ======  ======  ======  ==========  =============  ======
Unit                       Cells   Flops   Gated   Sequential  Combinational  Total
=========================  ======  ======  ======  ==========  =============  ======
Hough seeder               5,309   913     100     1.04        0.28           6.59
Kalman lane                22,590  4,597   4,563   2.14        1.06           3.20
Readout bus                795     530     0       1.12        0.52           1.65
Hit buffers                2,779   1,449   1,152   0.36        0.01           1.55
Intake                     823     207     125     0.10        0.00           0.35
Candidate file             6,687   2,046   2,004   0.18        0.13           0.31
Peak finder                6,337   564     510     0.08        0.09           0.17
Configuration registers    5,272   1,693   1,552   0.16        0.00           0.17
Track output               2,384   652     594     0.08        0.02           0.10
AXI slave                  229     88      0       0.05        0.00           0.06
Event control              528     173     136     0.04        0.00           0.04
AXI core                   1,499   231     222     0.02        0.01           0.03
Top level                  7,523   2       0       0.00        1.33           1.33
Clock tree                 1,288   0       0                                  3.57
Macro budget                                                                  7.50
Total                      64,043  13,145  10,958  5.40        3.46           26.62
=========================  ======  ======  ======  ==========  =============  ======

The Hough seeder's and the intake's totals include their SRAMs (5.26 and
0.24 mW), and the hit buffers' theirs (1.18 mW). The clock tree holds 167
leaf buffers of ``clk`` (2.09 mW; release 1.1: 431 and 4.60 mW), 335
clock gates (0.40 mW) and 786 other cells (1.08 mW). An ungated flop draws
1.41 uW on average and a gated one 0.21 uW.

7 Read-back
===========

``make readback`` read this layout's views back against the run's timing
(71 of 74 items passed). Every port timing row agrees with sign-off. The
three misses, which stay listed, are the read-back's own bars: the
hand-off constraints' reference registers lie 1.8 ps (``clk``, SS) and
2.1 ps (``clk``, FF) from sign-off's in sign-off's timing, against a bar
of 1 ps, and the middle of the ``clk`` insertion range of the FF model is
6.3 ps below the mean register arrival.

8 Not checked
=============

The area at scan-flop size was not measured again, since the netlist is
r30's (9,493.1 um2, 0.2% over release 1.1's). The gate enables were
reported as a path group by the flow only; the sign-off command times
them with every other path and has no group of its own for them.
