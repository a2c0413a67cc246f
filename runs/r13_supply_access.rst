.. ======================================================================
.. r13_supply_access.rst
.. Chip grid trial of supply pin access
.. ======================================================================

===============================================
r13: supply pin access through the abstract
===============================================

The abstract of release 1.0 blocks M1 to M9 over the whole outline, and
its M9 blockage also covers the 43 M9 straps that are the block's VDD and
VSS pins. The integration notes (section 2.3) ask the chip to join its
bumps to these straps through V9 from the pad layer, and r10 left access
under the blockage unchecked. A small chip was built around the block, and
its supply grid was made in the layout tool and in OpenROAD from the same
script, to find out whether release 1.1 needs an abstract with M9 open
over the straps.

The trial rests on the final database of release 1.0 (final DEF
``a82b4cf5...52023970``) and its committed LEF. It ran on the work tree
above 852f2b1, from the repository root, at two threads:

.. code-block:: text

    make -f scripts/supply_trial/trial.mk BUILD_DIR=build THREADS=2

The run took 2 minutes 15 s and wrote every abstract, log, DEF and report
under ``build/supply_trial/``, with one summary of all trials in
``build/supply_trial/results.txt``.

Trial chip
==========

The chip (``scripts/supply_trial/chip.v``) holds one engine at (15.120,
14.580) um in a die of 201.6 x 151.2 um. ``scripts/supply_trial/wrapper.tcl``
reads the kit's technology and cell LEFs and one abstract of the block, and
builds the grid. Its pad straps are 16 um wide and centred on the bump rows
of the integration notes (block y = 8.385 + 35j, VDD on rows 0 and 2, VSS on
rows 1 and 3), and a macro grid joins the block's M9 to them. Each pad strap
crosses every strap of its net, so each block pin can take two V9 arrays.
The grid was built in the four styles of the following table.

==========  ===============================================================
Style       Grid
==========  ===============================================================
pad         pad straps with V9 onto the block's straps
pad_m9      as pad, with chip M9 straps of the same net, x and width as
            the block's straps over the whole die
unjoined    pad straps without the macro grid (bad input)
probe       as pad, with a VDD M9 bar over the blockage between two
            straps (block x 6.0 to 7.4 um), which the DRC must flag
==========  ===============================================================

Three abstracts were tried. The release abstract is
``views/tubeworm_kf.lef``. The variant is written from the final database
by ``scripts/supply_trial/abstract_m9_straps.tcl``, and the open abstract is
a copy of the release one without its M9 blockage (bad input). One signal
net also joins a north and a south chip pin on M8 and M9 only, at block
x = 5.332 um beside the first VDD strap. ``scripts/supply_trial/crossing.py``
reports its M9 wires over the block, and a blockage that keeps chip signals
off M9 must make it go round.

Results
=======

The results are given in the following table. The grid figures are the
same for VDD and VSS. Where the tools differ, the layout tool's figure is
given first and OpenROAD's second.

========  ========  ========  =========  ===================  =====  ===============================
Abstract  Style     Pins      V9 arrays  Power grid check     DRC    Crossing net
========  ========  ========  =========  ===================  =====  ===============================
release   pad       43 of 43  86         PSM-0040             0      round, 166.0 / 164.1 um
release   pad_m9    43 of 43  86         PSM-0040             0      round, 166.0 / 164.1 um
release   unjoined  0 of 43   0          PSM-0025 / PSM-0040  0      round, 166.0 / 164.1 um
release   probe     43 of 43  86         PSM-0040             1 / 0  round, 166.0 / 164.1 um
variant   pad       43 of 43  86         PSM-0040             0      round, 163.4 / 163.8 um
variant   pad_m9    43 of 43  86         PSM-0040             0      round, 163.4 / 163.8 um
variant   probe     43 of 43  86         PSM-0040             1 / 0  round, 163.4 / 163.8 um
open      pad       43 of 43  86         PSM-0040             0      over the block, 151.8 um /
                                                                     round, 163.8 um
open      pad_m9    43 of 43  86         PSM-0040             0      over the block, 151.8 um /
                                                                     round, 163.8 um
========  ========  ========  =========  ===================  =====  ===============================

The release abstract does not stop the connection. In both tools the
macro grid placed two V9 arrays on every strap, 178 x 18 cuts each in the
layout tool and 180 x 18 in OpenROAD. No via failed, so no failed-via
report was written, and both nets were connected:

.. code-block:: text

    TRIAL pins reached: 43 of 43
    TRIAL V9 arrays on the pins: 86
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The layout tool's DRC found no fault in the grid on the release abstract.
Its checker does see the blockage, because it flags the probe bar as a
short against the block on both blocking abstracts:

.. code-block:: text

    violation type: Short
        srcs: net:VDD inst:u_engine
        bbox = (21.1190, 64.5800) - (22.5200, 74.5800) on Layer M9

The tool therefore treats the pin shapes as open under the blockage, and
V9 on a strap is legal. OpenROAD's check reported nothing on any trial,
the probe included, so its clean result is no evidence either way.

The special nets of the grid DEF are identical with the release abstract
and with the variant, in each tool and each style. The crossing net goes
round the block on both, and straight over it on the open abstract in the
layout tool, so both blocking abstracts keep chip signals off M9.
OpenROAD's router went round even on the open abstract, and its result
does not test the blockage.

In the pad_m9 style the grid generator left out the chip M9 straps over
the whole width of the block in both tools and with every abstract, the
open one included. Only the three straps east of the block remained. The
grid generator keeps its core straps off the macro's pin layer, so the
blockage is not the cause. The M9 continuation that section 2.3 of the
integration notes allows was not made by these straps.

In the unjoined style OpenROAD's grid check reported every shape connected
where the grid generator had made no shapes at all (PDN-0213). The count of
pins reached is the check that shows the missing connection there.

Decision
========

The abstract of release 1.0 lets a chip grid land V9 on all 43 supply pins
in both tools, so it serves release 1.1 unchanged. The 1.1 LEF keeps the
blockage of 1.0 over M1 to M9, and ``flow/views.tcl`` is not changed. The
variant was tried and is kept only as the trial script
``scripts/supply_trial/abstract_m9_straps.tcl``. It writes the abstract as
the hand-off one is written and then replaces the M9 blockage, opening
each M9 supply shape by the kit's M9 spacing for its width and length
(1.0 um for a 1.6 um strap). It differs from the release abstract as the
following table shows.

========================  ==========================  ==========================================
Item                      Release 1.0                 Variant
========================  ==========================  ==========================================
Header line               names ``flow/views.tcl``    names the trial script, not for hand-off
M9 blockage               one rectangle, the outline  21 rectangles of 1.8 x 121.77 um at
                                                      x = 5.832 + 8k um (k = 0 to 20)
M9 blocked width          170.64 um                   37.8 um
Pins, size, other layers  unchanged                   unchanged
========================  ==========================  ==========================================

A VSS strap and the VDD strap east of it are 1.0 um apart, so no blockage
lies between them, and none lies in the 0.632 um west and 0.408 um east of
the outermost straps.

The same figures, cell for cell, came from an earlier run of the trial
from a working copy of these scripts, and the variant and open abstracts
of both runs are equal but for the variant's header line.

Not checked
===========

The variant was not built from the database of release 1.1, and no chip
tool other than these two was tried. No chip-level DRC on merged layout
and no drop analysis with the chip grid were run. The openings let short
M9 pieces (parallel run under 1.8 um) lie 0.04 um from a strap, as the
kit's rules allow. The block holds no M9 other than its straps, so such a
piece meets nothing inside the block.
