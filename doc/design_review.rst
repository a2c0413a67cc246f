.. ======================================================================
.. design_review.rst
.. Plan review findings and their cover
.. ======================================================================

====================
Design review record
====================

1 Method
========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (area and
pin counts, timing budgets, clocks, power and the design's own hazards) and
reported faults that they could show. A second set of cases was found later
by reading the plan and the requirements. Every fault below was fixed in the
plan or the specification. The last column names the testbench run
(``+test=NAME``) or flow run that covers it.

2 Findings
==========

The findings of the first review are listed in the following table.

====  ========  ================================================  ==============================================  ==============================
Id    Severity  Failing case                                      Fix                                             Covered by
====  ========  ================================================  ==============================================  ==============================
O1    high      A seed one straw pitch off its track read the     A straw directory of the fitted event (24 x 8   ``directed`` (seeds one and
                wrong straw at every layer, because the lane      straws) is searched for the hit nearest the     two pitches off)
                read only the slot of the predicted straw.        prediction.
O2    high      Hits stored at {layer, straw[2:0]} collided for   Eight slots a layer in arrival order; a ninth   ``directed`` (straws eight
                straws eight apart, losing about 5 of 48 hits.    hit is dropped and counted in LAYER_FULL.       apart, nine hits in a layer)
O3,   high      With 12 to 15 entries a full event needs two      E = 18; all seeds are loaded before a fit       ``workload``
B1              fitting rounds (855 cycles an event); with 16     starts; forks take only free entries.           (``FIGURE event_cycles``),
                every fork is dropped.                                                                            ``forks``
O4    medium    A 32-bit write to the 64-bit radius table with    The low half is staged and the whole word is    ``axi_regs`` (halves written
                no mask overwrote the other half.                 written with the high half.                     alone and read back)
O5,   medium    Tables could not be loaded under traffic, and a   ``run`` bit (reset 0) and ``idle`` status;      ``axi_regs`` (writes while
L3              table write could meet an intake read on the      table writes only while stopped and idle,       running get SLVERR)
                radius table's single port.                       checked in the commit cycle.
L1    high      A reset of one domain alone left the request and  The toggle pair is reset by the AXI reset       ``reset_axi``,
                acknowledge toggles out of step, so a write was   only; during the core reset the core half       ``reset_traffic``
                replayed or the next access hung.                 answers SLVERR and commits nothing.
L2    high      The Hough banks are not reset, so a reset         A touched flag for each bank word, cleared by   ``reset_traffic`` (mid-vote),
                mid-vote left counts that seeded ghosts.          reset and at each vote start.                   four-state run
L4    medium    Layers 24 to 31 indexed past the slot range and   Such words are counted and dropped; their end   ``directed``
                the layer table.                                  flag still closes the event.
L5    medium    Candidate entries behind clock gates kept stale   State flags on the ungated clock; the           ``reset_traffic`` (mid-fit),
                state through a synchronous reset.                registered reset is ORed into every gate        four-state run
                                                                  enable.
B2    medium    The unit estimates left out hold buffers and      Re-estimated at about 60,000 cells; the first   first synthesis, runs/
                reset trees and undercounted the lane.            synthesis gives the figure.
B3    medium    The fake SRAM Liberty draws 2.6 to 5.2 mW, over   Each SRAM clock is gated by its enable; two M5  signoff ir; own drop report
                the 1.5 mW booked, and M6 cannot reach the        strap pairs cross every macro.                  with Liberty power
                macros' M4 supply pins.
====  ========  ================================================  ==============================================  ==============================

3 Second review cases
=====================

The cases of the second review are listed in the following table.

====  ========  ================================================  ==============================================  ==============================
Id    Severity  Failing case                                      Fix                                             Covered by
====  ========  ================================================  ==============================================  ==============================
S1    high      A short event voted during a long fit overwrote   The copy of event k's straws starts after the   ``short_after_long``
                the only straw directory while the lane still     lane's last lookup for event k-1; seeds load
                used it.                                          after the copy.
S2    high      Which forks survive depended on track             A fit starts with all seeds loaded; entries     ``backpressure`` (same
                back-pressure, so results could not match the     freed by the track output are never reused      records with random
                model.                                            within an event.                                ``trk_ready`` and debug reads)
S3    medium    Saturated counts form plateaus; a strict rule     A peak must exceed its earlier neighbours and   ``directed`` (saturated
                finds no seed and a loose one finds many.         equal or exceed its later ones.                 plateau gives one seed)
S4    medium    Early forks took entries that late seeds          All seeds are loaded before the fit starts.     ``workload``, ``forks``
                needed, forcing a second fitting round.
S5    medium    A write committed just before the core reset      Only the AXI reset clears the toggle pair;      ``reset_axi`` (a reset in
                was answered SLVERR.                              during the core reset pending accesses are
                                                                  answered SLVERR without effect.                 every cycle of an access),
                                                                                                                  ``reset_traffic``
====  ========  ================================================  ==============================================  ==============================

4 Release 1.1 plan
==================

The plan of release 1.1, which moves the seed of a plateau's first peak to
the centre of the plateau's box as an ECO in the peak finder, was reviewed
in one round against the requirements, the plan and the released
specification, model and peak finder. The reviewer ran the reference model
with the proposed rules. The findings are listed in the following table,
with the run or test that covers each in release 1.1.

====  ========  ================================================  ==============================================  ==============================
Id    Severity  Failing case                                      Fix                                             Covered by
====  ========  ================================================  ==============================================  ==============================
E1    high      The middle row of a plateau is known only at its  Seed at the centre of the plateau's bounding    trial synthesis (r14); drop
                last row, so a one-pass scan must keep every      box, with about 34 bits a tracker, one tracker  near Hough bank 0 in the
                row's run from the middle to the end: about       a seeded peak and its clock gated off outside   ECO's sign-off (r17)
                1,200 flops beside Hough bank 0, where the drop   the scan.
                is 1.67% of 2%.
E2    medium    Two peaks of one notched plateau were both moved  Only the first peak of a plateau moves, and a   ``plateaus`` (notched and
                to its centre, so a third of the events carried   later peak on it keeps its 1.0 seed.            U-shaped plateaus),
                two equal seeds and sent duplicate records.                                                       ``efficiency``
                                                                                                                  (duplicate_events)
E3    medium    A half-way seed (mean of two table slopes, an     Seeds are rounded down to a table slope and a   ``frozen`` in the ECO's
                offset on a bin edge) does not fit the seed       bin centre, so the queue's entry is unchanged.  sign-off; ``plateaus`` (even
                queue's 5-bit angle and 4-bit bin.                                                                spans)
E4    low       All new flops on one chain take it from 1,839 to  New flops are spread over chains 0 to 6, and    scan shift simulation of the
                about 3,000 flops, and the published chain table  the 1.1 chain lengths are published.            ECO database; integration
                is wrong for 1.1.                                                                                 notes, section 5.3
====  ========  ================================================  ==============================================  ==============================

5 Release 1.1 amendment
=======================

The first layout of release 1.1 showed four faults of the plan or of its
execution (E5 to E8). The plan's amendment, which makes records unique at
the read-out, sets a budget for the trackers and asks for a reference
netlist cut from release 1.0's, was then reviewed in one round against
the requirements, the plan, the specification, the run records, the ECO
scripts and the sign-off configuration. The reviewer ran the reference
model's event schedule (E9 to E12). The findings are listed in the
following table, with the run or test that covers each.

====  ========  ================================================  ==============================================  ==============================
Id    Severity  Failing case                                      Fix                                             Covered by
====  ========  ================================================  ==============================================  ==============================
E5    high      No seed rule that converges more tracks from the  The track output sends a record only if no      goal ``bench_duplicate_events``
                same seeds keeps the duplicates at release 1.0's  earlier record of the event was equal in bits   at most 0 (r24); equal-record
                73: a lead that now converges ends on the same    50:0. The goal becomes no duplicate event.      cases of the track output's
                record as another seed of its track (105 sent).                                                   unit bench and ``duplicates``
E6    high      The trackers came to 1,059 flops and 1,099 um2,   A budget of 600 flops and 450 um2 of growth,    trial synthesis of each design
                spread over a third of the core, lengthened wire  with the seed rule restated to meet it.         (r21); distance of each new
                by 25% and made six scan chains detour.                                                           cell and chain lengths (r23)
E7    medium    Against a full new synthesis the prover left      A reference cut from release 1.0's netlist      r22 (no cut exists); sign-off
                three Kalman lane multiplier registers            (E11), and where none exists the own proof of   equivalence (r24, r26, r27);
                undecided, since that synthesis builds the        the final netlist.                              own proof of the final netlist
                unchanged multipliers differently.                                                                in two steps (r25, r27)
E8    low       The frozen exception ``u_peak_finder._*`` named   The frozen table is written from the ECO        frozen check (r24);
                every gate of the unit, so a wrong removal there  stage's list of changes and names only them.    ``eco-frozen-check``
                would pass.
E9    high      The record filter lies in the track output, but   The change list takes a list of units, and      change list and regions of
                the ECO compared and placed only inside the peak  each unit's new cells are placed in its own     both units (r23); trial
                finder, so its cells would be left out.           region.                                         synthesis of both (r21)
E10   medium    A tracker at a 550 um2 budget would still spill,  Budget 450 um2; the peak scan may grow by at    trial synthesis (r21); bench
                and a slower scan lengthens the interval cycle    most 30 cycles, and the new latencies are       interval; latency checks of
                for cycle.                                        stated and asserted.                            the bench
E11   medium    A reference built from the change list would      The reference is built without the change       r22; sign-off equivalence and
                compare the ECO with itself.                      list, and the own proof runs in every sign-off  own proof in ``make signoff``
                                                                  of the ECO.                                     (r25, r27)
E12   low       The margin aim could not be repaired with every   Margins are judged on sign-off figures, and     sign-off slack at SS and FF
                release cell locked, and the stage's extraction   release cells on the ECO's paths may be         (r24, r26: hold aim missed by
                reads release 1.0 8 ps below sign-off.            resized as named frozen exceptions.             0.1 ps, README)
====  ========  ================================================  ==============================================  ==============================


6 Release 2.0 plan
==================

The release 2.0 plan, which adds clock gates for power, was reviewed in
one round against the requirements, the architecture, the plan, release
1.1's tree and the instance powers of release 1.0's sign-off (P1 to P4).
The findings are listed in the following table, with the test or run that
covers each and its state.

====  ========  ================================================  ==============================================  ==============================
Id    Severity  Failing case                                      Fix                                             Covered by
====  ========  ================================================  ==============================================  ==============================
P1    high      Release 1.1's outline at the release flow's 53%   The outline is sized from release 2.0's         trial synthesis (r30: 9,493.1
                start gives 55.4%, outside the floorplan check;   netlist at 53% and 1.4 : 1; the die goal is     um2, 0.2% over, missed);
                its function at 53% needs 21,771 um2.             21,780 um2; the gated netlist may not be        floorplan check (CI, 52.9%);
                                                                  larger at scan-flop size.                       die goal in sign-off (r33)
P2    medium    A register-for-register proof against release     The comparison covers registers that release    register comparison (r31:
                1.1 fails by construction on the lane, which      1.1 already loads under a condition; the        7,894 of 13,163 proved, the
                loads a bubble's data where release 2.0 holds.    lane's stage registers are named as unproved.   lane's 4,563 named); lockstep
                                                                                                                  runs (r31); locked bench (r33)
P3    medium    Gating stage k by ``valid_q[k]`` shuts the gate   Stage k by ``valid_q[k-1]``, stage 1 by port    locked bench (r33); lane,
                one cycle late; stage 1's exact condition         0's read enable; wider conditions from flops    track output and front end
                decodes read data.                                with the register's own condition inside.       unit benches (``make unit``);
                                                                                                                  gate-level runs (r33)
P4    low       Status counters gated by AXI writes would         Only the fit parameters and the layer table     locked bench counter checks
                freeze.                                           are gated by writes.                            (r33); register unit bench
====  ========  ================================================  ==============================================  ==============================

7 Release 3.0 plan
==================

The release 3.0 plan, which closes release 2.0's function, ports, outline
and pins at a core clock of 1,056 MHz, was reviewed in one round against
the requirements, the architecture, the plan, release 2.0's tree
(constraints, sign-off configuration, floorplan settings, specification,
integration notes, run records) and the timing reports of release 2.0's
clean-checkout sign-off (S1 to S5 of this section). The findings are listed
in the following table, with the test or run that is to cover each. Run
r38 is the trial at the new period before any change of the RTL, r39 the
closure with its sign-off in the work tree, and r40 the sign-off from a
clean checkout with the release run.

====  ========  ================================================  ==============================================  ==============================
Id    Severity  Failing case                                      Fix                                             Covered by
====  ========  ================================================  ==============================================  ==============================
S1    high      Release 2.0's cells lie 9 um2 below the next      Release 2.0's die of 174.528 x 124.740 um is a  trial record (r38: 9,575.2
                0.432 um width step, so the flow's sizing would   fixed setting. The start on it is held to 53%   um2, start 53.3%); floorplan
                widen the die for 0.1% more cells to 174.960 x    +- 1 point (at most 9,724 um2 of cells at       check (CI); ``make
                124.740 um, over the 21,780 um2 goal, and move    scan-flop size), aim 53.5%. The abstract's      compare-lef`` in sign-off and
                every pin.                                        outline, pins and supply pins equal release     ``make test-compare-lef`` in
                                                                  2.0's.                                          CI; die goal in sign-off
S2    high      The own drop estimate, with the SRAMs at their    The M8 and M9 straps and the supply pins stay   own drop check and sign-off
                Liberty power at the clock rate, gave 1.87% a     release 2.0's, and the straps below M8 may be   ``ir`` in the release run
                rail at 960 MHz and scales to about 2.06% at      strengthened where the drop needs it.           (r40)
                1,056 MHz, over 2%, while the plan froze the
                grid.
S3    medium    The plan's table of path classes left out the     Classes and counts corrected. Parallel-prefix   trial record by class (r38);
                full-width sums after ten multipliers, the gain,  adders, from synthesis or in the RTL, in the    closure record by class,
                the reciprocal and the peak finder, and counted   multiplier halves and in the sums after them.   before and after (r39)
                the uncertainty twice (297 endpoints fail, not    Useful skew only at registers whose other
                560). Useful skew cannot close a multiplier       stage has slack to give (``offset_q2``,
                register, whose stages in and out hold 72 to      ``s11_half_unit``, ``sec_low``).
                172 ps together against the 189 ps that the
                shorter period takes from the pair.
S4    medium    The sign-off configuration held the reset and     These budgets are stated as 50% of the period   sign-off ``sdc`` and port
                functional-mode scan budgets as fixed ns (0.5208  in the sign-off configuration, and the          budget items at the new
                and 1.0416 ns), so constraints at 473.5 ps fail   integration notes give the new outside delays.  period (r39, r40); integration
                its check, and their outside delays change at                                                     notes, table of outside
                the pins.                                                                                         delays (section 4.5)
S5    low       The power fallback named the Hough seeder's       Power is recovered first by removing repair     power by group and unit in
                gates, which save at most about 0.6 mW and are    cells and SLVT swaps that timing no longer      the trial and release records
                an RTL change that the plan's timing-only rule    needs. Seeder gates only as a stated RTL and    (r38, r40)
                for the RTL did not allow.                        specification change, with the gating table
                                                                  and its check.
====  ========  ================================================  ==============================================  ==============================
