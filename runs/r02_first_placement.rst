.. ======================================================================
.. r02_first_placement.rst
.. First placement on the designed floorplan
.. ======================================================================

=================================
r02: first placement at 960 MHz
=================================

The floorplan was built from the synthesized area (8,946.4 um2 as scan
flops, 1,872.6 um2 of macros) at 53% and 1.4 : 1, giving a die of
170.640 x 121.770 um. Scan flops were swapped in after the floorplan and
stitched into eight chains after global placement. Placement with repair
gave the following figures at SS in ``func`` mode, with ideal clocks, 5%
derates and the 30 ps uncertainty.

=============  =======  =========  ==========
Stage          Cells    WNS (ps)   SLVT share
=============  =======  =========  ==========
global place   56,077   +23.0      --
placement      56,297   +25.5      6.6%
=============  =======  =========  ==========

The placed timing is inside the aim of 5% of the period (-52 ps), so no RTL
change was needed at this stage. The placed picture stood in ``layout.png`` until the final layout of r07
replaced it.

Not checked in this run: propagated clocks, hold, routing, the SRAM clock
pins' place on the tree.
