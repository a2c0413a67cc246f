# Tubeworm-KF

Tubeworm-KF is a Hough-seeded Kalman track-finder engine for one sector of a
straw-tube trigger. It takes hits on a 32-bit valid/ready stream, turns drift
times into radii, votes every hit into a 32 x 16 Hough histogram, seeds up to
16 candidates from its peaks and fits each of them through 24 layers in an
18-cycle Kalman loop. Fitted tracks leave as 64-bit records. A 265-bit readout
bus crosses the block in exactly two flop stages. The engine is delivered as
one flat ASAP7 hard macro, `tubeworm_kf`, at 960 MHz with five SRAM macros.

![Placed layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL, the testbench and the flow through
routing are in place; the whole sign-off run and its open items are recorded
in [runs/](runs/index.rst) and [signoff/pending](signoff/pending).

The table gives each target against the measured figure, with the commit and
run that produced it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 960 MHz (1,041.6 ps) | placed WNS +25.5 ps, TNS 0 (ideal clocks) | ba092be, flow `place` |
| Event interval, 48 hits, 16 seeds, 24 layers | at most 840 cycles | 803 cycles | 7da4a81, bench `+test=workload` |
| Cells | about 52,000 (limit 120,000) | 52,057 after synthesis, E = 18 | ba092be, flow `synth` |
| Outline | 1.4 : 1, 53% starting utilization | 170.640 x 121.770 um, 52.8% | ba092be, flow `floorplan` |
| SLVT share | at most 28% of cells | 6.6% after placement | ba092be, flow `place` |
| Candidate-file flops behind clock gates | at least 90% | 97.9% | ba092be, flow `synth` |
| Bench, coverage, mutants | sign-off checks | pass | 7da4a81, signoff `fn1` |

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
