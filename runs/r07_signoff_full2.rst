.. ======================================================================
.. r07_signoff_full2.rst
.. Whole sign-off run that passed
.. ======================================================================

==================================
r07: whole sign-off run, passed
==================================

The layout was rebuilt from the floorplan with the SRAM clock nets of r04
and the ``[[allow]]`` list of r06, and judged as a whole (``full2``, with
``--record``, which wrote ``runs/signoff.csv``). It took 27 minutes at
``-j 4``. The report's closing lines were:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 944 s
            note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 80 points of power.sources
    PASS  routing      6 of 6 items passed, 1135 s
    PASS  clocks       16 of 16 items passed, 1147 s
    PASS  sdc          21 of 21 items passed, 1148 s
    PASS  gatesim      20 of 20 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 1447 s
            note: 28767 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1639 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tubeworm_kf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items nearest their limits are given in the following table.

=====================  ===========  ===========================================
Item                   Value        Path or place
=====================  ===========  ===========================================
setup/func/SS          +26.3 ps     ``u_kalman_lane.s13_res_plus[9]`` to
                                    ``u_kalman_lane.u_mul_t_plus.high_q[22]``
hold/func/FF           +5.5 ps      ``axi_rst_n`` to ``axi_rst_q``
output_hold/func/FF    +57.5 ps     ``stage2_data[181]`` to ``rdo_out_data[181]``
port_skew/func/SS/clk  12.7 ps      at most 52.1 ps, 632 port registers
slew/func/TT (clocks)  29.9 ps      at most 60 ps
drop/VSS               1.67%        at most 2%, at Hough bank 0
drop/VDD               1.60%        at most 2%, at Hough bank 1
power                  35.74 mW     workload, TT; macros 14.28 mW
=====================  ===========  ===========================================

Paths through the SRAMs and the drop, which books 1.5 mW for each SRAM,
are estimates, because the macros have typical views only. The drc check
ran on 47 of the die's 234 windows. Equivalence with the RTL rests on
random cycles for 833 of 39,708 compare points. The project's own checks
(scan shift, four-state and layout) are not part of this run; the
floorplan check passed on the final layout.

A second whole run through the make target (``full``), made at the same
time, passed every check but ``record``, which had no figures yet.
