# Tubeworm-KF

Tubeworm-KF is a Hough-seeded Kalman track-finder engine for one sector of a
straw-tube trigger. It takes hits on a 32-bit valid/ready stream, turns drift
times into radii, votes every hit into a 32 x 16 Hough histogram, seeds up to
16 candidates from its peaks and fits each of them through 24 layers in an
18-cycle Kalman loop. Fitted tracks leave as 64-bit records. A 265-bit readout
bus crosses the block in exactly two flop stages. The engine is delivered as
one flat ASAP7 hard macro, `tubeworm_kf`, at 960 MHz with five SRAM macros.

![Routed layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Status

The whole sign-off run `full2` (runs/r07_signoff_full2.rst) on the routed
and streamed layout gave **SIGNOFF PASS** in both modes at SS, TT and FF, with
no pending item. The layout was built from the work tree just above commit
ba092be, and the committed flow (565bc2b) is that tree. The project's own
scripts (scan shift through every chain, four-state run, layout and drop
checks) all pass on that layout (runs/r08_own_checks.rst, `make scan-sim`,
`make fourstate`, `make own-checks`). A fresh `make signoff` from
a clean checkout has not yet been run on the committed tree, so the
sign-off stands on `full2` until it is repeated.

RTL freeze is declared at commit d04e7cb. Any later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

The table gives each target against the measured figure, with the commit and
run that produced it. Figures through the SRAMs and the drop figures rest on
typical-only SRAM views and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 960 MHz (1,041.6 ps) | WNS +26.3 ps, TNS 0 | ba092be+, signoff `full2` |
| Hold at FF | 8 ps uncertainty | WNS +5.5 ps | ba092be+, signoff `full2` |
| AXI clock | 480 MHz, related | met; mean arrival 3 ps from clk's at SS | ba092be+, signoff `full2` |
| Scan shift mode | 100 MHz | setup +5.6 ns, hold +5.5 ps | ba092be+, signoff `full2` |
| Port budgets | 420, 570, 470, 1,040 ps | met; port register skew 12.7 ps (limit 52.1) | ba092be+, signoff `full2` |
| Event interval, 48 hits, 16 seeds, 24 layers | at most 840 cycles | 802 cycles | 391a72d, bench `+test=workload` |
| Cells | about 52,000 (limit 120,000) | 52,057 after synthesis (E = 18), 59,245 placed | ba092be+, signoff `full2` |
| Outline | 1.4 : 1, 53% starting utilization | 170.640 x 121.770 um, 52.8% | ba092be+, own checks |
| Layers | signals M1 to M7, power M8 and M9 | met, no signal above M7 | ba092be+, signoff `full2` |
| SLVT share | at most 28% of cells | 5.9% | ba092be+, own checks |
| Candidate-file flops behind clock gates | at least 90% | 97.9% | ba092be+, own checks |
| Static IR drop, 1.5 mW a macro | 2% a rail | VDD 1.60%, VSS 1.67% (estimate) | ba092be+, signoff `full2` |
| Static IR drop, Liberty SRAM power | 2% a rail | VDD 1.91%, VSS 1.87% (estimate) | ba092be+, own checks |
| Readout bus | exactly two flop stages | 265 bits, one flop a stage, no logic | ba092be+, own checks |
| Power, workload at TT | none | 35.7 mW, macros 14.3 mW | ba092be+, signoff `full2` |
| DRC, LVS, routing | clean | 0 violations, LVS pass | ba092be+, signoff `full2` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.6% lines, 99.8% branches; 29 of 30, 19 of 20 | 391a72d, signoff `full2` |

The block is flat, so there is one level and no flat-timing script across a
hierarchy.

Known weaknesses:

- Two mutants survive (the directory copy's walker flag of layer 20 and the
  vote-done term of the peak-scan start). Each only delays work by one
  cycle, which the specification leaves free, so no test drawn from the
  specification catches them.
- Hold at FF has 5.5 ps of margin; flat chip timing can read a few ps worse.
- A seed taken at the first bin of a saturated Hough ridge can be far from
  its track, so the first layer's gate must stay open. About 9 of 12 workload
  tracks converge.
- The DRC check runs on 47 of the die's 234 windows, and 833 of 39,708
  compare points of the RTL check rest on random cycles, as the sign-off
  report notes.

## Use

The project needs the installed `signoff` command and the team's synthesis,
layout, simulation and equivalence tools, listed with their versions and the
step each runs in [tools/README.rst](tools/README.rst). Everything else is
built from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through global placement, the equivalence proof, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan insertion and placement |
| `make signoff` | the whole flow to GDS and the hand-off views, the whole sign-off run and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` holds every product and is never committed.
