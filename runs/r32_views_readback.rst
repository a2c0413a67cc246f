.. ======================================================================
.. r32_views_readback.rst
.. Release 2.0 hand-off views read back on r30's layout
.. ======================================================================

=================================================
r32: release 2.0 hand-off views read back (r30)
=================================================

``make readback`` read the views of release 2.0's first gated layout, the
final database and views of run r30, which are also the views committed
under ``views/``. It was run on copies of r30's final DEF, GDS and views
and of its floorplan figures, with four threads. The release layout of 2.0
keeps r30's floorplan and pins and changes its clock tree and scan order,
so this read-back must be run again, unchanged, on the release views. Of
74 items, 71 passed and 3 stay in as listed misses.

1 Changes to the read-back
==========================

The read-back had not run since release 1.0 (run r10). It held release
1.0's die (170.640 x 121.770 um) and pin spans as constants, and it stopped
before its timing part on the sign-off configuration of release 1.1, whose
``include`` became a list. Three changes followed.

- The outline is derived by the rule of the engine specification's section
  15.2 from the cell and macro areas that the floorplan stage records, with
  the ratio, margins and rounding steps of the floorplan settings, and it
  must not exceed the die ceiling of the locked limits (21,780 um2). The
  pin spans, edge layers, supply straps and blocked layers come from the
  floorplan settings and the macro abstracts, on that outline. On release
  1.0's areas (8,946.4 and 1,872.6 um2) the rule gives 170.640 x 121.770 um,
  and on r30's (9,493.1 and 1,872.6 um2) 174.528 x 124.740 um.
- The sign-off run that the timing is compared with must have passed
  ``slack`` and ``clocks`` on the same final DEF, whether the run was whole
  or partial. r30's whole run ended ``SIGNOFF FAIL`` on its record alone,
  so a partial run of these two checks on r30's DEF served
  (``signoff run --only slack,clocks``, 1,118 s, ``SIGNOFF PARTIAL``, both
  checks passed, the same slacks and mean arrivals as r30's run).
- The pin, supply strap and chain tables of the integration notes are now
  written from the LEF and the hand-off netlist by ``scripts/pin_table.py``
  and ``scripts/chain_table.py`` (``make handoff-tables``), and the
  read-back fails where they differ from the views.

2 First reading
===============

With the wrapper's neighbours clocked at the reference registers of the
hand-off constraints, as in r10, 58 of 72 items passed. Every failed port
row was a ``clk`` interface at SS, and every one was off by 6 to 10 ps in
the direction of a reference that is too early: input setup and output
hold optimistic, input hold and output setup pessimistic.

.. code-block:: text

   FAIL  timing  scan in setup SS     Liberty 226.0, sign-off 215.8 (+10.3), netlist 224.2 (+1.8) ps
   FAIL  timing  resets setup SS      Liberty 334.5, sign-off 324.7 (+9.7), netlist 332.4 (+2.1) ps
   FAIL  timing  readout bus out setup SS  Liberty 322.1, sign-off 330.5 (-8.4), netlist 325.4 (-3.4) ps

The hand-off constraints name ``u_kalman_lane.s13_k0[2]`` as the ``clk``
reference register, which the layout tool chose as nearest the mean by its
own timing. Sign-off chose ``u_kalman_lane.s2_gate[5]`` at 304.561 ps,
where its mean is 304.528 ps, and it times the hand-off register at
299.512 ps, 5.0 ps earlier. At FF the two registers lie 0.2 ps apart, and
the ``axi_clk`` registers lie within 0.2 ps at both corners, which is why
only the ``clk`` rows at SS failed. Run r10 did not compare the two
registers.

3 Fix
=====

The read-back now clocks the wrapper's neighbours at sign-off's own
reference register of each corner, as the locked budgets intend, and it
holds the hand-off constraints' register to within 1 ps of sign-off's, in
sign-off's timing, as an item of its own. The views are unchanged. The
worst difference of each kind is compared in the following table, in ps,
at SS.

========================  ====================  ====================
Interface and check       Hand-off reference    Sign-off reference
========================  ====================  ====================
scan in setup             +10.3                 +4.6
resets setup              +9.7                  +4.0
hit stream in setup       +8.4                  +2.7
readout bus out setup     -8.4                  -2.7
hit stream in hold        -8.3                  -3.1
readout bus in hold       -7.5                  -2.2
track records in hold     -7.0                  -1.7
track records out setup   -6.8                  -1.1
track records in setup    -0.3                  -6.1
========================  ====================  ====================

4 Second reading
================

With sign-off's reference registers, 71 of 74 items pass. The three misses
stay in:

.. code-block:: text

   FAIL  timing  reference pins SS          clk: hand-off u_kalman_lane.s13_k0[2]$_DFF_P_/CLK, sign-off u_kalman_lane.s2_gate[5]$_DFF_P_/CLK, -5.0 ps in sign-off's timing
   FAIL  timing  track records in setup SS  Liberty 65.9, sign-off 71.9 (-6.1), netlist 78.9 (-13.1) ps
   FAIL  timing  insertion clk FF           model 141.8 to 171.8 ps at the driven pin, middle 156.8 ps; sign-off mean register arrival 163.5 ps

The first is a fault of the hand-off constraints, whose reference registers
are resolved by the layout tool when the views are written. A chip that
times the block flat with them counts the ``clk`` budgets from 5 ps early at
SS. The second is pessimistic by 6.1 ps, on the ``trk_ready`` path into a
stored-record flag of the track output, which is clocked through one of the
track output's gates. Its cause was not traced. The third compares the
middle of the model's range with a mean, as r10's insertion miss did
(then -5.9 ps), and the mean lies inside the range.

Every other row agrees within 4.6 ps, the outputs within 2.7 ps. The layout
items all pass: the abstract is 174.528 x 124.740 um (21,771 um2), its 757
signal pins lie on their planned edges, layers and spans, the readout bus
keeps all 265 bits at one x, 22 VDD and 22 VSS straps of 1.6 um at 8 um
stand on M9, and the GDS carries the abstract's 889 pin shapes and a label
on each signal pin. The tables are in the integration notes, section 9.

The clock pin slews and the arrivals at the first cell behind each pin were
taken from the same flat timing, as the following table shows, in ps.

=======  ======  ==================  ============================
Clock    Corner  Slew at the pin     Arrival at the first cell
=======  ======  ==================  ============================
clk      SS      32.0 to 32.3        14.4 to 16.4
axi_clk  SS      11.9 to 12.1        0.5 to 0.7
clk      FF      14.7 to 14.8        8.5 to 9.7
axi_clk  FF      5.9 to 6.0          0.3 to 0.4
=======  ======  ==================  ============================

5 Scan chains
=============

``scripts/chain_table.py`` traced the hand-off netlist: chains 0 to 5 of
1,866 ``clk`` flops, chain 6 of 1,860 and chain 7 of 89 ``axi_clk`` flops,
13,145 in all, with no inverter on any chain, so chains 0 to 6 return their
bits as shifted in and chain 7 inverts. The project's tracer on the final
DEF found the same lengths and parity. ``make scan-sim`` then shifted a
pattern through every chain of r30's layout netlist and passed:

.. code-block:: text

   chain 0: 1866 flops, 1930 bits read, 0 wrong
   chain 6: 1860 flops, 1936 bits read, 0 wrong
   chain 7: 89 flops, 3707 bits read, 0 wrong
   SCAN SHIFT PASS

6 Seen to fail
==============

``make test-readback`` spoils three copies and must see each fail on its
own rows. Removing every arc of ``trk_data`` from both models failed the
four track record output rows. An abstract one outline step wider, with
``hit_valid`` moved 1 um west and ``clk`` 40 um down, failed the size, hit
stream, west pins, obstructions, GDS outline, GDS pins, GDS labels and pin
table items, and nothing else. A netlist with two scan inputs swapped
failed the chain table alone.

.. code-block:: text

   FAIL  layout  size          174.960 x 124.740 um (21825 um2), class BLOCK; plan 174.528 x 124.740 um, at most 21780 um2, ...
   FAIL  layout  hit stream    x 151.316 to 164.652 um; plan 151.816 to 164.656 um, the intake channel
   FAIL  layout  west pins     127 pins at y 33.644 to 122.700 um; plan 64.370 to 122.740 um, the upper half above the Hough banks
   FAIL  layout  chain table   8 chains, 13,145 flops in tubeworm_kf.v; ['FAIL: chain 0 does not reach scan_out[0]: ...

7 Not checked
=============

Shift mode (the models hold the functional mode only), TT, the ``scan_en``
port, routing access to the 44 M9 supply pins of the 2.0 abstract (run r13
tried release 1.0's 43), and the GDS beyond its outline, pins and labels.
The outline rule reads the floorplan's areas rounded to 0.1 um2, so an
outline at a rounding boundary could be judged one step off. The drop
figures of the integration notes rest on the sign-off configuration's
feed points, which are release 1.0's checkerboard and are not centred on
the 2.0 outline, and the project's own drop check was not run on r30.
