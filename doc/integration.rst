.. ======================================================================
.. integration.rst
.. Notes for the chip that places the engine
.. ======================================================================

=======================
Tubeworm-KF integration
=======================

The engine is delivered as one flat ASAP7 hard macro, ``tubeworm_kf``, of
174.528 x 124.740 um with five SRAM macros. Release 3.0.1 runs ``clk`` at
1,056 MHz (947.0 ps) and ``axi_clk`` at 528 MHz (1,894.0 ps). It is
release 3.0 with two faults mended (section 2.1). Release 3.0 is the speed
grade of release 2.0, which ran at 960 MHz and 480 MHz, and keeps release
2.0's function, ports, outline, pins and supply pins, so the chip can take
either in release 2.0's place (section 2.2). Release 2.0 holds 64,038
placed cells and has release 1.1's function and ports with clock gates
added to cut its power.

Unless they name another release, the figures of a layout in these notes
are release 2.0's. They come from its release layout (run r33, final DEF
``bf9a7875...``), from its sign-off run and from the read-back of its
views, and each names its source. The sign-off run of r33 passed every
check of the design with the record renewed. It was run in the work tree,
not from a clean checkout. Figures through the SRAMs, and all power and
drop figures, rest on the typical-only SRAM views and are estimates.

1 Views
=======

``make views`` builds the hand-off views from the final layout. It writes
the GDS under ``build/final/`` and the other views under ``build/views/``.
The LEF and the two Liberty models are also committed under ``views/``.
The views are listed in the following table.

==========  ======================================  ===========================================  ================================
View        File                                    Contents                                     Made from
==========  ======================================  ===========================================  ================================
GDS         ``build/final/tubeworm_kf.gds``         full layout with the kit's cell layouts      final DEF and the kit's cell
                                                    merged, the five SRAMs as empty cells        layouts
LEF         ``views/tubeworm_kf.lef``               abstract with signal pins on M4 and M5,      final database
                                                    supply pins on M9, M1 to M9 blocked over
                                                    the whole outline
Liberty SS  ``views/tubeworm_kf_SS.lib``            functional timing at SS, 0.63 V, 100 C       final database and the
                                                                                                 hand-off SPEF
Liberty FF  ``views/tubeworm_kf_FF.lib``            functional timing at FF, 0.77 V, 0 C         final database and the
                                                                                                 hand-off SPEF
Netlist     ``build/views/tubeworm_kf.v``           Verilog netlist with scan, without tap and   final database
                                                    filler cells
SPEF        ``build/views/tubeworm_kf.spef``        extracted parasitics with couplings          final DEF
SDC func    ``build/views/tubeworm_kf_func.sdc``    functional constraints, with the reference   ``constraints/func.sdc`` and
                                                    pins of the port budgets resolved            ``constraints/tubeworm_kf.sdc``
SDC shift   ``build/views/tubeworm_kf_shift.sdc``   scan shift constraints, resolved alike       ``constraints/shift.sdc`` and
                                                                                                 ``constraints/tubeworm_kf.sdc``
==========  ======================================  ===========================================  ================================

Each Liberty model is written in a session with only its corner loaded, so
the fast model does not take the slow corner's delays. Both models describe
the functional mode and count from the block's pins, without the leaf cell
that the constraints put on each clock pin. Each model's operating
conditions are those of its corner's cell library (0.63 V and 100 C at SS,
0.77 V and 0 C at FF), and its first line says that ``make views`` wrote
it.

The five SRAMs are the kit's fake memories. They have no layout of their
own, so the GDS holds them as empty cells. Their timing views are typical
only, so any figure through them is an estimate.

The views of releases 1.0, 1.1 and 2.0 are built from their own commits
(c42aa3f, 5df3f98 and 7882571), and the views of one release must never be
mixed with those of another. Release 2.0's LEF, the file of its release
run (r37), is also kept as ``views/tubeworm_kf_2v0.lef``. ``make
compare-lef`` holds the abstract's outline, signal pins and supply pins to
it.

2 Changes between releases
==========================

2.1 Release 3.0.1
-----------------

Release 3.0.1 mends two faults of release 3.0. ``hit_ready`` and the AXI
slave's ready signals are now low in the first cycle of their domain's
registered reset too, so a transfer offered in that cycle stays on the
port until the reset ends. The SRAM macros' setup and hold checks are
10% stricter than their views give (*Tubeworm-KF engine specification*,
section 15.5). Ports, outline, pins, supply pins, budgets and function are
release 3.0's, and the abstract is equal to release 3.0's and 2.0's. The
layout inside the outline is new, so the chip must take the new timing
models, GDS and netlist with it.

The figures of release 3.0.1's layout that the chip uses are given in the
following table, from its sign-off run (r41). Power and drop rest on
typical-only SRAM views and are estimates.

=========================================  ========================  ========================
Figure                                     Release 3.0 (r39)         Release 3.0.1 (r41)
=========================================  ========================  ========================
Workload power at TT                       28.78 mW                  29.31 mW
Clock, sequential, combinational groups    4.07, 6.01, 3.91 mW       4.57, 6.05, 3.90 mW
Macros, with 7.5 mW of budget              14.79 mW                  14.79 mW
Static drop, VDD and VSS, centred bumps    1.40%, 1.49%              1.40%, 1.50%
Own drop, SRAMs at Liberty power           1.74%, 1.77%              1.74%, 1.77%
Mean ``clk`` arrival, SS, TT, FF           340.7, 241.8, 185.2 ps    346.6, 243.8, 185.0 ps
Mean ``axi_clk`` arrival, SS, TT, FF       366.5, 254.6, 190.8 ps    367.7, 255.4, 191.5 ps
Port register skew, ``clk``, SS            12.9 ps                   15.1 ps
=========================================  ========================  ========================

Release 3.0.1's views were read back as the chip reads them (``make
readback``, run r42): 66 of 74 items met the read-back's own bars and 8
did not. The models read the input setups up to 7.0 ps more optimistic
than sign-off at SS (track records) and up to 4.7 ps at FF, so the 9 ps of
setup margin of section 2.2 still serve.

2.2 Release 3.0
---------------

Release 3.0 changes the clocks. Every port keeps its name, width,
direction, edge, layer and position, and the outline, the M9 supply pins,
the records, latencies, cycle counts, register map, resets and modes are
release 2.0's. The die is release 2.0's as a fixed setting of the
floorplan (*Tubeworm-KF engine specification*, section 15.2), and the
abstract is compared with release 2.0's (section 1). The layout inside the
outline is new and the timing models describe the faster block, so the
chip must still take the new abstract, timing models, GDS and netlist
together.

The items that the chip sees change as the following table shows.

==================================  ========================  ========================
Item                                Release 2.0               Release 3.0
==================================  ========================  ========================
``clk``                             1,041.6 ps (960 MHz)      947.0 ps (1,056 MHz)
``axi_clk``                         2,083.2 ps (480 MHz)      1,894.0 ps (528 MHz)
Event interval, 812 cycles          846 ns                    769 ns
Workload power budget at TT         30.0 mW at 960 MHz        30.0 mW at 1,056 MHz
==================================  ========================  ========================

The port budgets of the data interfaces are unchanged in ps. The resets
and the scan ports in the functional mode get half a period of their
clock, so their outside delays shrink with the period (section 4.5), and
the chip must drive ``rst_n`` and ``axi_rst_n`` within the shorter budgets.

The figures of release 3.0's layout that the chip uses are given in the
following table, from its sign-off run (r39). Power and drop rest on
typical-only SRAM views and are estimates. The timing models
(``views/tubeworm_kf_SS.lib`` and ``_FF.lib``) are rebuilt from this
layout, so the chip must take them with the new abstract and netlist.

=========================================  ========================  ========================
Figure                                     Release 2.0 (r37)         Release 3.0 (r39)
=========================================  ========================  ========================
Workload power at TT                       26.62 mW                  28.78 mW
Clock, sequential, combinational groups    3.57, 5.40, 3.46 mW       4.07, 6.01, 3.91 mW
Macros, with 7.5 mW of budget              14.19 mW                  14.79 mW
Static drop, VDD and VSS, centred bumps    1.55%, 1.61%              1.40%, 1.49%
Own drop, SRAMs at Liberty power           1.87%, 1.87%              1.74%, 1.77%
Mean ``clk`` arrival, SS, TT, FF           see section 4.1           340.7, 241.8, 185.2 ps
Mean ``axi_clk`` arrival, SS, TT, FF       see section 4.1           366.5, 254.6, 190.8 ps
Port register skew, ``clk``, SS            15.0 ps                   12.9 ps
=========================================  ========================  ========================

The block's own grid below M8 changed: its M7 straps run at 5.4 um
instead of 10.8 um. The M8 and M9 straps and the M9 supply pins are
release 2.0's (section 3.1). In release 3.0 the ``axi_clk`` registers are
clocked 25.8 ps after the mean of ``clk`` at SS and 5.6 ps at FF, against
8.4 ps at SS in release 2.0. Sign-off timed every path between the two
clocks with both edges at time zero at the leaf cells' inputs, so the
alignment of section 4.3 still holds for the chip, whose timer does not
see these paths through the timing models.

Release 3.0's views were read back as the chip reads them (``make
readback``, section 9): 59 of 74 items met the read-back's own bars and 15
did not. The models read the input setups up to 6.2 ps more optimistic
than sign-off at SS (hit stream) and up to 8.5 ps at FF, and the middle
of the ``clk`` insertion range of each model lies 6.8 ps (SS) and 7.2 ps
(FF) below the mean register arrival of sign-off. The chip should
therefore keep 9 ps of setup margin at the block's inputs over what the
models show, or time the block flat with the hand-off netlist and SPEF.
The tables of section 9 are release 2.0's.

2.3 Release 2.0
---------------

Nothing changes at the ports. Every port keeps its name, width, direction,
edge, layer and order along its edge, the readout bus keeps bit k at one x
on both edges, and the records, latencies, cycle counts, register map,
resets, modes and port budgets are release 1.1's. The outline was sized
again from the gated netlist at 53% starting utilization and 1.4 : 1
(*Tubeworm-KF engine specification*, section 15.2), so the block is larger
and every pin position moves with it. The chip must take the new abstract,
timing models, GDS and netlist together.

The items that the chip sees change as the following table shows. Releases
1.0 and 1.1 share one layout, apart from the cells of the 1.1 ECO.

==============================  ========================  ========================  ==============================
Item                            Release 1.0               Release 1.1               Release 2.0
==============================  ========================  ========================  ==============================
Outline                         170.640 x 121.770 um      as 1.0                    174.528 x 124.740 um
Die area                        20,779 um2                as 1.0                    21,771 um2
Placed cells                    59,245                    65,285                    64,038
Readout bus pins, x             10.476 to 115.116 um      as 1.0                    10.716 to 117.756 um
Hit stream pins, x              147.948 to 160.764 um     as 1.0                    152.316 to 164.652 um
Track record pins, x            117.180 to 158.748 um     as 1.0                    119.916 to 162.540 um
West pins, y                    62.892 to 119.724 um      as 1.0                    64.380 to 122.700 um
M9 supply straps, VDD and VSS   21 and 22                 as 1.0                    22 and 22
``clk`` mean arrival, SS        288.8 ps                  not recorded              293.5 ps
``axi_clk`` mean arrival, SS    291.9 ps                  not recorded              301.9 ps
Scan chain lengths              1,837 to 1,839, and 89    1,865 to 1,866, and 89    1,860 to 1,866, and 89
Workload power at TT            35.74 mW                  35.80 mW                  26.62 mW
Static drop, VDD and VSS        1.60% and 1.67%           1.58% and 1.65%           1.55% and 1.61%
==============================  ========================  ========================  ==============================

The mean arrivals of the two clocks lie 8.4 ps apart at SS, against 3.1 ps
in release 1.0, although the specification balances the two trees to each
other (section 15.5). The cause of the difference was not traced. The
chip's clock tree must therefore deliver each clock's own latency (section
4.4).

3 Supply
========

3.1 Supply pins
---------------

The supply pins are the block's M9 straps. M9 is the top metal layer of the
kit below its pad layer, and it runs vertically. Each strap is 1.6 um wide
and runs the full height of the block, from y = 0 to 124.740 um. The straps
are listed in the following table, which ``scripts/pin_table.py`` writes
from the LEF.

.. generated supply straps begin
.. Written by scripts/pin_table.py from the block's LEF. Do not edit by hand.

===  =====  ======  ==========  =======================  =====
Net  Layer  Straps  Width (um)  Centre x (um)            Pitch
===  =====  ======  ==========  =======================  =====
VDD  M9     22      1.6         4.032 + 8k, k = 0 to 21  8 um
VSS  M9     22      1.6         1.432 + 8k, k = 0 to 21  8 um
===  =====  ======  ==========  =======================  =====

.. generated supply straps end

Inside the block the straps join an M8 mesh of the same width and pitch,
which feeds the straps on M7, M6 and M5 and the M1 and M2 rails
(*Tubeworm-KF engine specification*, section 15.4). Release 2.0's wider
outline added one VDD strap at x = 172.032 um to release 1.0's.

3.2 Bumps
---------

The drop figures assume bumps over the block on a checkerboard of 35 um
pitch with 16 um pads, VDD and VSS alternating, so that the nearest bumps of
one rail are 49.5 um apart on the diagonal. The checkerboard has five
columns and four rows and is centred on the outline. Bump centres lie at
x = 17.264 + 35i (i = 0 to 4) and y = 9.870 + 35j (j = 0 to 3) from the
block's origin, with VDD where i + j is even. Each bump feeds the two M9
straps of its rail nearest its centre, at points 2 um and 6 um above and
below its centre, so each rail is fed at 80 points. The final stage of the
layout flow writes these points, and they are the power sources of the
sign-off configuration. The bump centres are given in the following table.

=====  ========  ========  ==========================
Rail   x (um)    y (um)    M9 straps fed, x (um)
=====  ========  ========  ==========================
VDD    17.264    9.870     12.032 and 20.032
VDD    87.264    9.870     84.032 and 92.032
VDD    157.264   9.870     156.032 and 164.032
VDD    52.264    44.870    52.032 and 60.032
VDD    122.264   44.870    116.032 and 124.032
VDD    17.264    79.870    12.032 and 20.032
VDD    87.264    79.870    84.032 and 92.032
VDD    157.264   79.870    156.032 and 164.032
VDD    52.264    114.870   52.032 and 60.032
VDD    122.264   114.870   116.032 and 124.032
VSS    52.264    9.870     49.432 and 57.432
VSS    122.264   9.870     121.432 and 129.432
VSS    17.264    44.870    9.432 and 17.432
VSS    87.264    44.870    81.432 and 89.432
VSS    157.264   44.870    153.432 and 161.432
VSS    52.264    79.870    49.432 and 57.432
VSS    122.264   79.870    121.432 and 129.432
VSS    17.264    114.870   9.432 and 17.432
VSS    87.264    114.870   81.432 and 89.432
VSS    157.264   114.870   153.432 and 161.432
=====  ========  ========  ==========================

The chip must build this checkerboard. Release 1.0's checkerboard, which
was centred on the 1.0 outline (x = 15.320 + 35i and y = 8.385 + 35j), lies
1.944 um further west and 1.485 um further south, and the configuration no
longer uses it.

3.3 Connection to the straps
----------------------------

The figures assume that the supply enters only through these bumps over the
block. The chip must place its bumps at the centres of section 3.2, in
block coordinates, and join each pad through V9 to both M9 straps of its
rail under it, with vias at least at the four feed points of each strap.

The chip could instead join the straps with M9 of its grid, but only at
the north and south edges, where the straps end, because M9 runs vertically
and the LEF blocks it over the whole outline. The chip's M9 must then
continue each strap with the same net, x and width. Current would then
enter only at the strap ends, up to 62 um from the middle of the block.
This case has not been analysed, and the drop figures of section 3.4 do not
apply to it. The chip would have to analyse the block's static drop again
with the sources at the strap ends.

3.4 Static drop
---------------

The static drop inside the block is budgeted at 2% of the supply on each
rail, counted from the feed points (*Tubeworm-KF engine specification*,
section 15.4). The sign-off figure was taken at TT, 0.70 V, with the
activity of the sustained workload and ideal supplies at the 80 feed points
of each rail of section 3.2, in a sign-off run of the drop check alone on
r33's layout. It is given in the following table with the layout flow's
own estimate.

===================================  ===============  ================  ====================================
Power                                VDD              VSS               Source
===================================  ===============  ================  ====================================
Workload, plus 1.5 mW an SRAM macro  1.55% (10.9 mV)  1.61% (11.3 mV)   sign-off run of r33, at 0.70 V
Liberty at default activity          3.01%            2.54%             flow estimate of r33, at 0.63 V
===================================  ===============  ================  ====================================

Both figures are estimates. The worst points of the sign-off figure lie at
the Hough banks on the west edge (bank 1 for VDD, bank 0 for VSS). In the
first row each macro draws its Liberty power at the workload's activity
plus the 1.5 mW that the specification books for it. The whole sign-off
run of r33 gave 1.53% and 1.60% in this case, with release 1.0's bump
points, which the configuration no longer uses. Release 1.0 gave 1.60% and
1.67%.

The second row is the layout flow's own estimate, with every cell and macro
at its Liberty power at the timer's default activity, the slow corner's
0.63 V supply and the bumps of section 3.2. It exceeds 2% on both rails,
but the budget applies to the workload case of the first row.

The project's own drop check gave 1.87% on each rail of r33, with the SRAMs
at their Liberty power at 960 MHz (18.8 mW) and release 1.0's bump points
(release 1.0: 1.91% and 1.87%). It was not run with the bumps of section
3.2.

All drop ahead of the feed points belongs to the chip, which includes the
package, the bumps, the pads and the V9 vias. The chip must keep the drop
up to the feed points within its total budget less 2% on each rail. The
block's share is the 2% budget, not the measured figure, because the
measured figures are estimates.

4 Clocking
==========

4.1 Insertion delay
-------------------

Both clock trees start at their west pins. The mean clock arrival at the
registers is given in the following table (sign-off run of r33, the same in
the functional and shift modes). It is counted from the input of the BUFx8
cell that the constraints put on each clock pin as the chip's leaf, so it
includes that cell's delay.

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
clk        293.5 ps  206.2 ps  156.9 ps
axi_clk    301.9 ps  209.9 ps  157.6 ps
=========  ========  ========  ========

The two means differ by 8.4 ps at SS, 3.8 ps at TT and 0.7 ps at FF, where
release 1.0's agreed within 3.1 ps (288.8 and 291.9 ps at SS). Every path
between the two clocks inside the block is timed and met. The port
registers lie within 15.0 ps of the mean for ``clk`` at SS (11.6 ps at TT
and 11.1 ps at FF) and within 1.0 ps for ``axi_clk`` at all three corners
(sign-off run of r33).

The Liberty models give the least and greatest clock arrival inside the
block, counted from each clock pin, against the slew at the pin. They are
read at 10 ps and 40 ps for the rising edge in the following table (Liberty
views of r33).

=========  =====  ================  ================
Clock      Model  At 10 ps slew     At 40 ps slew
=========  =====  ================  ================
clk        SS     232.1 to 318.5    243.3 to 329.6
axi_clk    SS     293.6 to 302.6    305.0 to 314.0
clk        FF     123.3 to 166.2    130.4 to 173.2
axi_clk    FF     153.6 to 158.6    162.2 to 167.2
=========  =====  ================  ================

4.2 Clock pins
--------------

In sign-off each clock pin is driven by a BUFx8 cell at the pin. The ``clk``
pin loads it with 10.3 fF and the ``axi_clk`` pin with 0.63 fF (SS model,
release 1.0: 13.1 fF and 0.64 fF). The slews at the pins and the delays of
the two leaf cells are given in the following table (hand-off netlist and
SPEF of r33, timed by the read-back of r33's views).

======  ================  ==================  ===============  ==================
Corner  clk slew          clk leaf delay      axi_clk slew     axi_clk leaf delay
======  ================  ==================  ===============  ==================
SS      31.1 to 31.8 ps   12.9 to 14.7 ps     11.9 to 12.2 ps  0.5 to 0.7 ps
FF      15.3 to 15.7 ps   7.5 to 8.5 ps       5.9 to 6.1 ps    0.3 to 0.4 ps
======  ================  ==================  ===============  ==================

The delays are the arrivals at the first cell behind each pin, so they
hold the leaf cell and the short wire from the pin. TT was not timed by the
read-back. Release 1.0's figures are given in section 10.2.

4.3 Edge alignment
------------------

``axi_clk`` is ``clk`` divided by two in the chip. Its rising edges must
coincide with every second rising edge of ``clk`` at the inputs of the two
leaf cells, where the constraints put both edges at time zero. Because the
``clk`` pin has the larger load, this puts ``clk`` about 12 to 14 ps behind
``axi_clk`` at the pins at SS, and 7 to 8 ps at FF (release 1.0: 18 to 20
ps and 11 to 12 ps). A chip that aligns the edges at the pins instead moves
``clk`` that much earlier against ``axi_clk`` than sign-off assumed, which
at SS is more than the 8 ps hold uncertainty covers.

The timing models hide the paths between the two clocks inside the block,
so the chip's timer cannot check this alignment. Any remaining misalignment,
together with jitter, must fit within the clock uncertainty of 30 ps for
setup and 8 ps for hold.

4.4 Chip clock tree
-------------------

The chip's clock tree must deliver the following:

- Latency. The port budgets count from the mean arrival at the block's
  registers, so the chip's registers at the other end of each port must be
  clocked at that instant. Each clock must reach the input of its leaf
  earlier than the chip's port registers by the mean arrival of section
  4.1 (293.5 ps for ``clk`` and 301.9 ps for ``axi_clk`` at SS). The two
  clocks need latencies of their own, since their means differ. With a
  leaf other than BUFx8 the chip's timer derives the same from the Liberty
  models.
- Slew. The block was signed off with a BUFx8 at each clock pin, which
  gives the slews of section 4.2. A slower
  edge lengthens the insertion delay, which the Liberty models give, but
  the block's inside timing has not been checked for it.
- Uncertainty. The 30 ps setup and 8 ps hold uncertainty must hold the
  jitter of the chip's clock, the skew between the block and the chip's
  port registers, and the misalignment of section 4.3.

4.5 Port budgets
----------------

Each port is timed against the mean arrival of its clock, with the outside
delay of the following table for inputs and outputs alike (*Tubeworm-KF
engine specification*, section 15.5, and the constraints of each mode).
The minimum outside delay is 0 ps for all ports. The resets and the scan
ports in the functional mode get half a period of their clock, and every
other budget is fixed in ps.

==================  ===============================  ===========  =============
Interface           Ports                            Clock        Outside delay
==================  ===============================  ===========  =============
Hit stream          ``hit_*``                        clk          420 ps
Track records       ``trk_*``                        clk          570 ps
Readout bus         ``rdo_*``                        clk          470 ps
AXI4-Lite           ``s_axi_*``                      axi_clk      1,040 ps
Core reset          ``rst_n``                        clk          473.5 ps
AXI reset           ``axi_rst_n``                    axi_clk      947.0 ps
Scan, functional    ``scan_*[0]`` to ``scan_*[6]``   clk          473.5 ps
Scan, functional    ``scan_*[7]``                    axi_clk      947.0 ps
Scan, shift         ``scan_*[0]`` to ``scan_*[6]``   clk          4,000 ps
Scan, shift         ``scan_*[7]``                    axi_clk      4,000 ps
Others, shift       all other ports                  as above     as in func
==================  ===============================  ===========  =============

Against release 2.0, the four half-period budgets are 47.3 ps shorter on
``clk`` (520.8 ps before) and 94.6 ps shorter on ``axi_clk`` (1,041.6 ps
before), and the others are unchanged since release 1.0. In the shift
mode every port but the scan ports keeps its functional budget, the resets
included. Inputs are driven by a BUFx4 cell, and each output drives 10 fF
(a BUFx4 input and about 50 um of wire). ``scan_en`` is held at 0 in the
functional mode and at 1 in the shift mode. Release 2.0 met all budgets at
its own periods in the sign-off run of r33.

5 Pins
======

5.1 Pin table
-------------

The signal pins are listed by edge in the following table, which
``scripts/pin_table.py`` writes from the LEF. North and south pins are M5
shapes 0.024 um wide and 0.084 um deep. West pins are M4 shapes 0.084 um
deep and 0.024 um high. The extent gives the pin centres along the edge
from the block's origin, in x on the north and south edges and in y on the
west edge. Each bus rises with its bit index, and the east edge has no
pins.

.. generated pins begin
.. Written by scripts/pin_table.py from the block's LEF. Do not edit by hand.

=============  =====  =====  ===  =====  ==================
Port           Width  Layer  Dir  Edge   Extent (um)
=============  =====  =====  ===  =====  ==================
rdo_in_data    256    M5     in   north  10.716 to 113.964
rdo_in_tag     8      M5     in   north  114.828 to 117.372
rdo_in_valid   1      M5     in   north  117.756
hit_valid      1      M5     in   north  152.316
hit_data       32     M5     in   north  152.652 to 164.316
hit_ready      1      M5     out  north  164.652
rdo_out_data   256    M5     out  south  10.716 to 113.964
rdo_out_tag    8      M5     out  south  114.828 to 117.372
rdo_out_valid  1      M5     out  south  117.756
trk_valid      1      M5     out  south  119.916
trk_data       64     M5     out  south  120.444 to 162.012
trk_ready      1      M5     in   south  162.540
scan_out       8      M4     out  west   64.380 to 67.644
scan_in        8      M4     in   west   68.076 to 71.340
scan_en        1      M4     in   west   71.772
axi_rst_n      1      M4     in   west   72.252
rst_n          1      M4     in   west   72.732
axi_clk        1      M4     in   west   73.164
clk            1      M4     in   west   73.644
s_axi_awvalid  1      M4     in   west   74.124
s_axi_awaddr   12     M4     in   west   74.556 to 79.644
s_axi_wvalid   1      M4     in   west   80.124
s_axi_wdata    32     M4     in   west   80.604 to 94.908
s_axi_wstrb    4      M4     in   west   95.388 to 96.780
s_axi_awready  1      M4     out  west   97.260
s_axi_wready   1      M4     out  west   97.692
s_axi_bvalid   1      M4     out  west   98.172
s_axi_bresp    2      M4     out  west   98.652 to 99.084
s_axi_bready   1      M4     in   west   99.564
s_axi_arvalid  1      M4     in   west   100.044
s_axi_araddr   12     M4     in   west   100.476 to 105.564
s_axi_arready  1      M4     out  west   106.044
s_axi_rvalid   1      M4     out  west   106.524
s_axi_rdata    32     M4     out  west   106.956 to 121.308
s_axi_rresp    2      M4     out  west   121.788 to 122.220
s_axi_rready   1      M4     in   west   122.700
=============  =====  =====  ===  =====  ==================

.. generated pins end

5.2 Readout bus positions
-------------------------

Bit k of the readout bus has the same x on both edges. Counting the data
bits 0 to 255, then the tag bits 0 to 7 and then valid, the 265 positions
lie on free M5 tracks over x 10 to 110 um of a 163 um wide die, scaled to
the real width. The steps between neighbouring bits are counted in the
following table (``scripts/pin_table.py``). The wider steps pass the M5
supply straps, so no single formula gives the positions, and the LEF holds
the exact x of each bit.

.. generated readout steps begin
.. Written by scripts/pin_table.py from the block's LEF. Do not edit by hand.

=========  =====
Step (um)  Count
=========  =====
0.336      85
0.384      159
0.816      4
0.864      9
0.912      7
=========  =====

The positions rise from 10.716 um to 117.756 um.

.. generated readout steps end

5.3 Routing over the block
--------------------------

The LEF blocks M1 to M9 over the whole outline, so no metal layer is left
for the chip's routing over the block. Only the kit's pad layer and V9
remain above it, and they are kept for the bumps and their connection to
the M9 straps (section 3.3). Signals reach the pins from outside the
outline.

5.4 Keep-outs and halos
-----------------------

Inside the block each SRAM macro has a halo of 1.08 um and a band for hold
buffers on its pin side, and the readout registers keep to strips along the
north and south edges. These need nothing from the chip. No halo around the
block itself was derived, because sign-off checked the block alone, so the
chip's usual rule for hard macros applies at the outline. The M9 straps end
on the north and south edges, so chip M9 that meets them there must carry
the strap's net (section 3.3).

6 Resets, start-up and scan
===========================

6.1 Resets
----------

Both resets are synchronous and active low, and each is registered once
in its domain. The chip must drive each from a register on the same
clock, within the budgets of section 4.5. The minimum lengths are given in
the following table (*Tubeworm-KF engine specification*, section 2.2).

=============  ========  ====================  ==============================================
Reset          Clock     Minimum length        Clears
=============  ========  ====================  ==============================================
``rst_n``      clk       24 ``clk`` cycles     engine, parameters and counters, while AXI
                                               accesses are answered with SLVERR
``axi_rst_n``  axi_clk   8 ``axi_clk`` cycles  AXI slave and its handshake with the core
=============  ========  ====================  ==============================================

Either reset may be applied alone, and the two may be released in either
order. The layer table, the radius table and the SRAM contents survive both.
The ports in a reset behave as section 2.2 of the specification states. The
readout bus has no reset (section 8). The clock gates of release 2.0 are
open while their domain's registered reset is asserted, so a reset clears
the gated registers exactly as in release 1.1.

6.2 Start-up
------------

After both resets the engine is stopped, and STATUS reads 0x31 (idle, both
hit buffers free). Software then starts it in the steps of the following
table. Each write must have all four strobes set.

====  ===========================================================  =======================================
Step  Action                                                       Registers
====  ===========================================================  =======================================
1     Load the layer table for l = 0 to 23                         LAYER_A[l], LAYER_B[l]
2     Load the radius table for b = 0 to 255, each word as its     RADIUS_LO, then RADIUS_HI
      low half and then its high half
3     Write the fit parameters whose reset values do not serve     QXX, QTT, C0XX, C0TT, THRESH, MAX_MISS
4     Set ``run``                                                  CTRL[0]
====  ===========================================================  =======================================

The hit stream is accepted only after step 4. To reload a table, software
clears ``run``, waits until ``STATUS.idle`` is 1, writes the table and sets
``run`` again. Table and parameter writes made while ``run`` is 1 or the
engine is not idle are answered with SLVERR and have no effect. After
``rst_n`` alone the tables keep their contents, and only steps 3 and 4 are
repeated.

6.3 Scan chains
---------------

The block has full scan through muxed scan flops in eight chains, chain k
from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes clocks. The
chains are listed in the following table, which ``scripts/chain_table.py``
writes by tracing every chain of the hand-off netlist from its scan input
to its scan output, and every flop's clock back to its clock pin.

.. generated scan chains begin
.. Written by scripts/chain_table.py from the hand-off netlist. Do not edit by hand.

=====  =======  ======  ==========  ===========  =======
Chain  Clock    Flops   Scan in     Scan out     Inverts
=====  =======  ======  ==========  ===========  =======
0      clk      1,866   scan_in[0]  scan_out[0]  no
1      clk      1,866   scan_in[1]  scan_out[1]  no
2      clk      1,866   scan_in[2]  scan_out[2]  no
3      clk      1,866   scan_in[3]  scan_out[3]  no
4      clk      1,866   scan_in[4]  scan_out[4]  no
5      clk      1,866   scan_in[5]  scan_out[5]  no
6      clk      1,860   scan_in[6]  scan_out[6]  no
7      axi_clk  89      scan_in[7]  scan_out[7]  yes
Total           13,145
=====  =======  ======  ==========  ===========  =======

.. generated scan chains end

Chains 0 to 6 take the ``clk`` flops, balanced by count to within 6 flops,
and chain 7 takes the ``axi_clk`` flops. Within each chain's column the
flops are stitched one clock branch after another, so all flops behind one
clock gate, or on the free tree, follow one another, and the branches
follow in the order of their middle flop. A shift path then seldom runs
between two branches, which keeps the hold buffers of the scan paths few.
The read-back of r33 found the table up to date, and the project's scan
shift simulation of r33 passed on all eight chains, each chain returning
its pattern after exactly its length.

6.4 Tester patterns
-------------------

The block has no test-mode pin. ``scan_en`` selects the scan input of every
flop and also drives the test enable of every clock gate, so all gated
flops are clocked in every shift cycle. The tester needs the following:

- Shift. With ``scan_en`` at 1, both clock pins run at 100 MHz from one
  source with aligned edges, and all eight chains shift together. A full
  load takes as many cycles as the longest chain, 1,866 cycles (18.7 us)
  in release 2.0, as in release 1.1, against 1,839 in release 1.0. The
  shorter chains take that many bits too, with their padding bits shifted
  in first.
- Timing. The tester gets 4 ns, 40% of the 10 ns period, on each side,
  counted from the mean arrival of the chain's clock. ``scan_in`` may
  change up to 4 ns after a rising edge, and ``scan_out`` is valid at most
  6 ns after a rising edge, so the tester strobes it in the last 4 ns of
  the period. The shift mode passed at SS, TT and FF in the sign-off run of
  r33.
- Inversion. The kit's scan flop has only a QN output, so every flop
  passes the complement of its state to the next flop's scan input. The
  state of the flop at position p of a chain, counting from 1 at
  ``scan_in``, is the bit shifted in inverted p - 1 times, and a chain of
  odd length returns every bit inverted at ``scan_out``. In release 2.0
  chains 0 to 6 return their bits as shifted in and chain 7 returns them
  inverted, as the chain table of section 6.3 states.
- Capture. ``scan_en`` at 0 for the capture cycles returns every gate to
  its own enable, so a gated flop captures only where the state loaded by
  the shift sets its enable or asserts its domain's registered reset. The
  resets are synchronous and registered, so their pins act only through
  the reset registers at capture edges, and the tester holds them high
  unless a pattern tests them.
- Order. The order of the flops in each chain comes from the netlist of the
  release that is tested. ``scripts/chain_table.py --order DIR`` writes
  each chain's flops in shift order, the one next to ``scan_out`` first.
  Release 2.0 stitches its chains by clock branch, so patterns built for
  release 1.0 or 1.1 do not fit it.

7 Power
=======

The power of the sustained workload (the testbench's workload run, 20.0 us
at 960 MHz) at TT, 0.70 V, is given by group in the following table, with
releases 1.0 and 1.1 beside it (sign-off runs ``full2``, r26 and r33).

===================  ==========  ==========  ===========
Group                1.0         1.1         2.0
===================  ==========  ==========  ===========
Clock network        5.58 mW     5.60 mW     3.57 mW
Sequential cells     12.43 mW    12.43 mW    5.40 mW
Combinational cells  3.46 mW     3.59 mW     3.46 mW
SRAM macros          14.28 mW    14.19 mW    14.19 mW
Total                35.74 mW    35.80 mW    26.62 mW
===================  ==========  ==========  ===========

Release 2.0 draws 9.18 mW (26%) less than release 1.1, within its goal of
30.0 mW, and the eight engines of the trigger processor save about 73 mW
together. The clock gates account for the fall of the clock and sequential
groups. The activity comes from a simulation without cell delays, so
glitch power is left out.

The SRAM figure is an estimate. For each macro it holds the macro's Liberty
power at the workload's activity and the 1.5 mW that the specification
books for the drop budget, as the following table shows (instance powers of
the sign-off run of r33). The first drop figure of section 3.4 uses these
powers.

=============  =================  ========  ========
Macro          Liberty, workload  Booked    Total
=============  =================  ========  ========
Hit buffer A   0.59 mW            1.50 mW   2.09 mW
Hit buffer B   0.59 mW            1.50 mW   2.09 mW
Hough bank 0   2.63 mW            1.50 mW   4.13 mW
Hough bank 1   2.63 mW            1.50 mW   4.13 mW
Radius table   0.24 mW            1.50 mW   1.74 mW
Total          6.69 mW            7.50 mW   14.19 mW
=============  =================  ========  ========

At 960 MHz with a free clock the fake SRAMs' Liberty power is 18.8 mW for
the five macros (own checks of releases 1.0 and 2.0).

The clock gates must never be forced open outside scan shift, since the
figures above rest on them.

8 Readout bus
=============

The readout bus has no function inside the engine. It enters on the north
edge and leaves on the south edge, bit k at the same x position on both
edges (section 5.2), exactly two ``clk`` cycles later. It is never stalled
and has no reset, so its first two output words after power-up are
undefined. Its flops are not gated.

9 Views read back
=================

``make readback`` reads the hand-off views as the chip reads them. OpenROAD
reads the abstract with the kit's technology LEF and KLayout reads the GDS,
and both are held to the outline rule and pin plan (*Tubeworm-KF engine
specification*, sections 15.2 to 15.4) and to each other. The tables of
sections 3.1, 5 and 6.3 are held to the abstract and the netlist. The
timer then reads each timing model in place of the block, in a chip that
holds the block alone with its ports straight through, and compares each
interface's worst setup and hold slack with a sign-off run whose timing
passed on the same layout and with the flat hand-off netlist and SPEF. The
figures below are those of the read-back of r33's views against the whole
sign-off run of r33, in which 71 of 74 items passed. The three misses are
the read-back's own bars and stay listed (sections 9.2 and 9.3).

9.1 Abstract and GDS
--------------------

The abstract and the GDS are compared with the plan in the following
table. For r33's views the plan's outline was derived by release 2.0's
sizing rule (specification, section 15.2) from the floorplan's 9,493.1 um2
of cells as scan flops and 1,872.6 um2 of macros, and the spans from the
floorplan settings on that outline. The read-back of release 3.0 holds the
abstract to the fixed die of the floorplan settings instead. Both views
carry the same 889 pin shapes, and each signal pin has its label.

================  ================================================  =======================================  ======
Item              Abstract and GDS                                  Plan                                     Result
================  ================================================  =======================================  ======
Size              174.528 x 124.740 um, BLOCK                       174.528 x 124.740 um, at most 21780 um2  PASS
Ports             757 signal pins                                   757 ports                                PASS
Edges and layers  north M5 299, south M5 331, west M4 127           north, south M5; west M4                 PASS
Hit stream        x 152.316 to 164.652 um                           x 151.816 to 164.656 um                  PASS
Readout bus       x 10.716 to 117.756 um, 265 of 265 bits at one x  x 10.707 to 117.780 um, bit k at one x   PASS
Track records     x 119.916 to 162.540 um                           x 119.780 to 162.656 um                  PASS
West pins         y 64.380 to 122.700 um                            y 64.370 to 122.740 um                   PASS
Supply pins       VDD 22, VSS 22 M9 straps, 1.6 um at 8.0 um        M9, 1.6 um at 8.0 um                     PASS
Obstructions      whole die, M1 to M9 and implant layers            M1 to M9                                 PASS
Gds outline       174.528 x 124.740 um                              as the abstract                          PASS
Gds pins          889 shapes of 759 nets, 0 differ                  as the abstract                          PASS
Gds labels        757 of 757 pins                                   one on each pin                          PASS
Pin table         up to date                                        as the integration notes                 PASS
Chain table       8 chains, 13,145 flops                            as the integration notes                 PASS
================  ================================================  =======================================  ======

9.2 Clock insertion
-------------------

The timing models give the clock arrival inside the block as a range,
counted from the clock pin driven by a BUFx8. The middle of that range is
compared with the mean register arrival of sign-off in the following
table, in ps.

=======  ======  ==============  ======  =============  ====  ======
Clock    Corner  Model ps        Middle  Sign-off mean  Diff  Result
=======  ======  ==============  ======  =============  ====  ======
clk      SS      248.9 to 336.8  292.9   293.5          -0.6  PASS
axi_clk  SS      294.8 to 304.1  299.4   301.9          -2.5  PASS
clk      FF      128.8 to 172.4  150.6   156.9          -6.3  FAIL
axi_clk  FF      152.6 to 157.7  155.2   157.6          -2.4  PASS
=======  ======  ==============  ======  =============  ====  ======

At FF the middle of the ``clk`` range lies 6.3 ps below the sign-off mean,
over the 5 ps bar of the read-back, as it lay 5.9 ps below in release 1.0.
The mean lies inside the range, and the middle of a range is not a mean, so
this miss is listed but not taken as a fault of the model. The chip takes
the insertion delay from the models' arcs, not from this comparison.

9.3 Port timing
---------------

The chip in which the models are timed runs the block's clocks at the
periods of the hand-off constraints, propagated and each driven by a BUFx8,
with data inputs driven by a BUFx4, 10 fF on each output and the block's
uncertainty of 30 ps for setup and 8 ps for hold. The figures below are
those of release 2.0's views, timed at 1,041.6 ps and 2,083.2 ps. The
locked port budgets count from the reference register of the block's
sign-off run, so the neighbours' registers are clocked at that register's
late arrival for setup and its early arrival for hold, as the flat hand-off
netlist and SPEF time it.

The models' clock-to-output arcs are nominal, while their setup and hold
arcs carry the block's 5% derate already. The chip must therefore derate
the block's delay arcs as its own, by 5% early and late. The models must
also be timed with propagated clocks.

The worst slack of each interface is compared with sign-off in the
following table, in ps. A result passes within 5 ps.

=================  =====  ========  ===========  =======  ========  ===========  =======  ======
Interface          Check  SS model  SS sign-off  SS diff  FF model  FF sign-off  FF diff  Result
=================  =====  ========  ===========  =======  ========  ===========  =======  ======
hit stream in      setup  168.4     164.2        +4.2     382.0     379.0        +3.0     PASS
hit stream in      hold   83.7      85.7         -1.9     35.0      35.5         -0.6     PASS
hit stream out     setup  319.3     319.3        -0.0     465.1     464.1        +1.0     PASS
hit stream out     hold   215.1     215.2        -0.1     98.7      99.6         -0.9     PASS
track records in   setup  55.9      59.5         -3.5     238.6     241.5        -2.9     PASS
track records in   hold   81.3      82.1         -0.8     36.6      36.5         +0.1     PASS
track records out  setup  176.8     177.8        -1.0     317.3     316.8        +0.6     PASS
track records out  hold   163.1     162.8        +0.3     79.8      80.3         -0.5     PASS
readout bus in     setup  289.1     285.7        +3.4     423.8     421.5        +2.2     PASS
readout bus in     hold   48.2      51.3         -3.1     17.7      17.5         +0.2     PASS
readout bus out    setup  310.9     311.0        -0.2     438.9     437.9        +1.0     PASS
readout bus out    hold   118.8     118.8        +0.0     51.2      51.7         -0.5     PASS
AXI in             setup  631.4     629.6        +1.7     818.3     816.9        +1.4     PASS
AXI in             hold   37.4      37.4         -0.0     10.7      10.1         +0.6     PASS
AXI out            setup  687.7     687.3        +0.3     866.4     864.6        +1.8     PASS
AXI out            hold   136.3     136.6        -0.3     59.9      60.4         -0.5     PASS
resets             setup  251.9     249.3        +2.6     377.8     376.1        +1.7     PASS
resets             hold   40.2      39.6         +0.7     12.3      11.5         +0.8     PASS
scan in            setup  203.3     198.8        +4.5     355.9     352.0        +3.9     PASS
scan in            hold   46.9      46.2         +0.7     12.4      11.8         +0.6     PASS
scan out           setup  203.2     203.5        -0.3     335.4     334.8        +0.6     PASS
scan out           hold   181.4     181.2        +0.2     86.2      87.5         -1.3     PASS
=================  =====  ========  ===========  =======  ========  ===========  =======  ======

Every row agrees within 4.5 ps. The input setups at SS read up to 4.5 ps
more slack in the models than in sign-off (scan inputs 4.5 ps, hit stream
4.2 ps), which is on the unsafe side for the chip. The chip should
therefore keep 5 ps of setup margin at the block's inputs at SS over what
the models show, or time the block flat with the hand-off netlist and SPEF
under the chip's own constraints.

The hand-off constraints name their own reference register for each clock,
which the layout tool chose as the register nearest the mean by its own
timing. For ``clk`` it is ``u_candidate_file.g_entry[11].body_q[40]``,
which sign-off times 1.8 ps at SS and 2.1 ps at FF before its own reference
(``u_candidate_file.g_entry[11].body_q[80]`` at SS,
``u_kalman_lane.s2_straw[35]`` at FF). A chip that times the block flat
with the hand-off constraints therefore counts the ``clk`` port budgets
from about 2 ps earlier than sign-off did, optimistic on input setup and
output hold. The ``axi_clk`` registers agree within 0.4 ps. The two ``clk``
offsets exceed the read-back's bar of 1 ps and are listed as misses.

Shift mode is not read back, since the models hold the functional mode
only. Routing access to the M9 supply pins under the abstract's M9
obstruction was tried on release 1.0's abstract in a small chip around the
block (run r13), where a chip grid landed V9 vias on all 43 supply pins.
It was not repeated on the 44 pins of release 2.0.

10 Earlier releases
===================

10.1 Release 1.1
----------------

Release 1.1 is a functional ECO of two units, laid out on the routed
database of release 1.0 with its outline and pins. The peak finder follows
each plateau one run a row and seeds its first peak at the middle of the
rows and runs it followed (*Tubeworm-KF engine specification*, section
8.1), which raises the share of single tracks that converge from 72.1% to
85.8% on the efficiency sample. The track output sends each record of an
event once (section 12.1). Releases 2.0 and 3.0 keep this function, so
the following holds for them too.

- The peak scan takes 37 cycles for every event (D), against 21 at the
  least in release 1.0, and releases the banks in its cycle 33 (B),
  against 18. The fit and the first record of an event that finds the
  engine idle therefore come 16 cycles later when the release 1.0 scan
  took 21 cycles: 1,351 cycles after the ``eoe`` word in the
  specification's example of 48 hits and 16 seeds, against 1,335.
- The first record is never held by the record filter. Each later DONE
  entry that is read after k records were sent waits k + 1 cycles for the
  filter, so the read-out of an event takes up to 170 cycles more (X), 188
  cycles in all when all 18 entries are DONE and no two are equal. A
  record equal in bits 50:0 to one sent earlier in the event is not sent.
- The next event's seed load waits for that read-out. On the workload the
  event interval grows from 802 to 812 cycles (limit 840).

The chip sees the same record format, order and handshake. A chip that
counted duplicate records of an event must no longer expect them.

In release 1.1 the ECO's new flops joined the chains nearest them, which
gave chains 0, 1 and 3 to 6 of 1,865 flops, chain 2 of 1,866 and chain 7
of 89 (run r23), so chain 2 alone returned its bits uninverted. The
trackers' clock gate hung on the ``clk`` tree at a leaf net near the
tree's mean arrival, the port register skew was 14.0 ps at SS, and the
clock slew at TT reached 46.6 ps at a track output flop (sign-off run r26).

10.2 Release 1.0
----------------

Release 1.0's chains held 1,839 flops each in chains 0 to 5, 1,837 in chain
6 and 89 in chain 7, 12,960 in all, and every chain inverted. Its clock pin
slews at SS were 36.8 to 37.5 ps on ``clk`` and 11.9 to 12.2 ps on
``axi_clk``, with leaf delays of 18.2 to 20.7 ps and 0.5 to 0.7 ps
(sign-off run ``full2``). Its views were read back in run r10, where 67 of
70 items passed.
