.. ======================================================================
.. r03_scan_port_budgets.rst
.. Scan port budgets against the clock tree
.. ======================================================================

=======================================
r03: scan port budgets behind the tree
=======================================

The clock tree stage was rebuilt with a bound on skew (30 ps), the SRAM
clock pins taken off the tree and the two trees balanced at their roots.
The deeper tree raised the mean register latency of ``clk`` at SS from
about 265 ps to 306 ps, and setup repair then stopped short on the scan
outputs:

.. code-block:: text

          27c |     414 |   12192 |      304 |      0 |    13 |    +0.2% |  -58.864 |     -877.2 |     69 | scan_out[6]
        final |     414 |   12192 |      304 |      0 |    13 |    +0.2% |  -37.774 |     -172.5 |     14 | scan_out[6]
    [WARNING RSZ-0062] Unable to repair all setup violations.
            0 |       0 |       0 |            0 |    +0.0% | -291.069 | -6097.027 | axi_rst_q$_DFF_P_/SI

The scan ports were the only ports whose budgets counted from the ideal
clock edge (``-clock clk``) in both mode files. Every other port counts
from the mean clock arrival at its registers, as the sign-off command
times it, so the tree's latency was charged to the scan outputs against
setup and to the scan inputs against hold (291 ps at the first flop of
chain 7).

The scan budgets now count from the mean arrival too. Because synthesis
reads each constraint file on its own, the drivers, loads and scan ports
of each mode stand together in that mode's file, in the order that the
clock reference needs (clocks, case analysis, loads, then the reference).
The budgets themselves are unchanged.

The figures of the clock tree stage before and after are given in the
following table (SS, both modes, flow estimates).

===============  ==========  ==========  ==========  ============
Constraints      WNS (ps)    TNS (ps)    Hold (ps)   Hold buffers
===============  ==========  ==========  ==========  ============
ideal edge       -33.3       -52.5       +7.8        1,572
mean arrival     +17.9       0           +5.6        1,552
===============  ==========  ==========  ==========  ============

Not checked in this run: routing and the sign-off command's own reading of
the new constraints, which r06 covers.
