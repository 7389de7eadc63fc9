Liberty views within 10 ps of extracted timing
=============================================

The views of commit ``4a762f4`` read hold across an abutted joint 27.0 ps more optimistic than flat timing at SS (41.2 ps on one
bit) and setup 13.9 ps (``make abutment``). Compared arc by arc with flat timing of the routed block (clk slew 12 ps, data slew
15 ps, the SDC's loads, the chip's 5 % applied to the clock-to-output tables), the old SS view was off by up to 28.2 ps on
setup constraints and up to 59.8 ps on minimum clock-to-output (``dac_*``), and by about half as much at FF.

Causes
------

- ``write_timing_model`` sets every derate aside while it builds the model, together with the port delays and loads (OpenSTA,
  ``MakeTimingModel::saveSdc``). Data paths and the capture clock were both underated, not only the insertion delay in the
  check arcs.
- One clock-to-output arc served early and late. Without derates the early path is still faster, because the timer takes the
  lower end of the pin capacitance ranges for it: up to 17.6 ps at SS, 12.4 at TT and 9.3 at FF.
- The output loads were set after the parasitics were read, so the table added the driver's delay at the SDC's load on top of
  the pin's own (``dac_valid``: 398.3 ps in the table at 1.44 fF, 394.6 ps flat at 20 fF).
- The check arcs were single values at zero input slew, and no arc had a clk slew axis (about 0.35 ps and 0.28 ps per ps).

Driving cells (already left out), mixed corners (one session a corner), reconvergence credit (none on port paths) and the
mean-arrival reference of the port budgets were checked and contribute nothing.

Fix
---

``scripts/timing_views.tcl`` keeps only the cell, pins, buses and capacitances of ``write_timing_model`` and writes every arc
from the timer, one corner a session. Setup and hold arcs are the worst derated data path against the early or late capture
clock, tabled over clk slew and input slew. Each output gets a late and an early clock-to-output arc, underated and tabled over
clk slew and load, told apart by ``sdf_cond`` so that OpenSTA keeps both. The chip derates the clock-to-output arcs and no check
arc (``doc/integration.rst``, Timing through the views).

Three ways were tried on the database of ``4a762f4``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Views
     - Worst view minus flat at SS
   * - ``write_timing_model`` as before
     - -28.2 ps setup, +59.8 ps min clock-to-output
   * - derated path figures, one clock-to-output arc at the midpoint of late and early
     - 0.5 ps on checks, -9.3 and +8.4 ps on clock-to-output
   * - derated path figures, separate late and early arcs (kept)
     - 0.8 ps

Check
-----

``make compare_views`` (``scripts/compare_views.py``) reads each view with its own Liberty parser, applies the chip's rule and
compares every arc with a flat session per corner (routed netlist, SPEF, the SDC's derates, loads and case analysis) at two
conditions, clk 12 ps with data 15 ps and clk 50 ps with data 60 ps. On the release design (commit ``1556dd9``)::

    corner group        ports figures   setup    hold     max     min  result
    SS     all            258    2064    -0.8    +0.8    -0.1    -0.1  pass
    TT     all            258    2064    -0.7    +0.6    -0.1    -0.1  pass
    FF     all            258    2064    -0.5    +0.4    -0.1    -0.1  pass
    COMPARE VIEWS PASS: 6192 figures of 3096 arcs within 10 ps

On a view with the SS hold arc of ``west_pkt_data[3]`` moved by 11 ps (``tests/cases/views/moved_arc.txt``, ``make
compare_views_fault`` on the release design) it fails on that arc alone::

    SS     west_*          52     416    -0.6   +11.3       -       -  FAIL
    SS sharp west_pkt_data[3] rise hold: view 178.0 ps, flat 166.9 ps, +11.0 ps
    SS slow west_pkt_data[3] rise hold: view 180.2 ps, flat 168.9 ps, +11.3 ps
    COMPARE VIEWS FAIL: 2 figures

On the database of ``4a762f4``, a missing TT view gave ``COMPARE VIEWS FAIL: the TT view is missing``.

Abutment
--------

``make abutment`` on the release design: 52 of 52 pins match on M4. Worst slack across the joint, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner, check
     - Flat
     - Through the views
     - Flat minus views
     - Worst bit
   * - SS setup
     - +518.3
     - +517.0
     - +1.3
     - +0.7
   * - SS hold
     - +151.0
     - +153.6
     - -2.6
     - -3.8
   * - FF setup
     - +743.9
     - +743.1
     - +0.7
     - +0.4
   * - FF hold
     - +71.8
     - +73.8
     - -2.0
     - -3.0

The views still read hold a few ps optimistic across the joint: each input's wire inside the block (about 10.6 fF on
``west_pkt_data[13]``) is lumped into one pin capacitance, so the east neighbour's driver is timed against it without the wire's
resistance.

Not checked: output arcs away from the SDC's loads (5 and 20 fF) except through the abutment, the views with another timer than
OpenSTA, and ``shift`` mode, which has no views.
