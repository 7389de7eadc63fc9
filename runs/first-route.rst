First route and sign-off run
============================

The first pass through routing and GDS (flow of commit ``2d78d53``, TAPS 5) and the first whole
``signoff run signoff/tic.toml``. Global routing had no overflow (M2 31 %, M3 37 %, M4 and M5 7 % of their resources), and the
detailed router reached no violations in its fifth iteration, in 19 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 12221.
    [INFO DRT-0199]   Number of violations = 928.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

Setup, clocks, constraints, exceptions, routing, DRC, LVS, grid, placement, macros, bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Value
     - Note
   * - setup slack, func SS
     - +75.0 ps
     - shift SS +5.44 ns
   * - hold slack
     - -7.7 ps (SS), -4.7 ps (FF)
     - four endpoints at FF, worst ``dac_alarm[3]`` to ``alarm_sample[3]``
   * - clock latency, skew
     - 239 ps mean at SS, 54 ps
     - signoff's figures; clock slew 35.8 ps
   * - cells as placed
     - 55,193
     - 50,443 logic cells; synthesis 53,641
   * - utilization
     - 54.8 %
     - cells, taps and macros over the core
   * - wire length
     - 228,023 um
     - 511,050 vias
   * - DRC
     - 0 violations
     - the deck ran on 39 of 192 windows; 16,494 markers in 15 rules that stock blocks break too

Failures and their causes:

- ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``, ``power``, ``ir`` and ``parasitics`` could not run. The
  branch-balance buffers were inserted with the same name for the cell and its output net (``clk_pad``), and the tool numbers
  both alike, so the final netlist declares ``clk_pad4916`` twice::

      ERROR: Cannot add cell `\clk_pad4916' because a signal with the same name was already created

  Fix: the cells are named ``clk_pad_buffer``.
- ``electrical``: the eight ``scan_out`` ports met logic with no buffer. Global placement removes buffers and buffers the ports
  again, but not the tied-off ``scan_out``, so the stitcher tied the chain ends straight to the ports. Fix: the stitcher places
  a buffer at each such port.
- ``slack``: the flow chose the register for the mean clock arrival at the clock tree, and routing moved the mean by a few ps,
  so the hold repair at global route left four input paths short. Fix: a post-route stage (``flow/eco.tcl``) extracts the
  routed parasitics, reads the SDC again, repairs hold with a margin of 8 ps and routes every signal net again along its
  guide. Routing only the touched nets again stopped the router on untouched nets (``pin not visited``, then a crash).
- ``record``: no ``runs/signoff.csv`` yet.

Project checks on the same database
-----------------------------------

``make clock_tree`` on ``6_final.odb`` with the flow's extracted SPEF: insertion delay 270.9 ps, skew 55.9 ps at SS (gated
227 to 271 ps, free 215 to 253 ps, SRAM pins 254 to 260 ps). ``make check_cells``: SLVT 27.0 % of 55,193 cells, utilization
54.4 % without taps. ``make scan_shift`` did not run, for the same duplicate name.

The abutment check passed: all 52 west pins meet their east partners on M4 on the same track, and every path across the joint
has positive slack through the views and flat (worst hold 83.3 ps through the FF views, 66.1 ps flat). The views read hold
across the joint 17 to 27 ps more optimistic than flat timing at the worst path, and 57 ps on one bit at SS, against the 10 ps
that the views must match. The largest gaps are on ``east_obs_valid`` and ``east_obs_data[4]``, whose registers ended scan
chains and also drove the long route to ``scan_out``. Fix: no chain ends on a register that drives an output port.
