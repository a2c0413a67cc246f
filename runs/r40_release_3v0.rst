.. ======================================================================
.. r40_release_3v0.rst
.. Release 3.0: clean-checkout sign-off and release run
.. ======================================================================

====================================================
r40: release 3.0, clean-checkout sign-off
====================================================

Release 3.0 was signed off from a clean checkout of the release commit
3e27674, cloned beside the locked copy, with ``build/`` a link to an
empty folder and eight threads in every step. One command made the
views, ran the sign-off command in release mode and then every own check
(``make signoff THREADS=8 SIGNOFF_FLAGS="--out build/signoff/full
--release"``), so the release run and the sign-off of ``make signoff``
are the same run. The read-back of the work tree's views and its refusal
test (``make readback``, ``make test-readback``, four threads) ran beside
it in its first 14 minutes; nothing else ran.

1 Build
=======

``make signoff`` rebuilt the design from synthesis to the GDS and the
views in about 9 minutes. The synthesized netlist (``f8b26430...``), the
final DEF (``94a0ac00...``), the hand-off netlist, both SDC files, the LEF
and both timing models were equal, byte for byte, to those of the work
tree's run r39, and the LEF equals release 2.0's. The GDS and the SPEF
carry the time at which they were written.

2 Sign-off command
==================

The run took 52 minutes and ended ``SIGNOFF PASS`` in release mode, with
nothing open (``report.json``: verdict PASS, release true, no check left
out).

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  slack        36 of 36 items passed, 650 s
   PASS  power        4 of 4 items passed, 1849 s
   PASS  ir           2 of 2 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 2577 s
   PASS  gatesim      24 of 24 items passed, 3105 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=28.779 period_ns=0.947 setup_slack_ns=0.044628 hold_slack_ns=0.008014
   SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run r39's: setup +44.6 ps at SS, hold +8.0 ps at FF,
28.78 mW on the workload at TT, drop 1.40% and 1.49%, port register skew
12.9 ps, clock slew 32.2 ps at TT, 65,124 cells, 424,917 um of wire, no
DRC or routing violation, LVS pass, coverage 99.8% of lines and 99.0% of
branches, and 30 of 30 and 20 of 20 mutants caught. The record's 18 items
agree with ``runs/signoff.csv``.

3 Own checks
============

Every own check of ``make signoff`` passed, and ``make`` exited 0.

- ``equivalence-final``: the final netlist was proved equal to the RTL
  with ``scan_en`` at 0.
- ``scan-sim``: every chain shifted its pattern through in exactly its
  length (0 to 5: 1,866 flops, 6: 1,860, 7: 89), 0 bits wrong.
- ``fourstate``: every control output was known 10,593 cycles after the
  resets.
- ``own-checks``: 8 of 8 passed (start utilization 53.3%, SLVT 6.6% of
  cells, candidate file 97.9% gated, readout bus 265 bits with one flop a
  stage, own drop 1.74% on VDD and 1.77% on VSS with the SRAMs at 20.6 mW
  from Liberty at 1,056 MHz, gating by unit as the specification's table
  15.6, outline 1.399 : 1).
- ``compare-lef``: the abstract's outline, 757 signal pins and 2 supply
  pins with 132 shapes equal release 2.0's.

4 Views
=======

The views of this run have the following SHA-256.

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

The committed LEF and timing models are these files, as the ``rebuilt``
check found.
