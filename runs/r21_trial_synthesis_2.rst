.. ======================================================================
.. r21_trial_synthesis_2.rst
.. Compact trackers and unique records before the second layout
.. ======================================================================

=========================================================
r21: compact trackers and unique records, before layout
=========================================================

The first layout of release 1.1 carried trackers four times the plan's
size, and sent more duplicate records than release 1.0. Before the second
layout the peak finder was redesigned to a budget of 600 flops and 450 um2
of growth, the track output was given a filter that sends each record of
an event once, and both units were synthesized alone with the release's
synthesis script and settings (``make eco-trial THREADS=4``, four
threads). The efficiency figures come from the reference model, with the
generator's sample seed changed (``model/gen_efficiency.py --seed``).

1 Peak finder
=============

The seed rule of the specification, section 8.1, was restated so that a
tracker follows one run a row: the run that holds the lowest bin of the
peak's count next to the run of the row before. A lead seed goes to the
middle of the first and last rows and of the first bins of the first and
last runs, half a bin up. A tracker then needs 6 bits (the run's first
bin, alive and joined), against about 66 in the first design, because the
first row and bin are the seed queue entry that the tracker writes when it
starts, and the lead seed overwrites it in the cycle after the region
ends. One table a row, shared by all trackers and built from 76 equality
compares, gives each run's successor. The scan moves one row a cycle, so
a step is issued every second cycle and the peak FIFO of release 1.0 is
no longer needed.

Five designs were synthesized on the way to the budget. The slacks are the
synthesis estimate with ideal clocks, and the unit's bank data ports are
not timed in a run of the unit alone.

=========================================================  ======  =====  ==========  ==========
Design                                                     Cells   Flops  Area, um2   Slack, ps
=========================================================  ======  =====  ==========  ==========
release 1.0                                                2,967   485    386.4       -17.6
first 1.1 design (r14)                                     11,710  1,544  1,485.2     -60.8
D1: one run a row, last row kept in each tracker           6,646   623    814.1       -23.9
D2: as D1, lead seed written when its region ends          6,047   543    744.1       -19.7
D3: as D2, joins from the held state                       6,354   543    766.6       -24.2
D4: as D3, run searches in groups of four bins             6,389   543    766.6       -20.5
D5: as D4, end flags registered (laid out)                 6,434   564    773.8       -12.9
=========================================================  ======  =====  ==========  ==========

D5 grows by 79 flops and 387.4 um2, within the budget of 600 and 450. D2
is the smallest, but its critical path ran through the run searches. D5
spends 21 flops and 30 um2 on registered end flags and gains 7 ps. In a
run of the unit with input and output delays assumed for the bank ports
(150 ps in, 400 ps out, a trial only), release 1.0 gave -10.5 ps and D5
-32.2 ps, on the path from the bank data through the run table's compares.
The layout judges that path (r23, r24).

The scan now takes 37 cycles for every event, against 21 at the least in
release 1.0, and releases the banks in cycle 33 instead of 18. The bench
interval rose from 802 to 812 cycles (limit 840).

2 Efficiency
============

The restated rule was judged on the model on three samples of the
workload's kind, each 1,000 single-track and 500 two-track events. The
following table gives the single tracks converged, the pairs with both
tracks converged and the duplicate events, counted on every DONE entry's
record before the record filter.

======  ================  =====================  =====================  =====================
Sample  Setting           Release 1.0            First 1.1 design       Second 1.1 design
======  ================  =====================  =====================  =====================
1101    THRESH 4          72.1%, 37.0%, 73       86.6%, 46.8%, 105      85.8%, 48.0%, 96
1101    THRESH 10         82.5%, 40.6%, 185      89.7%, 49.6%, 182      89.7%, 50.6%, 187
1101    layer-0 gate 144  16.3%, 4.0%, 20        53.3%, 15.6%, 54       49.2%, 14.0%, 51
2202    THRESH 4          72.1%, 41.2%, 58       85.6%, 50.8%, 96       84.9%, 50.4%, 99
2202    THRESH 10         83.4%, 44.2%, 186      89.3%, 53.4%, 195      89.4%, 52.4%, 202
2202    layer-0 gate 144  17.7%, 4.8%, 30        55.4%, 17.4%, 73       48.0%, 15.6%, 77
3303    THRESH 4          69.6%, 38.4%, 69       83.7%, 49.2%, 105      84.1%, 47.4%, 90
3303    THRESH 10         79.0%, 43.6%, 183      87.0%, 52.2%, 186      87.6%, 51.4%, 172
3303    layer-0 gate 144  17.0%, 3.4%, 23        51.5%, 16.4%, 61       44.9%, 13.0%, 55
======  ================  =====================  =====================  =====================

At THRESH 4 the goal of at least 80% holds on every sample, and the pairs
figure is above release 1.0's on every sample. With the layer-0 gate at
144 the second design converges 4 to 7 points fewer tracks than the first,
because its bin ignores a plateau's width. That setting is not a target.
Of the rules tried on sample 1101 before the choice, the plan's box centre
gave 86.6%, 47.0% and 102 duplicates, but needs a second lookup in every
tracker.

3 Track output
==============

Two filters were synthesized. Filter (a) compares the record being read
out with the stored fields of the entries, and filter (b) reads the
entries that already sent a record again through read port 1. The
candidate file was synthesized with the track output for the read stage's
slack. The read stage is the address and read multiplexer into the file's
``rd1_data`` flops.

============================================  =========  ==========  ==========
Figure                                        1.0        (a)         (b)
============================================  =========  ==========  ==========
track output alone: cells                     2,107      3,327       2,639
track output alone: flops                     546        564         652
track output alone: area, um2                 296.1      471.5       368.9
with the file: growth, um2                    --         +173.6      +73.2
read stage into ``rd1_data``, ps              -24.5      +2.0        -11.7
``rd1_data`` into the track output, ps        +221.4     -26.9       +144.3
============================================  =========  ==========  ==========

Filter (a) exceeds the 150 um2 limit, adds a load to 17 x 47 entry flops
and puts a 17-way 47-bit compare on the push into the track FIFO. Filter
(b) adds 73 um2 and leaves the read stage no worse, and was chosen. The
read stage figures move by about 15 ps from one mapping to the next, and
release 1.0's layout gives +109.0 ps into ``rd1_data`` at SS. Each DONE
entry that arrives after k records were sent is held for k + 1 cycles,
which the specification, sections 12.1 and 13.1, states. On the workload
the compares take 159 to 170 cycles an event, hidden behind voting.

4 Room in the 1.0 database
==========================

The ECO places each unit's new cells in the box of its release cells,
trimmed by 5% of them at each side and grown by 10 um inside the core. In
release 1.0's final database the regions hold the following room.

=======================================================  =========  =====  =========
Region                                                   Rows, um2  Used   Free, um2
=======================================================  =========  =====  =========
peak finder, trimmed box (x 19.3-46.4, y 9.9-34.2)       658.5      52.8%  311.0
peak finder, region (x 9.3-56.4, y 0.5-44.2)             2,031.0    44.7%  1,123.9
track output, trimmed box (x 71.8-127.1, y 2.8-13.9)     613.8      55.4%  273.7
track output, region (x 61.8-137.1, y 0.5-23.9)          1,759.0    56.8%  760.5
=======================================================  =========  =====  =========

At the ECO's placement density of 0.70 the peak finder's region takes
about 515 um2 more, against a growth of 387 um2 before scan flops and
buffers, and the track output's about 470 um2 against 73 um2.

5 Not checked
=============

The drop at Hough bank 0 with the trackers' power is taken from the ECO's
layout and sign-off (r23, r24), not estimated here. The unit-alone runs do
not time the bank data or record ports.
