.. ======================================================================
.. r19_duplicates_probe.rst
.. Duplicate events of release 1.1 under fall-back seed rules
.. ======================================================================

======================================================
r19: duplicate events under fall-back seed rules
======================================================

Release 1.1 misses its duplicates goal: 105 duplicate events on the
efficiency sample against release 1.0's 73 (r15). This probe asks whether a
seed rule within the plan of release 1.1 (one seed a peak, the seed count
and the first 16 peaks of release 1.0, a joined peak at its own place)
meets both goals, at least 80% converged and no more duplicates than
release 1.0, and whether such a rule holds on more than the one sample.

``make eco-duplicates-probe`` (``scripts/duplicates_probe.py`` on the
patched copy's model, commit of this record, six workers, 4 min 52 s) ran
the efficiency sample of the model's generator from the sample seeds 1101
(the sign-off sample), 2202 and 3303, each 1,000 single-track and 500
two-track events at THRESH 4 with the standard layer table. The rules are
described in the script's header: ``near R,B`` keeps a lead's release 1.0
seed where its box centre lies within R angle rows and B bins of another
seeded peak, and ``inside`` keeps it where another seeded peak lies in the
lead's box grown by one row and bin.

1 Figures
=========

.. code-block:: text

    sample seed  rule       converged_pct  converged_pairs_pct  duplicate_events
    1101         1.0                 72.1                 37.0                73
    1101         1.1                 86.6                 46.8               105
    1101         near 0,0            86.6                 46.8                91
    1101         near 1,1            86.4                 46.4                84
    1101         near 2,1            86.6                 46.8                77
    1101         near 2,2            84.1                 45.8                72
    1101         inside              73.3                 38.2                69
    2202         1.0                 72.1                 41.2                58
    2202         1.1                 85.6                 50.8                96
    2202         near 0,0            85.6                 50.8                74
    2202         near 1,1            85.3                 50.8                68
    2202         near 2,1            85.1                 51.2                70
    2202         near 2,2            83.3                 49.4                62
    2202         inside              74.0                 42.4                63
    3303         1.0                 69.6                 38.4                69
    3303         1.1                 83.7                 49.2               105
    3303         near 0,0            83.7                 49.2                90
    3303         near 1,1            83.7                 49.8                82
    3303         near 2,1            83.7                 50.2                76
    3303         near 2,2            81.3                 49.4                77
    3303         inside              71.0                 40.4                73

The rows of release 1.0 and 1.1 at seed 1101 equal the bench's figures in
r15. The ``near 0,0`` rule here compares a centre with the other seeded
peaks' own places; the rule of r15 that gave 87 compared it with the
seeds after placement, so the two differ.

2 Reading
=========

- No rule meets both goals on all three samples. ``near 2,2`` meets them on
  the sign-off sample alone (84.1% and 72 against 73) and misses the
  duplicates bound on the other two (62 against 58, 77 against 69), so
  adopting it would fit the rule to one sample. ``inside`` stays over or at
  the bound and loses the convergence goal on every sample.
- The cause is the one that r15 classes: a lead that release 1.0 left off
  its track now converges, and another seed of the same track (a lower
  peak beside the plateau, or a fork) ends on the same record. Every rule
  that converges more tracks from the same seed count sends more such
  pairs. Only fewer seeds would remove them, and the plan keeps the seed
  count, PEAKS_DROPPED and the first 16 peaks of release 1.0.
- ``near 2,1`` removes about a quarter of the extra duplicate events (105
  to 77, 96 to 70, 105 to 76) at no loss of convergence on any sample. It
  would change the peak finder again (a compare of each centre with the
  other 15 seeds after the scan) and so the ECO's layout and sign-off; it
  is not part of release 1.1 and stands as an option in the weaknesses.

Release 1.1 keeps the rule of section 8.1 of the specification. The
duplicates goal stays open in ``signoff/pending`` with its figure.

Not run: the testbench on any fall-back rule (the rules exist in the
model only), and samples at THRESH 10 or with the layer-0 gate at 144.
