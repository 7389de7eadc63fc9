# Bembridge-TIC

Bembridge-TIC (`tic`) is an ASAP7 hard macro that corrects the gain, offset and timing-skew mismatch of a four-way
time-interleaved DAC at 1.0 GHz, four samples a cycle, and adapts its twelve coefficients blindly from the observation
receiver through a 256-point FFT. The chip places eight instances abutted west to east. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

![Routed layout of release 1.4, commit d43a0b2, spare clusters in red](runs/routed.png)

## Release 1.4

Release 1.4 is a new layout of the release 1.3 design, with `ALARM_MASK` now in `rtl/`, two repairs of the adaptation path
and the arcs of `scan_en` in the views, on the outline, pins and pitch of releases 1.2 and 1.3 (`tic.lef` byte for byte
unchanged). The run record is `runs/release-1.4.rst`, and what changes for the chip is in
[doc/integration.rst](doc/integration.rst), section "Changes from release 1.3".

- A packet write to a coefficient at its own update edge keeps the packet's value and repeats the pair whatever the value,
  because the engine now latches the event instead of comparing values (specification, section Pairs; review DR-45). Test
  `run_update_write` in run `collisions` fails on the release 1.3 RTL and passes.
- The engine and the classifier read the bank of their own window at any rate of packet memory reads, and a packet read that
  meets one of their reads waits one cycle, so its data load at `e+4` or `e+5` (specification, section Limits; interface,
  Registers; review DR-46). Test `run_memory_reads` in run `classify` fails on the release 1.3 RTL and passes.
- The views carry `scan_en`'s setup and hold arcs, written with `scan_en` free, and `make compare_views` holds them to 10 ps
  like every other arc (integration notes, section Timing through the views; review DR-47).
- The layout is `make final` on the RTL and flow of `d43a0b2`, the last change under `rtl/` or `flow/`, which keeps the
  outline of release 1.2 because the new RTL derives one 0.432 um width step less (specification, section Floorplan). `signoff
  run signoff/tic.toml --record` on it gives `SIGNOFF PASS` (30 checks, `4f39017`) and `--release` on the same commit gives `SIGNOFF
  PASS` (31 checks, the record among them). Every project check passes, and `make handoff` passes (10 files, mean arrival
  241.9 ps at SS). `make signoff` from a clean checkout of `4f39017` repeats all of it.
- Release 1.3's metal-only ECO (`eco/alarm_mask/`, `signoff/tic_alarm_mask.toml`, `scripts/eco_held_shapes.py`,
  `scripts/eco_held_route.tcl`, `scripts/eco_corner_check.py`, `scripts/eco_splice_wiring.tcl` and `scripts/route_diff.py`) is
  not part of this layout, the build or CI. It stays in the tree as the record of release 1.3 and runs with `make signoff` at
  commit `e758159`.

| Target | Specification | 1.3 ECO revision | 1.4 | Commit and run |
| --- | --- | --- | --- | --- |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 32 checks with the release bars | `SIGNOFF PASS`, 31 checks with the release bars | `4f39017` `--record` and `--release` |
| setup at SS | WNS >= 0 | +54.8 ps (func), +5.437 ns (shift) | +19.7 ps (func), +5.432 ns (shift) | sign-off |
| hold at FF | >= 0, 8 ps aimed at | +4.7 ps; 2 func and 3 shift endpoints under 8 ps | +7.5 ps; 2 endpoints under 8 ps in each mode (a scan input at 7.5 ps, an FFT line register just under 8 ps) | sign-off; `make hold_classes` |
| insertion, skew at SS | <= 350 ps, <= 80 ps | 268.1 ps (estimate), 42.6 ps | 272.6 ps (estimate), 54.3 ps | `make clock_tree` |
| port skew | <= 50 ps | 21.8 ps | 23.7 ps | sign-off |
| SLVT share | <= 35 % | 20.1 % | 20.1 % | `make check_cells` |
| static IR drop | <= 2 % a rail | 1.82 % (estimate) | 1.82 % (estimate) | sign-off |
| power at TT | | 56.0 mW (estimate) | 56.0 mW (estimate) | sign-off |
| latency, throughput, spectrum | 8 cycles; 4 a cycle; 256 cycles | 8; 4.000; 256 | 8; 4.000; 256 | sign-off bench |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | as release 1.2 | 98.2 % lines, 98.4 % branches; 27 of 30, 20 of 20 | sign-off |
| scan chains | 8, balanced by branch | 5 x 748, 3 x 749, pass | 5 x 749, 3 x 750, pass | `make scan_shift` |
| four-state reset | no unknown output | pass | pass | `make reset_xsim` |
| views against extracted timing | within 10 ps | within 0.6 ps, `scan_en` not compared | within 0.6 ps, `scan_en` within 0.1 ps | `make compare_views` |
| abutment | joint met at SS and FF | flat +516.0 / +79.3 ps, views within 1.6 ps | flat +521.5 / +75.6 ps, views within 1.5 ps (4.8 ps on one bit) | `make abutment` |
| outline, utilization | die within the goal | 108.432 x 151.74 um, 55.1 % | 108.432 x 151.74 um, 55.0 % | sign-off; `make check_cells` |
| spare pool | about 1.5 %, every unit within about 15 um | 46 used, 690 left | 736 cells, every unit within 12.7 um | `make check_floorplan` |

The 1.4 figures come from the layout of `d43a0b2` and the checks on it, the 1.3 figures from its ECO revision at `d2585ae`.
Figures that rest on the SRAMs' typical-only views are estimates.

## Release 1.3

Release 1.3 puts a pool of 736 LVT spare cells (46 clusters, 92 of them scan flip-flops in the chains) into the base layers
and adds register `ALARM_MASK` (0x0F) as a metal-only ECO on those spares (specification, sections Spare cells and Metal-only
changes; interface, Registers).

- The base is the RTL of `2340ae6` with the flow of `feb21f0`, the frozen design of the ECO: `signoff run signoff/tic.toml
  --record` (`dc4f99e`) and `--release` (checkout `057c517`) give `SIGNOFF PASS` (29 and 30 checks) with setup +56.9 ps at
  SS, hold +5.9 ps at FF, insertion 268.1 ps (estimate), skew 42.6 ps, and every project check passes.
- The ECO (`eco/alarm_mask/`, stage `make eco_alarm_mask`) uses 46 spares and touches 78 nets. Its patches pass the bench,
  its planted faults and its mutant and coverage bars. It routes the 78 nets on M2 to M5 in a scratch session that holds
  every other net's shapes as obstructions, and writes their wiring back shape for shape (`d2585ae`). `signoff run
  signoff/tic_alarm_mask.toml --record` gives `SIGNOFF PASS` (31 checks): no cell added, removed, resized or moved, 78 nets
  routed again, M6 to M9 and V5 to V8 unchanged, 0 DRC, setup +54.8 ps, hold +4.7 ps, and every project check passes.
  Its views were committed under `views/` (`tic.lef` unchanged). Earlier routes of the ECO (in the database, every signal
  net again, and around held special wires, which left 27 corner-spacing places) are recorded in the run record.
- `signoff run signoff/tic_alarm_mask.toml --release` gives `SIGNOFF PASS` (32 checks, the record among them) with an empty
  `signoff/pending`, as does `--release` on the base, and `make handoff REVISION=alarm_mask` passes (10 files; mean arrival
  243.4 ps at SS). Release 1.3 is therefore signed off, and its hand-off set is the ECO revision's. `make signoff` from a
  clean checkout of `e758159` ran to the end in 2 h 37 min: `SIGNOFF PASS` on the base (29 checks) and on the ECO revision
  (31 checks), every project check of both passed, and the hand-off passed (`runs/release-1.3.rst`, section Clean checkout).

The attempts, figures and the before-and-after table are in `runs/release-1.3.rst`; what would change for the chip is in
[doc/integration.rst](doc/integration.rst), section "Changes from release 1.2".

| Target | Specification | 1.3 base | 1.3 ECO | Commit and run |
| --- | --- | --- | --- | --- |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks with the release bars | `SIGNOFF PASS`, 32 checks with the release bars | base `dc4f99e` `--record`, `057c517` `--release`; ECO `d2585ae` `--record`, `6b5d0bb` `--release` |
| setup at SS | WNS >= 0 | +56.9 ps (func), +5.437 ns (shift) | +54.8 ps, +5.437 ns | same sign-off runs |
| hold at FF | >= 0, 8 ps aimed at | +5.9 ps; 1 func and 2 shift endpoints under 8 ps | +4.7 ps; 2 func and 3 shift endpoints under 8 ps | sign-off; `make hold_classes` |
| insertion, skew at SS | <= 350 ps, <= 80 ps | 268.1 ps (estimate), 42.6 ps | 268.1 ps (estimate), 42.6 ps | `make clock_tree` |
| port skew | <= 50 ps | 21.7 ps | 21.8 ps | sign-off |
| SLVT share | <= 35 % | 20.1 % | 20.1 % | `make check_cells` |
| static IR drop | <= 2 % a rail | 1.82 % (estimate) | 1.82 % (estimate) | sign-off |
| latency, throughput, spectrum | 8 cycles; 4 a cycle; 256 cycles | 8; 4.000; 256 | 8; 4.000; 256 | sign-off bench |
| scan chains | 8, balanced by branch | 5 x 748, 3 x 749, pass | same, pass | `make scan_shift` |
| four-state reset | no unknown output | pass | pass (patched RTL and synthesis) | `make reset_xsim` |
| views against extracted timing | within 10 ps | within 0.6 ps | within 0.6 ps | `make compare_views` |
| abutment | joint met at SS and FF | flat +515.9 / +79.5 ps, views within 1.6 ps | flat +516.0 / +79.3 ps, views within 1.6 ps | `make abutment` |
| outline, utilization | die within the goal | 108.432 x 151.74 um, 55.1 % | unchanged (`frozen`) | sign-off; `make check_cells` |
| spare pool | about 1.5 %, every unit within about 15 um | 736 cells (1.5 %), within 12.7 um | 46 used, 690 left | `make check_floorplan` |

Base figures come from the runs of the base at `dc4f99e` and this checkout; ECO figures from `make eco_alarm_mask` and the
checks at `d2585ae`. Figures that rest on the SRAMs' typical-only views are estimates. Up to `e758159`, `views/base/` holds
the base's views and `views/` the ECO revision's.

## Release 1.2

Release 1.2 is the RTL frozen at `2340ae6` (`TAPS` = 9) built by the flow of that commit, with the views committed in
`331d37f` and the sign-off record of `84018d6`. The differentiator's tap count, the block's sizing parameter, was set again
from counts of the 1.1 design at 7, 9 and 11 taps to the value whose count as placed comes nearest the estimate of about
48,000 cells (`runs/tap-count-1.2.rst`; specification, sections Sum, rounding and saturation, and Size; review in
`doc/design_review.rst`, DR-24 to DR-34). 9 taps predicted 47,747 cells and placed 47,757. Ports, function, latency and
throughput are unchanged, and the skew correction follows the closer 9-tap response. `signoff run signoff/tic.toml --record`
and `--release` on it give `SIGNOFF PASS` (29 and 30 checks). `make signoff` from a clean checkout gave `SIGNOFF PASS` with the
recorded figures and the committed views equal, and passed every project check. The comparison with release 1.1 by unit, the
project checks, the open items and the clean run are in `runs/release-1.2.rst`. What changes for the chip is listed in
[doc/integration.rst](doc/integration.rst), section "Changes from release 1.1". Since release 1.3, `views/` holds the views of the 1.3 ECO
revision; release 1.2's stay at its commits and rebuild with `make signoff` on a checkout of `84018d6`.

## Targets and results of release 1.2

Every figure below comes from release 1.2: the RTL and flow of commit `2340ae6` (`make final`), with the views of `331d37f`
and the record of `84018d6`, judged by `signoff run --record` and `--release` and by the project's checks
(`runs/release-1.2.rst`, `runs/breakdown-1.2.rst`, `runs/worst-paths-1.2.rst`).

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed with the release bars | `84018d6`, `signoff run signoff/tic.toml --release` |
| transmit throughput | 4 samples a cycle | 4.000 | `84018d6`, bench `+test=workload` |
| spectrum rate | one per 256 cycles | 256 cycles | `84018d6`, bench `+test=workload` |
| transmit latency | 8 cycles, every instance and TAPS | 8 in every run; 8 at TAPS 5, 7, 9, 11, 13 | `84018d6`, bench; `tests/run_taps.sh` on the RTL of `2340ae6` |
| setup at SS, 1.0 GHz | WNS >= 0 | +17.5 ps (func), +5.442 ns (shift) | `84018d6`, sign-off |
| hold at FF | >= 0, 8 ps aimed at | +7.3 ps (both modes); one SRAM write data pin under 8 ps | `84018d6`, sign-off; `make hold_classes` |
| insertion delay at SS | <= 350 ps | 265.5 ps (estimate: latest SRAM clock pin); registers 263.5 ps | `2340ae6`, `make clock_tree` |
| skew | <= 80 ps | 42.2 ps (gated 228 to 263, free 223 to 264, SRAM 259 to 266 ps) | `2340ae6`, `make clock_tree` |
| port skew at SS | <= 50 ps | 22.0 ps | `84018d6`, sign-off |
| cells as placed | about 48,000 (estimate); `TAPS` set to come nearest it | 47,757 (predicted 47,747) | `2340ae6`, `make breakdown`; `runs/tap-count-1.2.rst` |
| hold buffers | | 1,112 (64 on scan inputs, 211 on SRAM inputs, 830 functional, 7 mixed) | `2340ae6`, `make hold_classes` |
| outline | die at most 17,600 um² (1:1.4 at 54 %) | 108.432 x 151.74 um, 16,454 um²; 54.6 % | `84018d6`, sign-off; `make check_cells` |
| SLVT share | <= 35 % of cells | 20.3 % | `2340ae6`, `make check_cells` |
| static IR drop | <= 2 % a rail | 1.82 % (estimate) | `84018d6`, sign-off |
| power at TT | | 55.8 mW (estimate), of which logic and clock tree 21.3 mW and the differentiator 4.2 mW | `84018d6`, sign-off; `make breakdown` |
| scan shift | all eight chains | 8 chains pass (736, 7 x 737 flip-flops), 10 shift paths between clock branches | `2340ae6`, `make scan_shift`, `make check_floorplan` |
| four-state reset | no output unknown after reset | pass on RTL and synthesized netlist | `2340ae6`, `make reset_xsim` |
| views against extracted timing | within 10 ps | within 0.6 ps at SS, 0.4 at TT, 0.3 at FF, every arc | `331d37f`, `make compare_views` |
| abutment | pins on one track and layer, joint met at SS and FF | 52 of 52 pins on M4; flat setup +532.8 ps (SS), hold +78.5 ps (FF); through the views +532.2 and +78.8 ps, within 5.1 ps of flat on every bit | `331d37f`, `make abutment` |
| coverage | 90 % lines and branches | 97.8 % lines, 97.9 % branches | `84018d6`, sign-off |
| mutants | 85 % of 30, 70 % of 20 in control | 27 of 30, 20 of 20 | `84018d6`, sign-off |

Figures that rest on the SRAMs' typical-only views (their timing, power and IR drop, and the insertion delay that the latest
SRAM clock pin sets) are estimates.

## State

Release 1.4 passes its sign-off: `signoff run signoff/tic.toml` gives `SIGNOFF PASS` with `--record` and `--release`
(`4f39017`), every project check passes on its layout, and `make handoff` passes. `signoff/pending` is empty. `make signoff`
from a clean checkout of `4f39017` ended in 2 h 18 min with `SIGNOFF PASS` (30 checks), the same setup and hold slack to the
0.001 ps, every project check passed and the hand-off passed, so release 1.4 is signed off (`runs/release-1.4.rst`, section
Clean checkout). Release 1.3 is signed off, and `make signoff` from a clean checkout of `e758159`
ended with both of its sign-offs and every project check passed (`runs/release-1.3.rst`, section Clean checkout).

Open, and not in `signoff/pending` because no target is missed:
- two endpoints in each mode end under the 8 ps of hold that the flow's ECO aims at: a scan input in the FFT's stage 2 at
  +7.5 ps and a line register of stage 5 just under 8 ps (`make hold_classes`);
- setup at SS is +19.7 ps, on the adder of `tic_update` (`runs/worst-paths-1.4.rst`);
- three mutants survive, for the reasons in `runs/mutants.rst`;
- the equivalence check compares the layout with the RTL at `scan_en` = 0 only, as sign-off does;
- release 1.0's views state output pin capacitances of up to 1.35 fF (`dac_data[0]`), which a timer adds to loads that their
  tables already count, so they read clock-to-output a few ps late; release 1.0 is left as signed off, and the later views
  state none (`runs/release-1.1.rst`);
- the views are read correctly by OpenSTA, which keeps the late and early clock-to-output arcs apart by `sdf_cond`, and were
  not tried with another timer (`runs/views.rst`).

## Release 1.1

Release 1.1 is commit `2968b9f`: the RTL frozen at `1f2b0e0`, the flow of `140d8c0`, the views committed in `2968b9f` and
the sign-off record of `555bc8f`, which `signoff run --record` on `2968b9f` gave again unchanged. The FFT's area and power are
recovered with function, latency and throughput unchanged (specification, sections FFT Structure and Size; review in
`doc/design_review.rst`, DR-17 to DR-23), on an outline derived again from the new synthesis. `signoff run signoff/tic.toml
--record` and `--release` on it give `SIGNOFF PASS` (29 and 30 checks), and `make signoff` from a clean checkout is recorded
in `runs/release-1.1.rst`, with the comparison with release 1.0 by unit, the project checks and the open items. The commits after it change no design
input up to `2340ae6`, which sets `TAPS` to 9 for release 1.2; `2968b9f` stays buildable with `make signoff` on a checkout
of it. What changes for the chip is listed in [doc/integration.rst](doc/integration.rst),
section "Changes from release 1.0 to 1.1".

Its figures come from the flow of commit `140d8c0` (`make final`, 8 threads), with the views and
record of `2968b9f`, judged by `signoff run --record` and `--release` and by the project's checks
(`runs/release-1.1.rst`, `runs/breakdown-1.1.rst`, `runs/worst-paths-1.1.rst`).

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks passed with the release bars | `2968b9f`, `signoff run signoff/tic.toml --release` |
| transmit throughput | 4 samples a cycle | 4.000 | `2968b9f`, bench `+test=workload` |
| spectrum rate | one per 256 cycles | 256 cycles | `2968b9f`, bench `+test=workload` |
| transmit latency | 8 cycles, every instance and TAPS | 8 in every run; 8 at TAPS 5, 9, 13 | `2968b9f`, bench; `tests/run_taps.sh` on the RTL of `1f2b0e0` |
| setup at SS, 1.0 GHz | WNS >= 0 | +39.9 ps (func), +5.426 ns (shift) | `2968b9f`, sign-off |
| hold at FF | >= 0, 8 ps aimed at | +8.0 ps (both modes); one shift path at 7.99 ps | `2968b9f`, sign-off; `make hold_classes` |
| insertion delay at SS | <= 350 ps | 280.0 ps (estimate: latest SRAM clock pin); registers 275.5 ps | `140d8c0`, `make clock_tree` |
| skew | <= 80 ps | 57.8 ps (gated 234 to 266, free 222 to 276, SRAM 259 to 280 ps) | `140d8c0`, `make clock_tree` |
| port skew at SS | <= 50 ps | 29.3 ps | `2968b9f`, sign-off |
| cells as placed | about 48,000 (estimate); at most 50,000 aimed at for 1.1 | 43,517 | `2968b9f`, sign-off |
| hold buffers | | 1,036 (48 on scan inputs, 164 on SRAM inputs, 819 functional, 5 mixed) | `140d8c0`, `make hold_classes` |
| outline | die at most 17,600 um² (1:1.4 at 54 %) | 104.544 x 146.61 um, 15,327 um²; 54.8 % | `2968b9f`, sign-off |
| SLVT share | <= 35 % of cells | 19.0 % | `140d8c0`, `make check_cells` |
| static IR drop | <= 2 % a rail | 1.82 % (estimate) | `2968b9f`, sign-off |
| power at TT | logic and clock tree 10 % under 1.0 aimed at | 53.0 mW (estimate), of which logic and clock tree 18.5 mW, 21.4 % under 1.0 | `2968b9f`, sign-off; `make breakdown` |
| scan shift | all eight chains | 8 chains pass (717, 7 x 718 flip-flops), 10 shift paths between clock branches | `140d8c0`, `make scan_shift`, `make check_floorplan` |
| four-state reset | no output unknown after reset | pass on RTL and synthesized netlist | `140d8c0`, `make reset_xsim` |
| views against extracted timing | within 10 ps | within 0.5 ps at SS, 0.4 at TT, 0.3 at FF, every arc | `2968b9f`, `make compare_views` |
| abutment | pins on one track and layer, joint met at SS and FF | 52 of 52 pins on M4; flat setup +559.4 ps (SS), hold +71.9 ps (FF); through the views +558.4 and +72.1 ps, within 3.5 ps of flat on every bit | `2968b9f`, `make abutment` |
| coverage | 90 % lines and branches, locked bench | 97.8 % lines, 97.9 % branches | `2968b9f`, sign-off |
| mutants | 85 % of 30, 70 % of 20 in control, locked bench | 27 of 30, 20 of 20 | `2968b9f`, sign-off |

Figures that rest on the SRAMs' typical-only views (their timing, power and IR drop, and the insertion delay that the latest
SRAM clock pin sets) are estimates.

## Release 1.0

Release 1.0 is commit `1556dd9`: the design (flow of `29b3df9`), the committed views under `views/` and the sign-off record.
The commits after it up to `cf57d23` added documents, run records and report scripts and changed no design input; from
`223febf` on they carry release 1.1, and `1556dd9` stays buildable with `make signoff` on a checkout of it. `signoff run signoff/tic.toml --release` on it gives
`SIGNOFF PASS` with 30 checks passed, and `make signoff` from a clean checkout of it rebuilt the design to GDS in about two
hours, gave `SIGNOFF PASS` with the recorded figures and the committed views matched, and passed every project check
(`runs/release.rst`). Its figures, from the flow of `29b3df9` with the views and record of `1556dd9` (`runs/closure.rst`,
`runs/views.rst`, `runs/release.rst`, `runs/breakdown-1.0.rst`):

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks passed | `1556dd9`, `signoff run signoff/tic.toml --record` |
| transmit throughput | 4 samples a cycle | 4.000 | `1556dd9`, bench `+test=workload` |
| spectrum rate | one per 256 cycles | 256 cycles | `1556dd9`, bench `+test=workload` |
| transmit latency | 8 cycles, every instance and TAPS | 8 in every run; 8 at TAPS 5, 9, 13 | `1556dd9`, bench; `0cbf8c6`, `tests/run_taps.sh` |
| setup at SS, 1.0 GHz | WNS >= 0 | +87.4 ps (func) | `1556dd9`, sign-off |
| hold at FF | >= 0, 8 ps aimed at | +7.6 ps (both modes); 4 shift paths under 8 ps | `1556dd9`, sign-off; `make hold_classes` |
| insertion delay at SS | <= 350 ps | 274.6 ps (estimate: latest SRAM clock pin) | `29b3df9`, `make clock_tree` |
| skew | <= 80 ps | 61.2 ps (gated 229 to 257, free 213 to 268, SRAM 250 to 275 ps) | `29b3df9`, `make clock_tree` |
| port skew at SS | <= 50 ps | 31.3 ps | `1556dd9`, sign-off |
| cells as placed | about 48,000 (estimate); 55,500 (plan after the first synthesis, specification's Size table) | 54,677 | `1556dd9`, sign-off |
| hold buffers | | 1,146 (231 on scan inputs, 129 on SRAM inputs, 783 functional, 3 mixed) | `29b3df9`, `make hold_classes` |
| outline | die at most 17,600 um² (1:1.4 at 54 %) | 111.888 x 156.87 um, 17,552 um²; 54.2 % | `1556dd9`, sign-off; `make check_cells` |
| SLVT share | <= 35 % of cells | 27.3 % | `29b3df9`, `make check_cells` |
| static IR drop | <= 2 % a rail | 1.82 % (estimate) | `1556dd9`, sign-off |
| power at TT | | 58.1 mW (estimate) | `1556dd9`, sign-off |
| scan shift | all eight chains | 8 chains pass (731, 7 x 732 flip-flops), 8 shift paths between clock branches | `29b3df9`, `make scan_shift` |
| four-state reset | no output unknown after reset | pass on RTL and synthesized netlist | `1556dd9`, `make reset_xsim` |
| views against extracted timing | within 10 ps | within 0.8 ps at SS, 0.7 at TT, 0.5 at FF, every arc | `1556dd9`, `make compare_views` |
| abutment | pins on one track and layer, joint met at SS and FF | 52 of 52 pins on M4; flat setup +518.3 ps (SS), hold +71.8 ps (FF); through the views +517.0 and +73.8 ps | `1556dd9`, `make abutment` |
| coverage | 90 % lines and branches | 97.7 % lines, 97.7 % branches | `1556dd9`, sign-off |
| mutants | 85 % of 30, 70 % of 20 in control | 27 of 30, 20 of 20 | `1556dd9`, sign-off |

## RTL freeze

The RTL of release 1.4 is frozen as of commit `873a979`, the last change under `rtl/`. Its reasons are the two faults that
tests `run_update_write` and `run_memory_reads` show on the release 1.3 RTL (`runs/release-1.4.rst`), named in commits `cdccec8`
and `873a979`. Release 1.2's RTL was frozen at `2340ae6`, release 1.1's at `1f2b0e0` and release 1.0's at `0cbf8c6`; release
1.3 changed it only by the patch of its metal-only ECO. A later change to the RTL needs a reason from a report, a review or a
failing test, named in its commit.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick
(for the small layout picture), and Python 3 with NumPy and pytest.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, vectors up to date, the project's bench, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, the floorplan, spare pool and scan check, and `signoff run --early` on the placed database |
| `make bench_sources` | the project's bench under `build/bench`: the locked `tb/` with the project's tests (`tb/tic_tb.patch`) applied |
| `make function` | the first four of those alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages, under `build/flow`, each rerun when its inputs' content changes; `final` writes the GDS |
| `make timing TIMING_STAGE=3_place` or `4_cts` | worst paths at SS, the transmit path's worst endpoint and the cell count by unit of that stage's database |
| `make signoff` | the flow to GDS, the views, the whole `signoff run`, then the project checks below and the hand-off set |
| `make scan_shift`, `make reset_xsim`, `make clock_tree`, `make check_cells` | scan shift through every chain of the final netlist, the four-state reset simulation, insertion delay and skew at SS, threshold shares and utilization |
| `make views`, `make commit_views` | Liberty views at SS, TT and FF with the abstract, under `build/views`; the second copies them to `views/`, which the sign-off holds equal to each rebuild |
| `make compare_views`, `make compare_views_fault` | every arc of the views, those of `scan_en` among them, against flat timing of the routed block (fails over 10 ps or on a pin left uncompared); the same on an SS view with a `west_pkt_data[3]` hold arc and a `scan_en` setup arc moved by 11 ps, which must fail on those two alone |
| `make abutment` | the abutment check of two instances, flat and through the views |
| `make hold_classes` | hold buffers by what they drive, and the endpoints under 8 ps at FF in each mode |
| `make check_floorplan`, `make check_floorplan_fault` | outline, macros, pins, transmit pins over the macros, scan chains and routing layers of the placed design; the same with an M5 obstruction over each macro, which must fail |
| `make breakdown BREAKDOWN_SIGNOFF=...` | cells, area and power by unit, FFT part and clock branch, from the routed design and the output folder of a sign-off run of the same database |
| `make worst_paths`, `make insertion_figures`, `make routed_picture` | the five worst setup paths at SS and hold paths at FF with their units; the three insertion delay figures at each corner, step by step; the small layout picture |
| `make handoff` | the hand-off set under `build/handoff`: GDS, abstract, views, netlist, SPEF, SDCs, pin order and checksums |
| `python3 model/gen_cases.py` | writes the test vectors under `tests/cases/` |
| `tests/run_taps.sh` | the transmit path at every accepted TAPS (5, 7, 9, 11 and 13) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
