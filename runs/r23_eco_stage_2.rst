.. ======================================================================
.. r23_eco_stage_2.rst
.. Second ECO layout of release 1.1 on the routed 1.0 database
.. ======================================================================

=======================================================
r23: the second ECO layout of release 1.1
=======================================================

The ECO stage read release 1.0's final database (DEF SHA-256
``a82b4cf5...``, rebuilt on this machine) and the full synthesis of the
patched RTL (r21's designs), and wrote the second 1.1 database. It ran
with eight threads:

.. code-block:: text

    make eco eco-frozen eco-views THREADS=8

The stage took 95 to 103 s. Its DEF (SHA-256 ``00717e3d...``) was the same
in both runs of it.

1 What changed in the stage
===========================

- The change list takes a list of units (``eco_units``: the peak finder and
  the track output). Registers of a neighbour whose cone reads the changed
  logic are compared and patched too, and every copied gate is assigned to
  the unit of its own path, else to that of the register it serves.
- Each unit's new cells are held in a region of their own: the box of the
  unit's release cells, trimmed by 5% of them at each side and grown by
  10 um inside the core. The placer spreads them at density 0.70 with every
  release cell locked, and a cell that it takes out of its region is put
  back at the region's edge before legalization.
- The new flops join the scan chain whose flops lie nearest them
  (``scripts/eco_chains.py``). Neighbouring chains, in the order of their
  columns, then hand flops over until every chain is within one flop of the
  others, and each flop that arrives goes in where it adds the least wire.
  Only links whose chain neighbour changed are made again.
- Each unit's new flops get a scan enable buffer of their own.
- Only gates that the layout still holds are reused. The first run of the
  stage stopped on a gate of the synthesized netlist that release 1.0's
  repairs had removed (``u_peak_finder._2952_``).
- The stage writes what it changed (``frozen.txt``), and
  ``scripts/eco_frozen.py`` writes the ``[frozen]`` table of the ECO's
  sign-off configuration from it. Each sign-off of the ECO checks that the
  committed table is the one that its layout gives (``eco-frozen-check``).
  The check was seen to fail on a copy of the configuration with one added
  register taken out of the table.

2 Change list
=============

The change list holds 342 new registers (235 in the peak finder with its
tracker clock gate, 106 in the track output), 757 changed registers (342
and 529), 156 removed registers (the peak FIFO of release 1.0) and 114
changed registers outside the two units: the 102 ``rd1_data`` flops of the
candidate file, whose read address now also comes from the filter, and 12
registers of the event control and the configuration registers that read
the units' changed outputs. 8,110 gates were copied and 796 release gates
reused, and 3,157 release gates that nothing read any more were removed.

The candidate file's read multiplexer (about 1,500 gates) is copied,
because the synthesis of release 1.0 built the read address inside the
file and the address's function changes. The old multiplexer is removed
in its place, so the file's area changes little.

3 Figures
=========

The stage's figures before and after the ECO are given in the following
table. Slacks come from the stage's own extraction over both modes, and
the drop estimate uses default activity. The sign-off figures of the same
layout are in r24.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
setup, SS, ps              +18.4       +18.4
hold, SS, ps               +22.4       +22.3
setup, FF, ps              +247.2      +244.1
hold, FF, ps               +5.5        +5.5
drop estimate, VDD         3.76%       3.76%
drop estimate, VSS         3.92%       3.93%
router DRC markers         0           0
cells                      59,245      65,318
cell area, um2             9,592.4     10,211.5
=========================  ==========  ==========

The ECO added 9,453 cells and removed 3,380, resized none and moved no
release cell. It routed 13,926 nets again. The repairs inserted 296
buffers for slew and 598 hold buffers, all on new or touched nets.

Each new cell's distance from the box of its unit's release cells is
given in the following table. A repair or clock buffer counts for the
unit whose box lies nearest it.

==================  ===========  =======  =========  ==========
Unit                New cells    Outside  Mean, um   Worst, um
==================  ===========  =======  =========  ==========
peak finder         5,166        230      0.04       4.86
track output        1,724        1        0.00       0.05
candidate file      2,214        0        0.00       0.00
event control       86           2        0.26       13.08
config registers    263          1        0.00       1.08
==================  ===========  =======  =========  ==========

4 Scan chains
=============

The 341 new flops joined the chains nearest them, and 113 flops were
handed between neighbouring chains. 738 scan links were made again. No
chain's longest link grew, and the longest of chain 5 fell from 96.8 um
to 51.6 um. The chain lengths are given in the following table.

=====  =======  =======  ==========
Chain  1.0      1.1      New flops
=====  =======  =======  ==========
0      1,839    1,865    78
1      1,839    1,865    164
2      1,839    1,866    28
3      1,839    1,865    29
4      1,839    1,865    58
5      1,839    1,865    54
6      1,837    1,865    28
7      89       89       0
=====  =======  =======  ==========

Chains 0 and 1 lost 18 and 138 flops with the peak FIFO before the new
flops came in.

5 Clock of the trackers
=======================

The trackers' clock gate hangs on ``clknet_leaf_0_clk``, where its branch
of 104.6 ps puts its 213 flops nearest the clock's mean arrival. The other
new flops, which the RTL does not gate, hang on the leaf net with a
register nearest them.

6 Not checked
=============

The retry for a pin without an access point in the router was not needed
and is untried. A resize of a release cell on an ECO path was not needed,
so that path of the frozen table is untried.
