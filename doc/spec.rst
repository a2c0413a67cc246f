.. ======================================================================
.. spec.rst
.. Tubeworm-KF engine specification
.. ======================================================================

================================
Tubeworm-KF engine specification
================================

1 Design
========

Tubeworm-KF finds straight tracks in one sector of a straw-tube tracker.
Hits arrive from the straw concentrator as 32-bit words. Each hit's drift
time is turned into an isochrone radius, and the hit is stored in one of two
event buffers. A Hough seeder votes the two tangent offsets of every hit into
a histogram of 32 angles by 16 offsets, a peak finder turns up to 16 peaks
into track seeds, and a single Kalman lane fits every seed layer by layer
through 24 layers. Each fitted track leaves as a 64-bit record.

The engine is one flat hard macro, ``tubeworm_kf``, in the ASAP7 kit. It
runs at 1,056 MHz in the slow corner (SS, 0.63 V, 100 C) in release 3.0, the
speed grade of release 2.0, which ran at 960 MHz. A 265-bit readout bus from
the concentrator to the DAQ serializer crosses the block in two flop stages
and has no other relation to the engine.

The ports, the register map and the outcome of every request that meets
another on one resource are given in the interface document
(*Tubeworm-KF interface*). This document gives the function, bit for bit,
the timing rules that the results depend on, and the implementation plan.
The reference model (``model/tubeworm_model.py``) implements sections 4 to
12 and the latencies of section 13.1 exactly. The RTL must match its
results bit for bit and its latencies to the cycle.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clock inputs. The AXI clock is divided by two from the
core clock outside the block, so both are edge-aligned at the ports and all
paths between them are timed by STA. No path in the block is asynchronous.

The core clock runs at 1,056 MHz, 1.1 times the 960 MHz of releases 1.0 to
2.0. Its period of 947.0 ps is 1/1,056 MHz (946.97 ps) rounded to 0.1 ps,
and the AXI clock's period is twice that. The clocks are listed in the
following table.

=========  ======================  ============  =====================================
Clock      Functional period       Shift period  Drives
=========  ======================  ============  =====================================
clk        947.0 ps (1,056 MHz)    10 ns         every unit except the AXI slave
axi_clk    1,894.0 ps (528 MHz)    10 ns         AXI slave, its request and response
=========  ======================  ============  =====================================

Latencies, intervals and loop lengths are counted in ``clk`` cycles and are
release 2.0's, so in time they are about 9% shorter. An event of 48 hits,
16 seeds and 24 layers takes 812 cycles (section 16.6), which last 769 ns
at 947.0 ps against 846 ns at 960 MHz. The 18-cycle step of a candidate
(section 11) lasts 17.0 ns, and the readout bus's two cycles (section 14)
last 1,894 ps.

2.2 Resets
----------

Each domain has a synchronous, active-low reset: ``rst_n`` for ``clk`` and
``axi_rst_n`` for ``axi_clk``. Each reset port is registered once in its own
domain (``rst_q``, ``axi_rst_q``), and the registered value resets every
flop of the domain at the next edge. Data path flops without a reset are
qualified by a valid flag that has one.

The minimum reset lengths are derived from what each reset must clear.

=============  ==========================  ==============================================================
Reset          Minimum length              Derivation
=============  ==========================  ==============================================================
``rst_n``      24 ``clk`` cycles           1 cycle for the reset register, 18 for the lane pipeline to
                                           drain its valid flags, and 5 for one AXI round trip to be
                                           answered with SLVERR (2.5 ``axi_clk`` cycles, rounded up)
``axi_rst_n``  8 ``axi_clk`` cycles        1 cycle for the reset register, 2 ``axi_clk`` cycles (4
                                           ``clk`` cycles) for the core half of the handshake to see it,
                                           and 5 cycles of margin for the slowest response path
=============  ==========================  ==============================================================

A reset of the core domain alone (``rst_n``) does the following:

- Intake, buffers, seeder, peak finder, candidate file flags, lane, track
  output and configuration return to their reset values. ``hit_ready`` is
  low while ``rst_q`` is low, and ``trk_valid`` from the first edge after
  ``rst_q`` falls until ``rst_q`` rises. The control register's ``run`` bit
  is 0 afterwards, so the engine stays stopped until software sets it.
- The layer table, the radius table and the SRAM contents are not reset.
- The AXI handshake is not reset by ``rst_n``. While ``rst_q`` is low the
  core half answers every pending access with SLVERR and commits nothing, so
  an access answered with SLVERR never takes effect. An access that
  committed in the cycle before ``rst_q`` fell is still answered OKAY.
- The status counters are cleared.

A reset of the AXI domain alone (``axi_rst_n``) clears the AXI slave, both
halves of the request and acknowledge toggle pair, and the response
registers. The slave's ready signals are low while ``axi_rst_q`` is low. The core half sees the registered ``axi_rst_q`` directly, since
the clocks are related. While ``axi_rst_q`` is low the core half commits
nothing. The engine's own state, tables and traffic are not affected. A
request that the core committed before ``axi_rst_q`` fell keeps its effect;
its response is lost together with the master's own reset.

Both resets together do both of the above. The readout bus pipeline has no
reset and is flushed by two ``clk`` edges.

2.3 Modes
---------

There are two modes. In ``func`` both clocks run at their functional
periods and ``scan_en`` is 0. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is 1. Full scan uses muxed scan flops with synchronous resets in
eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``). The ``axi_clk`` flops
form a chain of their own, so no chain mixes clocks. The RTL ties
``scan_out`` low, and the chains are stitched after placement.

2.4 Clock gates
---------------

Registers that hold their value on most cycles are clocked through clock
gates, so that they draw no clock power while they hold. A gate stops a
register only in cycles in which its new value would not be used, so no
port, register field, record, latency or cycle count depends on the gates.
The gated registers and their enables follow these rules:

- A register is gated by the flag of the step whose data it captures. The
  registers of lane stage k (section 11.2) are gated by ``valid_q[k-1]``,
  those of stage 1 by the read enable of candidate file port 0, and the
  partial products of a multiplier by the flag of the stage that holds
  their inputs' step.
- The fit parameters are gated by register and the layer table by row,
  each by its own AXI write. The status counters are gated by their own
  count events or not at all.
- The track output's record store is gated by slot. The peak finder,
  intake, event control, AXI core and Hough seeder are gated where a whole
  register loads at once.
- The entries and read-data registers of the candidate file (section 9)
  and the slots of the straw directory (section 6) have gates of their own.
- An enable is the register's load condition or a wider condition, decoded
  in a few gates from flops of the gate's own unit. The clock reaches a
  gate ahead of the gate's flops, which leaves the enable less than a
  period.
- Where the exact load condition decodes candidate file read data, an SRAM
  output or a port, the gate takes a wider condition from flops (for
  example a read in flight), and the register keeps its own load condition
  behind the gate. This applies to the record store's push, the record
  filter, the intake's accept and the track port's ``trk_ready``.
- A gated register with a synchronous reset takes its reset value only on
  a clock edge, so its gate is open while its domain's registered reset
  (``rst_q`` or ``axi_rst_q``) is asserted.
- Every gate is open in ``shift`` mode, because ``scan_en`` drives its test
  enable.

The following registers stay on the ungated clock: the two flop stages of
the readout bus, every valid or state flag that has a reset, the reset
registers, the lane's barrel slot counter, the status and idle flags, and
registers that load on most cycles. Section 15.6 gives the cells of the
gates.

3 Engine state
==============

The engine starts stopped. The ``run`` bit of the control register (reset
value 0) lets intake accept hits. When ``run`` is cleared, intake finishes
the event in progress (it keeps accepting hits until a word with the end
flag) and then holds ``hit_ready`` low. The ``idle`` status bit is 1 when
``run`` is 0 and no event is held anywhere: both hit buffers are free, the
seeder, peak finder and lane are idle, the seed queue and the candidate
file are empty and the track FIFO is empty.

Writes to the layer table, the radius table and the fit parameters are
accepted only while ``run`` is 0 and ``idle`` is 1, checked in the cycle in
which the write commits. Other such writes are answered with SLVERR and have
no effect. A table write can therefore never meet an intake read on the
radius table's single port.

4 Number formats and arithmetic
===============================

4.1 Scales
----------

Every value is a 16-bit two's complement number unless the table says
otherwise.

========================  ============  =================================================
Quantity                  Format        Unit of one LSB
========================  ============  =================================================
position x, wire, radius  s16           1/256 of the straw pitch
layer z, dz               u16, s17      1/256 of the straw pitch
slope t                   s16           1/256 (dx/dz), so 256 is 45 degrees
covariance Cxx            s16           1 position LSB squared
covariance Cxt            s16           position LSB squared per 256 z LSB
covariance Ctt            s16           (1/256 slope) squared
S, R, QXX, QTT, C0XX,     u16           as the covariance they add to
C0TT
gain K0, K1               s16           Q15 (32768 is 1.0)
reciprocal rinv           u16           Q15 mantissa, with exponent n
chi-square                u12           1/16
gate                      u12           1/16 (compared with one increment)
========================  ============  =================================================

4.2 Products and sums
---------------------

A product with a fixed shift is rounded half up:

.. code-block:: text

   P(a, b, s)  = floor((a * b + 2^(s-1)) / 2^s)        s >= 1
   Pv(a, b, n) = floor((a * b + 2^(n-1)) / 2^n)        n >= 1
   Pv(a, b, 0) = a * b

The floor is toward minus infinity (an arithmetic shift). Every multi-term
sum is formed at full width from its terms, each already rounded, and is
saturated once at its end:

.. code-block:: text

   sat16(v) = min(32767, max(-32768, v))
   sat12u(v) = min(4095, max(0, v))

No intermediate result of one sum is saturated. A value written to a 16-bit
field always passes through ``sat16``.

4.3 Reciprocal
--------------

The reciprocal of S (1 to 32767) is a fixed piecewise-linear table of 64
segments over one octave. With n the position of the leading one of S
(0 to 14):

.. code-block:: text

   f     = S * 2^(14-n) - 16384            (14-bit fraction)
   seg   = f >> 8                          (0 to 63)
   d     = f & 255
   rinv  = BASE[seg] - P(SLOPE[seg], d, 8)

   BASE[k]  = floor((32768 * 64 + (64 + k) / 2) / (64 + k))     integer division
   END[k]   = floor((32768 * 64 + (65 + k) / 2) / (65 + k))
   SLOPE[k] = BASE[k] - END[k]

so that 1/S is approximately rinv / 2^(15+n). BASE[0] is 32768, which fits
the unsigned 16-bit field. The table is generated by ``rtl/gen_recip.py``
into ``rtl/recip_table.sv`` and is not loadable.

5 Hits and intake
=================

5.1 Hit word
------------

A hit word is accepted on a ``clk`` edge where ``hit_valid`` and
``hit_ready`` are both 1. Every accepted word is one hit.

=====================  ========  =====================================================
Bits                   Field     Meaning
=====================  ========  =====================================================
31                     eoe       last hit of its event
28:24                  layer     0 to 23 are stored; 24 to 31 are counted and dropped
21:16                  straw     straw number in the layer, 0 to 63
7:0                    drift     drift-time bin, 0 to 255
30:29, 23:22, 15:8     reserved  ignored
=====================  ========  =====================================================

5.2 Intake
----------

Events are numbered from 0 after reset, modulo 256. Event k fills hit
buffer k mod 2. Intake accepts a word only when its target buffer is free or
already filling, the engine runs (``run`` = 1) or an event is in progress,
and the core is out of reset.

For each accepted word:

1. A layer of 24 to 31 increments the ``BAD_LAYER`` counter and is not
   looked up, stored or voted.
2. Otherwise, if the layer already holds eight hits in this buffer, the word
   increments ``LAYER_FULL`` and is not stored.
3. Otherwise the radius is read from the radius table at address ``drift``,
   field ``group``, where ``group`` is the layer table's group field for the
   layer (section 5.3). The hit is written to slot ``count`` of its layer
   (address ``layer * 8 + count``), the layer's count increments and
   ``HITS`` increments.
4. If ``eoe`` is 1 the event is closed, whatever steps 1 to 3 did:
   ``EVENTS`` increments and the buffer is handed to the seeder. An event
   with no stored hit (only words of layers 24 to 31) still takes an event
   number, and gives no peak and no record.

The counters of steps 1 to 4 change two cycles after the word is taken, and
always before ``idle`` can rise.

5.3 Radius table
----------------

The radius table is a 256 x 64 SRAM. Word ``drift`` holds four 16-bit
radii, one for each layer group: group g in bits ``16*g+15 : 16*g``. Radii
are unsigned.

6 Hit buffers and straw directory
=================================

Each hit buffer is a 256 x 32 SRAM. Slot ``s`` of layer ``l`` lies at
address ``8*l + s``. Only slots 0 to count-1 of each layer are valid; the
counts (24 per buffer, 4 bits each) are flops cleared when the buffer is
handed to intake.

=====  ======  ===============================
Bits   Field   Meaning
=====  ======  ===============================
15:0   radius  isochrone radius, unsigned
21:16  straw   straw number
31:22  zero    written as 0
=====  ======  ===============================

The wire position of straw ``s`` in layer ``l`` is

.. code-block:: text

   wire(l, s) = 256 * s + 128 + stagger[l]        (full width, 18 bits signed)

The straw directory is a copy of the straw numbers of the event being
fitted, 24 layers by 8 slots of 6 bits in flops, with the counts. The copy
of event k's straws starts only after event k's peak scan and after the
lane has made its last directory lookup and hit read for event k-1, and
event k's seeds are loaded only after the copy is complete. Each candidate
therefore sees only its own event's directory and buffer. Since the copy
follows the peak scan, it never meets the vote of the same buffer. The copy
reads one stored hit a cycle, and section 13.1 gives its length and start.
Each slot of the directory has its own clock gate, which the copy's write
of that slot enables.

A buffer is released to intake when the read-out of its event has ended
(section 11.4), or, for an event with no seed, when its peak scan has ended.

7 Hough voting
==============

7.1 Angles
----------

There are 32 angle bins. Angle ``a`` has the fixed slope and secant

.. code-block:: text

   tan[a] = 16 * (a - 16) + 8                                  (s16, slope units)
   sec[a] = round(16384 * sqrt(1 + (tan[a] / 256)^2))           (u16, Q14)

The secant is rounded to nearest and the table is generated with the
reciprocal table (``rtl/gen_recip.py``).

7.2 Votes
---------

The seeder walks the valid slots of layer 0 to 23 in order, slot 0 first.
For hit (l, s, radius r) and each angle a, the two tangent offsets are

.. code-block:: text

   base       = wire(l, s) - P(tan[a], z[l], 8)
   b_plus     = base + P(r, sec[a], 14)
   b_minus    = base - P(r, sec[a], 14)

each a full-width sum, not saturated. An offset b votes for bin ``b >> 10``
when 0 <= b <= 16383, and for no bin otherwise. A vote adds 1 to the bin's
4-bit count, which saturates at 15. When both offsets fall into one bin the
bin gains 2 in one step, still saturating at 15.

Counts of angle a form one 64-bit word (bin j in bits ``4*j+3 : 4*j``) of
Hough bank ``a mod 2``, at address ``a >> 1``. Each bank takes one angle a
cycle, so a hit takes 16 cycles. A touched flag for each of the 32 words is
cleared at the start of every vote and by reset. A word whose flag is clear
is read as zero, both by the vote and by the peak scan. The banks are never
cleared.

8 Peak finding and seeds
========================

After the last vote of an event the peak finder scans the 512 bins in
angle-major order (a = 0 to 31, bin j = 0 to 15 within each a). Bin (a, j)
with count c is a peak when all of the following hold:

- c >= ``THRESH`` (4 bits, interface section 5)
- c > the count of each earlier neighbour: (a-1, j-1), (a-1, j), (a-1, j+1), (a, j-1)
- c >= the count of each later neighbour: (a, j+1), (a+1, j-1), (a+1, j), (a+1, j+1)

A neighbour outside 0 <= a <= 31, 0 <= j <= 15 is ignored. The tie-break
by scan order gives a flat plateau of equal counts one peak, at its first
bin in scan order. A plateau whose outline is not convex in scan order (a
notch) can give two. With ``THRESH`` at 0 an empty histogram gives one peak
at (0, 0), as the rule says.

The first 16 peaks in scan order are the seeded peaks and become seeds 0
to 15. Each further peak is dropped. ``PEAKS_DROP`` counts them one a cycle
after the scan finds them, all before ``idle`` can rise. Seed i is placed at
angle row a and bin j by the rule of section 8.1, and is

.. code-block:: text

   x = 1024 * j + 512     t = tan[a]
   Cxx = sat16(C0XX)   Cxt = 0   Ctt = sat16(C0TT)   chi = 0   layer = 0   miss = 0

The peak scan reads both banks in parallel and queues the seeds in a
16-entry seed queue, which frees the banks for the next vote before the
seeds are loaded.

8.1 Seed position
-----------------

A complete track saturates its bin and the bins beside it, so its peak is
the first bin in scan order of a plateau of 15s that spans several angle
rows and one to three bins. The peak finder follows each seeded peak's
plateau down the rows, one run a row, and places the seed of the first peak
of each plateau at the middle of the rows it followed, by the rule below.
The rule moves seeds only. Peaks, their order, the number of seeds and
``PEAKS_DROP`` are as section 8 gives them.

A run is a maximal set of neighbouring bins of one angle row with equal
counts. The region of seeded peak s at (a_s, j_s) with count c holds one
run in each of its rows and is built row by row, never going back to an
earlier row:

- In row a_s it is the run that holds j_s. This run starts at j_s, since a
  peak is above its left neighbour.
- In each later row a, let the region's run in row a - 1 span bins lo to
  hi. The bins of row a from lo - 1 to hi + 1 whose count is c touch the
  run. If none does, the region ends with row a - 1. Otherwise its run in
  row a is the run that holds the lowest touching bin.
- Bins outside 0 to 15 do not exist, and the region ends at row 31 at the
  latest.

Seeded peak s is joined when its region holds the same run as the region of
some seeded peak m < s in some row, and is a lead peak otherwise. Peaks
after the 16th have no region. A lead peak's region ends with row a_last,
where its run starts at bin lo_last. The seed is placed as the following
table gives, each halving rounded down.

=========  ==========================  ===============================
Peak       Angle row a                 Bin j
=========  ==========================  ===============================
Lead       (a_s + a_last) >> 1         (j_s + lo_last + 1) >> 1
Joined     a_s                         j_s
=========  ==========================  ===============================

The bin is the middle of the first bins of the region's first and last
runs, half a bin higher, as a track's plateau is most often two bins wide.
The following cases follow from the rule.

- A region of one row keeps its peak's place, however wide its run.
- Two regions that hold the same run in one row hold the same runs in every
  later row and end together. A peak is therefore never joined through a
  joined peak alone, as it meets the lead peak's region in the same row.
- Where two or more runs of count c touch a region's run, the region takes
  the lowest of them and none of the others. A plateau that forks
  downwards is followed along its lower-bin branch.
- A touching run can start further left than lo - 1, and the region then
  holds all of it.
- A plateau with a notch in its top row has two peaks. The first is the
  lead, and the second is joined in the row below the notch, where both
  regions take the same run, and keeps its own place.
- In a U shape the arm whose top comes first in scan order holds the lead
  peak. Both regions take the run where the arms meet, so the other arm's
  peak, if seeded, is joined, and the lead region's last run is that of
  the rows below the meeting row.
- An arm of a plateau that starts above the lead peak's row without a
  seeded peak of its own is outside the region.
- With ``THRESH`` at 0 an empty histogram has one peak at (0, 0), whose
  region holds every row whole, and its seed lies at (15, 0).
- The seed of a lead peak can fall on the seed of a peak of another count,
  for example where a ring of lower counts surrounds a higher peak. Both
  seeds then start from one point.

The peak scan follows the regions one row a cycle. Each seeded peak writes
its own entry of the seed queue when its region starts, and a lead peak's
seed replaces the entry in the cycle after its region ends, at the latest
in cycle P + D, in which the scan is done (section 13.1).

Tracking efficiency is measured on a fixed sample, the ``efficiency`` case,
which the reference model writes from the random seed 1101: 1,000 events
with one complete track and then 500 with two, each with 24 noise hits, at
``THRESH`` 4 and the standard layer table. A track converges when a record
of its event has a miss count of 0, an x within 32 of the track's position
at layer 23 and a t within 8 of its slope. A duplicate event sends two
records that are equal in every bit but the entry field, counted here on
every DONE entry's record, before the track output drops repeated records
(section 12.1). The engine must converge at least 80% of the single tracks,
and both tracks of a pair at least as often as release 1.0 did. With the
rule of section 12.1 it sends no duplicate event, on this sample or any
other. Section 16 gives the reference model's figures on this sample for
each release.

9 Candidate file
================

The candidate file holds E entries (E = 18, accepted from 18 to 19) in flops.

=========  =====  =======================================
Field      Bits   Meaning
=========  =====  =======================================
x          16     position at the last processed layer
t          16     slope
cxx        16     covariance
cxt        16     covariance
ctt        16     covariance
chi        12     chi-square, saturating
layer      5      next layer to process, 0 to 24
miss       3      layers without an accepted hit
=========  =====  =======================================

Each entry also has a state: FREE, ACTIVE, DONE or DEAD, held on the
ungated clock. FREE entries may be taken by a fork. DONE and DEAD entries
are not reused until the event ends.

The file has two read ports and two write ports. Read port 0 and write port
0 belong to the lane. Read port 1 serves the track output and AXI debug
reads, with the track output first. Write port 1 takes seeds at the start of
a fit and forks during it. Both write ports never address one entry in one
cycle (a fork targets a FREE entry, the lane writes an ACTIVE one). A read
of an entry in the cycle of a write to it returns the written value
(write-to-read bypass). The storage of each entry sits behind its own clock
gate, enabled by either write port's select for that entry or by the
registered reset. The read-data register of each read port is gated by
that port's read enable.

10 Kalman step
==============

One step takes an ACTIVE entry at layer l (0 to 23) to layer l+1. The layer
table gives z[l], stagger[l], R[l], gate[l]. The distance is
dz = z[l] - z[l-1], with z[-1] = 0, at 17 bits.

10.1 Prediction
---------------

.. code-block:: text

   xp   = sat16(x + P(t, dz, 8))
   cxtp = sat16(cxt + P(ctt, dz, 8))
   cttp = sat16(ctt + QTT)
   cxxp = sat16(cxx + P(cxt, dz, 8) + P(cxtp, dz, 8) + QXX)
   S    = max(1, sat16(cxxp + R[l]))

10.2 Hit choice
---------------

If the event's count for layer l is 0 the step is a miss (10.5). Otherwise
for each valid slot i, with directory straw s_i,

.. code-block:: text

   dist_i = | xp - wire(l, s_i) |

and the slot with the least distance is chosen, the lowest i on a tie. Its
radius ``r`` is read from the hit buffer and ``w = wire(l, s_i)``. The
residuals of the two left-right hypotheses are

.. code-block:: text

   res_plus  = sat16(w + r - xp)
   res_minus = sat16(w - r - xp)

10.3 Gain and chi-square
------------------------

With rinv and n from section 4.3 for S:

.. code-block:: text

   K0 = sat16(Pv(cxxp, rinv, n))
   K1 = sat16(Pv(cxtp, rinv, n))
   for h in plus, minus:
     u_h    = sat16(Pv(res_h, rinv, n))
     dchi_h = P(res_h, u_h, 11)              (full width, never negative)
     pass_h = dchi_h <= gate[l]

10.4 Update
-----------

The covariance update is shared by both hypotheses:

.. code-block:: text

   cxxu = sat16(cxxp - P(K0, cxxp, 15))
   cxtu = sat16(cxtp - P(K0, cxtp, 15))
   cttu = sat16(cttp - P(K1, cxtp, 15))

and for each hypothesis

.. code-block:: text

   x_h   = sat16(xp + P(K0, res_h, 15))
   t_h   = sat16(t + P(K1, res_h, 15))
   chi_h = sat12u(chi + dchi_h)

10.5 Decision
-------------

The step's result depends on the two gate results.

==================  ==========================================================================
Gates               Result
==================  ==========================================================================
neither passes,     miss: the entry takes (xp, t, cxxp, cxtp, cttp), chi unchanged, miss + 1
or no valid slot    (saturating at 7). If the new miss count exceeds ``MAX_MISS`` the entry
                    becomes DEAD and ``KILLED`` increments. A DEAD entry keeps the predicted
                    values, which a debug read shows.
one passes          the entry takes that hypothesis: (x_h, t_h, cxxu, cxtu, cttu, chi_h)
both pass           the better hypothesis, the one with the smaller dchi (plus on a tie), is
                    written to the entry; the other is a fork (10.6)
==================  ==========================================================================

In every case the entry's layer becomes l+1. An entry that is not DEAD and
reaches layer 24 becomes DONE.

10.6 Forks
----------

A fork takes the lowest-numbered FREE entry at the cycle of its write, with
the other hypothesis' state, the same layer l+1 and miss count, and state
ACTIVE (DONE if l+1 is 24). If no entry is FREE the fork is dropped and
``FORKS_DROP`` increments.

11 Fit schedule
===============

11.1 Barrel
-----------

The lane is a barrel of E slots. A fit starts at cycle F0 with the event's
seeds loaded into entries 0 to n-1 (in seed order) and every other entry
FREE. At cycle c >= F0 the lane considers entry ``(c - F0) mod E``, and
issues a step for it if it is ACTIVE and eligible. An entry is therefore
stepped at most once every E cycles, and exactly every 18 cycles at E = 18
while it is ACTIVE.

11.2 Latency and eligibility
----------------------------

A step issued at cycle T writes its result (and its fork) in cycle T + 17.
The entry, and the fork's entry, are eligible to issue from cycle T + 18.
A seed entry is eligible from F0. The write-back of one step and the read of
the entry's next step may meet in one cycle, which the write-to-read bypass
resolves.

The stage plan of one step is given in the following table. The RTL may
move work between stages but not lengthen the loop.

======  ===========================================================================
Cycle   Work
======  ===========================================================================
0-1     slot select, candidate file read (registered address, E:1 mux, registered data)
2-4     prediction (10.1)
5-6     wire positions, nearest-slot search, S
7-9     hit buffer read, reciprocal of S, residuals
10-13   gains, both chi-square increments, both updates, covariance update
14-15   gate, decision, fork pick
16-17   write-back on port 0, fork on port 1
======  ===========================================================================

11.3 Fork timing
----------------

A fork written at T + 17 into entry f first issues at the first cycle
c >= T + 18 with ``(c - F0) mod E = f``. A fork written in the very cycle
in which its entry's slot comes up therefore waits one whole round. Forks
are picked in write order, which is issue order, since the lane writes at
most one step a cycle.

11.4 End of fit
---------------

The fit ends at the first cycle after F0 at which no entry is ACTIVE and no
step is in flight. The track output then reads the entries in order 0 to
E-1 and emits the record of each DONE entry that is unique (section 12.1).
When it has read them all the file is cleared to FREE, the event's hit
buffer is released, and the next fit may start.

12 Track records
================

A record is transferred on a ``clk`` edge where ``trk_valid`` and
``trk_ready`` are both 1. ``trk_valid`` and ``trk_data`` hold until then.

======  ======  ====================================================
Bits    Field   Meaning
======  ======  ====================================================
63:56   event   event number, modulo 256
55:51   entry   candidate file entry
50:48   miss    layers without an accepted hit (saturating at 7)
47:36   chi     chi-square, 1/16 units
35:32   zero    0
31:16   t       slope after the last layer
15:0    x       position at the last layer (layer 23)
======  ======  ====================================================

The track FIFO holds eight records. While it is full the track output stops
reading the file, and the next fit waits. Back-pressure changes only when
records leave, never which records leave or their contents.

12.1 Unique records
-------------------

The track output sends a DONE entry's record only if no record sent earlier
in the same read-out is equal to it in bits 50:0 (miss, chi, t and x). The
event and entry fields are not compared. Records leave in entry order, so
of a set of DONE entries with equal bits 50:0 exactly one record is sent,
that of the lowest entry. ``TRACKS`` counts the records transferred on the
track port.

The rule has the following consequences.

- Only DONE entries send and only records that were sent are compared. A
  DEAD, FREE or ACTIVE entry never sends a record and never stops one, even
  when its fields equal those of a DONE entry.
- A fork always lands in a higher entry than its parent, so where a parent
  and its fork end equal, the parent's record is sent.
- The first DONE entry of a read-out is always sent. When all 18 entries are
  DONE and equal, entry 0 sends the only record.
- Back-pressure on the track port delays the read-out but does not change
  which records are sent.
- A core reset during the read-out ends it, and no record of the event
  follows.
- An event without seeds has no fit and no read-out, and a read-out without
  a DONE entry sends nothing.

The read-out issues the read of one entry a cycle through read port 1, in
entry order. The record filter keeps the entries that sent a record and
reads them again through the same port. When the data of a DONE entry
returns after k >= 1 records of the read-out have been sent, the entry is
held, and the k entries that sent them are read again, one a cycle in entry
order, the first in the cycle in which the held entry's data returns. The
last compare is registered, and in the cycle after it the held record enters
the track FIFO if no compare was equal. The read of the next entry is issued
in that same cycle. A held entry therefore adds k + 1 cycles to the
read-out, and the first DONE entry adds none. The filter never writes the
file. An AXI read of the candidate file waits while read port 1 is busy with
the read-out or these reads, and returns the entry unchanged. A read-out that
waits for the track FIFO leaves the port free.

13 Event flow and throughput
============================

An event passes through intake, vote, peak scan and fit in order, and events
never overtake one another. Voting of event k+1 runs while the lane fits
event k. Intake of event k+2 waits until event k's buffer is released.

Voting takes 16 cycles a stored hit, so an event of 48 hits takes 768 cycles
to vote. The peak scan takes 37 cycles. A fit of 16 seeds over 24 layers
takes 24 x 18 = 432 cycles and the record read-out 18 more, and up to 170
more for the record filter's compares, all hidden behind voting. The
steady-state interval of events of 48 hits, 16 seeds and 24 layers is
therefore about 810 cycles, and must be at most 840. The testbench measures
it as the mean distance in cycles between the last records of consecutive
events over a sustained run, and prints it as ``FIGURE event_cycles N``.
Section 13.1 gives each step's cycle count exactly.

13.1 Latency
------------

Latencies are counted in ``clk`` cycles from cycle 0, the cycle in which
the event's ``eoe`` word is taken (``hit_valid``, ``hit_ready`` and bit 31
of ``hit_data`` high). The first record appears in cycle R, the first cycle
in which ``trk_valid`` is high with the event's first record on
``trk_data``. The latencies depend on the event's content through the terms
in the following table.

====  ==========================================================================
Term  Meaning
====  ==========================================================================
H     hits stored (section 5.2), 0 to 192
n     seeds (section 8), 0 to 16
D     length of the peak scan, 37
B     cycle of the peak scan in which the Hough banks are released, 33
C     length of the directory copy: H + 6, or 2 when H is 0
F     length of the fit, from F0 to its end (section 11.4). It is 431 + n when
      every candidate runs through 24 layers without a fork.
d     lowest candidate entry that is DONE at the end of the fit
E     candidate entries, 18
X     cycles that the record filter adds to the read-out: the sum of k + 1
      over every DONE entry read after k >= 1 records were sent (section
      12.1), 0 to 170
====  ==========================================================================

An event that finds the engine idle has the latencies in the following
table, provided that, since the engine last held no event (both hit
buffers free and the track FIFO empty), no record has been held on the track
port (``trk_valid`` high with ``trk_ready`` low) before the event's first
record. The example is an event of 48 hits and 16 seeds whose candidates all
reach layer 24 without a fork (F = 447, d = 0).

========================  ========================================  =======
Step                      Cycles after the ``eoe`` word             Example
========================  ========================================  =======
Peak scan start           L_scan = 17 + 16 H, or 10 when H is 0     785
Fit start (F0)            L_fit = L_scan + D + C + n + 7            899
First record (R)          L_rec = L_fit + F + 5 + d                 1,351
Directory copy            C cycles from L_scan + D + 2              54
========================  ========================================  =======

An event without seeds has no copy, fit or record. Its hit buffer is
released at the end of its peak scan.

The peak scan starts in the cycle in which the event control starts the
peak finder, which reads bank word 0 in the next cycle. Neither this cycle
nor F0 is visible at the ports, and STATUS bits 3 (vote active) and 2 (fit
active) cannot place them to the cycle, so both steps are observed through
the first record, which follows F0 by F + 5 + d cycles.

The scan issues 17 steps, one every second cycle. Step i is issued in cycle
P + 2i and reads bank word i, except step 16, which reads nothing. A step
lands three cycles after its issue and decides the peaks of angle row 0
(step 0), rows 2i - 1 and 2i (step i) or row 31 (step 16). The region
trackers of section 8.1 move into row 2i in cycle P + 2i + 4 and into row 2i
+ 1 in cycle P + 2i + 5. A move into row r starts the regions of the peaks
of row r - 1 and writes their entries of the seed queue. The last move, past
row 31, is in cycle P + 36. The banks are released in cycle P + B, in which
step 15 lands, and the scan is done in cycle P + D, whatever the peaks.

When events follow closely, a step of an event can wait for the events
before it. Each step then takes place in the latest of the cycles listed in
the following table. Cycles are counted from the event's cycle 0, and those
of earlier events in the same count. A prime marks a term of the previous
event and an asterisk one of the last earlier event with seeds. A term is
left out when that event does not exist, and F0' is left out when the
previous event had no seeds. With every term but the first left out, the
table gives the latencies above.

=====  ==============================  ===========================================
Cycle  Step                            Latest of
=====  ==============================  ===========================================
VS     vote start                      8, P' + B' + 1
P      peak scan start                 VS + 9 + 16 H (VS + 2 when H is 0),
                                       P' + D' + 2, F0' - 1
CS     directory copy start            P + D + 2, FE* + 3
LS     seed load start                 CS + C + 2, FE* + E + 6 + X*
F0     fit start                       LS + n + 3
FE     fit end (section 11.4)          F0 + F
R      first record                    FE + 5 + d
=====  ==============================  ===========================================

These cycles are exact under the same proviso as above. STATUS bit 3 is 1
from VS to VS + 16 H and bit 2 from F0 to FE, each to within eight cycles at
either end. The read-out of the E entries ends in cycle FE + E + 4 + X when
no record is held, so the next event's seed load waits X* cycles for the
record filter. The first record still appears in cycle FE + 5 + d, since
the first DONE entry is never held. At the largest X, 170 cycles when all 18
entries are DONE and no two are equal, the read-out takes 188 cycles. The
next seed load still waits mostly for the vote, and on the workload, where X
is 159 to 170, the filter lengthens the interval by about one cycle. A
record held on the track port delays the later records and, once the track
FIFO is full, the read-out (section 12), and with it the next event's seed
load.

14 Readout bus
==============

``rdo_out_data``, ``rdo_out_tag`` and ``rdo_out_valid`` equal
``rdo_in_data``, ``rdo_in_tag`` and ``rdo_in_valid`` exactly two ``clk``
cycles earlier, with no logic and no stall. The two flop stages have no
reset, lie in strips along the north and south edges, and bit k keeps one x
position on both edges.

15 Implementation
=================

15.1 Size and entry count
-------------------------

The entry count was set by the first synthesis of the whole design, with
release 1.0's function. At E = 18 it gave 52,057 cells and 8,001.6 um2 of
standard cells, with 12,960 flops, against the estimate of 52,000 cells. One
entry of the candidate file costs about 366 cells, so E = 19 would give
about 52,420. E = 18 is therefore the count nearest the estimate, and it is
also the smallest count that keeps one fitting round for 16 seeds with two
entries for forks.

A larger file lengthens the event interval of section 13, because intake of
event k+2 waits for the fit of event k (23 E + 17 + n cycles without forks)
and its read-out (E + 4 + X cycles, X up to (E - 1)(E + 2) / 2). Up to
E = 19 the interval stays within its limit of 840 cycles. Cells per unit are
listed in the following table.

====================  ======  =========  ======  ============  =================
Unit                  Cells   Area um2   Flops   Gated flops   Plan estimate
====================  ======  =========  ======  ============  =================
kalman_lane           22,839  3,389.6    4,597   0             28,000
candidate_file        6,597   1,155.0    2,046   2,004         8,400
config_regs           5,258   792.6      1,693   0             5,000 (with AXI)
hough_seeder          5,183   736.9      913     0             6,000
hit_buffers           2,984   596.2      1,449   1,152         3,500
peak_finder           2,761   369.7      485     0             3,000
track_output          1,503   277.4      546     0             1,500
axi_core, axi_slave   1,726   265.2      319     0             (in config_regs)
top level             1,163   59.5       2       0             1,400 (control)
readout_pipe          795     166.1      530     0             600
intake                785     113.8      207     0             1,400
event_control         463     79.6       173     0             (in control)
Total                 52,057  8,001.6    12,960  3,156         about 60,000
====================  ======  =========  ======  ============  =================

The plan's total included 1,600 cells of hold buffers, which are added in
layout and are not in this count. The gated flops of this table are those
of the candidate file's and the straw directory's gates.

15.2 Outline
------------

The die is 174.528 x 124.740 um (21,771 um2), release 2.0's outline, held
as a fixed floorplan setting so that release 3.0 takes release 2.0's place
in the chip with the same outline and pins. Release 2.0 sized it from its
own netlist, for 53% utilization of the core by the standard cells after
synthesis, counted at the area of their scan twins, and the five macros, at
1.4 : 1:

.. code-block:: text

   core area      (cells as scan flops + macros) / 0.53
   die            width 1.4 x height, so that the core holds the core area,
                  width rounded up to a multiple of 0.432 um and height
                  to a multiple of 0.270 um
   core           die less 0.432 um at the sides, 0.540 um at top and bottom

From 9,493.1 um2 of cells as scan flops and 1,872.6 um2 of macros this rule
gave the die above and a start of 52.9%. Those cells lie about 9 um2 below
the next width step. By the rule, 0.1% more cells would give a die of
174.960 x 124.740 um (21,825 um2), and the 9,575.2 um2 of release 3.0's
trial synthesis one of 175.392 x 125.280 um (21,973 um2), both over the die
goal below and with every pin moved. Release 3.0 therefore keeps the die,
and its utilization follows the netlist.

The core of the fixed die is 173.664 x 123.660 um (21,475.3 um2). The
floorplan check holds the start on it to 53% +- 1 point, so the cells as
scan flops may take from 9,295 to 9,724 um2 beside the macros, and the
aim is a start of 53.5% or less (at most 9,616 um2). The trial synthesis at
947.0 ps gave 9,575.2 um2, a start of 53.3% (run r38). The die must be at
most 21,780 um2, which is release 1.1's function at 53% (9,474 um2 of
cells as scan flops and 1,873 um2 of macros). The abstract's outline,
signal pins and supply pins must equal those of release 2.0's LEF, which
is kept as ``views/tubeworm_kf_2v0.lef`` and compared by ``make
compare-lef``.

15.3 Macros and pins
--------------------

The east edge carries no pins and holds the memory spine. The macros are
placed as follows.

==================  ========================  ===========  =================================
Macro               Place                     Orientation  Reason
==================  ========================  ===========  =================================
Hit buffer A        north-east, flush east    R0           pins face the lane in the centre
Hit buffer B        south-east, flush east    R0           pins face the lane in the centre
Radius table        north, 15 um west of A    MY           pins face the intake channel
Hough bank 0        south-west, flush west    MY           pins face the seeder
Hough bank 1        above bank 0              MY           pins face the seeder
==================  ========================  ===========  =================================

Each macro has a halo of 1.08 um, and a soft blockage on its pin side wide
enough for five hold buffers on every driven input at half fill. The hit
stream pins lie on the north edge over the intake channel between the radius
table and hit buffer A. The readout bus enters on the north edge and leaves
on the south edge over x 10 to 110 um of a 163 um wide die, scaled to the
real width, bit k at the same x on both edges, on M5. The track record pins
lie on the south edge, centre-east. The AXI, clock, reset and scan pins lie
in the upper half of the west edge, because the Hough banks block M4 along
its lower half. The readout registers are kept in strips along the north
edge (stage 1) and the south edge (stage 2) over the bus span.

15.4 Power grid
---------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails, M5, M6 and M7 straps at 5.4 um and an M8 and M9 mesh of 1.6 um
straps at 8 um. The M9 straps are the block's supply pins. The macros'
supply pins are horizontal M4, which only M5 can join, so each macro has its
own M5 straps at 2.16 um, which gives at least two pairs over every macro.
The static drop budget is 2% of the supply on each rail, with 1.5 mW booked
for each SRAM macro. The fake SRAM Liberty draws 2.6 mW (single port) to
5.2 mW (two clocks) at 960 MHz with a free clock, and 10% more at 1,056 MHz,
so the drop is also reported with Liberty's SRAM power, as an estimate.

Release 3.0 keeps release 2.0's M8 and M9 straps and its supply pins. The
straps below M8 may be strengthened where the drop at the faster clock
needs it.

15.5 Clocks and budgets
-----------------------

Both clock trees start at their west ports and are balanced to each other,
because the clocks are edge-aligned at the ports and every path between
them is timed. The SRAM clock pins hang on the register tree. Port delays
count from the mean clock arrival at the registers, so the port registers
are kept near the mean latency.

The port budgets leave the following time inside the block in one period of
the port's clock (section 2.1) after the 30 ps setup uncertainty. The
budgets of the data interfaces are fixed in ps and are those of releases
1.0 to 2.0. The resets and the scan ports in the functional mode get half a
period of their clock, so their budgets follow the period (520.8 ps and
1,041.6 ps at 960 MHz).

======================================  ========  ==========  ==========================================
Interface                               Clock     Outside     Inside, for input wire, logic and setup
======================================  ========  ==========  ==========================================
hit stream                              clk       420 ps      497.0 ps
track port                              clk       570 ps      347.0 ps from the register to the pin
readout bus                             clk       470 ps      447.0 ps each way, one flop each side
AXI                                     axi_clk   1,040 ps    824.0 ps
``rst_n``, scan ports of chains 0 to 6  clk       473.5 ps    443.5 ps
``axi_rst_n``, scan ports of chain 7    axi_clk   947.0 ps    917.0 ps
======================================  ========  ==========  ==========================================

In the shift mode the scan ports get 4 ns of the 10 ns period each way,
and every other port, the resets included, keeps its functional budget.

Inputs are driven by a BUFx4 cell (a neighbouring block's port buffer) and
the clock ports by a BUFx8 cell (a leaf of the chip's clock tree). Each
output drives 10 fF, a BUFx4 input and about 50 um of wire. Derates are 5%
early and late on cells and nets. The SRAM macros, whose views are typical
only, take 10% early and late on their arcs, and their setup and hold
checks are 10% stricter than their views give. Every timing figure through
an SRAM is therefore an estimate.

15.6 Cells
----------

Synthesis maps to RVT, LVT and SLVT cells, with flops and clock buffers in
RVT. SLVT is limited to 28% of cells, and the first synthesis used 5.3%.

Every clock gate is the kit's integrated clock-gating cell behind the
``clock_gate`` wrapper, and gates by the rules of section 2.4. A gate drives
at least 8 flops. The exceptions are the straw directory's slot gates, which
drive one slot of 6 flops each, and the gates of the SRAM macros, which
drive a macro's clock pin alone. At least 90% of the candidate file's flops
must be gated. Each entry of the file has its own gate and each read port's
data register another, while the entries' state flags run on the ungated
clock. A gate is placed among the flops it drives, and the clock tree is
built through it. The enables are timed as a path group of their own at SS
and FF. The gates must bring the workload's power at TT to at most 30.0 mW,
a budget that release 3.0 keeps at 1,056 MHz.

The gates of each unit in release 2.0's synthesized netlist are listed in
the following table (run r30). A unit's share counts its flops whose clock
passes a gate.

================  =====  ====================================================  ======  ======  =====
Unit              Gates  Enable                                                Flops   Gated   Share
================  =====  ====================================================  ======  ======  =====
kalman_lane       38     stage k: ``valid_q[k-1]``; stage 1: port 0 read       4,597   4,563   99.3%
                         enable
candidate_file    20     write select of the entry; read enable of the port    2,046   2,004   97.9%
config_regs       52     AXI write of the fit parameter or layer table word    1,693   1,552   91.7%
hit_buffers       194    directory write of the slot; SRAM access              1,449   1,152   79.5%
hough_seeder      6      hit fetch arrival; hit load; bank access              913     100     11.0%
track_output      9      filter in flight; push window or stored record;       652     594     91.1%
                         push window and write slot
peak_finder       3      row scan active; scan start; scan done                564     510     90.4%
axi_core          4      request, decode and commit handshakes in flight       231     222     96.1%
intake            6      previous stage's valid flag; radius table access      207     125     60.4%
event_control     3      scan finish; seed load; seed fire                     173     136     78.6%
readout_pipe      0      none                                                  530     0       0.0%
axi_slave         0      none                                                  88      0       0.0%
top               0      none                                                  2       0       0.0%
Total             335                                                          13,145  10,958  83.4%
================  =====  ====================================================  ======  ======  =====

16 Release history
==================

Each release is built from its own commit and signed off by its own run.

16.1 Release 1.0
----------------

Release 1.0 is commit c42aa3f, signed off by run r11. It placed every seed
at its own peak (a, j), the top-left corner of a track's saturated
plateau. Its peak scan issued a step every cycle from cycle P and passed
the peaks to the seed queue through a peak FIFO of four entries, so D was
21 and B 18 when no step decided more than one peak and row 31 held none,
and more otherwise. Its track output sent the record of every DONE entry,
so X was 0. The outline was 170.640 x 121.770 um (52.8%), from 8,946.4 um2
of cells as scan flops and 1,872.6 um2 of macros, and 97.9% of the
candidate file's flops were gated. The specification of that commit gives
its rules in full.

16.2 Release 1.1
----------------

Release 1.1 is commit 5df3f98, signed off by run r27. It is an ECO of
release 1.0 on its routed database, with release 1.0's outline and pins.
It seeds each plateau's first peak at the middle of the rows and runs that
its tracker followed (section 8.1), and it sends each record of an event
once (section 12.1). Its peak scan takes a fixed number of cycles.

16.3 Release 2.0
----------------

Release 2.0 is commit 7882571, signed off from a clean checkout by run
r37. It keeps release 1.1's function and ports, and adds clock gates to cut
the workload's power (section 2.4), on a new outline of 174.528 x 124.740 um
(52.9%) sized from its own netlist (section 15.2). Its scan chains follow
the clock branches, and its release layout is run r33. It runs at 960 MHz.

16.4 Release 3.0
----------------

Release 3.0 is the 1,056 MHz speed grade of release 2.0 (section 2.1). Its
function, ports, registers and cycle counts are release 2.0's, and it is a
drop-in replacement for release 2.0 on the same outline, pins and supply
pins (section 15.2). Only the outside delays of the resets and of the scan
ports in the functional mode change at the pins, since they are half a
period (section 15.5). Its power budget is release 2.0's 30.0 mW on the
workload at TT, now at 1,056 MHz. Its figures are given in the release
notes (*Tubeworm-KF release notes*).

16.5 Release 3.0.1
------------------

Release 3.0.1 is release 3.0 with two faults mended. ``hit_ready`` and
the AXI slave's ready signals are low in every cycle of their domain's
registered reset (section 2.2), and the SRAM macros' setup and hold
checks are 10% stricter than their views give (section 15.5). Its
function, ports, outline, pins and cycle counts are release 3.0's.

16.6 Figures
------------

The key figures of the releases are compared in the following table. The
efficiency figures are the reference model's on the sample of section 8.1,
the interval and power are measured by each release's run, and the
latencies are those of the example of section 13.1, in cycles. Release
3.0's power is run r39's, and release 3.0.1's is run r41's. The power rests on typical-only SRAM views and is
an estimate.

=====================================  ===========  ===========  ===========  ===========  ===========
Figure                                 1.0          1.1          2.0          3.0          3.0.1
=====================================  ===========  ===========  ===========  ===========  ===========
Single tracks converged                72.1%        85.8%        85.8%        85.8%        85.8%
Both tracks of a pair converged        37.0%        48.0%        48.0%        48.0%        48.0%
Duplicate events, every DONE entry     73           96           96           96           96
Duplicate events sent                  73           0            0            0            0
Event interval, cycles                 802          812          812          812          812
Peak scan length D, cycles             21           37           37           37           37
Bank release B, cycles                 18           33           33           33           33
Record filter cycles X                 0            0 to 170     0 to 170     0 to 170     0 to 170
Fit start F0 in the example            883          899          899          899          899
First record R in the example          1,335        1,351        1,351        1,351        1,351
Flops behind clock gates               --           25.6%        83.4%        83.4%        83.4%
Core clock                             960 MHz      960 MHz      960 MHz      1,056 MHz    1,056 MHz
Workload power at TT                   35.74 mW     35.80 mW     26.62 mW     28.78 mW     29.31 mW
=====================================  ===========  ===========  ===========  ===========  ===========
