.. ======================================================================
.. r10_views_readback.rst
.. Hand-off views read back as the chip reads them
.. ======================================================================

=================================
r10: hand-off views read back
=================================

``make readback`` read the views of the layout that ``full2`` and r09
signed off (the same final DEF). The abstract and the GDS matched the pin
plan and each other in every item. Each timing model was timed at SS and
FF in a chip that holds the block alone, and each interface's worst setup
and hold slack was compared with ``full2`` and with the flat hand-off
netlist and SPEF. The tables are in the integration notes, section 8.

First reading
=============

With the views of 4c7ea24, 63 of 70 items passed. Seven SS figures lay
5.2 to 10.5 ps from sign-off, six of them pessimistic on setup:

.. code-block:: text

   FAIL  timing  track records out setup SS  Liberty 156.4, sign-off 166.2 (-9.8), netlist 161.1 (-4.8) ps
   FAIL  timing  AXI out setup SS  Liberty 723.3, sign-off 733.8 (-10.5), netlist 724.4 (-1.1) ps

The main cause was the parasitics. The hand-off SPEF and the models came
from the layout tool's extraction, which kept no couplings for the models
(``0 ccs`` in their logs) and 269,326 for the SPEF, where sign-off's
extraction keeps 762,250. Timed flat with sign-off's own parasitics, the
hand-off netlist met sign-off within 1.5 ps on the ports that were tried.

Fix
===

7a8aceb extracts the hand-off SPEF from the final DEF with OpenROAD's
extractor (752,605 couplings, 24 s) and writes both timing models from it.
The layout is unchanged. The worst difference of each kind is compared in
the following table, in ps, at SS.

=========================  =============  ==============
Interface and check        4c7ea24 views  7a8aceb views
=========================  =============  ==============
track records out setup    -9.8           -2.4
AXI out setup              -10.5          -0.2
hit stream out setup       -6.7           -2.1
track records in setup     -6.3           -2.4
readout bus out setup      -6.3           -2.8
scan out setup             -5.2           -2.6
hit stream out hold        +5.3           +1.4
hit stream in setup        -2.5           +5.7
resets setup               -0.3           +5.0
=========================  =============  ==============

Second reading
==============

With the views of 7a8aceb, 67 of 70 items pass. Three lie just over the
5 ps bar and stay in as listed misses:

.. code-block:: text

   FAIL  timing  hit stream in setup SS     Liberty 138.9, sign-off 133.2 (+5.7), netlist 135.7 (+3.3) ps
   FAIL  timing  resets setup SS            Liberty 310.2, sign-off 305.2 (+5.0), netlist 306.6 (+3.6) ps
   FAIL  timing  insertion clk FF           model 136.2 to 162.7 ps at the driven pin, middle 149.5 ps; sign-off mean register arrival 155.4 ps

The two input rows are optimistic. About 3 ps comes from the hand-off
extraction, which builds 466,766 resistors where sign-off's builds 596,902
(not traced further), and 3 to 4 ps from the models' ideal ramp at the
clock pins. The integration notes ask the chip to keep 6 ps of setup margin
at the block's inputs at SS, or to time the block flat. The insertion row
compares the middle of the model's range with a mean, and the mean lies
inside the range.

The AXI input setup figure of ``full2`` (651.0 ps) is not the interface's
worst, because sign-off keeps one path for each endpoint, and at
``u_axi_slave.state_q[1]`` a path from ``u_axi_core.ack_q`` is worse than
the one from ``s_axi_awvalid``. The run holds the model to the netlist
there (627.3 against 627.8 ps).

Two integration rules followed from trial runs. The models' clock-to-output
arcs are nominal, while their setup and hold arcs carry the block's
derate, so the chip must derate the block's delay arcs by its own 5%.
Without it the outputs gained 22 to 30 ps at SS. With ideal clocks, the
port figures moved by 280 to 330 ps.

Seen to fail
============

``make test-readback`` removes every arc of ``trk_data`` from copies of
both models. The four track record output rows failed, as they must:

.. code-block:: text

   strip: 128 timing groups of trk_data removed, build/readback/test/tubeworm_kf_SS.lib
   FAIL  timing  track records out hold SS  Liberty 223.0, sign-off 139.8 (+83.2), netlist 140.2 (+82.8) ps; 64 of 65 ports have no arc, such as ['trk_data[0]', 'trk_data[10]', 'trk_data[11]']
   the read-back refused the models without track record arcs, as it must

A copy of the abstract with ``rdo_out_data[7]`` moved 0.3 um failed the
readout bus, GDS pin and GDS label checks.

Not checked
===========

Shift mode (the models hold the functional mode only), the ``scan_en``
port, routing access to the M9 supply pins under the abstract's M9
obstruction, and the GDS beyond its outline, pins and labels.
