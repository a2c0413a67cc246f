.. ======================================================================
.. integration.rst
.. Notes for the chip that places the engine
.. ======================================================================

=======================
Tubeworm-KF integration
=======================

The engine is delivered as one flat ASAP7 hard macro, ``tubeworm_kf``, of
170.640 x 121.770 um. It holds 59,245 placed cells and five SRAM macros,
runs ``clk`` at 960 MHz and ``axi_clk`` at 480 MHz, and passed sign-off in
both modes at SS, TT and FF. Measured figures come from sign-off run
``full2`` or from the project's checks on the layout that ``full2`` judged,
and each names its source. Figures through the SRAMs, and all power and drop
figures, are estimates, because the SRAM views are typical only.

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

2 Supply
========

2.1 Supply pins
---------------

The supply pins are the block's M9 straps. M9 is the top metal layer of the
kit below its pad layer, and it runs vertically. Each strap is 1.6 um wide
and runs the full height of the block, from y = 0 to 121.770 um. The straps
are listed in the following table (LEF of the ``full2`` layout).

=====  ======  ===========================  ======
Net    Straps  Centre x (um)                Pitch
=====  ======  ===========================  ======
VDD    21      4.032 + 8k, k = 0 to 20      8 um
VSS    22      1.432 + 8k, k = 0 to 21      8 um
=====  ======  ===========================  ======

Inside the block the straps join an M8 mesh of the same width and pitch,
which feeds the straps on M7, M6 and M5 and the M1 and M2 rails
(*Tubeworm-KF engine specification*, section 15.4).

2.2 Bumps
---------

The drop figures assume bumps over the block on a checkerboard of 35 um
pitch with 16 um pads, VDD and VSS alternating, so that the nearest bumps of
one rail are 49.5 um apart on the diagonal. The checkerboard has five
columns and four rows centred on the block. Bump centres lie at
x = 15.320 + 35i (i = 0 to 4) and y = 8.385 + 35j (j = 0 to 3) from the
block's origin, with VDD where i + j is even. Each bump feeds the two M9
straps of its rail that lie under its pad, at points 2 um and 6 um above
and below its centre, so each rail is fed at 80 points. These points are the
power sources of the sign-off configuration, from which the bump centres in
the following table are derived.

=====  ========  ========  ==========================
Rail   x (um)    y (um)    M9 straps fed, x (um)
=====  ========  ========  ==========================
VDD    15.320    8.385     12.032 and 20.032
VDD    85.320    8.385     84.032 and 92.032
VDD    155.320   8.385     148.032 and 156.032
VDD    50.320    43.385    44.032 and 52.032
VDD    120.320   43.385    116.032 and 124.032
VDD    15.320    78.385    12.032 and 20.032
VDD    85.320    78.385    84.032 and 92.032
VDD    155.320   78.385    148.032 and 156.032
VDD    50.320    113.385   44.032 and 52.032
VDD    120.320   113.385   116.032 and 124.032
VSS    50.320    8.385     49.432 and 57.432
VSS    120.320   8.385     113.432 and 121.432
VSS    15.320    43.385    9.432 and 17.432
VSS    85.320    43.385    81.432 and 89.432
VSS    155.320   43.385    153.432 and 161.432
VSS    50.320    78.385    49.432 and 57.432
VSS    120.320   78.385    113.432 and 121.432
VSS    15.320    113.385   9.432 and 17.432
VSS    85.320    113.385   81.432 and 89.432
VSS    155.320   113.385   153.432 and 161.432
=====  ========  ========  ==========================

2.3 Connection to the straps
----------------------------

The figures assume that the supply enters only through these bumps over the
block. The chip must place its bumps at the centres of section 2.2, in
block coordinates, and join each pad through V9 to both M9 straps of its
rail under it, with vias at least at the four feed points of each strap.

The chip could instead join the straps with M9 of its grid, but only at
the north and south edges, where the straps end, because M9 runs vertically
and the LEF blocks it over the whole outline. The chip's M9 must then
continue each strap with the same net, x and width. Current would then
enter only at the strap ends, up to 61 um from the middle of the block.
This case has not been analysed, and the drop figures of section 2.4 do not
apply to it. The chip would have to analyse the block's static drop again
with the sources at the strap ends.

2.4 Static drop
---------------

The static drop inside the block is budgeted at 2% of the supply on each
rail, counted from the feed points (*Tubeworm-KF engine specification*,
section 15.4). The figures were taken at TT, 0.70 V, with the activity of
the sustained workload and ideal supplies at the 80 feed points of each
rail, as the following table shows.

===============================  ===============  ===============  ==================================
SRAM power                       VDD              VSS              Source
===============================  ===============  ===============  ==================================
Workload, plus 1.5 mW a macro    1.60% (11.2 mV)  1.67% (11.7 mV)  sign-off run ``full2``
Liberty, 960 MHz, free clock     1.91% (13.3 mV)  1.87% (13.1 mV)  own checks on the ``full2`` layout
===============================  ===============  ===============  ==================================

Both figures are estimates. The worst points lie at the Hough banks on the
west edge (bank 1 for VDD, bank 0 for VSS). In the first row each macro
draws its Liberty power at the workload's activity plus the 1.5 mW that the
specification books for it (*Tubeworm-KF engine specification*, section
15.4). In the second the five macros draw
18.8 mW and the cells 21.5 mW.

All drop ahead of the feed points belongs to the chip, which includes the
package, the bumps, the pads and the V9 vias. The chip must keep the drop
up to the feed points within its total budget less 2% on each rail. The
block's share is the 2% budget, not the measured figure, because the
measured figures are estimates.

3 Clocking
==========

3.1 Insertion delay
-------------------

Both clock trees start at their west pins and are balanced to each other.
The mean clock arrival at the registers is given in the following table
(sign-off run ``full2``, the same in the functional and shift modes). It
is counted from the input of the BUFx8 cell that the constraints put on
each clock pin as the chip's leaf, so it includes that cell's delay.

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
clk        288.8 ps  203.6 ps  155.4 ps
axi_clk    291.9 ps  203.1 ps  152.3 ps
=========  ========  ========  ========

The two means agree within 3.2 ps at each corner. The port registers lie
within 12.7 ps of the mean for ``clk`` and within 1.5 ps for ``axi_clk``
at all three corners (``full2``).

The Liberty models give the least and greatest clock arrival inside the
block, counted from each clock pin, against the slew at the pin. They are
read at 10 ps and 40 ps for the rising edge in the following table (Liberty
views of the ``full2`` layout).

=========  =====  ================  ================
Clock      Model  At 10 ps slew     At 40 ps slew
=========  =====  ================  ================
clk        SS     246.4 to 292.2    257.1 to 302.9
axi_clk    SS     286.4 to 296.1    297.8 to 307.5
clk        FF     132.9 to 160.0    139.3 to 166.2
axi_clk    FF     150.3 to 156.1    158.9 to 164.7
=========  =====  ================  ================

3.2 Clock pins
--------------

In sign-off each clock pin is driven by a BUFx8 cell at the pin. The ``clk``
pin loads it with 13.1 fF and the ``axi_clk`` pin with 0.64 fF (SS model).
The slews at the pins and the delays of the two leaf cells are given in the
following table (sign-off run ``full2``).

======  ================  ==================  ===============  ==================
Corner  clk slew          clk leaf delay      axi_clk slew     axi_clk leaf delay
======  ================  ==================  ===============  ==================
SS      36.8 to 37.5 ps   18.2 to 20.7 ps     11.9 to 12.2 ps  0.5 to 0.7 ps
TT      23.9 to 24.3 ps   13.5 to 15.2 ps     8.0 to 8.1 ps    0.4 to 0.5 ps
FF      16.6 to 16.9 ps   11.2 to 12.7 ps     6.0 to 6.1 ps    0.3 to 0.4 ps
======  ================  ==================  ===============  ==================

3.3 Edge alignment
------------------

``axi_clk`` is ``clk`` divided by two in the chip. Its rising edges must
coincide with every second rising edge of ``clk`` at the inputs of the two
leaf cells, where the constraints put both edges at time zero. Because the
``clk`` pin has the larger load, this puts ``clk`` about 18 to 20 ps behind
``axi_clk`` at the pins at SS, and 11 to 12 ps at FF. A chip that aligns
the edges at the pins instead moves ``clk`` that much earlier against
``axi_clk`` than sign-off assumed, which is more than the 8 ps hold
uncertainty covers.

The timing models hide the paths between the two clocks inside the block,
so the chip's timer cannot check this alignment. Any remaining misalignment,
together with jitter, must fit within the clock uncertainty of 30 ps for
setup and 8 ps for hold.

3.4 Chip clock tree
-------------------

The chip's clock tree must deliver the following:

- Latency. The port budgets count from the mean arrival at the block's
  registers, so the chip's registers at the other end of each port must be
  clocked at that instant. Each clock must reach the input of its leaf
  earlier than the chip's port registers by the mean arrival of section
  3.1 (288.8 ps for ``clk`` at SS). With a leaf other than BUFx8 the
  chip's timer derives the same from the Liberty models.
- Slew. The block was signed off with the slews of section 3.2. A slower
  edge lengthens the insertion delay, which the Liberty models give, but
  the block's inside timing has not been checked for it.
- Uncertainty. The 30 ps setup and 8 ps hold uncertainty must hold the
  jitter of the chip's clock, the skew between the block and the chip's
  port registers, and the misalignment of section 3.3.

3.5 Port budgets
----------------

Each port is timed against the mean arrival of its clock, with the outside
delay of the following table for inputs and outputs alike (specification,
section 15.5, and the constraints of each mode). The minimum outside delay
is 0 ps for all ports.

==================  ===============================  ===========  =============
Interface           Ports                            Clock        Outside delay
==================  ===============================  ===========  =============
Hit stream          ``hit_*``                        clk          420 ps
Track records       ``trk_*``                        clk          570 ps
Readout bus         ``rdo_*``                        clk          470 ps
AXI4-Lite           ``s_axi_*``                      axi_clk      1,040 ps
Core reset          ``rst_n``                        clk          520.8 ps
AXI reset           ``axi_rst_n``                    axi_clk      1,041.6 ps
Scan, functional    ``scan_*[0]`` to ``scan_*[6]``   clk          520.8 ps
Scan, functional    ``scan_*[7]``                    axi_clk      1,041.6 ps
Scan, shift         ``scan_*[0]`` to ``scan_*[6]``   clk          4,000 ps
Scan, shift         ``scan_*[7]``                    axi_clk      4,000 ps
Others, shift       all other ports                  as above     420 ps
==================  ===============================  ===========  =============

Inputs are driven by a BUFx4 cell, and each output drives 10 fF (a BUFx4
input and about 50 um of wire). ``scan_en`` is held at 0 in the functional
mode and at 1 in the shift mode. All budgets were met in sign-off run
``full2``.

4 Pins
======

4.1 Pin table
-------------

The signal pins are listed by edge in the following table (LEF of the
``full2`` layout). North and south pins are M5 shapes 0.024 um wide and
0.084 um deep. West pins are M4 shapes 0.084 um deep and 0.024 um high.
The extent gives the pin centres along the edge from the block's origin,
in x on the north and south edges and in y on the west edge. Each bus
rises with its bit index, and the east edge has no pins.

=================  =====  =====  ===  =====  ===================
Port               Width  Layer  Dir  Edge   Extent (um)
=================  =====  =====  ===  =====  ===================
rdo_in_data        256    M5     in   north  10.476 to 111.420
rdo_in_tag         8      M5     in   north  111.756 to 114.780
rdo_in_valid       1      M5     in   north  115.116
hit_valid          1      M5     in   north  147.948
hit_data           32     M5     in   north  148.284 to 160.428
hit_ready          1      M5     out  north  160.764
rdo_out_data       256    M5     out  south  10.476 to 111.420
rdo_out_tag        8      M5     out  south  111.756 to 114.780
rdo_out_valid      1      M5     out  south  115.116
trk_valid          1      M5     out  south  117.180
trk_data           64     M5     out  south  117.708 to 158.220
trk_ready          1      M5     in   south  158.748
scan_out           8      M4     out  west   62.892 to 66.060
scan_in            8      M4     in   west   66.492 to 69.660
scan_en            1      M4     in   west   70.092
axi_rst_n          1      M4     in   west   70.572
rst_n              1      M4     in   west   71.004
axi_clk            1      M4     in   west   71.484
clk                1      M4     in   west   71.916
s_axi_awvalid      1      M4     in   west   72.348
s_axi_awaddr       12     M4     in   west   72.828 to 77.772
s_axi_wvalid       1      M4     in   west   78.204
s_axi_wdata        32     M4     in   west   78.684 to 92.652
s_axi_wstrb        4      M4     in   west   93.132 to 94.476
s_axi_awready      1      M4     out  west   94.908
s_axi_wready       1      M4     out  west   95.388
s_axi_bvalid       1      M4     out  west   95.820
s_axi_bresp        2      M4     out  west   96.252 to 96.732
s_axi_bready       1      M4     in   west   97.164
s_axi_arvalid      1      M4     in   west   97.644
s_axi_araddr       12     M4     in   west   98.076 to 103.020
s_axi_arready      1      M4     out  west   103.500
s_axi_rvalid       1      M4     out  west   103.932
s_axi_rdata        32     M4     out  west   104.412 to 118.380
s_axi_rresp        2      M4     out  west   118.812 to 119.292
s_axi_rready       1      M4     in   west   119.724
=================  =====  =====  ===  =====  ===================

4.2 Readout bus positions
-------------------------

Bit k of the readout bus has the same x on both edges. Counting the data
bits 0 to 255, then the tag bits 0 to 7 and then valid, the 265 positions
rise from 10.476 um to 115.116 um on free M5 tracks. Neighbouring bits lie
0.336 um or 0.384 um apart, and 20 wider steps of 0.816 to 0.912 um pass
the M5 supply straps, so no single formula gives the positions. The LEF
holds the exact x of each bit.

4.3 Routing over the block
--------------------------

The LEF blocks M1 to M9 over the whole outline, so no metal layer is left
for the chip's routing over the block. Only the kit's pad layer and V9
remain above it, and they are kept for the bumps and their connection to
the M9 straps (section 2.3). Signals reach the pins from outside the
outline.

4.4 Keep-outs and halos
-----------------------

Inside the block each SRAM macro has a halo of 1.08 um and a band for hold
buffers on its pin side, and the readout registers keep to strips along the
north and south edges. These need nothing from the chip. No halo around the
block itself was derived, because sign-off checked the block alone, so the
chip's usual rule for hard macros applies at the outline. The M9 straps end
on the north and south edges, so chip M9 that meets them there must carry
the strap's net (section 2.3).

5 Resets, start-up and scan
===========================

5.1 Resets
----------

Both resets are synchronous and active low, and each is registered once
in its domain. The chip must drive each from a register on the same
clock, within the budgets of section 3.5. The minimum lengths are given in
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
``hit_ready`` and ``trk_valid`` are low while ``rst_n`` is applied. The
readout bus has no reset (section 7).

5.2 Start-up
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

5.3 Scan
--------

The block has full scan through muxed scan flops in eight chains, chain k
from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes clocks. The
chain lengths in the following table were traced on the ``full2`` layout
by the project's scan shift simulation, which passed on all eight.

=======  ========  ===============
Chain    Clock     Flops
=======  ========  ===============
0 to 5   clk       1,839 each
6        clk       1,837
7        axi_clk   89
Total              12,960
=======  ========  ===============

Each chain inverts, so a bit shifted in at ``scan_in[k]`` leaves
``scan_out[k]`` inverted. In the shift mode ``scan_en`` is 1, which also
opens the clock gates, and both clock pins run at 100 MHz from one source
with aligned edges. The tester gets 4 ns, 40% of the 10 ns period, on each
side, counted from the mean arrival of the chain's clock. ``scan_in`` may
change up to 4 ns after a rising edge, and ``scan_out`` is valid at most
6 ns after a rising edge, so the tester strobes it in the last 4 ns of the
period. The shift mode passed at SS, TT and FF in sign-off run ``full2``.

6 Power
=======

The power of the sustained workload (the testbench's workload run, 19.7 us
at 960 MHz) at TT, 0.70 V, is given by group in the following table
(sign-off run ``full2``).

===================  ========
Group                Power
===================  ========
Clock network        5.58 mW
Sequential cells     12.43 mW
Combinational cells  3.46 mW
SRAM macros          14.28 mW
Total                35.74 mW
===================  ========

The activity comes from a simulation without cell delays, so glitch power
is left out. The SRAM figure is an estimate. For each macro it holds the
macro's Liberty power at the workload's activity and the 1.5 mW that the
specification books for the drop budget, as the following table shows
(instance power of sign-off run ``full2``). The first drop figure of
section 2.4 uses these powers.

=============  =================  ========  ========
Macro          Liberty, workload  Booked    Total
=============  =================  ========  ========
Hit buffer A   0.60 mW            1.50 mW   2.10 mW
Hit buffer B   0.60 mW            1.50 mW   2.10 mW
Hough bank 0   2.67 mW            1.50 mW   4.17 mW
Hough bank 1   2.67 mW            1.50 mW   4.17 mW
Radius table   0.24 mW            1.50 mW   1.74 mW
Total          6.78 mW            7.50 mW   14.28 mW
=============  =================  ========  ========

At 960 MHz with a free clock the fake SRAMs' Liberty power is 18.8 mW for
the five macros, which the second drop figure of section 2.4 uses (own
checks on the ``full2`` layout).

7 Readout bus
=============

The readout bus has no function inside the engine. It enters on the north
edge and leaves on the south edge, bit k at the same x position on both
edges (section 4.2), exactly two ``clk`` cycles later. It is never stalled
and has no reset, so its first two output words after power-up are
undefined.

8 Views read back
=================

``make readback`` reads the hand-off views as the chip reads them. OpenROAD
reads the abstract with the kit's technology LEF and KLayout reads the GDS,
and both are held to the pin plan (*Tubeworm-KF engine specification*,
section 15.3) and to each other. The timer then reads each timing model in
place of the block, in a chip that holds the block alone with its ports
straight through, and compares each interface's worst setup and hold slack
with the sign-off run that passed on the same GDS and with the flat
hand-off netlist and SPEF. The figures below come from the views of the
layout that sign-off run ``full2`` judged, written from the coupled
parasitics of ``flow/extract.tcl``.

8.1 Abstract and GDS
--------------------

The abstract and the GDS are compared with the plan in the following
table. Both carry the same 886 pin shapes, and each signal pin has its
label.

================  ================================================  ======================================  ======
Item              Abstract and GDS                                  Plan                                    Result
================  ================================================  ======================================  ======
Size              170.640 x 121.770 um, BLOCK                       170.640 x 121.770 um                    PASS
Ports             757 signal pins                                   757 ports                               PASS
Edges and layers  north M5 299, south M5 331, west M4 127           north, south M5; west M4                PASS
Hit stream        x 147.948 to 160.764 um                           x 146.8 to 161.8 um                     PASS
Readout bus       x 10.476 to 115.116 um, 265 of 265 bits at one x  x 10.469 to 115.156 um, bit k at one x  PASS
Track records     x 117.180 to 158.748 um                           east of the readout bus                 PASS
West pins         y 62.892 to 119.724 um                            y from 60.885 um                        PASS
Supply pins       VDD 21, VSS 22 M9 straps, 1.6 um at 8.0 um        M9, 1.6 um at 8.0 um                    PASS
Obstructions      whole die, M1 to M9 and implant layers            M1 to M9                                PASS
Gds outline       170.640 x 121.770 um                              as the abstract                         PASS
Gds pins          886 shapes of 759 nets, 0 differ                  as the abstract                         PASS
Gds labels        757 of 757 pins                                   one on each pin                         PASS
================  ================================================  ======================================  ======

8.2 Clock insertion
-------------------

The timing models give the clock arrival inside the block as a range,
counted from the clock pin driven by a BUFx8. The middle of that range is
compared with the mean register arrival of sign-off in the following
table, in ps.

=======  ======  ==============  ======  =============  ====  ======
Clock    Corner  Model ps        Middle  Sign-off mean  Diff  Result
=======  ======  ==============  ======  =============  ====  ======
clk      SS      263.5 to 308.6  286.1   288.8          -2.7  PASS
axi_clk  SS      285.2 to 294.3  289.8   291.9          -2.1  PASS
clk      FF      136.2 to 162.7  149.5   155.4          -5.9  FAIL
axi_clk  FF      147.2 to 152.5  149.8   152.3          -2.5  PASS
=======  ======  ==============  ======  =============  ====  ======

At FF the middle of the ``clk`` range lies 5.9 ps below the sign-off mean,
over the 5 ps bar of the read-back. The mean lies inside the range, and
the middle of a range is not a mean, so this miss is listed but not taken
as a fault of the model. The chip takes the insertion delay from the
models' arcs, not from this comparison.

8.3 Port timing
---------------

The chip in which the models are timed runs the block's clocks at
1,041.6 ps and 2,083.2 ps, propagated and each driven by a BUFx8, with data
inputs driven by a BUFx4, 10 fF on each output and the block's uncertainty
of 30 ps for setup and 8 ps for hold. The locked port budgets count from
the block's reference register, as in the block's sign-off, so the
neighbours' registers are clocked at that register's late arrival for
setup and its early arrival for hold.

The models' clock-to-output arcs are nominal, while their setup and hold
arcs carry the block's 5% derate already. The chip must therefore derate
the block's delay arcs as its own, by 5% early and late. Without that
derate the outputs show 22 to 30 ps more slack at SS and 11 to 15 ps more
at FF than the block has. The models must also be timed with propagated
clocks. With ideal clocks the port figures moved by up to 330 ps.

The worst slack of each interface is compared with sign-off in the
following table, in ps. A result passes within 5 ps.

=================  =====  ========  ===========  =======  ========  ===========  =======  ======
Interface          Check  SS model  SS sign-off  SS diff  FF model  FF sign-off  FF diff  Result
=================  =====  ========  ===========  =======  ========  ===========  =======  ======
hit stream in      setup  138.9     133.2        +5.7     363.9     360.3        +3.5     FAIL
hit stream in      hold   46.0      50.1         -4.1     12.9      14.0         -1.1     PASS
hit stream out     setup  283.7     285.7        -2.1     449.8     449.0        +0.8     PASS
hit stream out     hold   259.8     258.4        +1.4     116.6     116.6        +0.1     PASS
track records in   setup  69.7      72.1         -2.4     252.6     253.5        -0.9     PASS
track records in   hold   18.4      20.9         -2.4     7.3       8.3          -0.9     PASS
track records out  setup  163.7     166.2        -2.4     314.9     314.8        +0.1     PASS
track records out  hold   144.1     139.8        +4.2     63.9      61.9         +2.0     PASS
readout bus in     setup  321.4     317.1        +4.3     437.7     435.1        +2.6     PASS
readout bus in     hold   38.3      41.1         -2.7     8.5       9.4          -0.9     PASS
readout bus out    setup  337.0     339.8        -2.8     446.8     446.7        +0.1     PASS
readout bus out    hold   136.7     134.1        +2.7     59.4      57.5         +1.9     PASS
AXI in             setup  627.3     651.0 (a)    -23.7    823.7     829.8 (a)    -6.1     PASS
AXI in             hold   38.5      38.9         -0.4     11.9      11.6         +0.3     PASS
AXI out            setup  733.5     733.8        -0.2     886.2     885.0        +1.2     PASS
AXI out            hold   135.0     135.1        -0.1     59.3      59.9         -0.6     PASS
resets             setup  310.2     305.2        +5.0     397.4     394.5        +2.9     FAIL
resets             hold   26.8      26.5         +0.4     6.2       5.5          +0.7     PASS
scan in            setup  218.2     213.6        +4.6     366.9     362.1        +4.9     PASS
scan in            hold   35.5      35.1         +0.4     7.6       7.0          +0.6     PASS
scan out           setup  208.3     210.9        -2.6     349.5     347.7        +1.8     PASS
scan out           hold   131.2     131.6        -0.4     59.4      60.1         -0.7     PASS
=================  =====  ========  ===========  =======  ========  ===========  =======  ======

(a) The sign-off table keeps the worst path of each endpoint only, and another path is worse at the endpoint of this interface's worst path, so the model is held to the netlist's figure.

Outputs agree within 2.8 ps. Input setup at SS reads up to 5.7 ps
optimistic (hit stream 5.7 ps, resets 5.0 ps, scan 4.6 ps). Two causes
add up. The flat netlist with the hand-off SPEF already reads 2.5 to
3.8 ps above sign-off on these inputs. The hand-off extraction builds
466,766 resistors where sign-off's builds 596,902, and this difference was
not traced further. The models are characterized with an ideal ramp at the
clock pins, so the chip's BUFx8 places the block's clock 3 to 4 ps later
than the flat netlist does with the same driver. The chip should therefore
keep 6 ps of setup margin at the block's inputs at SS over what the models
show, or time the block flat with the hand-off netlist and SPEF.

Shift mode is not read back, since the models hold the functional mode
only. Routing access to the M9 supply pins under the abstract's M9
obstruction was tried in a small chip around the block (run r13): a chip
grid landed V9 vias on all 43 supply pins through the abstract as
delivered, so the abstract was kept.

9 Release 1.1
=============

Release 1.1 is a functional ECO of two units, laid out on the routed
database of release 1.0. The peak finder follows each plateau one run a
row and seeds its first peak at the middle of the rows and runs it
followed (specification, section 8.1), which raises the share of single
tracks that converge from 72.1% to 85.8% on the efficiency sample. The
track output sends each record of an event once (section 12.1). Nothing
changes at the pins: the 1.1 LEF (``views/tubeworm_kf_1v1.lef``) equals
the 1.0 LEF byte for byte, and the outline, pins, supply straps,
keep-outs, modes, port budgets and register map are those of release 1.0.
The chip takes the 1.1 timing models (``views/tubeworm_kf_1v1_SS.lib`` and
``_FF.lib``) and the 1.1 GDS and netlist, which ``make eco-views`` builds.
The figures of this section come from the second 1.1 layout (DEF SHA-256
``bc482e12...``): the ECO stage's run r23 and the sign-off run r26.

9.1 Scan chains
---------------

The ECO removed release 1.0's peak FIFO (156 flops) and added 341 flops.
Each new flop joined the chain whose flops lie nearest it, and neighbouring
chains then handed 109 flops over until chains 0 to 6 were within one flop
of one another (run r23). The chains of release 1.1 have the lengths of
the following table. Everything else in section 5.3 holds.

=======  ========  ===========  ==============
Chain    Clock     Flops        Inverts
=======  ========  ===========  ==============
0, 1     clk       1,865 each   yes
2        clk       1,866        no
3 to 6   clk       1,865 each   yes
7        axi_clk   89           yes
Total              13,145
=======  ========  ===========  ==============

A full pattern now shifts in 1,866 cycles, 18.7 us at 100 MHz, against
18.4 us in release 1.0. Each scan flop inverts, so a chain of odd length
inverts and one of even length does not: a bit shifted in at
``scan_in[2]`` leaves ``scan_out[2]`` with its own value, and every other
chain returns the complement, as in release 1.0. The tester's patterns
must be rebuilt for release 1.1, since the chains' contents and lengths
changed.

9.2 Power and drop
------------------

The workload draws 35.80 mW at TT in release 1.1 against 35.74 mW in
release 1.0, of which the clock network takes 5.60 mW, the sequential
cells 12.43 mW, the combinational cells 3.59 mW and the SRAM macros
14.19 mW (sign-off run r26). The trackers' clock is gated off outside the
peak scan. The worst static drop stays at the Hough banks: VSS 1.651% at
bank 0 and VDD 1.582% at bank 1, with the powers of section 6, against
1.67% and 1.60% in release 1.0. These figures are estimates. The gate's
enable must never be forced open outside scan shift.

9.3 Clock
---------

The trackers' clock gate hangs on the ``clk`` tree at a leaf net whose
branch puts its 213 flops nearest the tree's mean arrival. The other new
flops hang on the leaf net of the register nearest them (run r23). The
port register skew is 14.0 ps at SS (limit 52.1 ps), and the clock slew
at TT reaches 46.6 ps (limit 60 ps, release 1.0 29.9 ps) at a track
output flop, on a leaf that the new flops loaded (sign-off run r26).

9.4 Track port latency
----------------------

The record of each event leaves later in release 1.1, as the
specification's section 13.1 states to the cycle:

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
