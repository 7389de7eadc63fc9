# Bembridge-TIC

Bembridge-TIC (`tic`) is an ASAP7 hard macro that corrects the gain, offset and timing-skew mismatch of a four-way
time-interleaved DAC at 1.0 GHz, four samples a cycle, and adapts its twelve coefficients blindly from the observation
receiver through a 256-point FFT. The chip places eight instances abutted west to east. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

![Routed layout of tic, commit 4a762f4](runs/routed.png)

## Targets and results

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed | `4a762f4`, `signoff run signoff/tic.toml` |
| transmit throughput | 4 samples a cycle | 4.000 | `4a762f4`, bench `+test=workload` |
| spectrum rate | one per 256 cycles | 256 cycles | `4a762f4`, bench `+test=workload` |
| transmit latency | 8 cycles, every instance and TAPS | 8 in every run; 8 at TAPS 5, 9, 13 | `4a762f4`, bench; `0cbf8c6`, `tests/run_taps.sh` |
| setup at SS, 1.0 GHz | WNS >= 0 | +75.1 ps (func), +5.435 ns (shift) | `4a762f4`, sign-off |
| hold at FF | >= 0 | +3.0 ps (both modes) | `4a762f4`, sign-off |
| insertion delay at SS | <= 350 ps | 270.8 ps | `4a762f4`, `make clock_tree` |
| skew | <= 80 ps | 55.0 ps (gated 227 to 271, free 216 to 256, SRAM 256 to 262 ps) | `4a762f4`, `make clock_tree` |
| cells as placed | about 48,000 | 55,434 (51,413 before the tree and repair, TAPS 5) | `4a762f4`, sign-off |
| outline | 1:1.4 at 54 % | die 112.05 x 156.87 um, 54.5 % routed (53.6 % placed) | `4a762f4`, `make check_cells` |
| SLVT share | <= 35 % of cells | 26.9 % | `4a762f4`, `make check_cells` |
| static IR drop | <= 2 % a rail | 1.82 % (estimate) | `4a762f4`, sign-off |
| power at TT | | 58.2 mW (estimate) | `4a762f4`, sign-off |
| scan shift | all eight chains | 8 chains pass (731, 7 x 732 flip-flops) | `4a762f4`, `make scan_shift` |
| four-state reset | no output unknown after reset | pass on RTL and synthesized netlist | `4a762f4`, `make reset_xsim` |
| abutment | pins on one track and layer, joint met at SS and FF | 52 of 52 pins match on M4; worst joint slack flat: setup +532.9 ps (SS), hold +67.6 ps (FF) | `4a762f4`, `make abutment` |
| views against extracted timing | within 10 ps | setup within 13.9 ps; hold across the joint 27.0 ps more optimistic than flat at the worst path, 41.2 ps on one bit (SS) | `4a762f4`, `make abutment` |
| coverage | 90 % lines and branches | 97.7 % lines, 97.7 % branches | `4a762f4`, sign-off |
| mutants | 85 % of 30, 70 % of 20 in control | 27 of 30, 19 of 20 | `c6f700b`, sign-off |

Figures that rest on the SRAMs' typical-only views (their timing, power and IR drop) are estimates.

## State

Closed: the specification and review table, the reference model, the whole RTL at full size, the testbench with mutants
answered, the constraints for `func` and `shift`, and the flow through placement, clock tree, routing, a post-route ECO stage
and GDS. The whole sign-off passes on the routed design (`runs/signoff-pass.rst`), and so do the project's scan shift,
four-state reset, clock tree, cell share and abutment checks.

Open, and listed in `signoff/pending`: the planned size (55,434 cells as placed against about 48,000, mostly in the FFT; the
locked limit of 96,000 misstates the requirement), and the Liberty views, which read hold across an abutted joint up to 27 ps
more optimistic than flat timing of two instances, against the 10 ps that the views must match. Four mutants survive, for the
reasons in `runs/mutants.rst`. `make signoff` from a clean checkout of commit `d36e9ac` (with `NUM_CORES=7`) rebuilt the design to GDS in
87 minutes, gave `SIGNOFF PASS` with the recorded figures matched, and all its project checks passed, with the same ECO and
clock figures as the run above. The lock check was not applicable there, because that checkout had no locked limits beside it.

## RTL freeze

The RTL is frozen as of commit `0cbf8c6`, the last change under `rtl/`, on which the passing sign-off of commit `4a762f4` rests.
A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick
(for the small layout picture), and Python 3 with NumPy and pytest.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, vectors up to date, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make function` | the first four of those alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages, under `build/flow`, each rerun when its inputs' content changes; `final` writes the GDS |
| `make signoff` | the flow to GDS, the whole `signoff run`, then the project checks below |
| `make scan_shift`, `make reset_xsim`, `make clock_tree`, `make check_cells` | scan shift through every chain of the final netlist, the four-state reset simulation, insertion delay and skew at SS, threshold shares and utilization |
| `make views`, `make abutment` | Liberty views at SS, TT and FF with the abstract, and the abutment check of two instances |
| `python3 model/gen_cases.py` | writes the test vectors under `tests/cases/` |
| `tests/run_taps.sh` | the transmit path at TAPS 5, 9 and 13 |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
