.. ======================================================================
.. r04_clock_trees.rst
.. SRAM clocks on the register tree, balanced clock trees
.. ======================================================================

==========================================
r04: SRAM clocks and balanced clock trees
==========================================

The first clock tree was built by the tree builder alone, with the SRAM
clock pins on it and no bound on skew. Each SRAM sits behind its own clock
gate, and the tree builder hung the gates one level above the registers
and buffered their outputs, so the SRAMs were clocked after the registers
that feed them. The AXI tree was left about 30 ps before the core tree:

.. code-block:: text

    [INFO CTS-0901]  Latency 250.6 - 283.8 ps, skew 33.2 ps, largest slew at a register 44.0 ps
    [INFO CTS-0901]  Latency 234.3 - 235.6 ps, skew 1.3 ps, largest slew at a register 24.6 ps
    u_hit_buffers.u_hit_buffer_a.u_ram/clk at 294 ps (SS), its write registers at about 270 ps

The stage now takes the seven SRAM clock pins off their gates before the
tree is built and builds it with a skew bound of 30 ps. Afterwards each
SRAM clock gate is sized up to ICGx4, since an ICGx1 took 197 ps to drive
a macro clock pin, and is hung on the tree net nearby whose arrival puts
its SRAM 30 ps ahead of the registers' mean, counting the gate's own
delay and 0.5 ps for each um of wire to that net. The AXI tree, which the
bounded builder left 200 ps early (102 ps against 306 ps), gets BUFx4
delay buffers at its root until the two means agree within 10 ps. The
first choice of tree net, within 50 um at 1 ps a um, left hit buffer A
66 ps late; within 90 um at 0.5 ps a um every SRAM comes within 10 to
21 ps ahead of the mean.

The clock figures before and after are given in the following table (SS,
flow estimates; the sign-off figures are in r06 and r07). The SRAM clocks
of this tree are those of the second choice of tree net.

========================  ==============  ==============
Figure                    Stock tree      This tree
========================  ==============  ==============
clk latency (ps)          250.6 to 283.8  300.1 to 317.8
clk skew (ps)             33.2            17.7
axi_clk latency (ps)      234.3 to 235.6  300.6 (mean)
SRAM clocks (ps)          about 294       284 to 296
Hold buffers, tree stage  1,702           1,575
WNS, tree stage (ps)      +11.0           +18.5
Hold, tree stage (ps)     +5.0            +5.6
========================  ==============  ==============

The hold buffers went down little: most of them sit on register-to-register
paths and scan links between neighbouring flops, not at the SRAM inputs.
Sign-off read both means within 3 ps of each other at every corner (r07).
In shift mode every clock gate has its test enable at 1, which the flow's
timer reads as a stopped clock, so registers behind gates are timed in
that mode by the sign-off command alone.
