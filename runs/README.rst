Runs
====

Each row is one flow run that decided something. Figures at placement are at the SS corner with ideal clocks, scan flip-flops,
the RTL clock gates, 5 % derates and 30 ps setup uncertainty (``flow/report_timing.tcl``). Figures at the clock tree are the
flow's own, with ``scan_en`` free. Routed figures are those of ``signoff run signoff/tic.toml`` (worst over modes and corners).
SRAM timing rests on typical-only views, so every figure here is an estimate.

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
   * - clock tree, one free branch, 15 ps hold margin
     - clock tree
     - not recorded
     - not recorded
     - repaired, 3,673 buffers
     - not run
     - not run
     - 58,205 cells
     - `clock-tree.rst`_
   * - clock tree, four free branches, commit ``2d78d53``
     - global route
     - +0.002 (flow)
     - 0.000
     - +0.006 (flow)
     - 0
     - not run
     - 1,683 hold buffers
     - `clock-tree.rst`_
   * - first route, commit ``2d78d53``
     - GDS, sign-off FAIL
     - +0.075
     - 0.000
     - -0.0077
     - 0
     - 0
     - 55,193 cells
     - `first-route.rst`_
   * - ECO, commit ``878bc5c``
     - GDS, sign-off FAIL
     - +0.075
     - 0.000
     - +0.003
     - 0
     - 12,611 V1.M2.EN.2 and more (patches lost)
     - 55,434 cells
     - `signoff-pass.rst`_
   * - ECO, commit ``4a762f4``
     - GDS, SIGNOFF PASS
     - +0.075
     - 0.000
     - +0.003
     - 0
     - 0
     - 55,434 cells, 54.9 %
     - `signoff-pass.rst`_
   * - scan by branch, ECO margin 14 ps, outline 111.888 um (uncommitted flow)
     - GDS, sign-off FAIL
     - +0.089
     - 0.000
     - +0.010
     - 0
     - 0
     - 2,451 hold buffers, skew 90.4 ps
     - `closure.rst`_
   * - scan by branch, outlier trim, two ECO rounds, commit ``29b3df9``
     - GDS, SIGNOFF PASS
     - +0.087
     - 0.000
     - +0.0076
     - 0
     - 0
     - 54,677 cells, 1,146 hold buffers
     - `closure.rst`_
   * - release 1.1 candidate, RTL of ``1f2b0e0``, commit ``1f2b0e0``
     - GDS, sign-off FAIL (electrical)
     - +0.036
     - 0.000
     - +0.0079
     - 0
     - 0
     - 43,565 cells, 15,327 um² die
     - `release-1.1-candidate.rst`_
   * - release 1.1, scan inputs buffered, commit ``140d8c0``
     - GDS, SIGNOFF PASS
     - +0.040
     - 0.000
     - +0.0080
     - 0
     - 0
     - 43,517 cells, 1,036 hold buffers
     - `release-1.1.rst`_
   * - tap count, release 1.1 (TAPS 5) again to the clock tree, commit ``a2568c2``
     - clock tree
     - -0.010 (flow)
     - -0.010
     - not run
     - not run
     - not run
     - 43,144 cells
     - `tap-count-1.2.rst`_
   * - tap count, TAPS 9, RTL of ``1f2b0e0``
     - clock tree
     - +0.002 (flow); transmit +0.105 placed
     - 0.000
     - not run
     - not run
     - not run
     - 47,374 cells, 16,454 um² die
     - `tap-count-1.2.rst`_
   * - tap count, TAPS 11, RTL of ``1f2b0e0``
     - clock tree
     - +0.011 (flow); transmit +0.131 placed
     - 0.000
     - not run
     - not run
     - not run
     - 48,898 cells, 16,887 um² die
     - `tap-count-1.2.rst`_
   * - release 1.2, TAPS 9, commit ``2340ae6``
     - GDS, SIGNOFF PASS
     - +0.018
     - 0.000
     - +0.0073
     - 0
     - 0
     - 47,757 cells, 16,454 um² die, 1,112 hold buffers
     - `release-1.2.rst`_
   * - release 1.3 base, spare pool, flow ``feb21f0``
     - GDS, SIGNOFF PASS
     - +0.057
     - 0.000
     - +0.0059
     - 0
     - 0
     - 48,283 cells (736 spares), 883 hold buffers
     - `release-1.3.rst`_
   * - release 1.3 ECO ``ALARM_MASK``, commit ``057c517``
     - metal-only ECO, SIGNOFF FAIL
     - +0.055
     - 0.000
     - +0.0048
     - 0
     - 0 (router); 27 corner-spacing places, 6 M3.S.6
     - 48,283 cells, 46 spares used, 78 nets routed again
     - `release-1.3.rst`_
   * - release 1.3 ECO ``ALARM_MASK``, commit ``d2585ae``, other nets held as obstructions
     - metal-only ECO, SIGNOFF PASS (``--record``)
     - +0.055
     - 0.000
     - +0.0047
     - 0
     - 0
     - 48,283 cells, 46 spares used, 78 nets routed again
     - `release-1.3.rst`_
   * - release 1.4, RTL of ``873a979``, derived outline 108.000 um
     - GDS, set aside for its outline
     - +0.025 (flow)
     - 0.000
     - 0 violations (flow)
     - 0
     - 0 (router)
     - die 108.000 x 151.740 um
     - `release-1.4.rst`_
   * - release 1.4, commit ``d43a0b2``, release 1.2's outline kept
     - GDS, SIGNOFF PASS (``--record``)
     - +0.020
     - 0.000
     - +0.0075
     - 0
     - 0
     - 48,205 cells, 6,784 um² of cells
     - `release-1.4.rst`_

The cell count by unit of the latest synthesis is in ``cell_count_synth.rst``, the mutant survivors are in ``mutants.rst``,
``placed.png`` shows the placement of the TAPS 5 run, and ``routed-1.0.png`` the routed layout of commit ``29b3df9`` as the
flow's final report draws it (``make routed_picture``). The views and their comparison with flat timing are in ``views.rst``.
Cells, area and power of release 1.0 by unit, and what can be recovered, are in ``breakdown-1.0.rst`` (``make breakdown``), and
those of release 1.1 in ``breakdown-1.1.rst``. ``release-1.1.rst`` compares the two releases; ``worst-paths-1.0.rst`` and
``worst-paths-1.1.rst`` hold their worst paths. ``tap-count-1.2.rst`` is the count record that sets ``TAPS`` for release 1.2. ``routed-1.2.png`` shows release 1.2 (commit ``2340ae6``), ``routed-1.1.png`` release 1.1 (commit
``140d8c0``) and ``routed-1.0.png`` release 1.0. ``release-1.2.rst``, ``breakdown-1.2.rst`` and ``worst-paths-1.2.rst`` hold the
record of release 1.2. ``release-1.3.rst`` holds the base of release 1.3 with its spare pool, the routing attempts and failing sign-off of its
metal-only ECO, and the before-and-after table; ``worst-paths-1.3.rst`` holds the worst paths of its ECO revision. ``routed-1.3.png`` shows the ECO revision of release 1.3 (commit ``d2585ae``)
with the spare clusters framed, and ``routed-1.2.png`` release 1.2. ``release-1.4.rst`` holds the two repairs with their tests,
the kept outline and the layout of release 1.4, ``worst-paths-1.4.rst`` its worst paths, and ``routed.png`` shows it
(commit ``d43a0b2``) with the spare clusters framed.

.. _first-placement.rst: first-placement.rst
.. _clock-tree.rst: clock-tree.rst
.. _first-route.rst: first-route.rst
.. _signoff-pass.rst: signoff-pass.rst
.. _closure.rst: closure.rst
.. _release-1.1-candidate.rst: release-1.1-candidate.rst
.. _release-1.1.rst: release-1.1.rst
.. _tap-count-1.2.rst: tap-count-1.2.rst
.. _release-1.2.rst: release-1.2.rst
.. _release-1.3.rst: release-1.3.rst
.. _release-1.4.rst: release-1.4.rst
