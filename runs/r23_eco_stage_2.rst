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

The stage takes about 2 minutes. Its DEF (SHA-256 ``bc482e12...``) was the
same in both runs of its final form.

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
- The change list is taken against the netlist of the layout that the
  stage edits, written at its start, and no longer against release 1.0's
  synthesized netlist. The first run stopped on a gate that the release's
  repairs had removed (``u_peak_finder._2952_``). A second run finished,
  but its sign-off failed ``rtl`` (261 registers) and every gate-level
  run: a record left the track port after reset. The release's repairs had
  put an inverter before ``u_track_output._1441_`` (``rebuffer1755``), so
  its output carries the opposite sense in the layout, and the ECO had
  reused it as the synthesized gate. The layout's netlist also spreads a
  bus of a macro over several lines, which the reader now joins. In the
  final run every pin of all 13,742 registers, macros and ports of the
  ECO's netlist simulates alike with the patched synthesis on random
  values, and the sign-off's own checks of r24 judge it.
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
the units' changed outputs. 8,113 gates were copied and 793 release gates
reused, and 3,159 release gates that nothing read any more were removed.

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
hold, SS, ps               +22.4       +22.0
setup, FF, ps              +247.2      +247.4
hold, FF, ps               +5.5        +4.8
drop estimate, VDD         3.76%       3.76%
drop estimate, VSS         3.92%       3.93%
router DRC markers         0           0
cells                      59,245      65,285
cell area, um2             9,592.4     10,214.0
=========================  ==========  ==========

The ECO added 9,419 cells and removed 3,379, resized none and moved no
release cell. It routed 13,874 nets again. The repairs inserted 291
buffers for slew, 187 for setup and 571 hold buffers, all on new or
touched nets.

Each new cell's distance from the box of its unit's release cells is
given in the following table. A repair or clock buffer counts for the
unit whose box lies nearest it.

==================  ===========  =======  =========  ==========
Unit                New cells    Outside  Mean, um   Worst, um
==================  ===========  =======  =========  ==========
peak finder         5,137        220      0.03       4.86
track output        1,727        0        0.00       0.00
candidate file      2,192        0        0.00       0.00
event control       84           1        0.16       13.08
config registers    279          0        0.00       0.00
==================  ===========  =======  =========  ==========

4 Scan chains
=============

The 341 new flops joined the chains nearest them, and 109 flops were
handed between neighbouring chains. 724 scan links were made again. No
chain's longest link grew, and the longest of chain 5 fell from 96.8 um
to 51.6 um. The chain lengths are given in the following table.

=====  =======  =======  ===============
Chain  1.0      1.1      Flops arriving
=====  =======  =======  ===============
0      1,839    1,865    76
1      1,839    1,865    164
2      1,839    1,866    27
3      1,839    1,865    28
4      1,839    1,865    58
5      1,839    1,865    54
6      1,837    1,865    28
7      89       89       0
=====  =======  =======  ===============

Chains 0 and 1 lost 18 and 138 flops with the peak FIFO before the new
flops came in. A flop that arrives is a new one or one handed over.

5 Clock of the trackers
=======================

The trackers' clock gate hangs on ``clknet_leaf_0_clk``, where its branch
of 105.2 ps puts its 213 flops nearest the clock's mean arrival. The other
new flops, which the RTL does not gate, hang on the leaf net with a
register nearest them.

6 Not checked
=============

The retry for a pin without an access point in the router was not needed
and is untried. A resize of a release cell on an ECO path was not needed,
so that path of the frozen table is untried.
