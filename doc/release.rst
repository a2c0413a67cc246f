.. ======================================================================
.. release.rst
.. Release 1.0 of the Tubeworm-KF hard macro
.. ======================================================================

=======================
Tubeworm-KF release 1.0
=======================

Release 1.0 delivers ``tubeworm_kf``, the Hough-seeded Kalman track-finder
engine, as one flat ASAP7 hard macro of 170.640 x 121.770 um with five SRAM
macros, signed off at 960 MHz for ``clk`` and 480 MHz for ``axi_clk``. The
release commit is c42aa3f. Its sign-off, run r11 from a clean checkout of
that commit, passed, and so did the release run of the sign-off command.
The commit that adds this document and the run record changes nothing but
``README.md``, ``doc/release.rst`` and ``runs/``.

1 Delivered
===========

The release holds the items of the following table, all in the repository
at the release commit or built from it by ``make views``.

=====================  ==========================================================
Item                   Contents
=====================  ==========================================================
RTL                    ``rtl/``, 23 modules, frozen at d04e7cb
Testbench and model    ``tb/``, ``tests/``, ``model/``: ten self-checking runs
                       against the bit-exact reference model
Constraints            ``constraints/``: ``func`` and ``shift`` modes
Flow                   ``flow/``, ``tools/``, ``Makefile``: synthesis to GDS and
                       the hand-off views
Documents              specification, interface, integration notes, review
                       record, this release note
Hand-off views         GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
                       each mode (section 3)
=====================  ==========================================================

2 Sign-off
==========

Every result of the following table comes from one clean checkout of
c42aa3f, with ``build/`` empty at the start and four threads in every step.
The record of the run is ``runs/r11_release.rst``.

========================================  ===========  ==================================================
Step                                      Run          Result
========================================  ===========  ==================================================
make signoff: synthesis to GDS and views  r11          4 minutes, every view built
make signoff: sign-off command            r11          SIGNOFF PASS, 30 checks passed, 4 not applicable
make signoff: own checks                  r11          final netlist proved equal to the RTL; scan shift,
                                                       four-state run, layout and drop checks pass
signoff run ... --release                 r11-release  SIGNOFF PASS, 30 checks passed, 4 not applicable
make readback                             r11          67 of 70 items pass; 3 listed misses (section 6)
========================================  ===========  ==================================================

Both sign-off runs judged the same layout, whose final DEF is byte for
byte the one that runs ``full2`` and r09 signed off. Four checks did not
apply: ``frozen`` (the configuration freezes nothing), ``antenna`` (the
kit has no antenna rules), ``levels`` (no macro is a hardened block) and
``faults`` (no project fault is listed). Nothing is pending.

3 Views and checksums
=====================

The views of the release run are listed with their SHA-256 in the
following table. The LEF and both timing models are committed under
``views/`` and are equal, byte for byte, to the ones built in the release
run, as its ``rebuilt`` check also found. The GDS, netlist, SPEF and SDC
are rebuilt by ``make views`` and are not committed. A second clean build
(r12) gave the same files but for the GDS and the SPEF, which carry the
time at which they were written, so their checksums identify the files of
the release run only.

==========  =================================  ================================================================
View        File                               SHA-256
==========  =================================  ================================================================
GDS         build/final/tubeworm_kf.gds        4c200a30dac6f6706c6c99aef1193038d3f8d8edaeadfdedaa22c2d7efeeef30
LEF         views/tubeworm_kf.lef              118ecd5c0d5184dc7e1b3041d24cdbf89d29a59c00101cfd482404f700e30ba4
Liberty SS  views/tubeworm_kf_SS.lib           12288b23688ef31f2a682368d3ee74bd232a681d4ca41f87a43f4870b6b3c04b
Liberty FF  views/tubeworm_kf_FF.lib           7719f75310f7972b4311ca95208a98381158ecb8f825eb008921341262510bb8
Netlist     build/views/tubeworm_kf.v          b4ad8f0e6ce6121630ffd5a6476ab3b58ad13027d240cf4705d4db3aa2424091
SPEF        build/views/tubeworm_kf.spef       ca2c2142733a53f125d7d2dfde9227a7e01a1d8a97b80d278373a585d13fb140
SDC func    build/views/tubeworm_kf_func.sdc   a8d351e442e382a04cff04f265ee386ed3d77bf8ee5716230967fd9bae99ab78
SDC shift   build/views/tubeworm_kf_shift.sdc  f6dc7c879464437b11c5729a2ed635dc3d02776ac7ad3b444a8734317b786bb2
==========  =================================  ================================================================

4 Figures
=========

The main figures of the release run are given in the following table.
Figures through the SRAMs, the power and the drop rest on typical-only
SRAM views and are estimates.

=====================================  ======================  =====================================
Item                                   Limit                   Release run
=====================================  ======================  =====================================
setup slack, func, SS (0.63 V, 100 C)  0 ps at 1,041.6 ps      +26.3 ps, TNS 0
hold slack, func, FF                   0 ps, 8 ps uncertainty  +5.5 ps
setup and hold, shift, 100 MHz         0 ps                    +5.69 ns, +5.5 ps
port register skew, clk                at most 52.1 ps         12.7 ps
clock slew, TT                         at most 60 ps           29.9 ps
static drop, VDD and VSS               at most 2%              1.60%, 1.67% (estimate)
power, workload, TT                    none                    35.7 mW, macros 14.3 mW (estimate)
die area                               at most 20,780 um2      20,779 um2 (170.640 x 121.770 um)
cells                                  about 52,000            52,057 after synthesis, 59,245 placed
event interval                         at most 840 cycles      802 cycles
DRC, routing, LVS                      clean                   0, 0, pass
coverage, lines and branches           at least 90%            99.6%, 99.8%
mutants caught, all and control        85%, 70%                30 of 30, 20 of 20
record                                 within 2%               15 of 15 figures
=====================================  ======================  =====================================

5 Not checked
=============

The following were not checked, or were checked only in part:

- DRC ran on 47 of the die's 234 windows, as the sign-off command samples
  them. The kit has no antenna rules and no LVS deck: LVS traced the GDS's
  metal and vias to the cells' pins and extracted no device.
- The sign-off command's RTL check leaves 833 of 39,708 compare points on
  random cycles. The project's proof of the final netlist decides all 1,478
  of its compare points with ``scan_en`` held at 0, so no functional point
  rests on simulation alone. Shift mode rests on the scan shift simulation
  of every chain and on timing.
- Every figure through the typical-only SRAM views is an estimate: paths
  into and out of the five macros, the power and the static drop.
- The timing models cover the functional mode only, and routing access to
  the M9 supply pins under the abstract's obstruction was not tried.

6 Known weaknesses
==================

The following weaknesses are known:

- About 9 of 12 workload tracks converge. A seed taken at the first bin of a
  saturated Hough ridge can lie far off its track, so the first layer's gate
  must stay open.
- Hold at FF has 5.5 ps of margin, at the ``axi_rst_n`` input. Flat chip
  timing can read a few ps worse than the block alone.
- The timing models read input setup at SS up to 5.7 ps optimistic against
  sign-off, so the chip should keep 6 ps of setup margin at the block's
  inputs (integration notes, section 8.3). Three read-back items lie just
  over their 5 ps bar: hit stream and reset input setup at SS (+5.7 ps,
  +5.0 ps) and the middle of the ``clk`` insertion range at FF (5.9 ps
  below the mean arrival).
- The rising edges of ``clk`` and ``axi_clk`` must be aligned at the inputs
  of the chip's leaf cells, not at the pins (integration notes, section
  3.3).
- The testbench judges an event's first-record latency only while no
  record has been held on the track port.
