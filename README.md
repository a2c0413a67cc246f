# Tubeworm-KF

Tubeworm-KF is a Hough-seeded Kalman track-finder engine for one sector of a
straw-tube trigger. It takes hits on a 32-bit valid/ready stream, turns drift
times into radii, votes every hit into a 32 x 16 Hough histogram, seeds up to
16 candidates from its peaks and fits each of them through 24 layers in an
18-cycle Kalman loop. Fitted tracks leave as 64-bit records. A 265-bit readout
bus crosses the block in exactly two flop stages. The engine is delivered as
one flat ASAP7 hard macro, `tubeworm_kf`, of 170.640 x 121.770 um at 960 MHz,
with five SRAM macros.

![Final layout, standard cells coloured by unit, macros outlined](runs/layout.png)

The picture shows the final layout with its routing hidden, the standard
cells coloured by unit, the five SRAM macros outlined and labelled, and the
pins on the north, south and west edges (`make final-picture`; the routed
picture is `runs/layout_routed.png`).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip's integration notes in
[doc/integration.rst](doc/integration.rst), and the review record in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is a functional ECO of release 1.0, laid out on its routed
database. Its second design changes two units: the peak finder follows
each plateau one run a row and seeds its first peak at the middle of the
rows and runs it followed (specification, section 8.1), and the track
output sends each record of an event once (section 12.1). Its sources are
a patch, `eco/seed_centre.patch`, that make applies to a copy of the
tree, and its sign-off is the variant `eco` of `signoff/tubeworm_kf.toml`.
**Release 1.1 is not signed off.** The sign-off of its second layout in
the work tree (r24, [runs/r24_eco_signoff_2.rst](runs/r24_eco_signoff_2.rst))
passed 29 checks, `equiv`, `rtl`, `frozen`, every layout, timing, power,
drop, DRC and LVS check and both goals among them: 85.8% of single tracks
converge and no event sends a duplicate record. It failed `record`, whose
figures are still the first layout's, and a pending row that the goal
made stale (removed since). The `--record` run, the release run and a
clean-checkout `make signoff` of the second layout were not made, and the
project's own proof of its final netlist ended inconclusive; both stand
in `signoff/pending`. The second design and layout are recorded in r21
to r24; the first layout's figures below (r14 to r20) are kept for
reference. Release 1.1 is described in [doc/release.rst](doc/release.rst),
which still gives the first layout.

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

The following table gives the second layout of release 1.1 (DEF
`bc482e12...`, run r24 on 232e112 with the later fixes of the ECO stage)
against its targets. Power and drop are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Single tracks converged, efficiency sample | at least 80% | 85.8% (1.0: 72.1%); 84.9% and 84.1% on samples 2202 and 3303 | 246b33d, r21; r24 |
| Both tracks of a pair converged | no loss against 1.0 | 48.0% (1.0: 37.0%) | r21, r24 |
| Duplicate events | none | 0 | r24 |
| Peak finder growth, unit alone | 600 flops, 450 um2 | 79 flops, 387.4 um2 | 246b33d, r21 |
| Record filter | at most 150 um2 | 73 um2 | 246b33d, r21 |
| Core clock, setup at SS | 960 MHz; aim +20 ps | WNS +25.2 ps | r24 |
| Hold at FF | 8 ps uncertainty; aim +5 ps | WNS +4.9 ps (aim missed by 0.1 ps) | r24 |
| Event interval | at most 840 cycles | 812 cycles | r24 |
| Only the ECO's cells change | frozen | 9,419 added, 3,379 removed, 0 moved or resized; `frozen` passes | r23, r24 |
| Equivalence with the patched RTL | proved | `equiv` and `rtl` pass; own proof inconclusive (pending) | r24 |
| Static IR drop, power | 2% a rail | `ir` passes; 35.8 mW (estimate) | r24 |
| DRC, LVS, routing | clean | pass | r24 |
| Scan chains | chains 0 to 6 within a few flops | 1,865 or 1,866 each, 89 on chain 7; shift simulation passes | r23, r24 |

The following table gives the targets of release 1.1 against the figures
of its first layout (DEF `da62df5f...`). Power and drop are estimates.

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

- The second layout of release 1.1 has 4.9 ps of hold at FF, 0.1 ps under
  the amendment's aim of 5 ps, and release 1.0's 5.5 ps; its path and
  cause were not yet read (run r24). Its `record` figures are not renewed,
  and the project's own proof of its final netlist ended inconclusive,
  while the sign-off command's `equiv` and `rtl` checks passed.

- Hold at FF has 5.5 ps of margin, at the `axi_rst_n` input; flat chip timing
  can read a few ps worse. In release 1.1 it has 2.4 ps, on a scan link in
  the Kalman lane (QN to SI).
- In release 1.0 a seed taken at the first bin of a saturated Hough ridge
  can be far from its track, so the first layer's gate must stay open, and
  72.1% of single tracks converge on the efficiency sample. Release 1.1
  moves it to the plateau's centre (86.6%).
- Release 1.1 sends 105 duplicate events on the efficiency sample against
  73 in release 1.0, so its duplicates goal is missed and stands in
  `signoff/pending` (run r15). In 18 of the new ones the centre of a
  lead's box falls on another plateau's seed. Most of the rest are a lead
  that now converges onto the record of another seed of its own track. Of
  six fall-back rules probed on the model over three samples, none met
  both goals on every sample; keeping a lead in place where its centre lies
  within two rows and one bin of another seeded peak cut the extra events
  by about a quarter with no loss of convergence, and is not in 1.1
  (run r19).
- The 1.1 peak finder grew from 485 to 1,544 flops and from 370 to
  1,485 um2, four times the plan's estimate, and its cells spread beyond
  the unit's 1.0 region (run r14). Wire length grew by 25%, and setup slack
  on release paths fell by about 10 ps. Chains 0 to 6 of release 1.1 no
  longer invert.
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
  points on random cycles; the equivalence proof of the final netlist
  decides all of its compare points with `scan_en` at 0, and shift mode
  rests on the scan shift simulation.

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
| `make ci` | the test command: bench, coverage and mutants, the flow through global placement, the equivalence proof, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make views` | the whole flow to GDS and the hand-off views |
| `make signoff` | for release 1.0 and then release 1.1: the views, the whole sign-off run, and then the own checks: final netlist equivalence, scan shift, four-state run, layout and drop |
| `make eco-tree` | the patched copy of release 1.1's sources under `build/eco/tree` |
| `make eco-trial` | the peak finder of both releases synthesized alone |
| `make eco eco-views` | synthesis of the patched RTL, the ECO stage on release 1.0's final database, and the 1.1 views |
| `make eco-signoff` | the 1.1 views, the sign-off run of the variant `eco` and the 1.1 own checks |
| `make supply-trial` | the chip grid trial of supply access through the abstract (run r13) |
| `make readback` | the hand-off views read back as the chip reads them |
| `make final-picture` | the two layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` holds every product and is never committed.
