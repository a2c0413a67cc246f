.. ======================================================================
.. r15_efficiency.rst
.. Track-finding efficiency of releases 1.0 and 1.1
.. ======================================================================

=============================================
r15: efficiency of the two seed rules
=============================================

The efficiency sample of release 1.1 is the ``efficiency`` case of the
patched copy, written by the reference model's efficiency generator from
the random seed 1101: 1,000 events of one complete track and 500 of two,
each with 24 noise hits, THRESH 4 and the standard layer table, 84,000 hit
words in all. The figures and their definitions are those of the
specification, section 8.1.

1 Model
=======

The model's figures were made on f71db10 from the patched copy
(``make eco-tree``, then ``python3 model/gen_efficiency.py --figures`` in
``build/eco/tree``, 3 minutes 38 s on two processes). Each line runs the
same 1,500 events.

====================  =======  =============  ===================  ================
Configuration         Release  converged_pct  converged_pairs_pct  duplicate_events
====================  =======  =============  ===================  ================
THRESH 4              1.0      72.1           37.0                 73
THRESH 4              1.1      86.6           46.8                 105
THRESH 10             1.0      82.5           40.6                 185
THRESH 10             1.1      89.7           49.6                 182
layer-0 gate 144      1.0      16.3           4.0                  20
layer-0 gate 144      1.1      53.3           15.6                 54
====================  =======  =============  ===================  ================

Both tracks of a pair converge more often in 1.1 than in 1.0 (46.8%
against 37.0%), so merging plateaus cost no pairs on this sample.

2 Testbench
===========

The landing check of the patched copy (``make ci-eco``, four threads, on
f71db10) ran the twelve runs of the testbench on the 1.1 RTL in 98 s,
including the build. The ``efficiency`` run checked every record bit for
bit against the model and printed:

.. code-block:: text

    figures: bench_event_cycles=802 bench_converged_pct=86.6
             bench_converged_pairs_pct=46.8 bench_duplicate_events=105

These equal the model's figures for release 1.1. The same bench on the
1.0 RTL, with an efficiency case written by the model for release 1.0 in a
scratch copy, printed 72.1, 37.0 and 73, equal to the model's figures for
release 1.0. The ``efficiency`` run takes 22 to 27 s of the twelve runs'
38 s.

3 Duplicates
============

The goal of at most 73 duplicate events is missed by 32. Of the events
that send duplicates, 54 do so in both releases, 19 only in 1.0 and 51
only in 1.1. The model classes the two records of each event as the
following table gives.

=============================================================  ========  ========
Cause of the equal records                                     1.1 only  1.0 only
=============================================================  ========  ========
equal seeds from two separate plateaus                         18        0
different seeds of separate plateaus ending on equal records   19        13
one seed and its own fork                                      12        6
lead and joined peak of one plateau                            2         0
=============================================================  ========  ========

Most equal seeds come from a ring of lower counts around a higher peak,
whose box centre lands on that peak. Two fall-back rules were tried on the
model: a lead whose centre equals another seed keeps its own place (86.6,
46.8 and 87), and a lead whose centre lies outside its own region keeps
its place (82.3, 42.8 and 85). Neither reaches 73, and the second needs
the region's bins stored for every row, which finding E1 excluded. Release
1.1 keeps the rule of section 8.1, and the miss stands in
``signoff/pending`` with its figure.
