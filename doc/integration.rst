.. ======================================================================
.. integration.rst
.. Notes for the chip that places the engine
.. ======================================================================

=======================
Tubeworm-KF integration
=======================

1 Views
=======

The block is delivered as one flat hard macro. ``make views`` builds the
hand-off views from the final layout, as listed in the following table.

==============  ===============================================  ===========================
View            Contents                                         Made from
==============  ===============================================  ===========================
GDS             full layout, standard cells merged               final database
LEF             abstract with pins on M4 and M5, supply pins     final database
                on M9, obstructions M1 to M9
Liberty SS      timing at SS, 0.63 V, 100 C, one session alone   final database and SPEF
Liberty FF      timing at FF, one session alone                  final database and SPEF
Netlist         final Verilog netlist with scan                  final database
SPEF            extracted parasitics                             final database
SDC             ``func`` and ``shift`` constraints               ``constraints/``
==============  ===============================================  ===========================

The five SRAMs are the kit's fake memories. They have no layout of their
own, and their timing views are typical only, so every figure through them
is an estimate.

2 Clocks and resets
===================

``axi_clk`` must be ``clk`` divided by two, with rising edges aligned at the
block's pins. The block's timing assumes that the two clock pins see the
same chip-level latency, within the 30 ps setup and 8 ps hold uncertainty.
Both resets are synchronous, active low and may be released in either
order. ``rst_n`` must be held low for at least 24 ``clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles.

Port budgets count from the mean clock arrival at the block's registers,
so the chip's clock tree must deliver the block's clock pins at the latency
that the chip's own port registers see, less the block's insertion delay
given in its Liberty views.

3 Power
=======

The supply pins are the M9 straps, at 8 um pitch. The chip's grid must join
them from above. The static drop inside the block is budgeted at 2% of the
supply on each rail. The chip's own drop adds to it, so the chip must keep
its share within its own budget.

4 Start-up
==========

After both resets the engine is stopped, with ``STATUS.idle`` at 1. Software
loads the layer table, the radius table (each word as RADIUS_LO, then
RADIUS_HI) and the fit parameters, and then sets ``CTRL.run``. The hit
stream is not accepted until then. To reload a table, software clears
``run``, waits for ``STATUS.idle`` and writes the table. Writes made while
the engine runs are answered with SLVERR and have no effect.

5 Readout bus
=============

The readout bus has no function inside the engine. It enters on the north
edge and leaves on the south edge, bit k at the same x position on both
edges, exactly two ``clk`` cycles later. It is never stalled and has no
reset, so its first two output words after power-up are undefined.
