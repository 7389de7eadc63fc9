Release 1.3: spare pool and the alarm-mask ECO
==============================================

The base of release 1.3 is the RTL of ``2340ae6`` built by the flow of commit ``feb21f0`` and later, with the spare pool of
``flow/spares.tcl`` (specification, section Spare cells). The ECO revision applies ``eco/alarm_mask`` to the base's routed
database (specification, section Metal-only changes). SRAM timing, power and IR drop rest on typical-only views, so those
figures are estimates.

Base
----

``make final`` (8 threads), then ``make views commit_views REVISION=base`` and ``signoff run signoff/tic.toml --record``:
``SIGNOFF PASS tic: 29 passed``. The first whole run failed only ``record``, because setup slack moved from the 1.2 record
(``setup_slack_ns: 0.056914, recorded as 0.017514``); ``--record`` renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (``84018d6``)
     - 1.3 base
   * - cells as placed (sign-off)
     - 47,757
     - 48,283, of which 736 spares
   * - spare pool
     - none
     - 46 clusters: 92 SDFHx1, 138 NAND2x1, 138 NOR2x1, 92 INVx1, 46 each AOI22x1, OAI22x1, BUFx2, HB4xp67, TIELOx1, TIEHIx1
   * - cell area, utilization
     - 6,732 um², 54.6 %
     - 6,801 um², 55.1 % (with taps; starting 54.0 % without the pool, 54.6 % with it)
   * - setup at SS (func), hold at FF
     - +17.5 ps, +7.3 ps
     - +56.9 ps, +7.9 ps func and +5.9 ps shift
   * - insertion, skew at SS (``make clock_tree``)
     - 265.5 ps (estimate), 42.2 ps
     - 268.1 ps (estimate), 42.6 ps
   * - port skew, IR drop, SLVT share
     - 22.0 ps, 1.82 %, 20.3 %
     - 21.7 ps, 1.82 % (estimate), 20.1 %
   * - power at TT (estimate)
     - 55.8 mW
     - 56.0 mW
   * - hold buffers (``make hold_classes``)
     - 1,112
     - 883
   * - wire length
     - 204,464 um
     - 206,509 um
   * - scan chains (``make scan_shift``)
     - 736, 7 x 737
     - 748 and 749 (spare flip-flops included), 8 of 8 pass

Project checks on the base, all passed: ``make check_floorplan`` on 3_place.odb and 6_final.odb (pool held by master and
place, every unit's cells within 12.7 um of a cluster), ``make check_floorplan_fault`` (fails on the moved and the resized
spare, and on the M5 obstruction), ``make scan_shift``, ``make clock_tree``, ``make check_cells``, ``make reset_xsim``,
``make compare_views`` (6,192 figures of 3,096 arcs within 10 ps), ``make abutment`` (flat setup +515.9 ps at SS, hold +79.5 ps
at FF, through the views within 1.6 ps). Hold at FF stays under the 8 ps aim on one func and two shift endpoints. The flow ran
beside other runs: floorplan to GDS about 2 h 25 min, of which detailed route 38 min and the timing ECO 78 min.

ECO
---

The patch (``rtl.patch``, ``model.patch``, ``tb.patch``) passes the bench: 12 of 12 runs, the four planted mask faults fail
``bench``, mutants 27/30 and 20/20, coverage 98.1 % lines and 98.2 % branches (``signoff run signoff/tic_alarm_mask.toml --only``
on the patched sources). The gate list of ``eco.tcl`` applied to the base's placed database was proved equal to the patched
RTL's synthesis by ``signoff --only equiv`` (6 of 6 items), and the unpatched base failed it on the five new registers.

The ECO used 46 spares (5 SDFHx1, 15 NAND2x1, 11 NOR2x1, 11 INVx1, 4 OAI22x1) and touched 78 nets. Routing:

- Touched nets only: ``[ERROR DRT-1231] Pin u_registers/centre_field\[8\]$_SDFFE_PP1P_/SI does not have access point``, on a
  net that the ECO did not touch. The remedy did not run, because ``eco_route.tcl`` looks for the message text in the error,
  which carries only the ID, and for another wording. ``eco_route.tcl`` now reads the pins from the stage's log (the pattern
  matches the line above) and stops on any DRC violation, but the ECO has not been run again with it.
- Every signal net (49,831) routed again with the clock nets kept: ``80 DRC violations``. The stage does not stop on DRC, so
  it went on to the final report and GDS.

The ECO revision is therefore not signed off, and neither its views, its ``signoff run``, ``make route_diff`` nor its project
checks were run. Release 1.2 stays the signed-off release. Next: run the ECO again with the corrected remedy and bound
``nets_rerouted`` by that attempt (DR-43).
