.. ======================================================================
.. r16_eco_stage.rst
.. ECO stage of release 1.1 on the routed 1.0 database
.. ======================================================================

=============================================
r16: the seed-centre ECO on release 1.0
=============================================

The ECO stage reads release 1.0's final database (DEF SHA-256
``a82b4cf5...``, rebuilt on this machine byte for byte) and the patched
netlist from the release's synthesis script, and writes the 1.1 database.
It ran on d8412b5 with eight threads:

.. code-block:: text

    make eco eco-gds eco-views THREADS=8

The stage took 106 s, and its DEF (SHA-256 ``da62df5f...``) was the same
in every run of it.

1 Change list
=============

The netlists are compared by function. Each register's cone in both
netlists is simulated on the same random leaf values, with the cell
functions from the kit's Liberty, and the pins that simulate alike are
then proved equal. Only the peak finder differs: 1,060 new registers
(1,059 tracker flops and their clock gate) and 144 changed ones (the seed
queue), with none removed and nothing outside the unit. 8,408 gates were
copied in, and 758 release gates that compute a needed function were
reused. An earlier compare by structure had flagged 470 of the unit's 485
registers and 7,264 endpoints elsewhere, because a new synthesis names and
shapes gates differently.

2 Figures
=========

The stage's figures before and after the ECO are given in the following
table. Slacks come from the stage's own extraction, over both modes, and
the drop estimate uses default activity, which takes the trackers' gated
clock as always running. The sign-off command's figures on the same
layout are in r17.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
setup, SS, ps              +18.4       +10.9
hold, SS, ps               +22.4       +23.8
setup, FF, ps              +247.2      +246.4
hold, FF, ps               +5.5        +3.1
drop estimate, VDD         3.76%       6.16%
drop estimate, VSS         3.92%       5.91%
router DRC markers         0           0
cells                      59,245      69,110
cell area, um2             9,592.4     10,880.5
=========================  ==========  ==========

The ECO added 10,094 cells and removed 229, resized none and moved no
release cell. It rerouted 11,074 nets. The 1,059 new flops went to chains
0 to 6, 151 each and 153 on chain 6, so chains 0 to 6 hold 1,990 flops
each and chain 7 keeps its 89. Wire length grew from 365,659 um to
458,207 um, partly because the chains are cut into columns by x and
chains 1 to 6 now detour to the peak finder.

3 Clock of the trackers
=======================

The first placement hung the trackers' clock gate on the nearest leaf net
of the ``clk`` tree. Its flops then arrived 155 ps after the mean, which
took 1,148 hold buffers and moved the mean arrival that the port budgets
count from by 17.5 ps. The stage now climbs the ungated tree to the net
whose arrival puts the gate's flops on the mean (``clknet_2_0__f_clk``),
which gives about 301 ps against a mean of 296 ps and 68 hold buffers.

4 Not checked
=============

A retry for a pin without access point in the router (destroy the wires
at the blocked instance and route again) is in the stage but was never
needed, so it is untried. The path for removed registers is untried too,
since this patch removes none.
