.. ======================================================================
.. release.rst
.. Releases of the Tubeworm-KF hard macro
.. ======================================================================

=========================
Tubeworm-KF release notes
=========================

Release 3.0.1 delivers ``tubeworm_kf``, the Hough-seeded Kalman
track-finder engine, as one flat ASAP7 hard macro of 174.528 x 124.740 um
with five SRAM macros, signed off at 1,056 MHz for ``clk`` and 528 MHz
for ``axi_clk``. It is release 3.0 with two faults mended: no input port
takes a transfer in the first cycle of its domain's reset, and the SRAM
macros' setup and hold checks are 10% stricter than their views give.
Function, ports, outline, pins and supply pins are release 3.0's, which
are release 2.0's, so the chip can take it in the place of either. It
draws 29.3 mW on the workload at TT, within the budget of 30.0 mW.
Releases 1.0, 1.1, 2.0 and 3.0 are described in sections 7, 8, 9 and 10.

Each release is rebuilt from its own commit, with ``build/`` empty:
``make signoff THREADS=8`` at c42aa3f rebuilds and signs off release 1.0
(run r11), at 5df3f98 rebuilds release 1.0 and then release 1.1 on its
routed database and signs off both (run r27), at 7882571 rebuilds and
signs off release 2.0 (run r37), and at 3e27674 release 3.0 (run r40).
At release 3.0.1's commit it rebuilds release 3.0.1 from synthesis. The
views of each release are listed with their checksums in sections 3,
7.3, 8.3, 9.3 and 10.3.

1 Delivered
===========

Release 3.0.1 holds the items of the following table.

=====================  ==========================================================
Item                   Contents
=====================  ==========================================================
RTL                    release 3.0's, with ``hit_ready`` and the AXI slave's
                       ready signals qualified by their domain's registered
                       reset
Benches                the locked bench and cases, unchanged; the unit benches
                       of release 3.0, with runs that apply each reset while a
                       transfer is offered
Constraints            release 3.0's, with the SRAM macros' setup and hold
                       checks derated by 1.10
Flow                   release 3.0's, unchanged, with a report of the checks
                       at the SRAM inputs (``make sram-checks``)
Sign-off               release 3.0's configuration, unchanged
Hand-off views         GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
                       each mode (``make views``); the LEF and both timing
                       models committed under ``views/``, with release 2.0's
                       LEF kept as ``views/tubeworm_kf_2v0.lef``
=====================  ==========================================================

2 Function and power
====================

``hit_ready`` is low while ``rst_q`` is low, and the AXI slave's ready
signals are low while ``axi_rst_q`` is low (specification, section 2.2).
In release 3.0 each could still be high in the first cycle of its reset, so a
hit word or an access offered in that cycle was taken and then lost. No
other port, register, record field, latency or cycle count changes. The
locked bench passes on the RTL and on both netlists with release 3.0's
figures: 812 cycles an event (769 ns), 85.8% of single tracks converged,
48.0% of pairs and no duplicate event. The power on the workload at TT
is split by group in the following table (sign-off runs r39 and r41). It
rests on typical-only SRAM views and is an estimate.

========================  ===========  =============
Group                     Release 3.0  Release 3.0.1
========================  ===========  =============
clock                     4.07 mW      4.57 mW
sequential                6.01 mW      6.05 mW
combinational             3.91 mW      3.90 mW
macros, with 7.5 mW       14.79 mW     14.79 mW
total                     28.78 mW     29.31 mW
========================  ===========  =============

The clock group grew because the tree builder made 967 buffers on the
new placement instead of 864. The power by unit is given in run r41.

3 Sign-off and views
====================

The release commit is 807934f. From a clean checkout of it, beside the
locked copy and with ``build/`` empty, ``make signoff THREADS=8
SIGNOFF_FLAGS="--out build/signoff/full --release"`` rebuilt the design
from synthesis to the GDS and the views, ran the sign-off command in
release mode and gave ``SIGNOFF PASS``, 30 checks passed, the lock and
the record among them, 4 not applicable (``frozen``, ``antenna``,
``levels``, ``faults``) and nothing open. Every own check passed: the
final netlist's proof, the scan shift through every chain, the four-state
run, the layout, drop and gating checks, and the abstract's comparison
with release 2.0's (run r43). The layout was first judged by a whole
sign-off run of the work tree with the record renewed (run r41), and the
final DEF of run r43 is the same file (``3ead1db3...``). The same run at
the earlier commit f9bbd3f (run r42) gave the same files and verdict.

The views of run r43 are listed with their SHA-256 in the following
table. The LEF and both timing models are committed under ``views/`` and
are equal, byte for byte, to the ones built in the run, as its
``rebuilt`` check also found; the LEF also equals release 2.0's. The GDS,
netlist, SPEF and SDC are rebuilt by ``make views`` and are not
committed. The GDS and the SPEF carry the time at which they were
written, so their checksums identify the files of run r43 only.

==========  =================================  ================================================================
View        File                               SHA-256
==========  =================================  ================================================================
GDS         build/final/tubeworm_kf.gds        de152afd7c90ab5837b8ca735559bfe498842b09714c5da39059d279c255df9a
LEF         views/tubeworm_kf.lef              412ad8c088a6e55523c0186e700bb92b08ddf39f034b7ccb0f8eb25ef1c973f7
Liberty SS  views/tubeworm_kf_SS.lib           628e39d000d92dc653c36b6c3136f2fd053e22e884b98277c14279794f2f1eac
Liberty FF  views/tubeworm_kf_FF.lib           435afe6e0886260b19e282a0f0af1da4bf5bb6c514b4713310c67517bf09726c
Netlist     build/views/tubeworm_kf.v          e11f63d92097b1bcce673d83f5f3a14e305e935f3daec2d9aed23d05d9292ad1
SPEF        build/views/tubeworm_kf.spef       83ad6cf447627e001e3d7027a460bdb86e3c8ca029fab2b734a3357b80091b6f
SDC func    build/views/tubeworm_kf_func.sdc   1e0a1c4a277f3d21d3821fbd0934a57cd17bd55c5a60fae414ab75a57c0772d5
SDC shift   build/views/tubeworm_kf_shift.sdc  abf6e092e520f056065703d8b6343f70ea331e31a8842be9f629d9b1d85fff6b
==========  =================================  ================================================================

4 Figures
=========

The main figures of release 3.0.1 are given in the following table, from
the sign-off runs r41 and r43 (the same layout) and the flow's reports.
Figures through the SRAMs, the power and the drop rest on typical-only
SRAM views and are estimates.

=====================================  =======================  ==================================
Item                                   Limit or aim             Release 3.0.1
=====================================  =======================  ==================================
periods, ``clk`` and ``axi_clk``       at most 0.947, 1.894 ns  947.0 ps, 1,894.0 ps
setup slack, func, SS (0.63 V, 100 C)  0 ps; aim +20 ps         +47.4 ps, TNS 0
hold slack, func, FF                   0 ps; aim +5 ps          +6.8 ps
hold slack at the SRAM inputs, FF      0 ps, checks at 55 ps    +7.0 ps (flow's extraction)
setup and hold, shift, 100 MHz         0 ps                     +5.71 ns, +6.8 ps
port register skew, clk                at most 47.35 ps         15.1 ps
clock slew, TT                         at most 60 ps            30.9 ps
static drop, VDD and VSS               at most 2%               1.40%, 1.50% (estimate)
own drop, SRAMs at Liberty power       at most 2%               1.74%, 1.77% (estimate)
power, workload, TT                    at most 30.0 mW          29.31 mW (estimate)
SLVT share                             at most 28%              4.8% of cells
die area                               at most 21,780 um2       21,771 um2 (174.528 x 124.740 um)
abstract                               release 2.0's            outline, pins, supply pins equal
start utilization                      53% +/- 1; aim 53.5%     53.2%
cells                                  about 52,000             57,739 after synthesis, 65,597 placed
cell area                              none                     10,394.8 um2 (release 3.0: 10,349.8)
flops behind clock gates               table 15.6               10,958 of 13,145 (83.4%), 335 gates
hold buffers                           none                     2,007 at the tree stage (3.0: 2,149), 2,900 in the final layout
wire length                            none                     429,380 um
event interval                         at most 840 cycles       812 cycles
scan chains                            0 to 6 within a few      0 to 5: 1,866, 6: 1,860, 7: 89
DRC, routing, LVS                      clean                    0, 0, pass
coverage, lines and branches           at least 90%             99.8%, 99.0%
mutants caught, all and control        85%, 70%                 30 of 30, 20 of 20
=====================================  =======================  ==================================

5 Not checked
=============

- The unit mutant sets were not run again. They mutate the gate enables
  and the record filter, which did not change; the new unit runs catch a
  ready left high in a reset.
- The sign-off command's own RTL check leaves 837 of 13,152 registers'
  next states on random cycles (64 runs of 20,000 cycles, no difference);
  the final netlist's own proof decides every compare point with
  ``scan_en`` at 0, and shift mode rests on the scan shift simulation.
- The timing models describe the block at SS and FF; no typical model is
  delivered, as before.

6 Known weaknesses
==================

- The ``axi_clk`` registers are clocked 21.1 ps after the mean of ``clk``
  at SS in sign-off, against 8.4 ps in release 2.0, because the tree
  stage's balancing loop has no step back (run r41, section 5). Every
  path between the clocks meets setup and hold in sign-off.
- Hold at FF is +6.8 ps (release 3.0: +8.0 ps), and +7.0 ps at the SRAM
  inputs with their checks at 55 ps. The layout holds 2,900 hold buffers.
- The workload power of 29.31 mW leaves 0.69 mW to the budget. The clock
  tree's buffer count follows the placement and moved by 103 buffers
  between release 3.0 and this layout.
- The straw directory's gates drive 6 flops each, under the rule of 8,
  as in every release.
- The bench's efficiency test on the final netlist takes about 19.5
  minutes of one core a start on the sign-off machine, near the sign-off
  command's 20-minute limit of a run, which the configuration doubles.
- The layout stages' stamps hold the thread count, so a make with another
  count runs the layout again.
- The read-back of the views passed 66 of 74 items: the timing models read
  input setups up to 7.0 ps more optimistic than sign-off at SS and 4.7 ps
  at FF, within the 9 ps of setup margin that the chip should keep at the
  block's inputs over the models (integration notes, section 2.2).
- The locked bench accepts an ID register with E from 18 to 24, while the
  specification accepts 18 to 19.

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

8 Release 1.1
=============

Release 1.1 delivers ``tubeworm_kf``, the Hough-seeded Kalman track-finder
engine, as one flat ASAP7 hard macro of 170.640 x 121.770 um with five SRAM
macros, signed off at 960 MHz for ``clk`` and 480 MHz for ``axi_clk``. It
is a functional ECO of two units of release 1.0, laid out on release 1.0's
routed database: the peak finder seeds each plateau's first peak at the
middle of the rows and runs that its tracker followed (specification,
section 8.1), and the track output sends each record of an event once
(section 12.1). Its pins, outline and abstract are those of release 1.0.
The release commit is 5df3f98. Its sign-off, run r27 from a clean
checkout of that commit, passed for both releases, and so did the release
run of the sign-off command for release 1.1. Release 1.0 is described in
section 7. The first layout of release 1.1 (runs r14 to r20) was not
released; its figures stay in the README and ``runs/``.

8.1 Delivered
-------------

Release 1.1 holds the items of the following table. The ECO's source
changes are one patch, which make applies to a copy of the tree, so that
release 1.0 still builds byte for byte from the same checkout.

=====================  ==========================================================
Item                   Contents
=====================  ==========================================================
RTL, model, cases      ``eco/seed_centre.patch`` on the tree of release 1.0: the
                       peak finder's region trackers, the track output's record
                       filter, the reference model with the rules of both
                       releases, regenerated cases, the plateau, duplicates and
                       efficiency cases, twelve self-checking runs and the two
                       units' benches
ECO stage              ``flow/eco.tcl``, ``flow/eco_settings.tcl``,
                       ``scripts/eco_cones.py`` and ``scripts/eco_chains.py``, on
                       release 1.0's routed database (``make eco``)
Sign-off               ``signoff/tubeworm_kf_eco.toml``, the variant ``eco`` of
                       ``tubeworm_kf`` with the same locked limits and a
                       ``[frozen]`` table written from the ECO's changes
Hand-off views         GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
                       each mode (``make eco-views``); the LEF and both timing
                       models committed as ``views/tubeworm_kf_1v1*``
=====================  ==========================================================

8.2 Function
------------

Seeds, their order and the seed count follow the specification's section
8.1 for release 1.1: each peak's tracker follows its plateau one run a
row, and the plateau's first peak is seeded at the middle of the rows and
runs followed. A DONE entry's record is sent only if no entry read before
it in the event's read-out sent a record equal in bits 50:0 (section
12.1). No register, port or record field changes. The latencies that
change are stated in section 13.1 and summed up in the integration notes,
section 9.4: the peak scan takes 37 cycles, and the read-out up to 170
cycles more.

On the efficiency sample of 1,000 single-track and 500 two-track events,
the testbench measured the figures of the following table on the RTL,
whose records it checks against the reference model's (sign-off runs r26
and r27). The model gives 84.9% and 84.1% of single tracks on two further
samples (run r21).

=========================  ======================  ===========  ===========
Figure                     Goal of release 1.1     Release 1.0  Release 1.1
=========================  ======================  ===========  ===========
single tracks converged    at least 80%            72.1%        85.8%
both tracks of a pair      no loss against 1.0     37.0%        48.0%
duplicate events           none                    73           0
event interval, cycles     at most 840             802          812
=========================  ======================  ===========  ===========

8.3 Sign-off and views
----------------------

Every result of the following table comes from one clean checkout of
5df3f98, with ``build/`` empty at the start and eight threads in every
step. The record of the run is ``runs/r27_release_1v1.rst``.

========================================  ===========  ==================================================
Step                                      Run          Result
========================================  ===========  ==================================================
make signoff: release 1.0, build          r27          synthesis to GDS and views in 5 minutes; final
                                                       DEF ``a82b4cf5...``, as release 1.0's
make signoff: release 1.0, sign-off       r27          SIGNOFF PASS, 29 checks passed, 5 not applicable
make signoff: release 1.0, own checks     r27          final netlist proved equal to the RTL; scan shift,
                                                       four-state run, layout and drop checks pass
make signoff: release 1.1, build          r27          patched tree, synthesis, ECO stage and views in 4
                                                       minutes; final DEF ``bc482e12...``
make signoff: release 1.1, sign-off       r27          SIGNOFF PASS, 30 checks passed, 4 not applicable
make signoff: release 1.1, own checks     r27          final netlist proved equal to the patched RTL in
                                                       two steps; scan shift, four-state run, layout,
                                                       drop and frozen-table checks pass
signoff run ... -D variant=eco --release  r27-release  SIGNOFF PASS, 30 checks passed, 4 not applicable,
                                                       in 29 minutes
========================================  ===========  ==================================================

The sign-off runs judged the layouts with the same locked limits; the
clone had no copy of them beside it, so the lock check did not apply there
(in the work tree, run r26, it passed). Four checks did not apply to
release 1.1: ``lock``, ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block) and ``faults`` (no project fault
is listed). ``frozen`` passed: only the cells that the ECO's change list
names differ from release 1.0, and the outline, pins and clock tree do
not. Nothing is pending.

The views of release 1.1 from the clean checkout are listed with their
SHA-256 in the following table. The LEF and both timing models are
committed under ``views/`` and are equal to the built ones, as the
``rebuilt`` check found. The GDS and the SPEF carry the time at which they
were written, so their checksums identify the files of r27 only.

==========  =====================================  ================================================================
View        File                                   SHA-256
==========  =====================================  ================================================================
GDS         build/eco/final/tubeworm_kf.gds        4b823bcc4f9c10a1f29822a1efabb744106ba27b3612cf36676c8ba080f0a993
LEF         views/tubeworm_kf_1v1.lef              118ecd5c0d5184dc7e1b3041d24cdbf89d29a59c00101cfd482404f700e30ba4
Liberty SS  views/tubeworm_kf_1v1_SS.lib           b033e45ba019f1b50f29c686d616df165dcbb31c4348ce4f4d4f0c6b2b306a6f
Liberty FF  views/tubeworm_kf_1v1_FF.lib           d46e93facc7fe034605a4a6b4669cf0f9c0546c7711fddeb3e780ae1a513fa31
Netlist     build/eco/views/tubeworm_kf.v          302bb449ab8167a0573360c0683ffbd88c76a98e19723db2263caf59369f5b2d
SPEF        build/eco/views/tubeworm_kf.spef       530f0ce882899603e74320aa20c5b01f73d71be085c683a86bd71997f9631e5c
SDC func    build/eco/views/tubeworm_kf_func.sdc   e4f4a4d161db99d143ba28d7731e5b6f71ac28c29e4aa2fdd55adfcf69afa705
SDC shift   build/eco/views/tubeworm_kf_shift.sdc  a0e6320fb5ec6b1c917664bef1564711409387b52ed3fcaade348df25ba05ee3
==========  =====================================  ================================================================

8.4 Figures
-----------

The main figures of release 1.1 are given in the following table, from
the sign-off run r27 and the ECO stage's run r23. Figures through the
SRAMs, the power and the drop rest on typical-only SRAM views and are
estimates.

=====================================  ======================  ==================================
Item                                   Limit or aim            Release 1.1
=====================================  ======================  ==================================
setup slack, func, SS (0.63 V, 100 C)  0 ps; aim +20 ps        +25.2 ps, TNS 0
hold slack, func, FF                   0 ps; aim +5 ps         +4.9 ps (aim missed by 0.1 ps)
setup and hold, shift, 100 MHz         0 ps                    +5.69 ns, +4.9 ps
port register skew, clk                at most 52.1 ps         14.0 ps
clock slew, TT                         at most 60 ps           46.6 ps
static drop, VDD and VSS               at most 2%              1.58%, 1.65% (estimate)
power, workload, TT                    none                    35.8 mW, macros 14.2 mW (estimate)
die area                               at most 20,780 um2      20,779 um2, as release 1.0
cells                                  about 52,000            57,010 after synthesis, 65,285 placed
cell area                              none                    10,214.0 um2 (release 1.0: 9,592.4)
wire length                            none                    400,475 um
event interval                         at most 840 cycles      812 cycles
scan chains                            none                    0 to 6: 1,865 or 1,866, 7: 89
ECO changes                            frozen                  9,419 cells added, 3,379 removed,
                                                               none moved or resized
DRC, routing, LVS                      clean                   0, 0, pass
coverage, lines and branches           at least 90%            99.7%, 99.8%
mutants caught, all and control        85%, 70%                30 of 30, 20 of 20
record                                 within 2%               18 of 18 items
=====================================  ======================  ==================================

The peak finder alone grew by 79 flops and 387.4 um2 over release 1.0's
in the trial synthesis (budget 600 flops and 450 um2), and the record
filter adds 73 um2 (limit 150 um2; run r21).

8.5 Not checked
---------------

Section 7.5 holds for release 1.1 as well, with these changes and
additions:

- The sign-off command's RTL check leaves 834 of 40,263 compare points on
  random cycles. The project's proof decides every point in two steps: the
  synthesized netlist of the patched RTL against that RTL (1,481 compare
  points), and the final netlist against the synthesized netlist (27,771
  points), with ``scan_en`` held at 0 (run r25). The cause of the one-step
  proof's failure on this netlist was not traced to a register.
- The ECO stage's retry for a pin without an access point in the router,
  its resizing of release cells and its path for a removed register on a
  kept chain link were not exercised.
- The hand-off views of release 1.1 were not read back as the chip reads
  them (``make readback`` reads release 1.0's).

8.6 Known weaknesses
--------------------

The following weaknesses are known, beside those of section 7.6 that
concern the layout:

- Hold at FF has 4.9 ps of margin, 0.1 ps under the aim of 5 ps, on a
  scan link from the Kalman lane (``s15_chi[11]``) straight into a track
  output flop (``store_q[437]``). The ECO hung 22 new flops on that flop's
  clock leaf, whose arrival moved later (run r26). A hold buffer on the
  link, in the ECO stage, would restore the margin.
- The clock slew at TT rose from 29.9 ps to 46.6 ps (limit 60 ps) on leaf
  nets that the new flops loaded.
- Setup slack at SS is 25.2 ps, 1.1 ps below release 1.0's, on a path of
  the Hough seeder whose cells the ECO did not change.
- The scan chains' contents and lengths changed, and chain 2 no longer
  inverts, so the tester's patterns must be rebuilt (integration notes,
  section 9.1).

9 Release 2.0
=============

Release 2.0 delivers ``tubeworm_kf`` as one flat ASAP7 hard macro of
174.528 x 124.740 um with five SRAM macros, signed off at 960 MHz for
``clk`` and 480 MHz for ``axi_clk``. It has release 1.1's function and
ports, with clock gates added in the RTL on 83.4% of the flops, and it is
laid out anew from its own netlist. It draws 26.6 mW on the workload at
TT, against 35.8 mW in release 1.1. The release commit is 7882571, and
``make signoff THREADS=8`` at that commit, with ``build/`` empty, rebuilds
it from synthesis and signs it off (run r37).

9.1 Delivered
-------------

Release 2.0 holds the items of the following table.

=====================  ==========================================================
Item                   Contents
=====================  ==========================================================
RTL                    release 1.1's function with 335 clock gates, each behind
                       the ``clock_gate`` wrapper, by unit as the specification's
                       table of gates (section 15.6) lists them
Benches                the locked bench and cases of release 1.1, unchanged;
                       unit benches of every gated unit with directed cases of
                       the gates, and mutants of the gate enables
Flow                   synthesis to GDS from one netlist; the scan chains follow
                       the clock branches, each gate stands among its registers,
                       and the enables are reported as a path group of their own
Sign-off               ``signoff/tubeworm_kf.toml`` with the locked limits and
                       the goal ``power_mw`` at most 30.0
Hand-off views         GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
                       each mode (``make views``); the LEF and both timing
                       models committed under ``views/``
=====================  ==========================================================

9.2 Function and power
----------------------

No port, register, record field or latency changes. The locked bench
passes on the RTL and on both netlists with release 1.1's figures: 812
cycles an event, 85.8% of single tracks converged, 48.0% of pairs and no
duplicate event. The power on the workload at TT is split by group in the
following table (sign-off runs r27 and r33). It rests on typical-only SRAM
views and is an estimate.

========================  ===========  ===========
Group                     Release 1.1  Release 2.0
========================  ===========  ===========
clock                     5.60 mW      3.57 mW
sequential                12.43 mW     5.40 mW
combinational             3.59 mW      3.46 mW
macros, with 7.5 mW       14.19 mW     14.19 mW
total                     35.80 mW     26.62 mW
========================  ===========  ===========

The gates by unit and their shares are given in the specification's
section 15.6, and the power by unit in run r33.

9.3 Sign-off and views
----------------------

The release commit is 7882571. From a clean checkout of it, beside the
locked copy and with ``build/`` empty, ``make signoff THREADS=8`` rebuilt
the design from synthesis to the GDS and the views and gave ``SIGNOFF
PASS``, 30 checks passed, the lock and the record among them, and 4 not
applicable (``frozen``, ``antenna``, ``levels``, ``faults``). Every own
check passed: the final netlist's proof, the scan shift through every
chain, the four-state run, and the layout, drop and gating checks. The
release run of the sign-off command (``--release``) on the same build
then passed with nothing open (run r37). The layout was first judged by a
whole sign-off run of the work tree with the record renewed (run r33),
and the final DEF of run r37 is the same file. The release commit differs
from the one before it only in the sign-off configuration's doubled
time-outs, after the bench's efficiency test on the final netlist ran
past the command's 20-minute limit in three of four starts on the
sign-off machine (run r36).

The views of run r37 are listed with their SHA-256 in the following
table. The LEF and both timing models are committed under ``views/`` and
are equal, byte for byte, to the ones built in the run, as its
``rebuilt`` check also found. The GDS, netlist, SPEF and SDC are rebuilt
by ``make views`` and are not committed. The netlist and the SDC were the
same in runs r35, r36 and r37; the GDS and the SPEF carry the time at
which they were written, so their checksums identify the files of run
r37 only.

==========  =================================  ================================================================
View        File                               SHA-256
==========  =================================  ================================================================
GDS         build/final/tubeworm_kf.gds        be19c7a878ef0e3c21006e96ce4e7b5af8513211ac163efa0740919c37b14236
LEF         views/tubeworm_kf.lef              412ad8c088a6e55523c0186e700bb92b08ddf39f034b7ccb0f8eb25ef1c973f7
Liberty SS  views/tubeworm_kf_SS.lib           f713973a9770593882496df77c6cb8173f9c13e8fe673c14595c0459f5b1f5ed
Liberty FF  views/tubeworm_kf_FF.lib           c574ad9096179bd25944037d98ca9e3a30890d6024c07ef3173feab2e72e6726
Netlist     build/views/tubeworm_kf.v          51dd35639fd0fe80a4b5fac8ce3a6df5e9c16c1d62abe67ffb0c935ecac8d1fd
SPEF        build/views/tubeworm_kf.spef       1f02f6642ac603fbed8fac1317244c02874d9585e5bb2c27285fd0e567305ca8
SDC func    build/views/tubeworm_kf_func.sdc   1f91eb5dc441205637fc04dde006dedc93b2a9c71236a6ba00c56b333c0db784
SDC shift   build/views/tubeworm_kf_shift.sdc  d14b9e7df71d3aa9be51ae8d02a366f904f6860a13d1f3e5eeb10b39c311e47e
==========  =================================  ================================================================

9.4 Figures
-----------

The main figures of release 2.0 are given in the following table, from the
sign-off runs r33 and r37 (the same layout) and the flow's reports.
Figures through the SRAMs, the power and the drop rest on typical-only
SRAM views and are estimates.

=====================================  ======================  ==================================
Item                                   Limit or aim            Release 2.0
=====================================  ======================  ==================================
setup slack, func, SS (0.63 V, 100 C)  0 ps; aim +20 ps        +29.9 ps, TNS 0
hold slack, func, FF                   0 ps; aim +5 ps         +10.1 ps
setup and hold, shift, 100 MHz         0 ps                    +5.68 ns, +10.1 ps
port register skew, clk                at most 52.1 ps         15.0 ps
clock slew, TT                         at most 60 ps           26.9 ps
static drop, VDD and VSS               at most 2%              1.55%, 1.61% (estimate)
power, workload, TT                    at most 30.0 mW         26.62 mW (estimate)
die area                               at most 21,780 um2      21,771 um2 (174.528 x 124.740 um)
start utilization                      53%                     52.9%
area at scan-flop size                 not above 9,474 um2     9,493.1 um2 (missed by 0.2%)
cells                                  about 52,000            56,892 after synthesis, 64,038 placed
cell area                              none                    10,245.0 um2 (release 1.1: 10,214.0)
flops behind clock gates               table 15.6              10,958 of 13,145 (83.4%), 335 gates
hold buffers                           none                    1,963 (release 1.1: 2,346)
wire length                            none                    426,391 um
event interval                         at most 840 cycles      812 cycles
scan chains                            0 to 6 within a few     0 to 5: 1,866, 6: 1,860, 7: 89
DRC, routing, LVS                      clean                   0, 0, pass
coverage, lines and branches           at least 90%            99.8%, 99.0%
mutants caught, all and control        85%, 70%                30 of 30, 20 of 20
=====================================  ======================  ==================================

9.5 Not checked
---------------

- The register-for-register comparison of release 2.0's RTL with release
  1.1's (run r31) proves 7,894 of 13,163 flops. The 4,925 flops that
  release 1.1 loads on every edge cannot be proved that way, and 330
  flops of the peak finder and the AXI core that differ only in states
  that reset does not reach are not proved. A wrong enable of a lane gate
  is not seen by the comparison; the lockstep runs of both releases and
  the benches cover the lane.
- The sign-off command times the gate enables with every other path; the
  enable path group exists in the flow's reports only.
- The sign-off command's own RTL check leaves 831 of 13,152 registers'
  next states on random cycles; the final netlist's own proof decides
  every compare point with ``scan_en`` at 0, and shift mode rests on the
  scan shift simulation.

9.6 Known weaknesses
--------------------

- The gated netlist is 0.2% larger at scan-flop size than release 1.1's
  (9,493.1 against 9,474 um2), against the rule that it must not be
  larger. Each gated register keeps its own load condition.
- The straw directory's gates drive 6 flops each, under the rule of 8,
  as in releases 1.0 and 1.1.
- The skew of all ``clk`` registers at SS is 56.5 ps (release 1.1: 33.0),
  with the SRAM read data capture registers of hit buffer A and the radius
  table 40 ps after the mean (run r33).
- The scan chains changed in content and order, and only chain 7 inverts,
  so the tester's patterns must be rebuilt (integration notes).
- The read-back of the views leaves three listed misses of its own bars
  (run r33, section 7).
- The bench's efficiency test on the final netlist takes about 19.5
  minutes of one core a start on the sign-off machine, near the sign-off
  command's 20-minute limit of a run, which the release configuration
  doubles (run r36).
- The area rule at scan-flop size has no check in the sign-off command,
  and a pending row that names no check of it is refused, so that miss
  is listed here and in the README only.

10 Release 3.0
==============

Release 3.0 is the 1,056 MHz speed grade of release 2.0, with its
function, ports, outline, pins and supply pins. It draws 28.8 mW on the
workload at TT. The release commit is 3e27674, and ``make signoff
THREADS=8`` at that commit, with ``build/`` empty, rebuilds it from
synthesis and signs it off (run r40).

10.1 Delivered
--------------

Release 3.0 holds the items of the following table.

=====================  ==========================================================
Item                   Contents
=====================  ==========================================================
RTL                    release 2.0's, unchanged, with its 335 clock gates
Benches                the locked bench and cases, unchanged; the unit benches
                       of release 2.0, and a committed mutant set of the Hough
                       seeder's gate enables
Constraints            ``clk`` at 947.0 ps and ``axi_clk`` at 1,894.0 ps; the
                       resets and the scan ports in the functional mode at half
                       a period (473.5 and 947.0 ps); every other budget in ps
                       as before
Flow                   synthesis to GDS from one netlist on release 2.0's die,
                       held as a fixed setting; ``scan_en`` repaired with its
                       case analysis lifted; M7 straps at 5.4 um; setup repair
                       after the tree aiming at +20 ps
Sign-off               ``signoff/tubeworm_kf.toml`` with the locked limits, the
                       goals ``period_ns`` at most 0.947, ``period_axi_clk_ns``
                       at most 1.894 and ``power_mw`` at most 30.0, and the
                       half-period budgets as 50% of the period
Hand-off views         GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
                       each mode (``make views``); the LEF and both timing
                       models committed under ``views/``, with release 2.0's
                       LEF kept as ``views/tubeworm_kf_2v0.lef``
=====================  ==========================================================

10.2 Function and power
-----------------------

No port, register, record field, latency or cycle count changes. The
locked bench passes on the RTL and on both netlists with release 2.0's
figures: 812 cycles an event (769 ns), 85.8% of single tracks converged,
48.0% of pairs and no duplicate event. Only the outside delays of the
resets and of the scan ports in the functional mode change at the pins
(integration notes, section 4.5). The power on the workload at TT is
split by group in the following table (sign-off runs r37 and r39). It
rests on typical-only SRAM views and is an estimate.

========================  ===========  ===========
Group                     Release 2.0  Release 3.0
========================  ===========  ===========
clock                     3.57 mW      4.07 mW
sequential                5.40 mW      6.01 mW
combinational             3.46 mW      3.91 mW
macros, with 7.5 mW       14.19 mW     14.79 mW
total                     26.62 mW     28.78 mW
leakage, in the above     0.69 mW      0.71 mW
========================  ===========  ===========

The power by unit is given in run r39.

10.3 Sign-off and views
-----------------------

The release commit is 3e27674. From a clean checkout of it, beside the
locked copy and with ``build/`` empty, ``make signoff THREADS=8
SIGNOFF_FLAGS="--out build/signoff/full --release"`` rebuilt the design
from synthesis to the GDS and the views, ran the sign-off command in
release mode and gave ``SIGNOFF PASS``, 30 checks passed, the lock and
the record among them, 4 not applicable (``frozen``, ``antenna``,
``levels``, ``faults``) and nothing open. Every own check passed: the
final netlist's proof, the scan shift through every chain, the four-state
run, the layout, drop and gating checks, and the abstract's comparison
with release 2.0's (run r40). The layout was first judged by a whole
sign-off run of the work tree with the record renewed (run r39), and the
final DEF of run r40 is the same file (``94a0ac00...``).

The views of run r40 are listed with their SHA-256 in the following
table. The LEF and both timing models are committed under ``views/`` and
are equal, byte for byte, to the ones built in the run, as its
``rebuilt`` check also found; the LEF also equals release 2.0's. The GDS,
netlist, SPEF and SDC are rebuilt by ``make views`` and are not
committed. The netlist and the SDC were the same in runs r39 and r40; the
GDS and the SPEF carry the time at which they were written, so their
checksums identify the files of run r40 only.

==========  =================================  ================================================================
View        File                               SHA-256
==========  =================================  ================================================================
GDS         build/final/tubeworm_kf.gds        6a51866765ebf7f2cf5a5792ae55ba60df6b7ad3e84527e7289ac8aa8a0eb317
LEF         views/tubeworm_kf.lef              412ad8c088a6e55523c0186e700bb92b08ddf39f034b7ccb0f8eb25ef1c973f7
Liberty SS  views/tubeworm_kf_SS.lib           69c1674483a877652b20ffcdd2e94d38b190a0e28bf4b34861984b72269a9817
Liberty FF  views/tubeworm_kf_FF.lib           01863dba60541ca7820854c252b48f29ff050aeb0d8b61c11e6e304fc6dbf3e1
Netlist     build/views/tubeworm_kf.v          b7989f810576f9deef638e2c453c3db6fd9d482dfa620069eaf295e64aa084e9
SPEF        build/views/tubeworm_kf.spef       bc0caf2f2b282887e8272eec5efce55f95c5626c2be5e51cec730879203f8695
SDC func    build/views/tubeworm_kf_func.sdc   32b986e192e0d5680f65285ebd97cb6f0dc46dc3cb6e0d6963dca94b04290ff5
SDC shift   build/views/tubeworm_kf_shift.sdc  33cea62342324f60e291adf0916dd1e265249b961a8ee8c74814db9baa5824c5
==========  =================================  ================================================================

10.4 Figures
------------

The main figures of release 3.0 are given in the following table, from the
sign-off runs r39 and r40 (the same layout) and the flow's reports. Figures through the SRAMs, the
power and the drop rest on typical-only SRAM views and are estimates.

=====================================  =======================  ==================================
Item                                   Limit or aim             Release 3.0
=====================================  =======================  ==================================
periods, ``clk`` and ``axi_clk``       at most 0.947, 1.894 ns  947.0 ps, 1,894.0 ps
setup slack, func, SS (0.63 V, 100 C)  0 ps; aim +20 ps         +44.6 ps, TNS 0
hold slack, func, FF                   0 ps; aim +5 ps          +8.0 ps
setup and hold, shift, 100 MHz         0 ps                     +5.72 ns, +8.0 ps
port register skew, clk                at most 47.35 ps         12.9 ps
clock slew, TT                         at most 60 ps            32.2 ps
static drop, VDD and VSS               at most 2%               1.40%, 1.49% (estimate)
own drop, SRAMs at Liberty power       at most 2%               1.74%, 1.77% (estimate)
power, workload, TT                    at most 30.0 mW          28.78 mW (estimate)
SLVT share                             at most 28%              6.6% of cells
die area                               at most 21,780 um2       21,771 um2 (174.528 x 124.740 um)
abstract                               release 2.0's            outline, pins, supply pins equal
start utilization                      53% +/- 1; aim 53.5%     53.3%
area at scan-flop size                 at most 9,724 um2        9,575.2 um2
cells                                  about 52,000             57,900 after synthesis, 65,124 placed
cell area                              none                     10,349.8 um2 (release 2.0: 10,245.0)
flops behind clock gates               table 15.6               10,958 of 13,145 (83.4%), 335 gates
hold buffers                           none                     2,149 (release 2.0: 1,963)
wire length                            none                     424,917 um
event interval                         at most 840 cycles       812 cycles
scan chains                            0 to 6 within a few      0 to 5: 1,866, 6: 1,860, 7: 89
DRC, routing, LVS                      clean                    0, 0, pass
coverage, lines and branches           at least 90%             99.8%, 99.0%
mutants caught, all and control        85%, 70%                 30 of 30, 20 of 20
=====================================  =======================  ==================================

10.5 Not checked
----------------

- The RTL is release 2.0's, so release 2.0's register comparison with
  release 1.1 (run r31) and its unit mutant run (fn3) stand for it
  unchanged; neither was run again. The new mutant set of the Hough
  seeder's gate enables was run alone (14 of 14 caught).
- The sign-off command's own RTL check leaves 839 of 13,152 registers'
  next states on random cycles (64 runs of 20,000 cycles, no difference);
  the final netlist's own proof decides every compare point with
  ``scan_en`` at 0, and shift mode rests on the scan shift simulation.
- The timing models describe the faster block at SS and FF; no typical
  model is delivered, as before.

10.6 Known weaknesses
---------------------

- The ``axi_clk`` registers are clocked 25.8 ps after the mean of
  ``clk`` at SS in sign-off (5.6 ps at FF), against 8.4 ps in release
  2.0, because
  the tree stage's balancing loop added one delay buffer too many at the
  root of ``axi_clk`` and has no step back (run r39, section 3). Every
  path between the clocks meets setup and hold in sign-off.
- Hold at FF is +8.0 ps (release 2.0: +10.1 ps), and the layout holds
  2,149 hold buffers (release 2.0: 1,963).
- The straw directory's gates drive 6 flops each, under the rule of 8,
  as in every release.
- The bench's efficiency test on the final netlist takes about 19.5
  minutes of one core a start on the sign-off machine, near the sign-off
  command's 20-minute limit of a run, which the configuration doubles.
- The layout stages' stamps hold the thread count, so a make with another
  count runs the layout again (with the same result, run r39).
- The read-back of the views passed 59 of 74 items: the timing models read
  input setups up to 6.2 ps more optimistic than sign-off at SS and 8.5 ps
  at FF, so the chip should keep 9 ps of setup margin at the block's
  inputs over the models (integration notes, section 2.2).
