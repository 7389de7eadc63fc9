Runs
====

Each row is one flow run that decided something. Figures at placement are at the SS corner with ideal clocks, scan flip-flops,
the RTL clock gates, 5 % derates and 30 ps setup uncertainty (``flow/report_timing.tcl``). Hold, overflow and DRC are not
measured before routing. SRAM timing rests on typical-only views, so every figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 10 10 10 16

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - placement, TAPS 9, commit ``0cbf8c6``
     - placement
     - 0.000 (worst +0.125)
     - 0.000
     - not run
     - not run
     - not run
     - 55,347 cells
     - `first-placement.rst`_
   * - placement, TAPS 5, commit ``a5650a5``
     - placement
     - 0.000 (worst +0.104)
     - 0.000
     - not run
     - not run
     - not run
     - core 107.73 x 152.55, 51,413 cells
     - `first-placement.rst`_

The cell count by unit of the latest synthesis is in ``cell_count_synth.rst``, and ``placed.png`` shows the placement of the
TAPS 5 run.

.. _first-placement.rst: first-placement.rst
