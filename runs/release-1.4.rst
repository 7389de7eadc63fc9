Release 1.4: two repairs of the adaptation path and scan-enable arcs in the views
=================================================================================

Release 1.4 is a new layout. Its RTL is that of release 1.3 with ``ALARM_MASK`` written into ``rtl/tic_registers.v`` and two
repairs of the adaptation path, and its views carry the arcs of ``scan_en``. Release 1.3's metal-only ECO (``eco/alarm_mask``,
``signoff/tic_alarm_mask.toml`` and the ECO scripts under ``scripts/``) is not used by this layout and stays in the tree as its
record. It runs at commit ``e758159``. SRAM timing, power and IR drop rest on typical-only views, so those figures are estimates.

Update edge
-----------

``tic_update`` decided that a packet write had met the engine's update by comparing values. After the update edge it read the
coefficient back and took the update as made when the register held the engine's value, so a packet write of that same value
at the update edge passed for the update. With ``K`` = 0, ``SETTLE`` = 1 and ``DELTA`` = 4, a write of 0x0400 to ``GAIN3``
at the update edge of its pair, whose windows gave 1024, let the engine go on to ``OFFSET0`` at ``u+5`` and count the step in
the round's sum ``A``. The registers now flag the event itself, a packet write strobe of coefficient ``engine_index`` in the
cycle in which ``engine_write`` commits (``engine_overwritten``), and the engine latches it at the update edge in place of the
comparison (``cdccec8``).

The test ``run_update_write`` (run ``collisions``) finds the update edge from the span of the gain pairs before it, writes
the engine's own value with its ``e+2`` at the update edges of ``GAIN3`` (step 0) and ``OFFSET1`` (step 6), and checks the
repeated pair, ``STATUS.INDEX``, the kept value and the mean correction without the collided steps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - ``collisions``
   * - release 1.3 (``e758159``)
     - ``BENCH FAIL collisions: cycle 125429: lane of the GAIN3 pair repeated after a write of its value: got
       0000000000000000, expected 0000000000000003``, 5 failures
   * - release 1.4
     - ``BENCH PASS``
   * - release 1.4 with ``tests/cases/faults/collision_by_value.patch``
     - fails at the same line

Packet reads
------------

A write to ``MEMORY_ADDRESS`` starts a packet read, so two-word packets back to back start one every other cycle. Such a read
took the cycle from the engine or the classifier, and at ``K`` = 0 with continuous observation their 128 reads then ran past
the next window's completion (the engine's last at ``T+257``, the classifier's at ``T+258`` for a completion at ``T+256``) and
read the next window's bank. The specification's Limits paragraph had counted one packet read in ten cycles. The power stage
now keeps, for the engine and the classifier, the bank of the window that started them (``reader_bank``), and a packet read
that meets one of their reads waits one cycle. Each gets every other cycle at least, so the last read comes at most one edge
after the next completion and before the power stage writes that bank again, two edges after it (``cdccec8``, ``873a979``).
The first version also stalled a reader for the power stage on its bank. A probe over the twelve runs found that this never
happened, which the bound above explains, so that term was removed before the layout.

The packet read's data now load at ``e+4``, or ``e+5`` when the read meets a read of the engine or the classifier. A probe
over run ``classify`` counted 2,845 reads at ``e+4`` and 1,345 at ``e+5``. With reads every other cycle the engine's sum takes
up to 267 cycles and a classification 263 (window completion to restart, same probe), so a window can take one frame more
from restart to restart (specification, section Settling and loop delay).

The test ``run_memory_reads`` (run ``classify``) alternates two spectra frame by frame, reads both with adaptation off, and then
starts a packet read every other edge around a classification and the gain pairs' windows, in both phases. It checks the map
entries and every update against the window's own spectrum, and ``WINDOWS`` once a frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - ``classify``
   * - release 1.3 (``e758159``)
     - ``BENCH FAIL classify: cycle 46870: map copy 1, entry 1, after reads on even edges: got 0000000000000000, expected
       0000000000000021``, 13 failures (``coefficient 0 after its pair, windows 18 and 24: got 0433, expected 0400`` among them)
   * - release 1.4
     - ``BENCH PASS``
   * - release 1.4 with ``tests/cases/faults/reader_bank_follows.patch``
     - ``BENCH FAIL classify: cycle 80150: map copy 0, entry 1, after reads on odd edges: got 0, expected 0x21``

A first version of that fault copied ``completed_bank`` through a register. The bench did not catch it, because the copy lags
the completion by exactly the one edge at which the classifier's last read comes.

Function checks
---------------

``signoff run signoff/tic.toml --only lock,design,bench,mutants,coverage -j 4`` on the RTL of ``873a979``: every check passes.
Lines are covered to 98.2 % and branches to 98.4 %, and 27 of 30 mutants are caught over all modules and 20 of 20 in control
logic. The three survivors are those of ``runs/mutants.rst`` (queue entry 2 loaded as a first item, FFT bin validity without
the advance, bank 0 enable stuck at 1), numbered 0, 11 and 17 in this draw.

Outline
-------

The first release 1.4 run, ``make final`` on the RTL of ``873a979``, reached GDS with 0 routing violations and the flow's
worst setup slack at +24.8 ps, but on a die of 108.000 x 151.740 um::

    [INFO FLW-0900] outline: cells 6665.8 um2, macros 1588.4 um2, core 103.680 x 147.420 um, die 108.000 x 151.740 um, utilization 54.0%, aspect 1.4050

The outline rule rounds the derived width to the nearest 0.432 um step, and the new synthesis falls one step under release
1.2's 108.432 um. A new abutment pitch and new pin offsets would change the chip's floorplan for two repairs, so the run was
set aside before its views and sign-off, and ``flow/outline.tcl`` now keeps release 1.2's outline while the derived one lies
within one step and one row of it (``d43a0b2``). A kept outline of 107.136 um, two steps off, stops the floorplan with
``[ERROR FLW-0904] the kept outline is more than one step or row from the derived one``. The second run, from the floorplan
on, gives::

    [INFO FLW-0903] outline: derived die 108.000 x 151.740 um, kept 108.432 x 151.740 um
    [INFO FLW-0900] outline: cells 6665.8 um2, macros 1588.4 um2, core 104.112 x 147.420 um, die 108.432 x 151.740 um, utilization 53.8%, aspect 1.3994

Layout
------

``make final`` at ``d43a0b2`` (8 threads, beside other runs): global route with no overflow and +0.95 ps of flow slack, 0
violations after detailed route, and +19.7 ps at the end. ``make views`` and ``signoff run signoff/tic.toml --record``
(``4f39017``): ``SIGNOFF PASS tic: 30 passed; not applicable: frozen, antenna, levels, record``. ``--release`` on the same
commit: ``SIGNOFF PASS tic: 31 passed; not applicable: frozen, antenna, levels``, with ``record`` 19 of 19 and
``signoff/pending`` empty. The worst setup path runs
from ``u_update/state[2]`` to ``u_update/value[6]``, the adder of the perturbed and updated values, and the worst hold
endpoint is a scan input in the FFT's stage 2 at 7.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 ECO revision (``d2585ae``)
     - 1.4 (``d43a0b2``)
   * - synthesized cells, cells in the final netlist
     - 47,685 (base), 48,283 as placed
     - 47,438, 48,205, of which 736 spares
   * - cell area, utilization with taps
     - 6,801 um², 55.1 %
     - 6,784 um², 55.0 %
   * - setup at SS (func, shift)
     - +54.8 ps, +5.437 ns
     - +19.7 ps, +5.432 ns
   * - hold at FF, endpoints under 8 ps (``make hold_classes``)
     - +4.7 ps; 2 func, 3 shift
     - +7.5 ps; 2 in each mode
   * - hold buffers
     - 883
     - 1,068 (54 scan, 231 memory, 779 functional, 4 mixed)
   * - insertion, skew at SS (``make clock_tree``)
     - 268.1 ps (estimate), 42.6 ps
     - 272.6 ps (estimate), 54.3 ps (gated 230.5 to 268.4, free 218.3 to 269.5, SRAM 258.3 to 272.6 ps)
   * - port skew, IR drop, SLVT share
     - 21.8 ps, 1.82 %, 20.1 %
     - 23.7 ps, 1.82 % (estimate), 20.1 %
   * - power at TT (estimate), wire length
     - 56.0 mW, 207,778 um
     - 56.0 mW, 206,611 um
   * - scan chains (``make scan_shift``)
     - 5 x 748, 3 x 749
     - 5 x 749, 3 x 750 (5,995 flip-flops), 8 of 8 pass
   * - views against flat timing (``make compare_views``)
     - 6,192 figures within 0.6 ps
     - 6,216 figures within 0.6 ps, ``scan_en`` 24 figures within 0.1 ps
   * - abutment (``make abutment``), flat setup at SS and hold at FF
     - +516.0 / +79.3 ps
     - +521.5 / +75.6 ps, views within 1.5 ps (4.8 ps on one bit)

Every project check on the layout passed: ``make scan_shift``, ``make reset_xsim`` (RTL and synthesized netlist), ``make
check_cells``, ``make clock_tree``, ``make hold_classes``, ``make check_floorplan`` on ``3_place.odb`` and ``6_final.odb``
(every unit within 12.7 um of a spare cluster), ``make check_floorplan_fault``, ``make compare_views``, ``make
compare_views_fault`` (fails on exactly the moved ``west_pkt_data[3]`` hold and ``scan_en`` setup figures) and ``make
abutment``. ``make handoff`` passes with 10 files, the mean register clock arrival at 241.9 ps at SS and the reference pin
``u_fft/u_twiddle2/partial_sum_q[12]``. ``tic.lef`` is byte for byte that of release 1.3.

Setup slack fell from +54.8 to +19.7 ps at SS, against the specification's WNS of at least 0, and hold rose from +4.7 to
+7.5 ps. The worst path is in ``tic_update``'s adder, whose logic the repairs did not change, so the loss comes from this
run's placement and routing. It was not studied further.

Clean checkout
--------------

A clean clone of ``4f39017``, with an empty ``HOME``, an empty build folder and no ``../shared``, ran ``make signoff`` to the
end in 2 h 18 min (10:15 to 12:34) with no step failed. It rebuilt the layout with the same figures (setup slack 0.019663 ns,
hold slack 0.007484 ns), gave ``SIGNOFF PASS tic: 30 passed; not applicable: lock, frozen, antenna, levels`` (``record``
within 2 %), and passed ``compare_views`` (6,216 figures of 3,108 arcs within 10 ps), ``scan_shift``, ``reset_xsim``,
``clock_tree`` (272.6 ps, 54.3 ps), ``check_cells``, ``hold_classes`` (1,068 hold buffers), ``check_floorplan``, ``abutment``
and ``make handoff`` (10 files, mean arrival 241.9 ps at SS).
