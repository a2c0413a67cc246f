.. ======================================================================
.. r01_first_synthesis.rst
.. First synthesis and the entry count
.. ======================================================================

=====================================
r01: first synthesis and entry count
=====================================

The whole design was synthesized at E = 18 with every RTL register kept,
RVT, LVT and SLVT cells allowed and flops in RVT, against the ``func``
constraints at SS. The synthesis estimate of slack, with its own wire model
and before any repair, was +1 ps.

.. code-block:: text

   cells 52062
   registers 12960
   area 9836.210
   SLVT share 5.3% of cells, cap 28%

(The area line counts the macros; standard cells alone are 8,001.6 um2.)

The figure of 52,057 cells lies 57 cells above the requirements' estimate
of 52,000. One candidate-file entry costs about 366 cells, so E = 19 would
give about 52,420, farther from the estimate. E stays at 18, which is also
the smallest count with one fitting round for 16 seeds. The per-unit table
is in section 15.1 of the specification.

Not checked in this run: timing with real wires, scan, hold.
