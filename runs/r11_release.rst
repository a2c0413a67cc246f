.. ======================================================================
.. r11_release.rst
.. Release run of commit c42aa3f
.. ======================================================================

===================================
r11: release run of commit c42aa3f
===================================

A fresh clone of main at c42aa3f, with ``build/`` linked to an empty folder
under ``/var/cache``, ran at four threads, one after the other:

1. ``make signoff SIGNOFF_FLAGS="--out build/signoff/r11"``: synthesis to
   GDS and views in 4 minutes, the sign-off command in 24 minutes, then the
   own checks in 7 minutes (final netlist equivalence, scan shift, four-state
   run, layout and drop). Exit 0.
2. ``signoff run signoff/tubeworm_kf.toml --release -j 4 --out
   build/signoff/r11-release``: 27 minutes. Exit 0.
3. ``make readback``: 3 minutes. Exit 2, with the three listed misses of
   r10.

The closing lines of the release run were:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1596 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults

and those of ``make signoff``:

.. code-block:: text

    SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults
    own check equivalence-final: pass
    own check scan-sim: pass
    own check fourstate: pass
    own check own-checks: pass
    sign-off command exit status 0

``rebuilt`` and ``record`` applied for the first time. The committed LEF
and both timing models were equal to the built ones, byte for byte (the
SHA-256 of each is in the release note), and all 13 recorded figures lay
within 2% of ``runs/signoff.csv``. The final netlist was proved equal to the
RTL with all 1,478 compare points decided.

Before and after
================

The final DEF equals that of r09 and ``full2`` (SHA-256
``a82b4cf5...52023970``). Against r09, three of the 90 figures moved, as
the following table shows; the others are equal.

==========================  ============  ============
Figure                      r09           r11
==========================  ============  ============
mutants caught, all         29 of 30      30 of 30
mutants caught, control     19 of 20      20 of 20
RTL simulation wall time    3.96 s        3.32 s
==========================  ============  ============

The mutant figures moved because the testbench now judges each event's
first-record latency (6ee932d). The two sign-off runs of r11 gave the same
figures but for the simulation wall time (3.85 s in the release run).

Items nearest their limits
==========================

The items nearest their limits are unchanged from r09: setup +26.3 ps at
SS (``u_kalman_lane.s13_res_plus[9]`` to ``u_kalman_lane.u_mul_t_plus``),
hold +5.5 ps at FF (``axi_rst_n`` to ``axi_rst_q``), port register skew
12.7 ps against 52.1 ps, drop 1.67% on VSS at Hough bank 0 and 1.60% on VDD
at Hough bank 1 against 2%, and 20,779 um2 of die against 20,780.

Repeat on the commit of the release note
========================================

a056339 adds only the release note, this record and the README's new
status to c42aa3f. A fresh clone of it ran ``make signoff`` again at four
threads (r12, 39 minutes). It gave the same verdict, ``SIGNOFF PASS
tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults``,
with ``rebuilt`` and ``record`` passing and every own check passing, on the
same final DEF. Of the 90 figures only the RTL simulation wall time
differed (4.38 s).

The LEF, both timing models, the netlist and both SDC files of r12 were
equal to those of r11, byte for byte. The GDS and the SPEF were not,
because each carries the time at which it was written: the GDS in its
library and cell records, the SPEF in its ``*DATE`` line. Their checksums
in the release note therefore identify the files of r11 only.

Not checked
===========

DRC ran on 47 of the die's 234 windows, as the command samples them.
Figures through the SRAMs, the power and the drop rest on typical-only SRAM
views and are estimates. The read-back's three misses are described in
r10 and in the integration notes, section 8.
