.. ======================================================================
.. index.rst
.. Table of flow and sign-off runs
.. ======================================================================

====
Runs
====

Each run that decided something is listed in the following table, with a
record of its own where the run changed the design or the flow. Setup
slacks are at the SS corner in ``func`` mode and hold slacks at the worst
corner, in ps. A dash means the stage did not produce the figure, and a
commit marked + is the work tree above that commit.

=====  ========  ===========  =============  ======  =====  =====  ========  ====  =========  ===================================
Run    Commit    Stage        Cells          WNS     TNS    Hold   Overflow  DRC   Area um2   Record
=====  ========  ===========  =============  ======  =====  =====  ========  ====  =========  ===================================
r01    1f284ac   synthesis    52,057         +1      0      --     --        --    8,001.6    ``r01_first_synthesis.rst``
r02    ba092be   placement    56,297         +25.5   0      --     --        --    9,272      ``r02_first_placement.rst``
r03    ba092be+  clock tree   58,409         -33.3   -52.5  +7.8   --        --    9,556.5    ``r03_scan_port_budgets.rst``
r04    ba092be+  clock tree   58,418         +18.5   0      +5.6   --        --    9,523.9    ``r04_clock_trees.rst``
r05    ba092be+  routing      59,245         +18.4   0      +5.5   0         0     9,592.4    ``r05_readout_routing.rst``
full1  ba092be+  sign-off     59,298         +26.2   0      +5.6   0         0     9,603.8    ``r06_signoff_full1.rst``, FAIL
full2  ba092be+  sign-off     59,245         +26.3   0      +5.5   0         0     9,592.4    ``r07_signoff_full2.rst``, PASS
r08    565bc2b+  own checks   59,245         --      --     --     --        --    9,592.4    ``r08_own_checks.rst``, PASS
r09    2ab04bc   sign-off     59,245         +26.3   0      +5.5   0         0     9,592.4    ``r09_signoff_clean_checkout.rst``,
                                                                                              PASS, clean checkout
r10    7a8aceb   read-back    59,245         --      --     --     --        --    9,592.4    ``r10_views_readback.rst``,
                                                                                              67 of 70
r11    c42aa3f   release      59,245         +26.3   0      +5.5   0         0     9,592.4    ``r11_release.rst``, PASS,
                                                                                              release run, clean checkout
r12    a056339   sign-off     59,245         +26.3   0      +5.5   0         0     9,592.4    ``r11_release.rst``, PASS,
                                                                                              clean checkout
r13    852f2b1+  supply       59,245         --      --     --     --        --    9,592.4    ``r13_supply_access.rst``,
                                                                                              V9 lands on all 43 M9 pins
r14    f71db10   synthesis    11,710         -60.8   --     --     --        --    1,485.2    ``r14_trial_synthesis.rst``,
                                                                                              1.1 peak finder alone
r15    f71db10   bench        --             --      --     --     --        --    --         ``r15_efficiency.rst``,
                                                                                              86.6% converged, 105 duplicates
r16    d8412b5   ECO          69,110         +10.9   --     +3.1   0         0     10,880.5   ``r16_eco_stage.rst``
r17    d8412b5+  sign-off     69,110         +16.2   0      +2.4   0         0     10,880.5   ``r17_eco_signoff.rst``, FAIL:
                                                                                              equiv undecided, goal open
r18    5bf222d   sign-off     59,245         +26.3   0      +5.5   0         0     9,592.4    ``r18_clean_checkout.rst``,
                                                                                              1.0 PASS; 1.1 not completed
r19    0d168d9+  model        --             --      --     --     --        --    --         ``r19_duplicates_probe.rst``,
                                                                                              no rule meets both goals on 3 samples
r20    0d168d9   sign-off     69,110         +16.2   0      +2.4   0         0     10,880.5   ``r20_clean_checkout.rst``, clean
                                                                                              checkout: 1.0 PASS; 1.1 OPEN
r21    246b33d   synthesis    6,434          -12.9   --     --     --        --    773.8      ``r21_trial_synthesis_2.rst``,
                                                                                              1.1 peak finder alone, second design
r22    246b33d   analysis     --             --      --     --     --        --    --         ``r22_reference_netlist.rst``,
                                                                                              no cut at the units' ports
r23    232e112+  ECO          65,285         +18.4   --     +4.8   0         0     10,214.0   ``r23_eco_stage_2.rst``
r24    232e112+  sign-off     65,285         +25.2   0      +4.9   0         0     10,214.0   ``r24_eco_signoff_2.rst``, FAIL:
                                                                                              record and a stale pending row
r25    ad0f188   proof        --             --      --     --     --        --    --         ``r25_eco_equivalence.rst``,
                                                                                              own proof of 1.1 in two steps
r26    41076b5+  sign-off     65,285         +25.2   0      +4.9   0         0     10,214.0   ``r26_eco_record.rst``, record
                                                                                              renewed; stale pending row only
r27    5df3f98   release      65,285         +25.2   0      +4.9   0         0     10,214.0   ``r27_release_1v1.rst``, clean
                                                                                              checkout: 1.0 and 1.1 PASS;
                                                                                              1.1 release run PASS
r28    4bd6258   sign-off     65,285         +25.2   0      +4.9   0         0     10,214.0   ``r27_release_1v1.rst``, clean
                                                                                              checkout: 1.0 and 1.1 PASS
r29    7ce8d46   power        65,285         --      --     --     --        --    10,214.0   ``r29_power_record.rst``, 1.1's
                                                                                              power by unit, busy fractions
r30    7436207+  sign-off     66,928         +41.7   0      +5.2   0         0     10,488.0   ``r30_gated_synthesis_layout``,
                                                                                              gated layout, 26.78 mW
r31    3811353+  comparison   --             --      --     --     --        --    --         ``r31_rtl_comparison.rst``, 2.0
                                                                                              against 1.1 by register: 7,894 of
                                                                                              13,163 flops proved, 14 more from
                                                                                              reset
r32    39a8059   read-back    66,928         --      --     --     --        --    10,488.0   ``r32_views_readback.rst``,
                                                                                              71 of 74, r30's views
r33    d3f4eb2+  sign-off     64,038         +29.9   0      +10.1  0         0     10,245.0   ``r33_gated_tree_layout.rst``,
                                                                                              PASS, record renewed,
                                                                                              26.62 mW, own checks pass
r34    9f1843a   sign-off     64,038         +29.9   0      +10.1  0         0     10,245.0   ``r34_release_2v0.rst``, PASS,
                                                                                              clean checkout, own checks pass
r35    f24b335   sign-off     64,038         +29.9   0      +10.1  0         0     10,245.0   ``r34_release_2v0.rst``, PASS,
                                                                                              own checks cut off; not counted
r36    f24b335   sign-off     64,038         +29.9   0      +10.1  0         0     10,245.0   ``r34_release_2v0.rst``, FAIL:
                                                                                              gatesim time-out, efficiency test
r37    7882571   sign-off     64,038         +29.9   0      +10.1  0         0     10,245.0   ``r34_release_2v0.rst``, PASS,
                                                                                              clean checkout, own checks pass,
                                                                                              release run PASS
r38    b96ddd6+  placement    62,208         +63.8   0      --     --        --    10,049.4   ``r38_speed_trial.rst``, trial at
                                                                                              947 ps before any RTL change
r38    b96ddd6+  sign-off     65,623         +28.7   0      +6.3   0         0     10,477.1   ``r38_speed_trial.rst``, partial,
                                                                                              FAIL electrical, 29.18 mW
r39    330c9d2   sign-off     65,124         +44.6   0      +8.0   0         0     10,349.8   ``r39_speed_closure.rst``, PASS,
                                                                                              record renewed, 28.78 mW
r40    3e27674   sign-off     65,124         +44.6   0      +8.0   0         0     10,349.8   ``r40_release_3v0.rst``, PASS,
                                                                                              clean checkout, release mode,
                                                                                              own checks pass
r41    c9a0f7f   sign-off     65,597         +47.4   0      +6.8   0         0     10,394.8   ``r41_ready_in_reset.rst``, PASS,
                                                                                              readies in reset, SRAM checks,
                                                                                              partial run first; record
                                                                                              renewed, 29.31 mW
r42    f9bbd3f   sign-off     65,597         +47.4   0      +6.8   0         0     10,394.8   ``r42_release_3v0_1.rst``, PASS,
                                                                                              clean checkout, release mode,
                                                                                              own checks pass; landing check
                                                                                              failed (floorplan check tracer)
r43    807934f   sign-off     65,597         +47.4   0      +6.8   0         0     10,394.8   ``r43_release_3v0_1.rst``, PASS,
                                                                                              clean checkout, release mode,
                                                                                              own checks pass
=====  ========  ===========  =============  ======  =====  =====  ========  ====  =========  ===================================

The function checks of the sign-off command are listed in the following
table.

=====  ========  =============================================  ======================================
Run    Commit    Checks                                         Result
=====  ========  =============================================  ======================================
fn1    7da4a81   lock, design, bench, coverage, mutants         all pass; 5 mutant survivors noted
fn2    6ee932d   bench, coverage, mutants                       all pass; 30 of 30 and 20 of 20 caught
fn3    f24b335   unit mutants (``make unit-mutants``)           four sets, none failed; see README
fn4    5fa7a4d   unit mutants, Hough seeder set                 14 of 14 caught, 7 power-only pass
=====  ========  =============================================  ======================================
