.. ======================================================================
.. release.rst
.. Releases of the Tubeworm-KF hard macro
.. ======================================================================

=========================
Tubeworm-KF release notes
=========================

Release 1.1 delivers ``tubeworm_kf``, the Hough-seeded Kalman track-finder
engine, as one flat ASAP7 hard macro of 170.640 x 121.770 um with five SRAM
macros, signed off at 960 MHz for ``clk`` and 480 MHz for ``axi_clk``. It
is a functional ECO of release 1.0, laid out on release 1.0's routed
database, that moves the seed of each plateau's first peak to the centre
of the plateau's box (specification, section 8.1). Its pins, outline and
abstract are those of release 1.0. Release 1.0 is described in section 7.

Sections 1 to 6 give the first layout of release 1.1. Its second design,
with compact trackers and unique records, and its second layout are
recorded in runs r21 to r24 and summed up in the README. Its sign-off is
not complete, so this note has not yet been rewritten for it.

1 Delivered
===========

Release 1.1 holds the items of the following table. The ECO's source
changes are one patch, which make applies to a copy of the tree, so that
release 1.0 still builds byte for byte from the same checkout.

=====================  ==========================================================
Item                   Contents
=====================  ==========================================================
RTL, model, cases      ``eco/seed_centre.patch`` on the tree of release 1.0: the
                       peak finder's region trackers, the reference model with
                       both seed rules, regenerated cases, the plateau and
                       efficiency cases, and twelve self-checking runs
ECO stage              ``flow/eco.tcl``, ``flow/eco_settings.tcl`` and
                       ``scripts/eco_cones.py``, on release 1.0's routed
                       database (``make eco``)
Sign-off               ``signoff/tubeworm_kf_eco.toml``, the variant ``eco`` of
                       ``tubeworm_kf`` with the same locked limits
Hand-off views         GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
                       each mode (``make eco-views``); the LEF and both timing
                       models committed as ``views/tubeworm_kf_1v1*``
=====================  ==========================================================

2 Function
==========

Seeds, their order, the seed count and ``PEAKS_DROPPED`` are those of
release 1.0, and no latency of the specification's section 13.1 changes.
The seed of each plateau's first peak lies at the centre of the plateau's
box, rounded down to a table slope and a bin centre. On the efficiency
sample of 1,000 single-track and 500 two-track events, the figures of the
following table were measured by the testbench on the RTL (run r15) and
equal the reference model's.

=========================  ======================  ===========  ===========
Figure                     Goal of release 1.1     Release 1.0  Release 1.1
=========================  ======================  ===========  ===========
single tracks converged    at least 80%            72.1%        86.6%
both tracks of a pair      no loss against 1.0     37.0%        46.8%
duplicate events           at most 73 (1.0's)      73           105, missed
=========================  ======================  ===========  ===========

3 Sign-off
==========

Release 1.1 is not signed off. Its sign-off runs r17 (main work tree) and
r20 (``make signoff`` from a clean checkout) judged the ECO layout with the
same locked limits as release 1.0. Both passed 28 checks (r17 the lock,
which a clean clone cannot compare, r20 the record of figures); r20 gave
SIGNOFF OPEN, and r17 SIGNOFF FAIL, since the equivalence item was not yet
listed. The passed checks include
every layout, timing, power, drop, DRC and LVS check, ``frozen``
(only the ECO's named cells differ from release 1.0), the bench, the
gate-level runs, coverage and mutants, and ``rebuilt`` for the 1.1 views.
Two items stay open, both listed in ``signoff/pending``, as the following
table gives.

==========================  ======================================================
Item                        State
==========================  ======================================================
goals: duplicate events     105 against a bound of 73, missed (section 2)
equiv: registers            the command's prover left 104 registers of unchanged
                            units undecided, and 3 at three times its time-outs
                            (r17, and again in r20);
                            the project's own proof of the final netlist against
                            the patched RTL decides every point and stands in
==========================  ======================================================


4 Figures
=========

The main figures of release 1.1 are given in the following table, from the
sign-off run r17 on the ECO layout and the ECO stage's run r16. Figures
through the SRAMs, the power and the drop rest on typical-only SRAM views
and are estimates.

=====================================  ======================  ==============================
Item                                   Limit                   Release 1.1
=====================================  ======================  ==============================
setup slack, SS                        0 ps at 1,041.6 ps      +16.2 ps, TNS 0
hold slack, FF                         0 ps, 8 ps uncertainty  +2.4 ps
port register skew, clk                at most 52.1 ps         13.6 ps
static drop, VDD and VSS               at most 2%              1.60%, 1.68% (estimate)
power, workload, TT                    none                    36.0 mW (estimate)
die area                               at most 20,780 um2      20,779 um2, as release 1.0
cells                                  about 52,000            60,989 after synthesis, 69,110
                                                               placed
cell area                              none                    10,880.5 um2 (62.6% of the core)
event interval                         at most 840 cycles      802 cycles
scan chains                            none                    0 to 6: 1,990 flops, 7: 89
DRC, routing, LVS                      clean                   0 router markers, LVS pass
=====================================  ======================  ==============================

5 Not checked
=============

Section 7.5 holds for release 1.1 as well. The ECO stage's retry for a pin
without access point in the router, and its path for removed registers,
were never exercised.

A clean-checkout ``make signoff`` of 0d168d9 (run r20) rebuilt both
releases byte for byte, gave SIGNOFF PASS for release 1.0 and SIGNOFF OPEN
for release 1.1 on the two items of section 3, and every own check of both
releases passed. The release run of the ECO's configuration (``--release``)
was not made, since two items are open and it would fail on them.

6 Known weaknesses
==================

The following weaknesses are known, beside those of section 7.6 that
concern the layout:

- 105 events of the efficiency sample send duplicate records, against 73
  in release 1.0, so the duplicates goal is missed and stands in
  ``signoff/pending``. In 18 of the new ones the centre of a lead's box
  falls on another plateau's seed (run r15). Of six fall-back rules
  probed on the model over three samples, none met both goals on every
  sample (run r19).
- Hold at FF has 2.4 ps of margin, on a scan link in the Kalman lane
  (QN to SI); timing of the block inside a chip can read a few ps worse.
- The peak finder grew from 485 to 1,544 flops and from 370 to 1,485 um2,
  four times the plan's estimate, and its new cells spread well beyond the
  unit's 1.0 region (run r14). Wire length grew by 25%, and setup slack on
  release paths fell by about 10 ps.
- Chains 0 to 6 no longer invert, so the tester's patterns must be rebuilt
  (integration notes, section 9.1).

7 Release 1.0
=============

Release 1.0 delivers the engine with seeds at their peaks. The release
commit is c42aa3f. Its sign-off, run r11 from a clean checkout of that
commit, passed, and so did the release run of the sign-off command. The
commit that adds the release note and the run record changes nothing but
``README.md``, ``doc/release.rst`` and ``runs/``.

7.1 Delivered
-------------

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

7.2 Sign-off
------------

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

7.3 Views and checksums
-----------------------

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

7.4 Figures
-----------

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

7.5 Not checked
---------------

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

7.6 Known weaknesses
--------------------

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
