# Bembridge-TIC

Bembridge-TIC (`tic`) is an ASAP7 hard macro that corrects the gain, offset and timing-skew mismatch of a four-way
time-interleaved DAC at 1.0 GHz, four samples a cycle, and adapts its twelve coefficients blindly from the observation
receiver through a 256-point FFT. The chip places eight instances abutted west to east. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

![Placement of tic, TAPS 5](runs/placed.png)

## Targets and results

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| transmit throughput | 4 samples a cycle | 4.000 | `0cbf8c6`, bench `+test=workload` |
| spectrum rate | one per 256 cycles | 256 cycles | `0cbf8c6`, bench `+test=workload` |
| transmit latency | 8 cycles, every instance and TAPS | 8 in every run; 8 at TAPS 5, 9, 13 | `0cbf8c6`, bench; `tests/run_taps.sh` |
| setup at SS, 1.0 GHz | WNS >= 0 after routing | WNS 0 at placement, ideal clocks (worst +104 ps) | `a5650a5`, `make place` |
| hold at FF | met | not run | |
| insertion delay, skew | <= 350 ps, <= 80 ps | not run | |
| cells as placed | about 48,000 | 51,413 (TAPS 5) | `a5650a5`, `make place` |
| outline | 1:1.4 at 54 % | die 112.05 x 156.87 um, 53.6 % after placement | `a5650a5`, `make place` |
| SLVT share | <= 35 % of cells | 29.0 % at placement | `a5650a5`, `make place` |
| static IR drop | <= 2 % a rail | not run | |
| coverage | 90 % lines and branches | 97.5 % lines, 97.6 % branches | `0cbf8c6`, `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | `0cbf8c6`, `signoff --only mutants` |

Figures that rest on the SRAMs' typical-only views (their timing, power and IR drop) are estimates.

## State

Closed: the specification and review table, the reference model, the whole RTL at full size, the testbench (all ten runs pass
in `signoff run --only lock,design,bench`), the constraints for `func` and `shift`, and the flow through placement with scan
chains, met at SS with ideal clocks.

Open: the clock tree, routing, GDS and the whole sign-off run; the planned size (the placement holds 51,413 cells against
48,000, mostly in the FFT); nine surviving mutants, which need better tests; the project's own scripts for scan shift, the
four-state reset simulation, clock insertion and skew, SLVT share, abutment and the views against extracted timing. The design
is not signed off.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and Python 3
with NumPy and pytest.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, vectors up to date, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make function` | the first four of those alone |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow`, each rerun when its inputs' content changes |
| `python3 model/gen_cases.py` | writes the test vectors under `tests/cases/` |
| `tests/run_taps.sh` | the transmit path at TAPS 5, 9 and 13 |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
