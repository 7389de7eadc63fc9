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

``signoff run signoff/tic.toml --release`` on the same base database (checkout ``057c517``, whose changes touch no base
input): ``SIGNOFF PASS tic: 30 passed``, with the figures of the record.

ECO
---

The patch (``rtl.patch``, ``model.patch``, ``tb.patch``) passes the bench: 12 of 12 runs, the four planted mask faults fail
``bench``, mutants 27/30 and 20/20, coverage 98.1 % lines and 98.2 % branches. The gate list of ``eco.tcl`` applied to the
base's placed database was proved equal to the patched RTL's synthesis by ``signoff --only equiv`` (6 of 6 items), and the
unpatched base failed it on the five new registers; the routed ECO passes ``equiv`` and ``rtl`` in its own sign-off below.

Spares used by ``eco.tcl`` (46 of 736) and left, by type:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Spare
     - used
     - left
   * - SDFHx1 (mask and strobe registers)
     - 5
     - 87
   * - NAND2x1
     - 15
     - 123
   * - NOR2x1
     - 11
     - 127
   * - INVx1
     - 11
     - 81
   * - OAI22x1
     - 4
     - 42
   * - AOI22x1, BUFx2, HB4xp67
     - 0
     - 46 each
   * - TIELOx1, TIEHIx1 (ties of the clusters)
     - 0
     - 46 each

The edits touch 78 nets (40 new, 38 existing). Routing attempts, in the order that the stage takes them now, with the run
of each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Result
   * - touched nets in the database, DRT-1231 remedy (``25b92cb``)
     - previous session: stopped on ``DRT-1231`` (``u_registers/centre_field[8]`` ``SI``), the remedy did not fire. This
       session, with the pins read from the router's own log: no DRT-1231, but the router reworked neighbours' wires across
       the die, with 451 violations after its first pass and 80 after its second; stopped by hand at 38 min.
   * - every signal net again, clock nets kept (``edc9baa``)
     - previous session: 80 DRC violations left, 49,831 nets routed again.
   * - touched nets only, every other net held as special wires in a scratch session, M2 to M7 (trial, not committed)
     - 0 router violations after 6 passes, 12 min; 78 nets changed, M1 to M7 and V1 to V6.
   * - the same on M2 to M5 (``057c517``)
     - ``make eco_alarm_mask``: 0 router violations after 6 passes (527, 34, 34, 10, 10, 0), detailed route 7 min 15 s,
       stage 18 min with final report and GDS. ``make route_diff``: 40 new and 38 rerouted signal nets, no clock net
       changed, layers changed M1 to M5 and V1 to V4. Sign-off below: ``frozen`` and every goal pass, but ``routing``
       finds 27 corner-spacing places (M2 4, M3 22, M4 1) between new wires or the router's patches and held wires,
       and ``drc`` 6 markers of M3.S.6 at the same places.
   * - rounds: each round's corner-spacing places (``scripts/eco_corner_check.py``, which finds exactly the 27 places of
       the sign-off on that database) routed again with a keep-out in the gap (trial)
     - round 2 stuck at one short against a held net; stopped.
   * - rounds with the held corner grown in the scratch session (trial)
     - 27, 17, 12 places on 20, 10, 9 nets: the places recur at the same pins; stopped.
   * - rounds routing both nets of each place again, no clock, non-default-rule or above-M5 net (``de4fbe0``)
     - round 1: 78 nets, 27 places on 20 nets; round 2: 46 nets, 24 places on 32 nets, nearly all new places along the
       held nets routed again; stopped, not converging.
   * - touched nets only, every other net's shapes held as obstructions, M2 to M5 (trial on this stage's patched DEF, then
       ``d2585ae``)
     - trial: 0 router violations after 7 min 51 s, ``eco_corner_check.py`` 0 places. Stage (``make eco_alarm_mask``,
       ``d2585ae``): one round, 78 nets, 0 router violations after 6 min 18 s of detailed route, 0 corner-spacing places;
       stage 18 min with final report and GDS. ``make route_diff``: 40 new and 38 rerouted signal nets, no clock net
       changed, layers changed M1 to M5 and V1 to V4.

The router keeps the layers' minimum spacing on one axis at these places (18 nm on M3) and leaves the other at 0 to 7 nm,
so the corner is 18 to 19.3 nm from the held corner where the rule asks 20 nm (40 on M4). It does so only against held
(special) wires: the base, routed with every net its own, has no such place.

On the M2-to-M5 route held as special wires (``057c517``), ``signoff run signoff/tic_alarm_mask.toml --record`` gave
``SIGNOFF FAIL``, 29 passed, ``routing`` (27 corner-spacing places: M2 4, M3 22, M4 1) and ``drc`` (6 markers of M3.S.6)
failed; setup +55.0 ps, hold +4.8 ps, wire 207,821 um.

On the route held as obstructions (``d2585ae``), with its views committed under ``views/`` (``make views commit_views
REVISION=alarm_mask``), ``signoff run signoff/tic_alarm_mask.toml --record``: ``SIGNOFF PASS tic-alarm_mask: 31 passed``
(``routing``, ``drc``, ``frozen``, ``goals`` and ``faults`` among them; the four planted mask faults fail ``bench``), and
``runs/signoff.csv`` holds its 17 rows under ``tic-alarm_mask``. ``signoff/pending`` is empty. Figures of that run and of
the project checks on the same database, all of which passed:

- setup +54.8 ps at SS (func), +5.437 ns (shift); hold +4.7 ps at FF (both modes); ``make hold_classes``: 883 hold buffers,
  2 func and 3 shift endpoints under the 8 ps aim (a scan input and an FFT line register, as in the base);
- cells added, removed, resized and moved 0, nets routed again 78 (goal 78), M6 to M9 and V5 to V8 unchanged
  (``[frozen] layers``); base layers, ports, pins, pin order and outline unchanged; router and DRC violations 0;
- wire 207,778 um, power 56.0 mW (estimate), IR drop 1.82 % (estimate), port skew 21.8 ps, clock skew 41.4 ps;
- ``make clock_tree`` 268.1 ps (estimate) and 42.6 ps; ``make check_cells`` SLVT 20.1 %, utilization 55.1 %;
  ``make check_floorplan`` on the ECO's 6_final.odb (pool held by master and place); ``scan_shift`` (5 chains of 748, 3 of
  749); ``reset_xsim`` (patched RTL and its synthesis); ``compare_views`` (6,192 figures within 0.6 ps at SS, 0.5 at TT,
  0.3 at FF); ``abutment`` (flat +516.0 ps setup at SS, +79.3 ps hold at FF, views within 1.6 ps, 3.9 ps on one bit).
  ``scan_shift``, ``reset_xsim``, ``compare_views`` and ``abutment`` ran as the Makefile's recipes, called directly beside
  the sign-off run, because their make targets rebuild ``build/eco`` that the sign-off run was reading.
- ``tic.lef`` is byte for byte the base's and release 1.2's.

``scripts/handoff.py --revision alarm_mask`` (the recipe of ``make handoff REVISION=alarm_mask``, called directly for the
same reason): ``handoff: PASS``, 10 files with their checksums, design commit ``d2585ae``; mean register clock arrival 243.4
ps at SS in both modes, reference pin ``u_registers/skew[8]$_SDFF_PP0_/CLK``.

``signoff run signoff/tic_alarm_mask.toml --release`` (checkout ``6b5d0bb``): ``SIGNOFF PASS tic-alarm_mask: 32 passed``,
``record`` with the figures above equal to ``runs/signoff.csv``, ``signoff/pending`` empty. With the base's ``--release``
above, release 1.3 is signed off.

Before and after
----------------

Release 1.2 from ``release-1.2.rst``; the base from its record run (``dc4f99e``); the ECO from its passing sign-off run
with obstructions (``d2585ae``). Power, IR drop and insertion delay rest on the SRAMs' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.2 (``84018d6``)
     - 1.3 base
     - 1.3 ECO
   * - cells as placed
     - 47,757
     - 48,283 (736 spares)
     - 48,283 (46 spares used, 690 left)
   * - cell area, utilization
     - 6,732 um², 54.6 %
     - 6,801 um², 55.1 %
     - 6,801 um², 55.1 %
   * - power at TT
     - 55.8 mW
     - 56.0 mW
     - 56.0 mW
   * - setup at SS (func)
     - +17.5 ps
     - +56.9 ps
     - +54.8 ps
   * - hold at FF
     - +7.3 ps
     - +5.9 ps
     - +4.7 ps
   * - insertion, skew (``make clock_tree``)
     - 265.5, 42.2 ps
     - 268.1, 42.6 ps
     - 268.1, 42.6 ps
   * - port skew
     - 22.0 ps
     - 21.7 ps
     - 21.8 ps
   * - IR drop
     - 1.82 %
     - 1.82 %
     - 1.82 %
   * - SLVT share
     - 20.3 %
     - 20.1 %
     - 20.1 %
   * - hold buffers
     - 1,112
     - 883
     - 883
   * - wire length
     - 204,464 um
     - 206,509 um
     - 207,778 um
   * - nets routed again
     - 
     - 
     - 78 (40 new)
   * - layers changed
     - 
     - every layer against 1.2 (pool)
     - M1 to M5, V1 to V4
   * - run times
     - 
     - floorplan to GDS about 2 h 25 min
     - ECO stage 18 min; views 20 min; sign-off 29 min

Worst paths of the ECO database (``d2585ae``) at SS and FF are in ``worst-paths-1.3.rst`` (``make worst_paths
REVISION=alarm_mask``): setup +54.78 ps (``u_update/state[2]`` to ``u_update/value[0]``), hold +4.69 ps (``scan_in[6]`` to
``u_registers/windows_count[9]``), as the sign-off gives. Its first run stopped on its own parasitics check, which counted
the spare cells' open outputs (558) as loaded drivers; the check now passes over outputs on no net. ``routed.png`` shows the ``d2585ae`` database with the 46 spare clusters framed in red and the 46 spares that
the ECO used in blue (``make spares_picture REVISION=alarm_mask``); ``routed-1.2.png`` is release 1.2.

Clean checkout
--------------

``make signoff`` runs from a clone made at ``4fe3b82`` with an empty ``HOME`` and an empty build folder, beside the locked
limits, brought to ``d2585ae`` before its ECO stage and to ``c47ae56`` before its ECO sign-off (the commits between change
no base input; the later ones only views, the record and documents). Its ECO stage gave the working build's result (one
round, 78 nets, 0 router violations, 0 corner-spacing places), ``make views REVISION=base`` and ``signoff run
signoff/tic.toml``: ``SIGNOFF PASS tic: 30 passed``, and every base project check passed (``compare_views``,
``scan_shift``, ``reset_xsim``, ``clock_tree``, ``check_cells``, ``hold_classes`` with 883 hold buffers, ``check_floorplan``,
``abutment``). For the ECO revision, the sub-make read the Makefile of the later checkout, whose ECO stamp also covers
``scripts/eco_corner_check.py``, so it ran the ECO stage again (as it should on a changed input list); that session closed
before its views, sign-off and checks ended.

A second clean clone of ``e758159``, with an empty ``HOME``, an empty build folder and no ``../shared``, ran ``make signoff``
to the end on another machine of the same kind in 2 h 37 min (05:52 to 08:29, beside other runs), with no step failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - flow to GDS, ECO stage
     - base built; ECO one round, 78 nets, 0 router violations, 0 corner-spacing places
   * - base: ``signoff run signoff/tic.toml``
     - ``SIGNOFF PASS tic: 29 passed`` (the record within 2 %)
   * - base: project checks
     - ``compare_views`` (6,192 figures of 3,096 arcs within 10 ps), ``scan_shift``, ``reset_xsim``, ``clock_tree`` (268.1 ps,
       42.6 ps), ``check_cells``, ``hold_classes``, ``check_floorplan``, ``abutment``: every one passed
   * - ECO: ``signoff run signoff/tic_alarm_mask.toml``
     - ``SIGNOFF PASS tic-alarm_mask: 31 passed``
   * - ECO: project checks
     - the same checks and ``route_diff`` (40 new and 38 rerouted signal nets, M1 to M5 and V1 to V4, no clock net): every one
       passed
   * - ``make handoff REVISION=alarm_mask``
     - ``handoff: PASS, 10 files``, mean register clock arrival 243.4 ps at SS, func worst slack +54.8 ps

``make signoff`` from a clean checkout has therefore been seen to end with both sign-offs passed for release 1.3.
