.. ======================================================================
.. r31_rtl_comparison.rst
.. Release 2.0's RTL against release 1.1's, register for register
.. ======================================================================

===================================================================
r31: release 2.0's RTL against release 1.1's, register for register
===================================================================

Release 2.0's RTL (80952b6) was compared with release 1.1's function
without clock gates (562535c), unit by unit and register for register,
with every clock gate read as a load enable. For each register of a unit
the next state of release 2.0 (``enable ? d2 : q``) was compared with the
next state of release 1.1 (``d1``), with the present states of both
designs taken as equal. The comparison is inductive and matched by name.
It is not a sequential comparison from reset. The runs were made at
3811353 and above with four threads: ``make compare-1v1`` (3 min),
``make compare-1v1-lockstep`` (2 min), ``make compare-1v1-induction``
(1 min) and the three refusal targets ``make test-compare-1v1``,
``make test-compare-1v1-lockstep`` and ``make test-compare-1v1-induction``.

1 Method
========

The equivalence checker could not compare the two RTLs directly. It
refused a word-level reference of release 2.0 as the candidate, and a
reference of release 1.1 names its registers by their cells, so that
none of them paired with a netlist's flops. The messages are kept in the
tool set's notes, section 4. Each unit was therefore synthesized alone
from both releases with the project's synthesis script, which keeps every
register under its RTL name, and each of the 24 unit netlists was first
proved equal to its own RTL (mode replace, registers free, ``scan_en`` at
0 where the unit has it). All 24 were proved.

Two changes of names and ports were made on a copy of release 1.1's
netlist so that its flops pair with release 2.0's. Release 2.0 keeps the
layer table in one 32-bit and one 30-bit word a row, so the 1,488 flops of
``layer_z``, ``layer_stagger``, ``layer_r``, ``layer_gate`` and
``layer_group`` take the names of the row words that hold the same bits.
The scan enable that release 2.0 adds to a newly gated unit is added to
release 1.1's unit as an unread input.

Every clock gate that drives only flops was then replaced in both
netlists by its load enable: its flops take the clock at the gate's input, and
their data input becomes ``(enable | test_enable) ? d : q``. The gates of
the SRAM macros stay gates in both designs. The model read 3,369 gated
flops in release 1.1 and 10,958 in release 2.0, the counts that synthesis
reports. The checker paired the registers by name and swept every compare
point, listing each point whose next state differs. A second job on the
gated netlists, with the checker's own reading of clock gates as
enables, had to list the same points.

2 Results by unit
=================

The following table gives each unit's flops in its own synthesis, the
flops behind a gate in release 2.0, and the flops whose next state was
proved equal or found to differ. The last column gives the result of the
second job.

================  ======  ======  ======  ========  ================================
Unit              Flops   Gated   Proved  Unproved  Second job
================  ======  ======  ======  ========  ================================
kalman_lane       4,597   4,563   34      4,563     no list, registers do not pair
config_regs       1,693   1,552   1,693   0         agrees
track_output      652     594     646     6         agrees
peak_finder       564     510     267     297       agrees
hough_seeder      913     100     913     0         agrees
axi_core          231     222     46      185       agrees
intake            207     125     104     103       agrees
event_control     173     136     58      115       agrees
hit_buffers       1,469   1,152   1,469   0         agrees
candidate_file    2,046   2,004   2,046   0         agrees
readout_pipe      530     0       530     0         agrees
axi_slave         88      0       88      0         agrees
Total             13,163  10,958  7,894   5,269
================  ======  ======  ======  ========  ================================

The units alone hold 13,163 flops against 13,145 in the synthesis of the
whole engine. The 20 extra flops are read-data bits of the hit buffers
that the top level leaves unread. Every unit without a difference ended
with a certified proof, for example::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0

A unit with differences ended with the sweep's list::

   Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 4563 compare points seem to differ and 0 are not decided

The fit parameters, the layer table, the record store and its head, the
candidate file, the straw directory, the Hough seeder's hit registers,
the intake's stage 1, the event control's queue registers and the AXI
core's table staging and candidate entry are all proved.

3 Unproved registers
====================

The unproved registers fall into two causes, given in the following
table with their flops. A free loader is a register that release 1.1
loads on every edge and that release 2.0 holds while its gate is shut. An
unreached difference is one that needs a present state which no sequence
from reset reaches.

================  =============================================  =====  ===========
Unit              Registers                                      Flops  Cause
================  =============================================  =====  ===========
kalman_lane       stage registers ``s1_*`` to ``s17_*``          3,486  free loader
kalman_lane       multiplier partial products ``u_mul_*``        735    free loader
kalman_lane       ``u_nearest_slot`` distances and flags         180    free loader
kalman_lane       ``u_reciprocal`` segment registers             55     free loader
kalman_lane       write port ``wr0_addr``, ``wr0_data``          107    free loader
axi_core          request copy ``write_q``, ``addr_q``,          152    free loader
                  ``wdata_q``; decode ``is_*_q``,
                  ``read_data_q``; ``radius_cfg_addr``,
                  ``radius_cfg_wdata``
event_control     ``seed_data``, ``seed_entry``                  107    free loader
intake            stages 2 to 4 and the fill registers           103    free loader
peak_finder       ``land_*``, ``held_*``, ``ending_row``,        297    unreached
                  ``queue``
track_output      ``first_q``, ``equal_q``                       6      unreached
axi_core          ``response_error``, ``response_rdata``         33     unreached
event_control     ``scan_event``                                 8      unreached
================  =============================================  =====  ===========

The list with its causes is ``tests/compare_1v1/unproved.tsv``, and
``make compare-1v1`` fails if any other register differs.

3.1 Kalman lane
---------------

Every one of the lane's 4,563 gated flops differs, and its 34 ungated
flops (the slot counters, the valid flags and the control flags) are
proved.
Release 1.1 shifts every stage register on every edge (``s2_x <=
s1_x``), so in a bubble, with ``valid_q[k-1]`` low, stage k takes
whatever stage k-1 holds, while release 2.0 keeps the value of the last
step. The two lanes therefore hold different stage data in every bubble,
which is a reachable state, and no register-matched proof can exist. What
agrees is what the next stage reads under its valid flag, and that is a
property of the outputs, not of the registers. The lockstep runs of
section 4 show it: 293 of the lane's 296 registers differ from release
1.1's, for example ``s10_chi`` in 1,279,963 of 2,031,922 cycles, while no
output ever differs.

3.2 The list that was expected
------------------------------

The registers that were expected not to be proved were the lane's stage
registers, the AXI core's request, decode and table registers, the event
control's seed word and entry, and the intake's stage 2 to 5 data. Each
was tried and each is a free loader, so none can be proved by register
matching. The request copy of the AXI core is free-running in release
1.1 and loads only on the toggle in release 2.0 (``addr_q`` differs in
1,615,418 cycles). The seed word and entry load on every edge in release
1.1 (``seed_entry`` differs from cycle 3). Of the intake's 19 registers,
the address and group of each stage and the fill data differ in the runs.
The other 11 (straw, buffer, end-of-event and drift) never differ there,
because the register that each copies holds between hits and both
designs start from unknown values. They would part in the first bubble
after a power-up in which two neighbouring stages hold different values,
which the comparison admits and the reset does not clear. That is argued
from the RTL and was not shown by a run. The same holds for three
multiplier partial products of the lane.

3.3 Registers that were not expected
------------------------------------

Four groups of 344 flops in all were not on the expected list. Release
1.1 already loads them under a condition, and release 2.0's gate takes a
condition that is wider in every state that reset reaches, but not in
every state that the comparison admits:

- Peak finder: the step pipeline (``mid_valid``, ``land_valid``,
  ``land_second``) loads ``land_*``, ``held_*``, ``ending_row`` and
  ``queue`` only while ``active`` is set or in the cycle of
  ``scan_done``. A state with a landing step and ``active`` low is not
  reached.
- Track output: ``first_q`` loads on a checked push and ``equal_q`` on a
  re-read, and both come only while ``checking_q`` is set. A state with
  ``decide_q`` or ``reread_q`` set and ``checking_q`` low is not reached.
- AXI core: the response registers load when a table or candidate read
  finishes, with ``busy_q`` set, and release 2.0 gates them by
  ``decoded_q != ack_q``. A busy read with no access open is not reached
  while the AXI slave holds its request toggle until the acknowledge. At
  the unit alone that toggle is a free input.
- Event control: release 1.1 counts ``scan_event`` in the default branch
  of the scan state machine, so in ``SCAN_FINISH`` and in the unused
  fourth encoding, and release 2.0 only in ``SCAN_FINISH``. The fourth
  encoding is never entered.

None of these registers differs in any lockstep run. Section 5 proves
the track output's and the event control's from reset. The peak finder's
and the AXI core's were not proved.

4 Lockstep runs
===============

Release 1.1's engine, with its modules renamed, was bound beside release
2.0's inside the locked bench and fed the same inputs. A checker compared
every register that both releases name alike (795, of which 453 proved
and 342 unproved; the 48 layer table words have other names in release
1.1) and every output in every cycle. All twelve runs of the bench passed
(2,031,922 cycles in all). The following table gives the results by
unit.

================  ======  ======  ========  ======  =====
Unit              Proved  Differ  Unproved  Differ  Never
================  ======  ======  ========  ======  =====
kalman_lane       11      0       296       293     3
axi_core          11      0       13        11      2
event_control     26      0       3         2       1
intake            24      0       19        8       11
peak_finder       21      0       9         0       9
track_output      27      0       2         0       2
other six units   333     0       0         0       0
================  ======  ======  ========  ======  =====

No output differs in any cycle, and no proved register ever differs. All
14 unreached registers never differ, and 314 of the 328 free loaders do.

5 Induction from reset
======================

The register comparison takes any present state, so it cannot use what
reset excludes. For the units whose differences are unreached or whose
free loaders are read only under a flag, both releases were also
proved equal from reset with SymbiYosys (``make compare-1v1-induction``).
Both load-enable netlists power up in equal states, the reset is
asserted in the first cycle, and k-induction of depth 8 proves that from
then on every register except the free loaders, and every output, is
equal in the two designs in every cycle. An output driven by a free
loader is compared in the cycles in which its reader takes it. The
radius table's read data is an input that both intake netlists share,
and its address, write data and enables are compared as outputs. The
following table gives the results.

================  ==========  ================================================  ======
Unit              Flops       Outputs compared under a flag                     Result
                  claimed
================  ==========  ================================================  ======
track_output      652 of 652  none                                              proved
event_control     66 of 173   ``seed_data``, ``seed_entry`` when ``seed_we``    proved
intake            95 of 207   ``fill_*`` when ``fill_write``; ``count_buffer``  proved
                              and ``count_layer`` when ``count_inc``
================  ==========  ================================================  ======

The event control's proof carries one invariant, that ``scan_state`` never
takes its fourth encoding, which is proved with the claim in both
designs. So ``first_q``, ``equal_q`` and ``scan_event`` (14 flops) are
equal in every cycle after reset, and the seed word and entry, which
register matching cannot prove, are equal in every cycle in which the
candidate file takes them. The intake's stage data reach its outputs
equal in every cycle in which the hit buffer or the layer counters take
them.

The peak finder was not proved. Its k-induction failed on
``land_touched1`` from a state in which ``active`` had fallen with steps
still in flight. Seven invariants on the step pipeline and the step
counter, with the assumption that ``scan_start`` never comes while the
scan is active, were tried and were not inductive at depth 4, so they
were dropped. The AXI core was not tried, because its request fields and
``reg_rdata`` are free inputs of the unit alone, and its response
registers agree only with the AXI slave and the configuration unit
beside it. The lane was not tried.

6 Refusals
==========

Each check was seen to fail on a spoiled input. ``make test-compare-1v1``
inverts the enable of the configuration unit's ``u_gate_qxx`` in the
load-enable model, and the comparison then fails on exactly the 16 flops
of ``qxx``::

   FAIL config_regs: qxx differs (16 points) and is not expected to

``make test-compare-1v1-lockstep`` inverts the same enable in a copy of
the RTL. The bench fails, the outputs differ in 75 cycles of the
workload, and ``qxx`` differs from cycle 7::

   FAIL u_config_regs.qxx was proved and differs at cycle 7

An inverted lane gate does not make the register comparison fail.
Inverting the enable of ``g_stage[5].u_gate`` in the lane's model left
the same 4,563 points differing, all of them expected, so the comparison
passed. The same spoiled gate in the RTL made the workload time out
(96 of 576 hit words taken) and the outputs differ in 119,126 cycles of
the lockstep run, which ``make test-compare-1v1-lockstep`` now requires. The lane's enables therefore rest on the locked bench,
the lane's unit bench and the lockstep runs, not on this comparison.

``make test-compare-1v1-induction`` inverts the track output's filter
gate, and the induction fails in its base case on ``reread_entry_q``.
Spoiling the event control's ``u_gate_finish`` and the intake's
``u_gate_s3`` the same way also failed their base cases, on
``scan_event`` and on ``fill_close``.

7 Not checked
=============

- The peak finder's 297 unreached flops and the AXI core's 33 are not
  proved (section 5).
- In the lane, the AXI core, the intake and the event control, a proved
  register is proved only as a next state from equal present states.
  Their free loaders part in reachable states, so that alone does not
  make the proved registers equal in every cycle. The induction closes
  this for the intake and the event control. For the lane and the AXI
  core it rests on the lockstep runs, in which no proved register ever
  differs.
- The second job gave no list for the lane, because under the checker's
  own reading of gates 1,900 of the lane's registers found no partner, so
  the lane's list rests on the load-enable model alone.
- The comparison stands on unit netlists. Each is proved equal to its
  RTL with registers free, so that a flop keeps its RTL name through
  synthesis rests on the synthesis script's register policy and is not
  itself proved.
- Units were compared alone, with their inputs free. No constraint of
  the top level was used, and the induction takes the radius table's
  read data as free.
- The lockstep runs start both designs from unknown values, so a
  register that differs only after a concrete power-up is not seen
  there (section 3.2).
- The lock check of the sign-off command could not be run in this
  clone, which has no locked copy beside it. No locked file was changed.
