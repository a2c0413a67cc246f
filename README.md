# Tubeworm-KF

Tubeworm-KF is a Hough-seeded Kalman track-finder engine for one sector of a
straw-tube trigger. It takes hits on a 32-bit valid/ready stream, turns drift
times into radii, votes every hit into a 32 x 16 Hough histogram, seeds up to
16 candidates from its peaks and fits each of them through 24 layers in an
18-cycle Kalman loop. Fitted tracks leave as 64-bit records. A 265-bit readout
bus crosses the block in exactly two flop stages. The engine is delivered as
one flat ASAP7 hard macro, `tubeworm_kf`, of 174.528 x 124.740 um at
1,056 MHz, with five SRAM macros. Release 3.0 is the 1,056 MHz speed grade
of release 2.0, on its outline and pins. Release 3.0.1 is release 3.0 with
two faults mended, and draws 29.3 mW on the workload at TT within the
budget of 30.0 mW.

![Final layout of release 3.0.1, standard cells coloured by unit, macros outlined](runs/layout.png)

The picture shows the final layout of release 3.0.1 with its routing
hidden, the standard cells coloured by unit, the five SRAM macros outlined
and labelled, and the pins on the north, south and west edges (`make
final-picture`, run r41). Its routed picture is `runs/layout_routed.png`.
Release 3.0's pictures are `runs/layout_3v0.png` and
`runs/layout_routed_3v0.png` (run r39). Release 2.0's pictures are `runs/layout_2v0.png` and
`runs/layout_routed_2v0.png` (run r33), release 1.1's layout is
`runs/layout_1v1.png` (`make eco-picture` at 5df3f98), and release 1.0's
are `runs/layout_1v0.png` and `runs/layout_routed_1v0.png` (`make
final-picture` at c42aa3f).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip's integration notes in
[doc/integration.rst](doc/integration.rst), the release notes in
[doc/release.rst](doc/release.rst), and the review record in
[doc/design_review.rst](doc/design_review.rst).

## Status

The main line holds release 3.0.1, release 3.0 with two faults mended.
`hit_ready` was the register of intake's ready flag, which the registered
reset clears only at the edge that ends the first cycle of `rst_q` low, so
a hit word offered in that cycle was taken and then lost. The AXI slave's
ready signals had the same fault against `axi_rst_q`. Each ready is now
qualified by its domain's registered reset (specification, section 2.2).
The front-end and AXI unit tests check every reset cycle and apply each
reset while a transfer is offered; their new runs failed before the change
and pass after it. The SRAM macros' setup and hold checks carried no derate
in release 3.0; they are now 10% stricter than their views give (55 ps),
at every corner and in both modes, and met (`make sram-checks`: hold +7.0
ps at FF at the SRAM inputs). The design was laid out anew from synthesis
with release 3.0's flow, and the whole sign-off run of the work tree
passed with the record renewed (run r41,
[runs/r41_ready_in_reset.rst](runs/r41_ready_in_reset.rst)).
The release commit is 807934f. From a clean checkout of it, beside the
locked copy and with `build/` empty, `make signoff THREADS=8
SIGNOFF_FLAGS="--out build/signoff/full --release"` rebuilt the same
synthesized netlist, final DEF, netlist, constraints, LEF and timing
models as run r41, byte for byte, and gave **SIGNOFF PASS** in release
mode with 30 checks passed, the lock and the record among them, and
nothing open, and every own check passed (run r43,
[runs/r43_release_3v0_1.rst](runs/r43_release_3v0_1.rst)). The same run
at the earlier commit f9bbd3f had passed on the same files (run r42,
[runs/r42_release_3v0_1.rst](runs/r42_release_3v0_1.rst)), but the
landing check failed there in its floorplan check, whose chain tracer did
not pass the clock inverter that synthesis put behind the last flop of
chain 6. bdddfb0 mends the tracer and changes no built file, and the
landing check (`.ci/run` on a clean clone with an empty HOME, alone on
this machine) passed in 10 minutes 36 seconds at bdddfb0. The commits
after 807934f change only documents, run records and one comment of the
AXI unit test. Release 3.0
stays buildable from its own commit: `git checkout 3e27674 && make
signoff THREADS=8` rebuilds and signs it off (run r40).

The following table gives the targets of release 3.0.1 against the figures
of its release layout (final DEF `3ead1db3...`). Power, drop and the
figures through the SRAMs rest on typical-only SRAM views and are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Readies in reset | `hit_ready` and the AXI readies low while the registered reset is asserted | unit tests pass; failed before the change | 205e536, `make unit` |
| Core clock, setup at SS | 1,056 MHz (goal `period_ns` at most 0.947); aim +20 ps | WNS +47.4 ps, TNS 0 | 807934f, r43 |
| AXI clock | 528 MHz (goal `period_axi_clk_ns` at most 1.894) | met | 807934f, r43 |
| Hold at FF | 8 ps uncertainty; aim +5 ps | WNS +6.8 ps | 807934f, r43 |
| SRAM setup and hold checks | 10% stricter than the views | 55 ps each; hold at FF +7.0 ps, setup at SS +321.1 ps (flow's extraction) | 807934f, `make sram-checks` in r41 |
| Scan shift mode | 100 MHz | setup +5.71 ns, hold +6.8 ps | 807934f, r43 |
| Port budgets | 420, 570, 470, 1,040 ps; half a period for resets and functional scan ports | met; port register skew 15.1 ps (bar 47.35) | 807934f, r43 |
| Power, workload at TT | at most 30.0 mW (goal `power_mw`) | 29.31 mW (3.0: 28.78): clock 4.57, sequential 6.05, combinational 3.90, macros 14.79 | 807934f, r43 |
| SLVT share | at most 28% of cells | 4.8% (own check) | 807934f, r43 |
| Static IR drop | 2% a rail | VDD 1.40%, VSS 1.50%; own estimate with the SRAMs at their Liberty power 1.74%, 1.77% | 807934f, r43 |
| Clock slew at TT | at most 60 ps | 30.9 ps | 807934f, r43 |
| Outline and pins | release 2.0's, at most 21,780 um2 | 174.528 x 124.740 um (21,771 um2); LEF equal to 2.0's | 807934f, r43 |
| Starting utilization | 53% +/- 1 point, aim 53.5% | 53.2% | 807934f, r43 |
| Cells | about 52,000 (limit 120,000) | 57,739 after synthesis, 65,597 placed | 807934f, r43 |
| Event interval | at most 840 cycles | 812 cycles (769 ns) | 807934f, r43 |
| Locked bench | release 3.0's figures | 812 cycles, 85.8%, 48%, 0 duplicates; gate-level runs pass | 807934f, r43 |
| Flops behind clock gates | table 15.6; candidate file at least 90% | 10,958 of 13,145 (83.4%); 97.9% | 807934f, r43 |
| Hold buffers | none (3.0: 2,149 at the tree stage) | 2,007 at the tree stage, 2,900 in the final layout | 807934f, r41 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 807934f, r43 |
| Final netlist against the RTL | proved | `equiv` and `rtl` pass; own proof passes with `scan_en` at 0 | 807934f, r43 |
| Coverage | 90% | 99.8% lines, 99.0% branches | 807934f, r43 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 807934f, r43 |
| Scan chains | 0 to 6 within a few flops, 7 on `axi_clk` | 1,866 or 1,860 on 0 to 6, 89 on 7; shift simulation passes | 807934f, r43 |
| Views read back | bars of `make readback` | 66 of 74 (3.0: 59); input setup up to 7.0 ps optimistic at SS | 807934f, r43 |
| Record | within 2% | renewed by r41; 18 of 18 items equal in r43 | r41; 807934f, r43 |

### Release 3.0

Release 3.0 is commit 3e27674. It holds release 2.0's function, ports,
outline and pins closed with `clk` at 947.0 ps (1,056 MHz) and `axi_clk` at
1,894.0 ps (528 MHz). No RTL changed: synthesis at the shorter period
builds the multipliers' and the sums' carry networks for speed by itself,
and every path class that failed in release 2.0's layout at 947 ps (394
endpoints, WNS -72.3 ps) met its timing in the trial at placement (run
r38, [runs/r38_speed_trial.rst](runs/r38_speed_trial.rst)). The die is
release 2.0's as a fixed floorplan setting, and the abstract's outline,
signal pins and supply pins equal release 2.0's (`make compare-lef`). The
resets and the scan ports in the functional mode keep half a period, so
their outside delays shrink by 47.3 ps and 94.6 ps (integration notes,
section 4.5).

The closure changed the flow in three places (run r39,
[runs/r39_speed_closure.rst](runs/r39_speed_closure.rst)). Repair now sees
the `scan_en` tree, whose case analysis had hidden 34 slew misses; the M7
straps run at 5.4 um instead of 10.8 um, which took the own drop estimate
with the SRAMs at their Liberty power from 2.06% and 2.05% to 1.74% and
1.77%; and setup repair after the tree aims at +20 ps. The whole sign-off
run of the work tree on that layout gave **SIGNOFF PASS** with 29 checks
passed and the record renewed. Every own check passed but the scan shift
simulation, whose chain tracer stopped at a clock inverter that repair had
sized in chain 6; with the tracer mended it passed on the same layout (run
r39). The landing check (`.ci/run` on a clean clone with an empty HOME,
alone on this machine) took 21 minutes 55 seconds with eight threads at
fd2a9dc, and 17 minutes 46 seconds at 8c36fd9, which runs the unit benches
beside the early sign-off run. The release commit is 3e27674. From a clean
checkout of it, beside the locked copy and with `build/` empty, `make
signoff THREADS=8 SIGNOFF_FLAGS="--out build/signoff/full --release"`
rebuilt the same synthesized netlist, final DEF, netlist, constraints, LEF
and timing models byte for byte and gave **SIGNOFF PASS** in release mode
with 30 checks passed, the lock and the record among them, and nothing
open, and every own check passed (run r40,
[runs/r40_release_3v0.rst](runs/r40_release_3v0.rst)). The unit mutants of
the Hough seeder's gate enables are now a committed set (14 of 14 caught,
7 power-only mutants passing), and `make unit-mutants` keeps its exit
status.

Release 2.0 stays buildable from its own commit: `git checkout 7882571 &&
make signoff THREADS=8`, with `build/` empty, rebuilds it from synthesis
and signs it off (run r37). Its synthesized netlist was rebuilt byte for
byte from a clean clone of 7882571 for the trial of release 3.0 (run r38).

The following table gives the targets of release 3.0 against the figures
of its release layout (final DEF `94a0ac00...`). Power, drop and the
figures through the SRAMs rest on typical-only SRAM views and are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS | 1,056 MHz (goal `period_ns` at most 0.947); aim +20 ps | WNS +44.6 ps, TNS 0 | 3e27674, r40 |
| AXI clock | 528 MHz (goal `period_axi_clk_ns` at most 1.894) | met | 3e27674, r40 |
| Hold at FF | 8 ps uncertainty; aim +5 ps | WNS +8.0 ps | 3e27674, r40 |
| Scan shift mode | 100 MHz | setup +5.72 ns, hold +8.0 ps | 3e27674, r40 |
| Port budgets | 420, 570, 470, 1,040 ps; half a period for resets and functional scan ports | met; port register skew 12.9 ps (bar 47.35) | 3e27674, r40 |
| Power, workload at TT | at most 30.0 mW (goal `power_mw`) | 28.78 mW (2.0: 26.62): clock 4.07, sequential 6.01, combinational 3.91, macros 14.79 | 3e27674, r40 |
| SLVT share | at most 28% of cells | 6.6% (own check) | 3e27674, r40 |
| Static IR drop | 2% a rail | VDD 1.40%, VSS 1.49%; own estimate with the SRAMs at their Liberty power 1.74%, 1.77% | 3e27674, r40 |
| Clock slew at TT | at most 60 ps | 32.2 ps | 3e27674, r40 |
| Outline and pins | release 2.0's, at most 21,780 um2 | 174.528 x 124.740 um (21,771 um2); LEF equal to 2.0's | 3e27674, r40 |
| Starting utilization | 53% +/- 1 point, aim 53.5% | 53.3% | 3e27674, r40 |
| Area at scan-flop size | at most 9,724 um2 (54% on the core) | 9,575.2 um2 (2.0: 9,493.1) | 3e27674, r38 and r40 |
| Cells | about 52,000 (limit 120,000) | 57,900 after synthesis, 65,124 placed | 3e27674, r40 |
| Event interval | at most 840 cycles | 812 cycles (769 ns) | 3e27674, r40 |
| Locked bench | release 2.0's figures | 812 cycles, 85.8%, 48%, 0 duplicates; gate-level runs pass | 3e27674, r40 |
| Flops behind clock gates | table 15.6; candidate file at least 90% | 10,958 of 13,145 (83.4%); 97.9% | 3e27674, r40 |
| Hold buffers | none (2.0: 1,963) | 2,149 | 3e27674, r40 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 3e27674, r40 |
| Final netlist against the RTL | proved | `equiv` and `rtl` pass; own proof passes with `scan_en` at 0 | 3e27674, r40 |
| Coverage | 90% | 99.8% lines, 99.0% branches | 3e27674, r40 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 3e27674, r40 |
| Scan chains | 0 to 6 within a few flops, 7 on `axi_clk` | 1,866 or 1,860 on 0 to 6, 89 on 7; shift simulation passes | 3e27674, r40 |
| Record | within 2% | renewed by r39; 18 of 18 items equal in r40 | r39; 3e27674, r40 |

### Release 2.0

Release 2.0 is commit 7882571. It is release 1.1's function with
clock gates added in the RTL to cut the workload's power to at most
30.0 mW, laid out anew from its own netlist. It changes nothing at the
ports. Release 1.1's sources were folded into the tree from its patch, so
the peak finder seeds at the middle of a plateau's rows and runs
(specification, section 8.1) and the track output sends each record of an
event once (section 12.1). The bench and its cases are release 1.1's.

335 clock gates hold 10,958 of the 13,145 flops (83.4%, release 1.1:
25.6%), by unit as the specification's section 15.6 lists them. The locked
bench passes on the gated RTL and on both netlists with release 1.1's
figures (812 cycles, 85.8% converged, 48% of pairs, no duplicate event),
and so does every unit bench, with directed cases of the gates. The power
record of release 1.1 before gating is run r29
([runs/r29_power_record.rst](runs/r29_power_record.rst)), the gated
synthesis and a first layout with release 1.1's flow are run r30
([runs/r30_gated_synthesis_layout.rst](runs/r30_gated_synthesis_layout.rst)),
and the release layout, built with the flow's changes for the gated tree,
is run r33
([runs/r33_gated_tree_layout.rst](runs/r33_gated_tree_layout.rst)). The
scan chains now follow the clock branches, which took the hold buffers
after the tree from 4,343 to 1,078.

The sign-off run of r33, in the work tree, gave **SIGNOFF PASS** with 29
checks passed and the record renewed, and every own check passed. A
clean-checkout `make signoff` of 9f1843a, beside the locked copy, then
rebuilt the same final DEF and gave **SIGNOFF PASS** with 30 checks
passed, the lock and the record among them, and every own check passing
(run r34). On the replacement machine, a clean checkout of f24b335 failed
only `gatesim` (run r36): the bench's efficiency test on the final netlist
takes about 19.5 minutes a start there, and three of its four starts ran
past the command's 20-minute limit. The release commit, 7882571, doubles
the command's time-outs (`patience = 2`) and changes nothing else. Its
clean-checkout `make signoff` gave **SIGNOFF PASS** with 30 checks passed
and every own check passing, on the same final DEF, and the release run
of the sign-off command (`--release`) passed with nothing open (run r37;
runs r34 to r37 in
[runs/r34_release_2v0.rst](runs/r34_release_2v0.rst)). The read-back of
the release views is part of run r33 (71 of 74 items, three listed misses
of its own bars); the read-back's changes for release 2.0 are run r32
([runs/r32_views_readback.rst](runs/r32_views_readback.rst)).

Releases 1.0 and 1.1 are built from their own commits. `git checkout
c42aa3f && make signoff THREADS=8` rebuilds and signs off release 1.0
(run r11), and `git checkout 5df3f98 && make signoff THREADS=8` rebuilds
release 1.0 and then release 1.1 as an ECO on its routed database, and
signs off both (run r27, about 80 minutes). The checksums of their views
are in [doc/release.rst](doc/release.rst). The ECO stage of release 1.1
(`make eco`, `flow/eco.tcl` and the `scripts/eco_*.py` scripts) stays in
the tree, outside the main line's build and outside CI. It runs at
5df3f98, on release 1.0's routed database. No ECO of release 2.0, 3.0 or
3.0.1 exists; release 3.0.1 was laid out anew.

The following table gives the targets of release 2.0 against the figures
of its release layout (final DEF `bf9a7875...`). Power, drop and the
figures through the SRAMs rest on typical-only SRAM views and are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Power, workload at TT | at most 30.0 mW (goal `power_mw`) | 26.62 mW (1.1: 35.80): clock 3.57, sequential 5.40, combinational 3.46, macros 14.19 | 7882571, r37 |
| Flops behind clock gates | share by unit in the specification, 15.6 | 10,958 of 13,145 (83.4%), 335 gates | 7882571, r37 |
| Candidate-file flops gated | at least 90% | 97.9% | 7882571, r37 |
| Locked bench | release 1.1's figures | 812 cycles, 85.8%, 48%, 0 duplicates; gate-level runs pass | 7882571, r37 |
| Core clock, setup at SS | 960 MHz; aim +20 ps | WNS +29.9 ps, TNS 0 | 7882571, r37 |
| Hold at FF | 8 ps uncertainty; aim +5 ps | WNS +10.1 ps | 7882571, r37 |
| Scan shift mode | 100 MHz | setup +5.68 ns, hold +10.1 ps | 7882571, r37 |
| Port budgets | as release 1.0 | met; port register skew 15.0 ps (limit 52.1) | 7882571, r37 |
| Clock slew at TT | at most 60 ps | 26.9 ps (1.1: 46.6) | 7882571, r37 |
| Outline | at most 21,780 um2, 1.4 : 1, 53% | 174.528 x 124.740 um (21,771 um2), 52.9% | 7882571, r37 |
| Area at scan-flop size | not above 1.1's 9,474 um2 | 9,493.1 um2, **missed** by 0.2% | 7436207, r30 |
| Cells | about 52,000 (limit 120,000) | 56,892 after synthesis, 64,038 placed | 7882571, r37 |
| Hold buffers | none (1.1: 2,346) | 1,963 (r30: 5,211) | r33 (same final DEF in 7882571, r37) |
| Static IR drop | 2% a rail | VDD 1.55%, VSS 1.61% on the bumps centred on the die (r33's whole run: 1.53%, 1.60% on release 1.0's bump points) | 7882571, r37 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 7882571, r37 |
| Final netlist against the RTL | proved | `equiv` and `rtl` pass; own proof passes with `scan_en` at 0 | 7882571, r37 |
| Coverage | 90% | 99.8% lines, 99.0% branches | 7882571, r37 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 7882571, r37 |
| Scan chains | 0 to 6 within a few flops, 7 on `axi_clk` | 1,866 or 1,860 on 0 to 6, 89 on 7; shift simulation passes | 7882571, r37 |
| Record | within 2% | renewed by r33; 18 of 18 items equal in r34 and r37 | r33; 7882571, r37 |

Release 1.1 is commit 5df3f98, and it is signed off on the committed
tree. From a clean checkout of that commit (run r27,
[runs/r27_release_1v1.rst](runs/r27_release_1v1.rst)), `make signoff`
rebuilt both releases from the sources and gave **SIGNOFF PASS** for
release 1.0, with its final DEF unchanged (`a82b4cf5...`), and for release
1.1 (DEF `bc482e12...`), each with its own checks passing. The release run
of the sign-off command for release 1.1 (`--release`) then passed as well,
and nothing is pending. A second clean-checkout `make signoff`, of
4bd6258, passed again on the same layouts (run r28). 85.8% of single
tracks converge on the efficiency sample (release 1.0: 72.1%), and no
event sends a duplicate record. The release is described in
[doc/release.rst](doc/release.rst), sections 1 to 6. Its second design
and layout are recorded in r21 to r28; the first 1.1
layout (r14 to r20) was not released, and its figures are kept below for
reference.

Release 1.0 is commit c42aa3f, and it is signed off on the committed tree.
From a clean checkout of that commit (run r11,
[runs/r11_release.rst](runs/r11_release.rst)), `make signoff` rebuilt
everything from the sources and gave **SIGNOFF PASS** in both modes at SS,
TT and FF, with the outline goal met and no pending item. Its own checks
passed, and the final netlist of the hand-off views was proved equal to the
RTL. The release run of the sign-off command (`--release`) then passed as
well. The committed LEF and timing models equal the built ones, and every
recorded figure lies within 2% of `runs/signoff.csv`. The release is
described in [doc/release.rst](doc/release.rst), with the checksums of the
views. The commit after c42aa3f, a056339, changes only this README, the
release note and `runs/`, and a clean-checkout `make signoff` of it passed
again on the same layout (run r12).

Open points are listed under known weaknesses below.

The table gives each target of release 1.0 against the measured figure,
with the commit and run that produced it. Figures through the SRAMs and the power and drop
figures rest on typical-only SRAM views and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 960 MHz (1,041.6 ps) | WNS +26.3 ps, TNS 0 | c42aa3f, r11 |
| Hold at FF | 8 ps uncertainty | WNS +5.5 ps | c42aa3f, r11 |
| AXI clock | 480 MHz, related | met; mean arrival 3 ps from clk's at SS | c42aa3f, r11 |
| Scan shift mode | 100 MHz | setup +5.69 ns, hold +5.5 ps | c42aa3f, r11 |
| Port budgets | 420, 570, 470, 1,040 ps | met; port register skew 12.7 ps (limit 52.1) | c42aa3f, r11 |
| Event interval, 48 hits, 16 seeds, 24 layers | at most 840 cycles | 802 cycles | c42aa3f, r11 |
| Outline | 20,780 um2, 1.4 : 1, 53% starting utilization | 170.640 x 121.770 um (20,779 um2), 52.8% | c42aa3f, r11 and own checks |
| Cells | about 52,000 (limit 120,000) | 52,057 after synthesis (E = 18), 59,245 placed | c42aa3f, r11 |
| Layers | signals M1 to M7, power M8 and M9 | met, no signal above M7 | c42aa3f, r11 |
| SLVT share | at most 28% of cells | 5.9% | c42aa3f, own checks in r11 |
| Candidate-file flops behind clock gates | at least 90% | 97.9% | c42aa3f, own checks in r11 |
| Static IR drop, workload power and 1.5 mW a macro | 2% a rail | VDD 1.60%, VSS 1.67% (estimate) | c42aa3f, r11 |
| Static IR drop, Liberty SRAM power at 960 MHz | 2% a rail | VDD 1.91%, VSS 1.87% (estimate) | c42aa3f, own checks in r11 |
| Readout bus | exactly two flop stages | 265 bits, one flop a stage, no logic | c42aa3f, own checks in r11 |
| Power, workload at TT | none | 35.7 mW, macros 14.3 mW (estimate) | c42aa3f, r11 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | c42aa3f, r11 |
| Final netlist against the RTL | proved | 1,478 of 1,478 compare points, scan_en at 0 | c42aa3f, r11 |
| Coverage | 90% | 99.6% lines, 99.8% branches | c42aa3f, r11 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | c42aa3f, r11 |
| Hand-off views against sign-off | a few ps | 67 of 70 items within 5 ps; worst 5.9 ps | c42aa3f, r11 |

The following table gives each target of release 1.1 against the figure
of its released layout (DEF `bc482e12...`), with the commit and run that
produced it. Figures through the SRAMs and the power and drop figures are
estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Single tracks converged, efficiency sample | at least 80% | 85.8% (1.0: 72.1%); 84.9% and 84.1% on samples 2202 and 3303 by the model | 5df3f98, r27; 246b33d, r21 |
| Both tracks of a pair converged | no loss against 1.0 | 48.0% (1.0: 37.0%); above 1.0 on all three samples | 5df3f98, r27; 246b33d, r21 |
| Duplicate events | none | 0 | 5df3f98, r27 |
| Peak finder growth, unit alone | 600 flops, 450 um2 | 79 flops, 387.4 um2 | 246b33d, r21 |
| Record filter | at most 150 um2 | 73 um2 | 246b33d, r21 |
| Peak scan growth | at most 30 cycles | 16 cycles at most (1.0: 21 at the least; 1.1: 37) | 246b33d, r21 |
| Core clock, setup at SS | 960 MHz; aim +20 ps | WNS +25.2 ps, TNS 0 | 5df3f98, r27 |
| Hold at FF | 8 ps uncertainty; aim +5 ps | WNS +4.9 ps (aim missed by 0.1 ps, see below) | 5df3f98, r27 |
| Scan shift mode | 100 MHz | setup +5.69 ns, hold +4.9 ps | 5df3f98, r27 |
| Port budgets | as release 1.0 | met; port register skew 14.0 ps (limit 52.1) | 5df3f98, r27 |
| Clock slew at TT | at most 60 ps | 46.6 ps | 5df3f98, r27 |
| Event interval | at most 840 cycles | 812 cycles | 5df3f98, r27 |
| Outline, pins, abstract | release 1.0's | LEF equal to 1.0's byte for byte; `frozen` passes | 5df3f98, r27 |
| Only the ECO's cells change | frozen | 9,419 added, 3,379 removed, 0 moved or resized; `frozen` passes | r23; 5df3f98, r27 |
| Cells | about 52,000 (limit 120,000) | 57,010 after synthesis, 65,285 placed | 5df3f98, r27 |
| Static IR drop, workload power | 2% a rail | VDD 1.58%, VSS 1.65% (estimate) | 5df3f98, r27 |
| Power, workload at TT | none | 35.8 mW, macros 14.2 mW (estimate) | 5df3f98, r27 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 5df3f98, r27 |
| Final netlist against the patched RTL | proved | `equiv` passes; own proof in two steps: 1,481 and 27,771 compare points, `scan_en` at 0 | 5df3f98, r27; r25 |
| Coverage | 90% | 99.7% lines, 99.8% branches | 5df3f98, r27 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 5df3f98, r27 |
| Scan chains | chains 0 to 6 within a few flops | 1,865 or 1,866 each, 89 on chain 7; shift simulation passes | r23; 5df3f98, r27 |
| Record | within 2% | 18 of 18 items; every figure equal to `runs/signoff.csv` | 5df3f98, r27 |

The following table gives the targets of release 1.1 against the figures
of its first layout (DEF `da62df5f...`), which was not released. Power and
drop are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Single tracks converged, efficiency sample | at least 80% | 86.6% (1.0: 72.1%) | f71db10, r15; d8412b5, r17 |
| Both tracks of a pair converged | no loss against 1.0 | 46.8% (1.0: 37.0%) | f71db10, r15 |
| Duplicate events | at most 73 (1.0's) | 105, **missed** | d8412b5, r17; 0d168d9, r20 |
| Core clock, setup at SS | 960 MHz | WNS +16.2 ps, TNS 0 | d8412b5, r17; 0d168d9, r20 |
| Hold at FF | 8 ps uncertainty | WNS +2.4 ps | d8412b5, r17; 0d168d9, r20 |
| Port budgets | as release 1.0 | met; port register skew 13.6 ps (limit 52.1) | d8412b5, r17 |
| Event interval | at most 840 cycles | 802 cycles | d8412b5, r17 |
| Outline, pins, abstract | release 1.0's | LEF equal to 1.0's byte for byte | d8412b5, r16 |
| Only the ECO's cells change | frozen | 10,094 added, 229 removed, 0 moved | d8412b5, r16, r17 |
| Cells | about 52,000 (limit 120,000) | 60,989 after synthesis, 69,110 placed | d8412b5, r17 |
| Static IR drop, workload power | 2% a rail | VDD 1.60%, VSS 1.68% (estimate) | d8412b5, r17 |
| Power, workload at TT | none | 36.0 mW (estimate) | d8412b5, r17 |
| DRC, LVS, routing | clean | pass, 0 router markers | d8412b5, r17 |
| Final netlist against the patched RTL | proved | 1,481 of 1,481 compare points proved by the own check, `scan_en` at 0; sign-off's prover left 3 to 104 registers undecided | d8412b5, own check on r16; r17; 0d168d9, r20 (own check and prover) |
| Coverage | 90% | 99.7% lines, 99.8% branches | d8412b5, r17 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | d8412b5, r17 |
| Scan chains | spread over chains 0 to 6 | 1,990 flops each, 89 on chain 7; shift simulation passes | d8412b5, own check; 0d168d9, r20 |

The block is flat, so there is one level and no flat-timing script across a
hierarchy.

Of the sign-off command's checks, four did not apply in r11, each for the
reason that the command gave. `rebuilt` and `record`, which did not apply in
the earlier runs, passed.

| Check | Reason |
|---|---|
| frozen | the configuration freezes nothing |
| antenna | the kit has no antenna rules |
| levels | no macro is a hardened block with a GDS and no netlist |
| faults | no `[[fault]]` is listed |

Known weaknesses:

- In release 3.0.1 the `axi_clk` registers are clocked 21.1 ps after the
  mean of `clk` at SS in sign-off (run r41), and in release 3.0 25.8 ps
  (5.6 ps at FF), against 8.4 ps in release 2.0. The tree stage delays the earlier tree at its root until
  the two means lie within 10 ps; here eight buffers overshot by 16.9 ps,
  and the loop has no step back (run r39, section 3). Every path between
  the clocks meets setup and hold in sign-off.
- Release 3.0.1's hold at FF is +6.8 ps, and +7.0 ps at the SRAM inputs
  with their checks at 55 ps. Its tree stage inserted 2,007 hold buffers,
  and the repair after global routing 891 more, 2,900 in all (run r41).
  Release 3.0's hold at FF is +8.0 ps (release 2.0: +10.1 ps), with 2,149
  hold buffers at the tree stage (release 2.0: 1,963).
- Release 3.0.1's workload power of 29.31 mW leaves 0.69 mW to the budget
  of 30.0 mW. It rose by 0.53 mW against release 3.0, almost all in the
  clock group, because the tree builder made 967 buffers on the new
  placement instead of 864.
- The tree builder's buffer count follows the placement closely: with a
  setup margin in placement as well, the same netlist got 1,555 buffers of
  `clk` instead of 858 and 30.70 mW of workload power, over the goal (run
  r39). Placement therefore repairs to zero and only the repair after the
  tree keeps 20 ps of margin.
- The read-back of release 3.0.1's views passed 66 of 74 items (run r42):
  the timing models read input setups up to 7.0 ps more optimistic than
  sign-off at SS and 4.7 ps at FF, within the 9 ps of margin that the
  integration notes ask for.
- The read-back of release 3.0's views passed 59 of 74 items and missed
  15 of its own bars (run r39, section 5): the timing models read input
  setups up to 6.2 ps more optimistic than sign-off at SS and 8.5 ps at
  FF, and the middle of each model's `clk` insertion range lies about 7
  ps below the mean register arrival. The integration notes ask the chip
  for 9 ps of setup margin at the block's inputs (release 2.0: 71 of 74,
  and 5 ps).
- Each layout stage's stamp holds the thread count of its command, so a
  make with another `THREADS` runs the layout again. It gave the same
  final DEF in run r39, but the reports of a run must use its count.
- Release 2.0's gated netlist is 0.2% larger at scan-flop size than
  release 1.1's (9,493.1 against 9,474 um2, run r30), against the rule
  that it must not be larger. Each gated register keeps its own load
  condition, so the gates and their enables come on top of it. The
  outline holds, within the die goal of 21,780 um2.
- The straw directory's clock gates, unchanged since release 1.0, drive 6
  flops each, under the rule of at least 8 flops a gate.
- In release 2.0 the skew of all `clk` registers at SS is 56.5 ps
  (release 1.1: 33.0 ps; release 3.0: 33.0 ps in sign-off). The latest
  registers are the capture registers of hit buffer A's and the radius
  table's read data, on two leaves by the macros' pins, 40 ps after the
  mean (run r33). Hold repair absorbed it.
- The comparison of release 2.0's RTL with release 1.1's register for
  register (run r31) proves 7,894 of 13,163 flops. The 4,925 flops that
  release 1.1 loads on every edge (the lane's stage registers, the AXI
  core's request, decode and table registers, the event control's seed
  word and entry, and the intake's stages 2 to 4) cannot be proved that
  way, because release 2.0 holds them through bubbles. Of the 344 flops
  that differ only in states that reset does not reach, the track
  output's and the event control's 14 are proved from reset, and the peak
  finder's 297 and the AXI core's 33 are not. A wrong enable of a lane
  gate is not seen by the comparison; the lane's gates rest on the
  benches and on the lockstep runs of both releases, in which no output
  ever differed.
- `make unit-mutants` runs the unit benches' five mutant sets one after
  another, one simulator build at a time, and takes about four hours.
  The fifth set, of the Hough seeder's gate enables, was added for
  release 3.0 and run alone: 14 of 14 functional mutants caught and 7
  power-only mutants passing (fn4); the make target now writes each
  set's exit status and the whole run's. The whole run of the first four
  sets (fn3, at f24b335, whose unit benches and mutant scripts are those
  of 7882571, beside runs r36 and r37) gave: the record filter and the
  track output's gates, 25 of 25 caught and the 6 power-only mutants
  passing; the gates of the configuration, AXI core, event control and
  intake, 32 of 32 functional mutants caught, and 7 dropped reset terms
  unseen, counted apart (the gated registers have no reset, or, for the
  AXI response gate, load only inside an open access); the lane, 92 of
  112 caught, the 20 survivors marked equivalent (they only cost power
  or change no lane output); the peak finder, 4 of 4 caught and the 4
  power-only mutants passing. Every set printed its summary and no
  failure; the exit status of make was not kept then. The four sets were
  not run again for release 3.0, whose RTL and unit benches are release
  2.0's, nor for release 3.0.1, whose changes lie outside the gate
  enables and the record filter that the sets mutate.
- The locked bench accepts an ID register whose E lies from 18 to 24,
  while the specification now accepts E from 18 to 19, since the event
  interval exceeds 840 cycles from E = 20. The locked bench is not
  changed by the project.
- The interface notes bound an AXI access to six `axi_clk` cycles from
  its address handshake to its response (a candidate read excepted). The
  AXI unit test allows an access 100 cycles and the locked bench 200, so
  no test checks the bound of six.
- The bench's efficiency test on the final netlist takes about 19.5
  minutes of one core a start on the sign-off machine, just under the
  sign-off command's 20-minute limit of a run; three of its four starts
  ran past it in run r36. The sign-off configuration doubles the
  command's time-outs (`patience = 2`).
- The area rule at scan-flop size (above) is the project's, and the
  sign-off command has no check of it: a `signoff/pending` row that names
  no check of the configuration is refused by the lock check, so that
  miss stands in this list and in the release notes, and no
  `signoff/pending` file stands.
- Release 1.1 has 4.9 ps of hold at FF, 0.1 ps under the amendment's aim
  of 5 ps and under release 1.0's 5.5 ps. The path is a scan link with no
  cell between, from `QN` of `u_kalman_lane.s15_chi[11]` to `SI` of
  `u_track_output.store_q[437]`. The ECO hung 22 new flops on that flop's
  clock leaf (`clknet_leaf_252_clk`, from 28 to 50 sinks), so its clock
  arrives later (runs r26, r27). A hold buffer on the link, added in the
  ECO stage, would restore the margin; it was not made. Flat chip timing
  can read a few ps worse than the block alone, in either release.
- Release 1.0 has 5.5 ps of hold at FF, at the `axi_rst_n` input.
- Release 1.1's clock slew at TT rose from 29.9 to 46.6 ps (limit 60) on
  leaf nets that its new flops loaded, and its setup slack at SS is
  1.1 ps below release 1.0's, on a Hough seeder path whose cells the ECO
  did not change.
- In release 1.0 a seed taken at the first bin of a saturated Hough ridge
  can be far from its track, so the first layer's gate must stay open, and
  72.1% of single tracks converge on the efficiency sample. Release 1.1
  seeds at the middle of the plateau's rows and runs (85.8%). With the
  layer-0 gate at 144, which is not a target, its second design converges
  4 to 7 points fewer tracks than its first (run r21).
- The own proof of release 1.1's final netlist runs in two steps, through
  the synthesized netlist of the patched RTL; a proof of the final netlist
  straight against the RTL ended without an answer, and its cause was not
  traced to a register (run r25).
- The scan chains of release 1.1 changed in content and length, and chain
  2 no longer inverts; the tester's patterns must be rebuilt.
- The first layout of release 1.1, not released, sent 105 duplicate events
  against 73 in release 1.0, and its trackers were four times the plan's
  size (runs r14, r15, r19). The second design's record filter and compact
  trackers replace both.
- The timing models read input setup at SS up to 5.7 ps optimistic against
  sign-off, and three read-back items lie just over their 5 ps bar
  (runs/r10_views_readback.rst, repeated in r11); the integration notes ask
  the chip for 6 ps of setup margin at the block's inputs.
- The edges of `clk` and `axi_clk` must be aligned at the inputs of the
  chip's leaf cells, which puts `clk` 18 to 20 ps behind `axi_clk` at the
  pins at SS (integration notes, section 3.3).
- The testbench judges each event's first-record latency only while no
  record has been held on the track port.
- The DRC check runs on 47 of the die's 234 windows, as the command samples
  them. The sign-off command's own RTL check leaves 833 of 39,708 compare
  points on random cycles (834 of 40,263 in release 1.1); the equivalence
  proofs of the final netlists decide all of their compare points with
  `scan_en` at 0, and shift mode rests on the scan shift simulation.

## Hand-off views

`make views` builds the hand-off views from the final layout. The LEF and
both timing models are committed under [views/](views) (`make
committed-views`), and every sign-off run holds them to the ones that it has
just built.

| View | File | Committed |
|---|---|---|
| GDS | `build/final/tubeworm_kf.gds` | no |
| LEF | `views/tubeworm_kf.lef` | yes |
| Liberty, SS, 0.63 V, 100 C | `views/tubeworm_kf_SS.lib` | yes |
| Liberty, FF, 0.77 V, 0 C | `views/tubeworm_kf_FF.lib` | yes |
| Netlist | `build/views/tubeworm_kf.v` | no |
| SPEF | `build/views/tubeworm_kf.spef` | no |
| SDC, `func` and `shift` | `build/views/tubeworm_kf_func.sdc`, `_shift.sdc` | no |

The committed views are those of release 3.0.1's release layout (runs
r41 and r43). Release 3.0's timing models are committed at 3e27674.
Release 2.0's LEF, which releases 3.0 and 3.0.1 equal byte for byte, is also kept
as `views/tubeworm_kf_2v0.lef`, and its timing models are committed at
7882571. Release 1.1's LEF and timing models are committed at 5df3f98
as `views/tubeworm_kf_1v1.lef`, `views/tubeworm_kf_1v1_SS.lib` and
`views/tubeworm_kf_1v1_FF.lib`.

## RTL freeze

RTL freeze is declared at commit d04e7cb. Any later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Use

The project needs the installed `signoff` command and the team's synthesis,
layout, simulation and equivalence tools, listed with their versions and the
step each runs in [tools/README.rst](tools/README.rst), with OpenROAD,
KLayout and ImageMagick. Everything else is built from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the abstract comparison's refusal test, the flow through global placement with its floorplan check, the equivalence proof, early sign-off, the lock, bench, coverage and mutants, and the unit benches |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make views` | the whole flow to GDS and the hand-off views |
| `make signoff` | the views, the whole sign-off run, and then the own checks: final netlist equivalence, scan shift, four-state run, layout and drop |
| `make unit` | the unit benches (`make unit-mutants`: the mutants of the record filter and of the gate enables, five sets, with each set's exit status in `build/unit`) |
| `make test-equivalence-final` | the final proof must refuse a netlist with one changed gate |
| `make compare-1v1` | release 2.0's RTL against release 1.1's, register for register (`compare-1v1-lockstep`: both on the bench's runs; `compare-1v1-induction`: from reset; each with a `test-` target that must fail) |
| `make eco ECO_NETLIST=... ECO_UNITS=...` | a functional ECO of the named units on the routed database |
| `make supply-trial` | the chip grid trial of supply access through the abstract (run r13) |
| `make readback` | the hand-off views read back as the chip reads them |
| `make compare-lef` | the built abstract's outline, signal pins and supply pins against release 2.0's (`test-compare-lef`: must refuse changed copies) |
| `make timing-classes CLASS_STAGE=route` | setup slack at SS by path class and unit, with the SLVT share by unit, on one stage's database |
| `make final-picture` | the two layout pictures in `runs/` |
| `make sram-checks` | the worst setup and hold check at the SRAM inputs in both modes at SS and FF, with the check value applied |
| `make clock-report` | the final clock tree's insertion, skew and leaf slew by branch at SS and FF |
| `make handoff-tables` | the integration notes' pin, strap and chain tables, written from the views |
| `make duplicates-probe` | figures of fall-back seed rules on the model (run r19) |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` holds every product and is never committed.
