.. ======================================================================
.. r43_release_3v0_1.rst
.. Release 3.0.1: clean-checkout sign-off of the release commit
.. ======================================================================

====================================================
r43: release 3.0.1, release commit 807934f
====================================================

Run r42 signed off release 3.0.1 from a clean checkout of f9bbd3f, but
the landing check of that commit failed in its floorplan check, whose
chain tracer stopped at a clock inverter (run r42, section 6). The tracer
was mended at bdddfb0, and 807934f adds only records and the README. The
release run was made again at 807934f in the same way: a clean checkout
beside the locked copy, ``build/`` a link to an empty folder, and ``make
signoff THREADS=8 SIGNOFF_FLAGS="--out build/signoff/full --release"``
(38 minutes). Nothing else ran.

1 Result
========

The synthesized netlist (``4e39ce22...``), the final DEF
(``3ead1db3...``), the hand-off netlist, both SDC files, the LEF and both
timing models were equal, byte for byte, to those of runs r41 and r42.
The sign-off command gave ``SIGNOFF PASS`` in release mode with nothing
open, and every own check passed (the final netlist's proof, the scan
shift through every chain, the four-state run with every control output
known 10,593 cycles after the resets, 8 of 8 layout, drop and gating
checks, and the abstract's comparison with release 2.0's). ``make``
exited 0.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  clocks       16 of 16 items passed, 992 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 1511 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=29.309 period_ns=0.947 setup_slack_ns=0.047355 hold_slack_ns=0.006835
   SIGNOFF PASS tubeworm_kf: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run r42's (section 2 of its record). The GDS and the
SPEF carry the time at which they were written; their SHA-256 in this run
are ``de152afd7c90ab5837b8ca735559bfe498842b09714c5da39059d279c255df9a``
and ``83ad6cf447627e001e3d7027a460bdb86e3c8ca029fab2b734a3357b80091b6f``.
The read-back of r42 (section 4 of its record) stands for these views,
which are the same files.
