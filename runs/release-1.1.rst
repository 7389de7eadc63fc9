Release 1.1
===========

Release 1.1 is commit ``2968b9f``: the RTL frozen at commit ``1f2b0e0`` built by the flow of commit ``140d8c0`` (``make
final``, 8 threads), with the hand-off views committed in ``2968b9f`` and the sign-off record of ``555bc8f``. It recovers area and power in the FFT with
function, latency and throughput unchanged (specification, sections FFT Structure and Size), on an outline derived again from
the new synthesis. Against the 1.1 candidate (``release-1.1-candidate.rst``) the only change is a port buffer on each scan
input (``flow/scan_stitch.tcl``), which closes the electrical item that the candidate missed. The views were then written
again with no capacitance on their output pins (see "Views" below).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run signoff/tic.toml --record`` (``555bc8f`` and again on ``2968b9f``, 8 threads)
     - ``SIGNOFF PASS``, 29 checks passed; not applicable: frozen, antenna, levels, faults, record. The record is
       ``runs/signoff.csv``; the run on ``2968b9f`` wrote it again unchanged. A first ``--record`` run failed only the
       pending row of ``port_buffers``, whose item now passed; the row was then removed.
   * - ``signoff run signoff/tic.toml --release`` (``555bc8f`` and again on ``2968b9f``, 8 threads)
     - ``SIGNOFF PASS``, 30 checks passed, release bars applied, pending list empty; not applicable: frozen, antenna,
       levels, faults
   * - locked bench alone (in the ``--release`` run)
     - mutants 27 of 30 (90 %, bar 85) and 20 of 20 in control (bar 70); coverage 97.8 % of lines and 97.9 % of
       branches (bar 90)
   * - ``make signoff`` from a clean clone, empty ``HOME``, 6 threads
     - see "Clean checkout" below

The three surviving mutants are the three behaviours that survived in 1.0 (``mutants.rst``), drawn again from the changed text:
number 0 (classifier queue entry 2 loaded as a first item), 11 (FFT bin validity with the advance stuck at 1) and 17 (chip
enable of spectrum bank 0 stuck at 1). The reasons given in ``mutants.rst`` for 0, 9 and 15 apply to them unchanged; they were
not proved formally.

Before and after
----------------

Release 1.0 is commit ``1556dd9`` (flow of ``29b3df9``); its figures come from its ``--release`` run, ``breakdown-1.0.rst``,
``closure.rst`` and ``worst-paths-1.0.rst``. Release 1.1 figures come from the runs named in the last column, all on the
routed design of ``140d8c0``. Power, IR drop and every figure that includes the SRAMs rest on their typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Figure
     - 1.0
     - 1.1
     - 1.1 run
   * - cells at synthesis (``tic_fft``)
     - 53,641 (26,552)
     - 43,284 (15,945)
     - ``make synth``, sign-off ``size``
   * - cells as placed, taps, decap and fill aside
     - 54,677
     - 43,517
     - sign-off ``placement``
   * - standard cell area (um²)
     - 7,313.3
     - 6,163.9
     - sign-off ``placement``
   * - flip-flops
     - 5,855
     - 5,743
     - sign-off ``size``
   * - die (um)
     - 111.888 x 156.870, 17,552 um²
     - 104.544 x 146.610, 15,327 um²
     - sign-off ``placement``
   * - utilization (with taps)
     - 54.7 %
     - 54.8 %
     - sign-off ``placement``
   * - power at TT, total (estimate)
     - 58.065 mW
     - 53.031 mW
     - sign-off ``power``
   * - power of the logic and clock tree, SRAMs apart
     - 23.569 mW
     - 18.534 mW (-21.4 %)
     - ``make breakdown``
   * - of which ``tic_fft``
     - 11.293 mW
     - 6.896 mW
     - ``make breakdown``
   * - of which the clock tree (trunk, branches, SRAM buffers)
     - 3.843 mW
     - 3.310 mW
     - ``make breakdown``
   * - SRAMs (estimate)
     - 34.496 mW
     - 34.497 mW
     - ``make breakdown``
   * - setup at SS, worst (``func``)
     - +87.4 ps
     - +39.9 ps
     - sign-off ``slack``
   * - hold at FF, worst (both modes)
     - +7.6 ps
     - +8.0 ps
     - sign-off ``slack``
   * - setup at SS in ``shift``
     - +5.401 ns
     - +5.426 ns
     - sign-off ``slack``
   * - insertion delay and skew at SS
     - 274.6 ps (estimate, latest SRAM pin), 61.2 ps
     - 280.0 ps (estimate, latest SRAM pin), 57.8 ps
     - ``make clock_tree``
   * - clock skew (sign-off)
     - 53.2 ps
     - 52.4 ps
     - sign-off ``clocks``
   * - port skew at SS
     - 31.3 ps
     - 29.3 ps
     - sign-off ``clocks``
   * - static IR drop, VDD and VSS (estimate)
     - 1.82 %, 1.72 %
     - 1.82 %, 1.72 %
     - sign-off ``ir``
   * - SLVT share of cells
     - 27.3 %
     - 19.0 %
     - ``make check_cells``
   * - hold buffers: scan, SRAM inputs, functional, mixed
     - 1,146: 231, 129, 783, 3
     - 1,036: 48, 164, 819, 5
     - ``make hold_classes``
   * - hold buffers by stage: tree, global route, ECO
     - 953, 14, 182 (two ECO rounds)
     - 922, 19, 95 (two ECO rounds)
     - flow logs (RSZ-0032)
   * - wire length, vias
     - 227,981 um, 506,970
     - 188,690 um, 416,586
     - sign-off ``routing``
   * - flow run time
     - about 80 min, synthesis to GDS, 8 threads
     - 62 min synthesis to GDS (candidate, 8 threads, alone); 74 min placement to GDS beside a 6-thread run
     - stage stamps

The insertion delay of ``make clock_tree`` is the clock arrival at the latest SRAM clock pin (``u_power/u_bank0`` in 1.1), and
rests on the SRAMs' typical-only views, so it is an estimate; the registers' latest arrival is 275.5 ps. The views' maximum
and mean insertion delays for the chip are in ``doc/integration.rst``.

By unit
-------

Placed cells (flow buffers with the unit that they serve) and power at TT, from ``breakdown-1.0.rst`` and
``breakdown-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Unit
     - Cells 1.0
     - Cells 1.1
     - Area 1.0 (um²)
     - Area 1.1 (um²)
     - Power 1.0 / 1.1 (mW)
   * - tic_fft
     - 25,489
     - 15,681
     - 3,531.3
     - 2,426.2
     - 11.293 / 6.896
   * - tic_lane (4)
     - 8,785
     - 8,682
     - 1,165.3
     - 1,157.5
     - 2.777 / 2.647
   * - tic_registers
     - 4,235
     - 4,239
     - 548.6
     - 549.6
     - 0.691 / 0.692
   * - tic_update
     - 3,947
     - 4,149
     - 478.6
     - 500.9
     - 0.435 / 0.437
   * - tic_power
     - 4,015
     - 4,094
     - 532.7
     - 541.6
     - 0.648 / 0.655
   * - tic_diff
     - 1,970
     - 1,971
     - 326.9
     - 327.0
     - 1.556 / 1.573
   * - tic_tx
     - 1,669
     - 1,623
     - 271.5
     - 268.2
     - 1.538 / 1.547
   * - tic_classifier
     - 1,138
     - 1,117
     - 158.5
     - 157.1
     - 0.208 / 0.208
   * - tic_obs_port
     - 632
     - 604
     - 81.3
     - 80.0
     - 0.375 / 0.359
   * - tic_packet_port
     - 239
     - 238
     - 32.6
     - 32.6
     - 0.124 / 0.125
   * - SRAM wrappers (buffers at their pins)
     - 251
     - 295
     - 18.3
     - 21.6
     - 0.071 / 0.081
   * - scan enable tree
     - 193
     - 176
     - 22.5
     - 20.4
     - 0.001 / 0.001
   * - clock tree
     - 376
     - 376
     - 67.5
     - 67.6
     - 3.843 / 3.310
   * - tie cells
     - 1,724
     - 259
     - 75.4
     - 11.3
     - 0.000 / 0.000

The FFT gives up 9,808 placed cells and 4.4 mW. The clock tree keeps its cell count with 11 branches in place of 9; its power
falls by 0.53 mW, of which the split gates of stages 3 and 4 (0.451 mW against 0.894 mW for the two gates of 1.0) give 0.44 mW.
``tic_update`` and ``tic_power`` grew slightly at synthesis (4,183 to 4,424 and 4,076 to 4,118 cells) with unchanged RTL; the
synthesis script changed with 1.1 (``flow/synth.tcl``), and the growth was not traced further.

Aims
----

Both aims of this release are met: 43,517 cells as placed against at most 50,000, and 18.534 mW for the logic and clock tree at
TT against at most 21.212 mW (10 % under 1.0's 23.569 mW), 21.4 % under 1.0.

Worst paths and layout
----------------------

The five worst setup paths at SS and hold paths at FF in ``func`` are in ``worst-paths-1.1.rst`` (``make worst_paths``), with
their start and end units. The routed layout is ``routed.png`` (``make routed_picture``, the flow's final report drawing of the
routed design of ``140d8c0``); that of release 1.0 is ``routed-1.0.png``.

Project checks
--------------

Run in the working tree on the routed design of ``140d8c0``, each alone, in this order:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - ``make check_floorplan``
     - pass: outline 104.544 x 146.610 um, 53.8 % at placement; 14 ``dac_*`` pins over the east spectrum bank with M5 clear;
       8 chains (717, 7 x 718), 10 shift paths between 11 clock branches. ``make check_floorplan_fault`` fails as it must.
   * - ``make clock_tree``
     - pass: 280.0 ps (limit 350), skew 57.8 ps (limit 80); gated 233.9 to 265.5 ps, free 222.2 to 275.5 ps, SRAM
       259.1 to 280.0 ps
   * - ``make check_cells``
     - pass: SLVT 19.0 %, LVT 26.7 %, RVT 54.3 %; utilization 54.4 % without taps
   * - ``make hold_classes``
     - 1,036 hold buffers; one endpoint under 8 ps at FF in each mode, a shift path at +8.0 ps (rounded)
   * - ``make scan_shift``
     - pass: 8 chains (717, 7 x 718)
   * - ``make reset_xsim``
     - pass on RTL and synthesized netlist
   * - ``make compare_views`` (views of ``2968b9f``)
     - pass: 6,192 figures of 3,096 arcs within 10 ps; every arc within 0.5 ps at SS, 0.4 ps at TT, 0.3 ps at FF
   * - ``make compare_views_fault``
     - fails as it must on the moved arc
   * - ``make abutment`` (views of ``2968b9f``)
     - pass: 52 of 52 pins on M4; flat setup +559.4 ps (SS), hold +71.9 ps (FF); through the views +558.4 and +72.1 ps;
       views within 0.7 ps of flat on the worst bit, 3.5 ps on any bit (SS hold)
   * - ``make handoff``
     - pass: the hand-off set under ``build/handoff``
   * - ``make insertion_figures``
     - the table of ``doc/integration.rst``

Views
-----

On the views of ``3f70743``, ``make abutment`` read hold across the joint 27.4 ps more optimistic through the views than flat on
one bit (``obs_chain[2]``) at SS and 16.9 ps at FF, while ``make compare_views`` found every arc within 0.5 ps. The detailed
path of that bit showed why: through the views the joint net carried 7.5 fF, of which 6.8 fF was the capacitance that
``write_timing_model`` gives the output pin ``east_obs_chain[2]`` (the block's own net from its port buffer to the pin), and the
timer looked the clock-to-output tables up at that sum. The tables are timed flat with the block's wire in place, so the wire
counted twice: the early arrival at the joint came 16 ps late (397.3 against 381.4 ps) and its transition was 85.6 against
39.8 ps, which lowered the capture's hold requirement by a further 11.5 ps. ``make compare_views`` missed it because it read the
tables at the flat load alone. Release 1.0's output pins stated at most 1.35 fF, so its views carry the same error, a few ps;
1.0 is left as signed off.

``scripts/timing_views.tcl`` now writes a capacitance of 0 on every output pin and fails unless it did so for all 125, and
``scripts/compare_views.py`` looks the tables up at the flat load plus the view's pin capacitance, as a timer does. On the views
of ``3f70743`` the new comparison fails with 40 figures over 10 ps (every ``east_obs_chain`` arc, up to +14.9 ps at TT); on those
of ``2968b9f`` it passes, and ``make abutment`` then reads every bit within 3.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make abutment``, flat minus views (ps)
     - views of ``3f70743``
     - views of ``2968b9f``
   * - SS hold, worst bit / any bit
     - -3.7 / -27.4
     - -0.7 / -3.5
   * - FF hold, worst bit / any bit
     - -1.8 / -16.9
     - -0.3 / -3.0
   * - SS setup, worst bit / any bit
     - +1.9 / +0.8
     - +1.0 / -0.1

Open
----

- Hold at FF ends at the ECO's margin of 8 ps on one shift path (+7.99 ps).
- Release 1.0's views keep their output pin capacitances (see "Views").

Clean checkout
--------------

``make signoff`` ran from a clone of the repository laid out beside the locked limits, with an empty ``HOME``, a ``PATH`` of the
system folders only and ``NUM_CORES=6``, beside other runs on the same machine. The clone was made at ``140d8c0`` and built the
flow from synthesis to GDS there (``make final``, 90 min). It was then brought to ``555bc8f`` and later to ``2968b9f``; the
commits between change only the views, the view scripts, the sign-off record, ``signoff/pending`` and documents, which no flow
stage reads, so no stage of the flow ran again. ``make signoff`` ran once at each of the two commits, 30 and 31 min, and both
exited with 0. At ``2968b9f``:

- the flow's ECO had ended at the same slack as the working build's (setup +26.8 ps, hold +8.0 ps on the flow SDC);
- ``make views`` ran again, since its script changed, and wrote views and an abstract byte for byte equal to those committed
  under ``views/``;
- ``signoff run signoff/tic.toml`` (``-j 4``): ``SIGNOFF PASS``, 30 checks passed, ``lock`` and ``rebuilt`` among them, and
  ``record`` with all 19 figures equal to ``runs/signoff.csv``;
- ``make compare_views``, ``scan_shift``, ``reset_xsim``, ``clock_tree`` (280.0 ps, 57.8 ps), ``check_cells``,
  ``hold_classes`` (1,036), ``abutment`` (views +558.4 / +72.1 ps, within 3.5 ps of flat on any bit) and ``handoff`` all passed
  with the figures of the working build.

The routed databases of the two builds differ in their bytes (sha256 ``6e8a8fd0`` in the clone, ``1202914c`` in the working
tree), since a database holds the paths of its build; their figures above are equal.
