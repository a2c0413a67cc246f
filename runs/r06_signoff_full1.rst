.. ======================================================================
.. r06_signoff_full1.rst
.. First whole sign-off run on the routed layout
.. ======================================================================

================================
r06: first whole sign-off run
================================

The first whole run (``full1``) read the final DEF and the merged GDS of
r05 with the first choice of SRAM clock nets of r04. It took 26 minutes at
``-j 4`` and failed on two checks:

.. code-block:: text

    FAIL  structure    5 of 6 items passed, 46 s
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": hit_data[10], hit_data[11], hit_data[12], hit_data[13], hit_data[14] and 11 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tubeworm_kf: run once with --record, and commit it
    SIGNOFF FAIL tubeworm_kf (not signed off): 27 passed; failed: structure, record

The 16 inputs are the reserved bits of the hit word (30:29, 23:22 and
15:8), which the specification's hit word ignores, and bits 1:0 of both
AXI addresses, which the interface ignores. The synthesized netlist reads
none of them. They are now listed under ``[[allow]]`` with that reason.
The record check had no figures to compare with, and the next run writes
them.

Every other check passed. The main figures are given in the following
table.

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Setup, SS              +26.2 ps
Hold, FF               +5.6 ps (``axi_rst_n`` to ``axi_rst_q``)
Clock means, SS        clk 289.7 ps, axi_clk 292.7 ps
Port skew, SS          13.1 ps (at most 52.1)
Clock slew, TT         30.2 ps (at most 60)
Power, TT              35.75 mW on the workload (macros 14.28 mW)
Static drop            VDD 1.60%, VSS 1.67% (at most 2%)
DRC                    0, with 28,657 markers in rules that stock
                       blocks break too
Cell area              9,603.8 um2
=====================  ==============================================

The drop is worst at the Hough banks on the west edge, farthest from the
first column of bumps. The flow's own estimate at SS with default
activity reads 3.8%, from a power of 115 mW, and is only a bound.
