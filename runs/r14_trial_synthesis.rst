.. ======================================================================
.. r14_trial_synthesis.rst
.. Trial synthesis and budget of the 1.1 peak finder
.. ======================================================================

====================================================
r14: trial synthesis of the 1.1 peak finder
====================================================

Before the ECO was laid out, the peak finder of release 1.1 was
synthesized alone with the release's synthesis script and settings, beside
release 1.0's peak finder synthesized the same way, and its size was set
against the free sites of the peak finder's region in the 1.0 database.
The run was made on f71db10 with four threads:

.. code-block:: text

    make eco-trial THREADS=4

1 Size
======

The two peak finders compare as the following table gives. Slacks are the
synthesis estimates with ideal clocks; the layout estimate counts wires
from the placement model that synthesis reports. The unit's own ports are
unconstrained in a run of the unit alone, so paths from the bank read data
are not timed here, in either release.

==============================  ============  ============  ==============
Figure                          1.0 alone     1.1 alone     1.0 in the top
==============================  ============  ============  ==============
cells                           2,967         11,710        2,761
flops                           485           1,544         485
flops behind the trackers' gate --            1,059         --
area, um2                       386.4         1,485.2       369.7
worst slack, ideal clocks, ps   -17.6         -60.8         --
worst slack, layout estimate    +11.8         +1.6          --
==============================  ============  ============  ==============

The plan expected about 34 bits a tracker and 550 new flops. The trackers
hold 1,059, because the region's bins and the box's bins are kept as one
16-bit mask each (512 bits), and two landings of row links are held so
that each step's two rows are followed one cycle after they land (244
bits). Most of the new area is logic: every cycle each of the 16 trackers
extends its region through two rows, which is 32 run fills, beside the
peak assignment and two join checks. The critical path runs from a
tracker's first-row start through the run fill of that row into the join
check. Keeping the box as a lowest and highest bin would save 128 flops
for more logic, and does not change the factor of about four.

In the full synthesis of the patched design (``make eco-synth``) the peak
finder holds 11,730 cells, 1,485.3 um2 and 1,544 flops, and the design
60,989 cells against 52,057 in release 1.0. The SLVT share stays at 5.3%.

2 Room in the 1.0 database
==========================

The peak finder's region is the box of its cells in the 1.0 database,
trimmed by 5% of them at each side: x 19.3 to 46.4 um and y 9.9 to
34.2 um, beside Hough bank 0. Its rows hold 658.7 um2, of which 52.8% is
used, which leaves 311.2 um2 (21,343 sites). A wider box of x 9.9 to
51.4 um and y 0.5 to 46.6 um has 1,081 um2 free (74,167 sites).

The growth of about 1,176 um2, once the new flops are scan flops, is 3.8
times the region's free area and more than the wider box holds, so the
new cells cannot stay inside the unit's 1.0 box. The core as a whole is
52.8% used and has room: the ECO stage places the new cells around the
region with every release cell locked (r16), where they spread over x 18
to 71 um and y 5.5 to 59 um. The tracker was kept, since the core has the
room and the spread costs no limit. The cost is wire length (+25%) and
about 10 ps of setup slack on release paths (r16).

3 Drop at Hough bank 0
======================

The trackers' clock is gated off outside the peak scan, which is about 26
of the workload's 802 cycles an event, so their power in the workload is
small. The estimate made before the sign-off run, from the ECO database
with the workload's activity, gave 0.25 mW more for the block (35.99 mW
against 35.74 mW), and the sign-off command's drop check on that layout
gave VSS 1.676% and VDD 1.601% at Hough bank 0, against 1.67% and 1.60% in
release 1.0 (limit 2%). With default activity, which takes the gated clock
as always running, the drop at the bank's edge would rise from 1.42% to
2.28%, so the gate is what keeps the bank within its limit. These figures
rest on the typical-only SRAM views and are estimates.

4 Not checked
=============

The unit was not synthesized with its ports constrained as in the top, so
its slack here covers internal paths only. The top's figures come from
the ECO's layout and sign-off.
