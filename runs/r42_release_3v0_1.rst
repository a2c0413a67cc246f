.. ======================================================================
.. r42_release_3v0_1.rst
.. Release 3.0.1: clean-checkout sign-off and release run
.. ======================================================================

====================================================
r42: release 3.0.1, clean-checkout sign-off
====================================================

Release 3.0.1 was signed off from a clean checkout of the release commit
f9bbd3f, cloned beside the locked copy, with ``build/`` a link to an
empty folder and eight threads in every step. One command made the
views, ran the sign-off command in release mode and then every own check
(``make signoff THREADS=8 SIGNOFF_FLAGS="--out build/signoff/full
--release"``), so the release run and the sign-off of ``make signoff``
are the same run. It took 46 minutes. The read-back of the work tree's
views and its refusal test (``make readback``, ``make test-readback``,
four threads) ran beside it in its first minutes; nothing else ran.

1 Build
=======

``make signoff`` rebuilt the design from synthesis to the GDS and the
views. The synthesized netlist (``4e39ce22...``), the final DEF
(``3ead1db3...``), the hand-off netlist, both SDC files, the LEF and both
timing models were equal, byte for byte, to those of the work tree's run
r41, and the LEF equals release 2.0's and 3.0's. The GDS and the SPEF
carry the time at which they were written.

2 Sign-off command
==================

The run ended ``SIGNOFF PASS`` in release mode, with nothing open
(``report.json``: verdict PASS, release true, no check left out).

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 407 s
   PASS  clocks       16 of 16 items passed, 1168 s
   PASS  power        4 of 4 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1459 s
   PASS  ir           2 of 2 items passed, 1483 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  gatesim      24 of 24 items passed, 1972 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=29.309 period_ns=0.947 setup_slack_ns=0.047355 hold_slack_ns=0.006835
   SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run r41's: setup +47.4 ps at SS, hold +6.8 ps at FF,
29.31 mW on the workload at TT, drop 1.40% and 1.50%, port register skew
15.1 ps, clock slew 30.9 ps at TT, 57,739 cells after synthesis, 429,380
um of wire, no DRC or routing violation, LVS pass, coverage 99.8% of
lines and 99.0% of branches, and 30 of 30 and 20 of 20 mutants caught.
The record's 18 items agree with ``runs/signoff.csv``. The sign-off
command's effective constraints derate the SRAM macros' checks by 1.10
early and late.

3 Own checks
============

Every own check of ``make signoff`` passed, and ``make`` exited 0.

- ``equivalence-final``: the final netlist was proved equal to the RTL
  with ``scan_en`` at 0.
- ``scan-sim``: every chain shifted its pattern through in exactly its
  length (0 to 5: 1,866 flops, 6: 1,860, 7: 89), 0 bits wrong.
- ``fourstate``: every control output was known 10,593 cycles after the
  resets.
- ``own-checks``: 8 of 8 passed (start utilization 53.2%, SLVT 4.8% of
  cells, candidate file 97.9% gated, readout bus 265 bits with one flop a
  stage, own drop 1.74% on VDD and 1.77% on VSS with the SRAMs at their
  Liberty power at 1,056 MHz, gating by unit as the specification's table
  15.6, outline 1.399 : 1).
- ``compare-lef``: the abstract's outline, 757 signal pins and 2 supply
  pins with 132 shapes equal release 2.0's.

4 Read-back
===========

``make readback`` read the work tree's views of r41, which equal this
run's, against the sign-off run of r41. It passed 66 of 74 items
(release 3.0: 59). The misses are the read-back's own 5 ps bars:

.. code-block:: text

   FAIL  timing  hit stream in setup SS     Liberty 116.1, sign-off 109.6 (+6.5), netlist 111.5 (+4.6) ps
   FAIL  timing  track records in setup SS  Liberty 82.4, sign-off 75.4 (+7.0), netlist 78.3 (+4.1) ps
   FAIL  timing  track records out setup SS Liberty 121.3, sign-off 126.8 (-5.5), netlist 127.5 (-6.1) ps
   FAIL  timing  readout bus in setup SS    Liberty 204.4, sign-off 198.5 (+5.9), netlist 199.3 (+5.1) ps
   FAIL  timing  readout bus out setup SS   Liberty 222.8, sign-off 228.1 (-5.3), netlist 228.9 (-6.1) ps
   FAIL  timing  resets setup SS            Liberty 235.1, sign-off 228.7 (+6.5), netlist 230.3 (+4.9) ps
   FAIL  timing  scan in setup SS           Liberty 205.0, sign-off 198.9 (+6.1), netlist 200.5 (+4.6) ps
   FAIL  timing  insertion clk FF           model 162.6 to 196.6 ps, middle 179.6 ps; sign-off mean 185.0 ps

The models read input setup up to 7.0 ps more optimistic than sign-off at
SS and 4.7 ps at FF, within the 9 ps of margin that the integration notes
ask the chip to keep. ``make test-readback`` refused the models without
the track record arcs at both corners, the spoiled abstract and the
swapped scan inputs, as it must.

5 Views
=======

The views of this run have the following SHA-256.

==========  =================================  ================================================================
View        File                               SHA-256
==========  =================================  ================================================================
GDS         build/final/tubeworm_kf.gds        df91387dc888b7b76852e0bad34038e81d149d68050736e77e738c77e4257249
LEF         views/tubeworm_kf.lef              412ad8c088a6e55523c0186e700bb92b08ddf39f034b7ccb0f8eb25ef1c973f7
Liberty SS  views/tubeworm_kf_SS.lib           628e39d000d92dc653c36b6c3136f2fd053e22e884b98277c14279794f2f1eac
Liberty FF  views/tubeworm_kf_FF.lib           435afe6e0886260b19e282a0f0af1da4bf5bb6c514b4713310c67517bf09726c
Netlist     build/views/tubeworm_kf.v          e11f63d92097b1bcce673d83f5f3a14e305e935f3daec2d9aed23d05d9292ad1
SPEF        build/views/tubeworm_kf.spef       06069d4a99f6a752e087d1f836af3d4acf33f6b721ac2bbe545434807f10ba3a
SDC func    build/views/tubeworm_kf_func.sdc   1e0a1c4a277f3d21d3821fbd0934a57cd17bd55c5a60fae414ab75a57c0772d5
SDC shift   build/views/tubeworm_kf_shift.sdc  abf6e092e520f056065703d8b6343f70ea331e31a8842be9f629d9b1d85fff6b
==========  =================================  ================================================================

The committed LEF and timing models are these files, as the ``rebuilt``
check found.

6 Not run
=========

``make unit-mutants`` and the landing check are not part of this run.
The landing check of the release commit fails in its floorplan check,
whose chain tracer stopped at a clock inverter (``CKINVDCx20``) between
the last flop of chain 6 and ``scan_out[6]``; the scan shift simulation
of this run passed every chain. The tracer was mended at bdddfb0, which
changes no built file, and the landing check passed there in 10 minutes
36 seconds on a clean clone with an empty HOME.
