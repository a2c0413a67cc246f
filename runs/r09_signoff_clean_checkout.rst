.. ======================================================================
.. r09_signoff_clean_checkout.rst
.. Whole sign-off from a clean checkout of main
.. ======================================================================

==================================================
r09: whole sign-off from a clean checkout, passed
==================================================

A fresh clone of main at 2ab04bc, with ``build/`` linked to an empty folder
under ``/var/cache``, ran ``make signoff`` at four threads with
``SIGNOFF_FLAGS="--out build/signoff/r09 --record"``. Everything was built
from the sources: synthesis to GDS and views in 4 minutes, the sign-off
command in 31 minutes, and the own checks (scan shift, four-state run,
layout and drop) in 7 minutes. The target ended with exit 0. This is the
first sign-off of the committed tree; ``full2`` (r07) had judged a work
tree. The command's closing lines were:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1630 s
    PASS  gatesim      20 of 20 items passed, 1632 s
    PASS  mutants      2 of 2 items passed, 1841 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tubeworm_kf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own check scan-sim: pass
    own check fourstate: pass
    own check own-checks: pass
    sign-off command exit status 0

The goals check passed on both goals: ``bench_event_cycles`` 802 (at most
840) and the new ``die_area_um2`` 20,779 um2 (at most 20,780).

Before and after
================

The layout is the one that ``full2`` judged, byte for byte: both final
DEFs have the SHA-256 ``a82b4cf5...52023970``. Of the report's 90 figures,
89 are equal to those of ``full2``, so no figure moved by more than the
record's 2%. The one that differs is the wall time of the RTL simulation.
The main figures are compared in the following table.

========================  ==================  ==================
Figure                    full2               r09
========================  ==================  ==================
setup slack, func, SS     +26.3 ps            +26.3 ps
hold slack, func, FF      +5.5 ps             +5.5 ps
port register skew, clk   12.7 ps             12.7 ps
static drop VDD, VSS      1.60%, 1.67%        1.60%, 1.67%
power, workload, TT       35.74 mW            35.74 mW
cells after synthesis     52,057              52,057
placed cells              59,245              59,245
wire length               365,659 um          365,659 um
event interval            802 cycles          802 cycles
mutants caught            29 of 30, 19 of 20  29 of 30, 19 of 20
RTL simulation wall time  4.83 s              3.96 s
========================  ==================  ==================

``--record`` wrote the 13 figures of ``runs/signoff.csv`` again, and the
file came out equal to the one committed from ``full2``, so the record
check is judged against it from this run on.

Items nearest their limits
==========================

The items nearest their limits are the same as in r07, as the following
table shows.

=====================  ===========  ===========================================
Item                   Value        Path or place
=====================  ===========  ===========================================
setup/func/SS          +26.3 ps     ``u_kalman_lane.s13_res_plus[9]`` to
                                    ``u_kalman_lane.u_mul_t_plus.high_q[22]``
hold/func/FF           +5.5 ps      ``axi_rst_n`` to ``axi_rst_q``
port_skew/func/SS/clk  12.7 ps      at most 52.1 ps, 632 port registers
drop/VSS               1.67%        at most 2%, at Hough bank 0
drop/VDD               1.60%        at most 2%, at Hough bank 1
die area               20,779 um2   at most 20,780 um2
=====================  ===========  ===========================================

Checks that did not apply
=========================

The command printed six checks as not applicable, each with the reason in
the following table.

=======  ====================================================  ======================================
Check    Reason given by the command                           Note
=======  ====================================================  ======================================
frozen   the configuration freezes nothing                     no start database is held frozen
antenna  the kit has no antenna rules                          ASAP7 gives no antenna ratios
rebuilt  no [[rebuilt]] view is listed                         applies from b8c8f80, which commits
                                                               the LEF and both timing models
levels   no macro is a hardened block with a gds and no        the block is flat, with SRAMs only
         netlist
faults   no [[fault]] is listed for this run                   no project fault is planted
record   13 figures were written to runs/signoff.csv, not      a recording run; judged from here on
         compared
=======  ====================================================  ======================================

Missing own checks
==================

The own checks of ``make signoff`` used to run only where ``grep`` found
their target, so a renamed or deleted check was skipped in silence. The
loop now asks make's database for each check's recipe. On copies of the
Makefile at 1e595f0 with the four-state target renamed, and with it
deleted, ``make own-signoff-checks`` failed as it must:

.. code-block:: text

    own check fourstate
    own check fourstate: FAIL, the Makefile has no recipe for it
    make: *** [build/own-signoff-test/Makefile.renamed:253: own-signoff-checks] Error 1

Final netlist equivalence
=========================

2ab04bc did not yet hold ``make equivalence-final``. It was run afterwards
in the same clone, brought to 93058c8, on the layout rebuilt there,
whose final DEF again had the same SHA-256. The final netlist of the
hand-off views was proved equal to the RTL in 14 s, with ``scan_en``
held at 0 and the scan outputs taken off both designs: all 1,478 compare
points (372 outputs, 449 macro pins and 657 register inputs) decided, none
open, with the registers matched freely and the RTL free to start in
whatever state serves (reset values are proved by the sign-off command's
``rtl`` check). With this proof no functional
compare point of the final netlist rests on simulation alone. The sign-off
command's own ``rtl`` check still reports 833 of 39,708 points on random
cycles, as its method does, and scan shift with ``scan_en`` at 1 rests on
the scan shift simulation.

Not checked
===========

DRC ran on 47 of the die's 234 windows, as the command samples them.
Figures through the SRAMs, the power and the drop rest on typical-only
SRAM views and are estimates.
