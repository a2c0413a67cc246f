.. ======================================================================
.. r05_readout_routing.rst
.. Readout bus tracks on M7 and the first full route
.. ======================================================================

================================================
r05: readout bus on M5 and M7, first full route
================================================

The routing stage now finds the readout bus by connectivity, from each
stage 1 flop through its repeaters to its stage 2 flop, and gives it the
layers of the plan. The bus nets keep to M5 to M7 and are routed first.
Over the bus span (x of 10.5 to 115.2 um, the strips' range, for the full
core height) M7 keeps 1.5 times the bus's 265 tracks of the 1,526 that no
strap covers, a cut of 0.74, so that logic under the bus keeps to M2 to
M6. The global router stops on overflow, so detailed routing ran only on
a route without it.

.. code-block:: text

    readout bus: 544 nets, 1526 free M7 tracks over x 10.5 to 115.2 um, M7 cut by 0.74
    [INFO DRT-0199]   Number of violations = 0.

The wire of the 544 bus nets by layer is given in the following table,
beside the whole design's before and after the change.

=======  ==============  ===================  ==================
Layer    Bus nets (um)   Design, before (um)  Design, after (um)
=======  ==============  ===================  ==================
M2       35              60,482               60,417
M3       56              107,198              105,024
M4       117             80,206               79,784
M5       10,931          53,666               52,648
M6       790             36,512               36,599
M7       20,430          28,146               31,185
=======  ==============  ===================  ==================

The bus takes two thirds of all M7 wire, and the other nets keep about
10,750 um of it. The route has no overflow and no router
violation, and routing took 37 s. The stage's estimates after extraction
were WNS +18.4 ps and hold +5.5 ps, against +19.0 ps and +4.7 ps on the
earlier route, which had the stock clock tree and no reservation.

The final stage adds fillers only (305,026), since decap cells placed
after routing can break spacing to the wires beside them, and checks the
filled layout with the router's checker (no marker).
