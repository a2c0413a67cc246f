.. ======================================================================
.. r25_eco_equivalence.rst
.. Own proof of the second 1.1 layout's final netlist
.. ======================================================================

=====================================================
r25: own proof of the second 1.1 layout, in two steps
=====================================================

The project's own proof of the second layout's final netlist (DEF SHA-256
``bc482e12...``) against the patched RTL ended without an answer in r24.
In the work tree above 9465d54, rebuilt on a new machine at eight threads
to the same DEF, it was run again, diagnosed, and replaced by a proof in
two steps, whose scripts ad0f188 commits.

1 The one-step proof
====================

The proof of r24 takes the final netlist against a reference written from
the patched RTL, guided by the stages of the patched synthesis run. Run
again with both the patched run's stages and release 1.0's as hints, it
ended the same way (exit 2, 1,200 s budget). Its diagnosis listed 8,034
compare points as differing under a pairing of registers by name or
behaviour, the first at the radius table's write port, named 130 registers
of the Hough seeder's bank 0 in the reference without a partner, and found
no run in which a port differs; 6,498 registers of the reference stayed
unknown. The radius table, the AXI core and the Hough seeder have no cell
of the ECO: a comparison of the final netlist with the netlist that the
ECO stage writes from release 1.0's layout found their 7,606 cells equal
in type and in the net on every pin, but for the scan inputs of 40 flops
whose chain links the ECO remade. The likely cause is that those cells come from
release 1.0's synthesis, whose register structure the patched run's
stages do not describe, so the search could not relate the two. A run
with the resets named was stopped unfinished when the two-step proof
passed; it was not needed.

2 The two-step proof
====================

``make eco-equivalence-final`` now proves:

1. the synthesized netlist of the patched RTL (the source of the ECO's
   cones) equal to the patched RTL, guided by that run's stages, as
   release 1.0's synthesized and final netlists are proved. EQUIVALENT,
   exit 0, with 1,481 compare points of the RTL, ``scan_en`` at 0, in
   about 30 s;
2. the final netlist of the hand-off views equal to that synthesized
   netlist, gate netlist against gate netlist. EQUIVALENT, exit 0, with
   27,771 compare points of the synthesized netlist, ``scan_en`` at 0, in
   about 2 minutes.

Both are one-way claims of the same mode (each power-up of the candidate
acts as one of the golden's), with registers free, the scan outputs taken
off both designs and glitches left to sign-off, and the checker's
certificate of each was accepted. The two compose into the claim of the
one-step proof.

``make test-eco-equivalence-final`` turned the first two-input NAND gate
of the track output (``u_track_output._1532_``) into a NOR gate in a copy
of the final netlist; the second step refused it (exit 2, no proof), as it
must.

3 Not done
==========

The cause of the one-step proof's failure was not traced to a register.
The test spoils one gate only, and the first step's refusal of a bad
synthesized netlist was not tried.
