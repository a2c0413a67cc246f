.. ======================================================================
.. r41_ready_in_reset.rst
.. Release 3.0.1: readies in reset, SRAM checks, work-tree sign-off
.. ======================================================================

====================================================
r41: release 3.0.1, readies in reset and SRAM checks
====================================================

Release 3.0 had two faults. A word offered on the hit stream in the first
cycle of a core reset was acknowledged and lost, and the setup and hold
checks of the SRAM macros carried no derate. Both were mended in the RTL
and the constraints, the design was laid out anew from synthesis
(``make views THREADS=8``, 5 minutes 17 seconds), and the layout was
judged by one whole sign-off run of the work tree with the record renewed
(``make signoff THREADS=8 SIGNOFF_FLAGS="--out build/signoff/full
--record"``, 48 minutes), followed by the own checks. It is not a
clean-checkout run; run r42 is.

1 Readies in the first reset cycle
==================================

``hit_ready`` was the register ``ready_q``, which the registered reset
clears only at the edge that ends the first cycle of ``rst_q`` low, and
``accept`` decoded ``ready_q`` alone. The same edge clears intake's stage
1, so a word offered in that cycle was taken and then lost. The AXI
slave's ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` had the
same fault against ``axi_rst_q``: an access offered in the cycle in which
``axi_rst_n`` fell was taken in the first reset cycle and never answered.
Each ready is now its register qualified by its domain's registered reset,
and ``accept`` decodes the qualified ``hit_ready`` (205e536). No other
input port has a ready.

The front-end unit test checks at every edge that ``hit_ready`` is low
while the registered reset is high, and four new runs apply the reset
while a word is offered with ``hit_ready`` high. The AXI unit test checks
at every ``axi_clk`` edge that no ready is high while ``axi_rst_q`` is
low, and offers a write and a read in the cycle in which ``axi_rst_n``
falls, held through the reset. Before the change every new run failed:

.. code-block:: text

   == workload +reset_event=0 +reset_offset=0
   front_end: reset offered word 0, first of its event
   ERROR 564000: hit_ready high in a reset cycle
   ERROR 589000: 1 words taken during the reset
   == workload +reset_event=1 +reset_offset=20
   ERROR 635000: hit_ready high in a reset cycle
   ERROR 661000: 1 words taken during the reset
   AXI unit test:
   ERROR 3306000: AXI ready high in a reset cycle        (4 times in the AXI reset mid-access test)
   ERROR 7634000: write 0x018 = 00000060: response -1, expected 0
   ERROR 7663000: read 0x018: 00000000 response -1, expected 00000060 response 0
   UNIT FAIL: 10 errors

The runs of word 96 (first of event 2, with gaps) and word 74 (inside
event 3 of the directed case) failed in the same way. After the change
``make unit`` passed, every bench of it (4.5 minutes).

2 SRAM checks
=============

The two derate lines of the SRAM macros took ``-cell_delay`` only, so the
fake SRAM Liberty's 50 ps setup and hold checks were used as given. Two
``-cell_check`` lines now make both 55 ps. The timer scales a hold check
by the early factor, so the early factor of the checks is 1.10. The
sign-off command's effective constraints hold all four lines for each of
the three macro views. The new report ``make sram-checks`` gives the worst
check at the 442 SRAM input pins, one corner a session, on the hand-off
parasitics, with the check value that the timer applied.

.. code-block:: text

   mode   corner check   pins  slack_ps   check_ps  endpoint
   func   slow   setup    442     321.1       55.0  u_intake.u_radius_table.u_ram/addr_in[0]
   func   slow   hold     442      67.5       55.0  u_hit_buffers.u_hit_buffer_b.u_ram/wd_in[12]
   func   fast   setup    442     595.2       55.0  u_intake.u_radius_table.u_ram/addr_in[0]
   func   fast   hold     442       7.0       55.0  u_hit_buffers.u_hit_buffer_b.u_ram/wd_in[12]
   shift  fast   hold     442       7.0       55.0  u_hit_buffers.u_hit_buffer_b.u_ram/wd_in[12]

Hold at the SRAM inputs at FF is therefore +7.0 ps on the flow's
extraction, with the 10% included. The shift mode gives the same hold and
9.4 ns of setup or more. These figures rest on typical-only SRAM views and
are estimates.

3 Layout
========

The flow is release 3.0's, unchanged. Its figures after each stage are
compared with release 3.0's (run r39, build ``b34``) in the following
table. Setup is at SS and hold at FF, by the flow's timer.

=============================  ===========  ===========
Figure                         3.0 (r39)    3.0.1
=============================  ===========  ===========
cells after synthesis          57,900       57,739
setup after placement          --           +24.7 ps
setup, hold after the tree     --           +29.6, +5.3 ps
hold buffers, tree stage       2,149        2,007
setup, hold after routing      +37.4, +8.1  +38.9, +6.7 ps
hold buffers after routing     --           891
cells, final                   65,124       65,597
cell area, final               10,350 um2   10,395 um2
=============================  ===========  ===========

Release 3.0's records give the tree stage's count of hold buffers only.
The final layout holds 2,900 hold buffers, 891 of them from the repair
after global routing, where 75 endpoints were under the flow's hold
margin. The clock tree has 967 buffers (3.0: 864), by the final DEF.

4 Sign-off run
==============

The whole sign-off run gave ``SIGNOFF PASS`` with 29 checks passed and
the record renewed. Its figures against release 3.0's (run r39) are
given in the following table. Power, drop and the figures through the
SRAMs rest on typical-only SRAM views and are estimates.

===================================  ============  ============
Figure                               3.0 (r39)     3.0.1 (r41)
===================================  ============  ============
Setup WNS at SS, ``func``            +44.6 ps      +47.4 ps
Hold WNS at FF                       +8.0 ps       +6.8 ps
Setup WNS at SS, ``shift``           +5.72 ns      +5.71 ns
Port register skew, ``clk``, SS      12.9 ps       15.1 ps
``axi_clk`` late on ``clk``, SS      25.8 ps       21.1 ps
Clock slew at TT                     32.2 ps       30.9 ps
Workload power at TT                 28.78 mW      29.31 mW
Clock group                          4.07 mW       4.57 mW
Sequential group                     6.01 mW       6.05 mW
Combinational group                  3.91 mW       3.90 mW
Macro group, with 7.5 mW of budget   14.79 mW      14.79 mW
Static drop, VDD / VSS               1.40 / 1.49%  1.40 / 1.50%
Own drop, SRAMs at Liberty power     1.74 / 1.77%  1.74 / 1.77%
Wire length                          424,917 um    429,380 um
Cells in the sign-off count          --            57,654
DRC, LVS                             clean         clean
Coverage, lines and branches         99.8, 99.0%   99.8, 99.0%
Mutants, all and control             30/30, 20/20  30/30, 20/20
===================================  ============  ============

.. code-block:: text

   PASS  bench        16 of 16 items passed, 244 s
   PASS  slack        36 of 36 items passed, 422 s
   PASS  power        4 of 4 items passed, 1410 s
   PASS  clocks       16 of 16 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  ir           2 of 2 items passed, 1844 s
   PASS  mutants      2 of 2 items passed, 2066 s
   PASS  gatesim      24 of 24 items passed, 2288 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=29.309 period_ns=0.947 setup_slack_ns=0.047355 hold_slack_ns=0.006835
   SIGNOFF PASS tubeworm_kf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path at SS runs in the Hough seeder, and the worst hold
path at FF is a scan link in the Hough seeder (+6.8 ps), above the aim of
+5 ps. The workload power rose by 0.53 mW, almost all in the clock group:
the tree builder made 103 more buffers on this placement, as it did in
run r39's trials, where the leaf count followed the placement. It leaves
0.69 mW to the goal of 30.0 mW. By unit (``scripts/power_by_unit.py``,
every group equal to the report), the Hough seeder with its banks draws
7.26 mW, the lane 3.58 mW, the readout bus 1.79 mW and the top level's
port, repair and hold buffers 1.58 mW.

The own checks passed: the final netlist was proved equal to the RTL with
``scan_en`` at 0, every chain shifted its pattern through in its length
(0 to 5: 1,866 flops, 6: 1,860, 7: 89), the four-state run passed, the
layout, drop and gating checks passed (starting utilization 53.2%, SLVT
4.8% of cells, candidate file 97.9% gated), and the abstract equals
release 2.0's.

5 Clock tree
============

``make clock-report`` on the hand-off parasitics gives a mean insertion
of ``clk`` of 340.6 ps at SS (179.2 ps at FF) and of ``axi_clk`` 365.2 ps
(189.1 ps), a skew over all ``clk`` registers of 35.6 ps at SS (19.5 ps at
FF), and 328 clock gates 2.2 um from their registers on average. The
``axi_clk`` registers are still clocked later than the mean of ``clk``,
by 24.6 ps in this report and 21.1 ps in sign-off's, since the tree
stage's balancing loop has no step back.

6 Not checked here
==================

The read-back of the views and the release run from a clean checkout
are in run r42. ``make unit-mutants`` was not run again: the mutant sets
do not cover the two ready terms, whose faults the new unit runs catch.
