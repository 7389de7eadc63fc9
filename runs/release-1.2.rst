Release 1.2
===========

Release 1.2 is the RTL frozen at commit ``2340ae6`` (``TAPS`` = 9) built by the flow scripts of that commit (unchanged from
release 1.1), with the views committed in ``331d37f`` and the sign-off record of ``84018d6``. The tap count was set again so
that the block comes nearest its estimate of about 48,000 cells as placed (count record ``tap-count-1.2.rst``; specification,
sections Sum, rounding and saturation, and Size). Function, ports, latency and throughput are those of release 1.1, and the
differentiator's response is closer to the ideal slope (specification, section Sum, rounding and saturation).

The routed design was built in a checkout of its own with the same content: synthesis and floorplan at 2 threads, placement
and clock tree at 4, routing, ECO and the final report at 8, and its build folder was then copied to the working tree's.
Placement and the clock tree were built a second time in the working tree at 8 threads, and every instance's master, place
and orientation equalled the first build's after the floorplan, the placement and the clock tree, so the thread count does
not change the design up to there. ``make final`` in the working tree then found every stage up to date.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run signoff/tic.toml --record`` (``331d37f``, 6 threads)
     - ``SIGNOFF PASS``, 29 checks passed; not applicable: frozen, antenna, levels, faults, record. The record is
       ``runs/signoff.csv`` (``84018d6``).
   * - ``signoff run signoff/tic.toml --release`` (``84018d6``, 6 threads)
     - ``SIGNOFF PASS``, 30 checks passed, release bars applied, ``record`` 19 of 19, pending list empty; not applicable:
       frozen, antenna, levels, faults
   * - bench alone (in both runs)
     - 14 runs pass; mutants 27 of 30 (90 %, bar 85) and 20 of 20 in control (bar 70); coverage 97.8 % of lines and 97.9 %
       of branches (bar 90)
   * - ``tests/run_taps.sh`` (RTL of ``2340ae6``)
     - TAPS 5, 7, 9, 11 and 13 pass, latency 8 at each
   * - ``make signoff`` from a clean clone, empty ``HOME``, 8 threads
     - see "Clean checkout" below

The mutants were drawn again from the changed RTL. The three survivors are the behaviours that survived in 1.0 and 1.1;
the fourth survivor of the first draw, a low bit of a differentiator row, is caught by the new ``fine_skew`` case
(``mutants.rst``, section Release 1.2).

Before and after
----------------

Release 1.1 figures come from ``release-1.1.rst`` and ``breakdown-1.1.rst``. Release 1.2 figures come from the runs named
in the last column, all on the routed design of ``2340ae6``. Power, IR drop, insertion delay and every figure that includes
the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Figure
     - 1.1
     - 1.2
     - 1.2 run
   * - ``TAPS``
     - 5
     - 9
     - ``rtl/tic.v``
   * - cells at synthesis (transmit path)
     - 43,284 (12,359)
     - 47,685 (16,675)
     - ``make synth``, sign-off ``size``
   * - cells as placed, taps, decap and fill aside
     - 43,517
     - 47,757 (predicted 47,747)
     - ``make breakdown``
   * - standard cell area (um²)
     - 6,163.9
     - 6,732.3
     - sign-off ``placement``
   * - flip-flops
     - 5,743
     - 5,895
     - ``make breakdown``
   * - die (um)
     - 104.544 x 146.610, 15,327 um²
     - 108.432 x 151.740, 16,454 um²
     - sign-off ``placement`` and ``goals`` (at most 17,600 um²)
   * - utilization (with taps)
     - 54.8 %
     - 54.6 %
     - ``make check_cells``
   * - power at TT, total (estimate)
     - 53.031 mW
     - 55.834 mW
     - sign-off ``power``
   * - power of the logic and clock tree, SRAMs apart
     - 18.534 mW
     - 21.336 mW
     - ``make breakdown``
   * - of which ``tic_diff``
     - 1.573 mW
     - 4.175 mW (7.5 % of the total, 19.6 % of logic and clock tree)
     - ``make breakdown``
   * - of which the clock tree (trunk, branches, SRAM buffers)
     - 3.310 mW
     - 3.392 mW
     - ``make breakdown``
   * - SRAMs (estimate)
     - 34.497 mW
     - 34.498 mW
     - ``make breakdown``
   * - setup at SS, worst (``func``)
     - +39.9 ps
     - +17.5 ps
     - sign-off ``slack``
   * - hold at FF, worst (both modes)
     - +8.0 ps
     - +7.3 ps
     - sign-off ``slack``
   * - setup at SS in ``shift``
     - +5.426 ns
     - +5.442 ns
     - sign-off ``slack``
   * - insertion delay and skew at SS
     - 280.0 ps (estimate, latest SRAM pin), 57.8 ps
     - 265.5 ps (estimate, latest SRAM pin), 42.2 ps
     - ``make clock_tree``
   * - port skew at SS
     - 29.3 ps
     - 22.0 ps
     - sign-off ``clocks``
   * - static IR drop, VDD and VSS (estimate)
     - 1.82 %, 1.72 %
     - 1.82 %, 1.72 %
     - sign-off ``ir``
   * - SLVT share of cells
     - 19.0 %
     - 20.3 %
     - ``make check_cells``
   * - hold buffers: scan, SRAM inputs, functional, mixed
     - 1,036: 48, 164, 819, 5
     - 1,112: 64, 211, 830, 7
     - ``make hold_classes``
   * - hold buffers by stage: tree, global route, ECO
     - 922, 19, 95 (two ECO rounds)
     - 994, 13, 105 (two ECO rounds)
     - flow logs (RSZ-0032)
   * - wire length, vias
     - 188,690 um, 416,586
     - 204,464 um, 455,145
     - sign-off ``routing``
   * - flow run time, 8 threads
     - 62 min synthesis to GDS (candidate, alone)
     - stage times below, beside other runs; the clean checkout's run gives the time alone
     - flow logs

The flow's stage times of 1.2 were, from its logs: synthesis about 4 min, floorplan 4 min, placement 12 min and clock tree
11 min (4 threads), global route 9 min and detailed route 48 min (8 threads, beside another 8-thread run), and the two ECO
rounds about 75 min beside the clean checkout's run. They do not give the time of the flow alone; the clean checkout's run
below does.

The insertion delay of ``make clock_tree`` is the clock arrival at the latest SRAM clock pin and rests on the SRAMs' typical
views; the registers' latest arrival is 263.5 ps. The tree is shorter than in 1.1 although the die is taller: the latest free
register fell from 275.5 to 263.5 ps and the latest SRAM clock pin from 280.0 to 265.5 ps, while the earliest register moved
from 222.2 to 223.3 ps. Why the free branches came out shorter was not traced.

By unit
-------

Placed cells (flow buffers with the unit that they serve) and power at TT, from ``breakdown-1.1.rst`` and
``breakdown-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Unit
     - Cells 1.1
     - Cells 1.2
     - Area 1.1 (um²)
     - Area 1.2 (um²)
     - Power 1.1 / 1.2 (mW)
   * - tic_fft
     - 15,681
     - 15,786
     - 2,426.2
     - 2,437.5
     - 6.896 / 6.928
   * - tic_lane (4)
     - 8,682
     - 8,682
     - 1,157.5
     - 1,157.4
     - 2.647 / 2.655
   * - tic_diff
     - 1,971
     - 5,973
     - 327.0
     - 876.3
     - 1.573 / 4.175
   * - tic_tx
     - 1,623
     - 1,720
     - 268.2
     - 270.0
     - 1.547 / 1.595
   * - tic_registers
     - 4,239
     - 4,229
     - 549.6
     - 549.2
     - 0.692 / 0.692
   * - tic_update
     - 4,149
     - 4,148
     - 500.9
     - 500.6
     - 0.437 / 0.437
   * - tic_power
     - 4,094
     - 4,096
     - 541.6
     - 542.2
     - 0.655 / 0.654
   * - tic_classifier
     - 1,117
     - 1,116
     - 157.1
     - 157.1
     - 0.208 / 0.208
   * - tic_obs_port
     - 604
     - 635
     - 80.0
     - 82.3
     - 0.359 / 0.371
   * - tic_packet_port
     - 238
     - 241
     - 32.6
     - 32.7
     - 0.125 / 0.132
   * - SRAM wrappers (buffers at their pins)
     - 295
     - 296
     - 21.6
     - 21.6
     - 0.081 / 0.093
   * - scan enable tree
     - 176
     - 182
     - 20.4
     - 23.1
     - 0.001 / 0.001
   * - clock tree
     - 376
     - 380
     - 67.6
     - 68.6
     - 3.310 / 3.392
   * - tie cells
     - 259
     - 259
     - 11.3
     - 11.3
     - 0.000 / 0.000

The differentiator grows by 4,002 placed cells and 2.60 mW, of the block's 4,240 more cells and 2.80 mW. Most of the rest are
hold buffers (76 more). 30.2 % of the differentiator's cells are SLVT (15.2 % at 5 taps), so the block's SLVT share rises
from 19.0 to 20.3 %.

Worst paths and layout
----------------------

The five worst setup paths at SS and hold paths at FF in ``func`` are in ``worst-paths-1.2.rst`` (``make worst_paths``). The
worst setup path runs, as in 1.1, from ``dac_alarm[2]`` through two hold buffers to ``u_registers/alarm_sample[2]`` (+17.5 ps
against +39.9 ps on ``dac_alarm[3]`` in 1.1). The register is clocked from a free branch at 231.6 ps, and the hold buffers
take 208 ps of the 350 ps that the port's budget leaves. The worst hold path ends on a write data pin of spectrum bank 0 at
+7.3 ps. The routed layout is ``routed.png`` (``make routed_picture``); that of release 1.1 is ``routed-1.1.png``.

Project checks
--------------

Run in the working tree on the routed design of ``2340ae6``, each alone, in this order, except the floorplan checks, which
ran on the identical placed database of the first build:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - ``make check_floorplan``
     - pass: outline 108.432 x 151.740 um, core 104.112 um wide, 53.6 % at placement; 10 ``dac_*`` pins over the macros with
       M5 clear; 8 chains (736, 7 x 737), 10 shift paths between 11 clock branches. ``make check_floorplan_fault`` fails as
       it must (10 pins, from ``dac_alarm[0]``).
   * - ``make clock_tree``
     - pass: 265.5 ps (limit 350), skew 42.2 ps (limit 80); gated 227.7 to 263.2 ps, free 223.3 to 263.5 ps, SRAM
       259.1 to 265.5 ps
   * - ``make check_cells``
     - pass: SLVT 20.3 %, LVT 24.8 %, RVT 54.9 %; utilization 54.2 % without taps
   * - ``make hold_classes``
     - 1,112 hold buffers; one endpoint under 8 ps at FF in each mode, ``u_power/u_bank0`` ``wd_in[33]`` at +7.3 ps
   * - ``make scan_shift``
     - pass: 8 chains (736, 7 x 737)
   * - ``make reset_xsim``
     - pass on RTL and synthesized netlist
   * - ``make compare_views`` (views of ``331d37f``)
     - pass: 6,192 figures of 3,096 arcs within 10 ps; every arc within 0.6 ps at SS, 0.4 ps at TT, 0.3 ps at FF
   * - ``make compare_views_fault``
     - fails as it must on the moved arc
   * - ``make abutment`` (views of ``331d37f``)
     - pass: 52 of 52 pins on M4; flat setup +532.8 ps (SS), hold +78.5 ps (FF); through the views +532.2 and +78.8 ps;
       within 5.1 ps of flat on any bit (SS hold)
   * - ``make handoff``
     - pass: the hand-off set under ``build/handoff``, design commit ``2340ae6``
   * - ``make insertion_figures``, ``make breakdown``, ``make worst_paths``
     - the tables of ``doc/integration.rst``, ``breakdown-1.2.rst`` and ``worst-paths-1.2.rst``
   * - ``signoff run --early`` on the placed database
     - 5 of 5 passed

Open
----

- Hold at FF ends 0.7 ps under the ECO's aim of 8 ps on one SRAM write data pin (+7.3 ps); the target of 0 is met.
- Setup at SS is +17.5 ps, set by the hold buffers on ``dac_alarm[2]``; 1.1 had +39.9 ps on the same kind of path.

Clean checkout
--------------

``make signoff`` ran from a clone of the repository laid out beside the locked limits, with an empty ``HOME`` and the
Makefile's 8 threads, beside the other runs of this record. The clone was made at ``37674cb`` (the RTL, bench and flow of the
release) and built the flow there from an empty build folder; it was brought to ``84018d6`` before its flow ended, so that the
sign-off step read the committed views and record. The commits between change only the views, the sign-off record and
documents, which no flow stage reads.

``make signoff`` exited with 0 after 3 h 35 min (flow 2 h 33 min from synthesis to GDS, of which detailed routing 40 min and
the two ECO rounds 69 min, beside CI and other runs):

- the ECO ended at the working build's slack on the flow SDC (setup +17.1 ps, hold +7.3 ps);
- ``make views`` wrote the three views and the abstract byte for byte equal to those committed under ``views/``;
- ``signoff run signoff/tic.toml`` (``-j 4``): ``SIGNOFF PASS``, 30 checks passed, ``lock`` and ``rebuilt`` among them, and
  ``record`` with all 19 figures equal to ``runs/signoff.csv``;
- ``make compare_views``, ``scan_shift`` (736, 7 x 737), ``reset_xsim``, ``clock_tree`` (265.5 ps, 42.2 ps), ``check_cells``,
  ``hold_classes`` (1,112; one SRAM pin under 8 ps), ``abutment`` (views +532.2 / +78.8 ps) and ``handoff`` all passed with
  the figures of the working build.

CI (``.ci/run`` on a clean clone of ``8e0a38c`` with an empty ``HOME``) passed in 28.5 min beside the clean checkout's ECO.
