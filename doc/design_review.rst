Design review
=============

The plan was reviewed against the requirements before design work began, and again later with a second set of cases. Each row
below holds a fault that a worked case showed, its severity, the fix now in the specification, and the testbench run (``+test=``
name) or flow run that shows it. The cases from the second reading are DR-11 to DR-16. DR-17 to DR-20 are faults of the plan for release 1.1 found before its
structure was written, and DR-21 to DR-23 come from the review of that structure (specification sections FFT Structure, Clock,
reset and test, and Floorplan), made by a reader who did not write it. DR-24 to DR-28 are faults of the plan for release 1.2,
which sets the tap count again, found before its work began, and DR-29 to DR-34 come from the review of its specification
change (sections Sum, rounding and saturation, Transmit pipeline, Floorplan and Size), made by a reader who did not write it. DR-45
to DR-47 are faults of release 1.3 shown by cases at the ports and in its views, repaired in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frame A is complete and frame B breaks after 100 samples on a chain change. A's last 155 bins leave under the restarted count,
       mixed with new samples, and A is accumulated half wrong. The first frame after reset fails alike.
     - high
     - Frame validity travels to the FFT output. After a break the FFT drains on zero input until A's last bin has left, and a frame
       started during the drain is discarded. After reset and after a drain the next output frame is invalid.
     - ``frames``
   * - DR-2
     - At K = 0 with continuous observation a completed bank lives 256 cycles, but classifying and summing with one map entry a bin
       needs 512 accesses. The first window after reset is summed under a map that was never written.
     - high
     - The classifier runs once a round and writes the idle one of two map copies, two bins an entry. The engine reads one bank word
       and one entry a cycle, 128 cycles. A map-valid flag holds the engine idle after reset.
     - ``classify``, ``adapt``
   * - DR-3
     - A skew of +511 perturbed by +8 wraps to -505, the update saturates it at -512, and the next pair wraps it back.
     - high
     - The perturbed value is limited to the coefficient's range before it reaches the lanes.
     - ``adapt``
   * - DR-4
     - Offset mismatch puts lines at 0, 1 and 2 GHz, which are not images of the carrier, so the offsets get no error signal and
       random-walk.
     - high
     - The classifier marks offset-spur bins, and the engine sums them for an offset coefficient.
     - ``adapt``
   * - DR-5
     - A carrier at three eighths of the interleaved rate is its own image, so a gain step moves the measured image energy by the
       carrier's power and every update lowers all four gains.
     - high
     - A signal bin is never an image bin.
     - ``classify``
   * - DR-6
     - About 2,000 FFT registers behind one small gate from synthesis arrive 100 to 150 ps after the free registers and beyond 350 ps.
     - high
     - Gates of drive 4 at the first branch level, enables replicated a branch, data enables below 32 registers, a 300 ps budget.
     - ``make clock_tree`` on the routed design
   * - DR-7
     - Instance 3 is reset after a header for instance 5 has passed and released inside the next packet, so instance 5 completes the
       first packet with the second one's tail.
     - high
     - The reset clears the east valid registers, the packet port forwards only from the next start word and the observation port only
       from the next ``west_frame``, and a start word inside an open packet discards it.
     - ``reset``
   * - DR-8
     - ``K`` written from 4 to 2 between the two windows of a pair makes the step about 75 times too large. An alarm or a write to
       the coefficient in mid-pair fails alike.
     - medium
     - The pair's settings are copied at its start, an alarm or a coefficient write abandons the pair, and an alarm wins over a
       clearing write.
     - ``collisions``
   * - DR-9
     - With 11 or 13 taps lane 3 needs a sample two cycles ahead, which would make the latency 9.
     - medium
     - The latency is 8 for every tap count; the second lookahead cycle replaces an arithmetic stage.
     - every run (latency figure), ``tests/run_taps.sh``
   * - DR-10
     - The unit table summed to 50,000 and under-counted repair.
     - medium
     - The table was rebalanced with 4,300 cells of repair, and the first synthesis replaces the estimates.
     - first synthesis and placement in runs/
   * - DR-11
     - With matched gains the energy difference is noise. An arithmetic shift turns a small negative difference into -1 and a
       positive one into 0, so the gains rise by half an LSB a visit, and nothing measured pulls a common change back. The gains
       would reach 2.0 within about 0.2 s and clip.
     - high
     - The step is rounded toward zero, and after each round the engine removes the common change of each coefficient type, carrying
       the remainder.
     - ``adapt``
   * - DR-12
     - With a three-edge reset tree, the output and east valid registers were free one edge after the pin register, two edges before
       the packet control, so a start word could leave with no packet behind it.
     - high
     - Those registers are held clear while the pin register or any tree stage is asserted, and the reset pulse must last four edges.
     - ``reset``
   * - DR-13
     - With one settling frame, the first 130 samples of the measured frame were still sent with the previous coefficient's
       perturbation, which biases every update.
     - high
     - A frame that starts before a restart plus ``LOOP_DELAY`` is never accumulated, nor any frame inside the FFT at the restart,
       and only then are settling frames counted, for classification windows too.
     - ``adapt``, ``collisions``
   * - DR-14
     - A synchronous reset did not reach FFT registers behind a gate closed by an idle enable, so stale frame validity survived reset.
     - high
     - Every clock gate is open while the reset tree is asserted.
     - ``reset``
   * - DR-15
     - A packet write to gain 2 between the windows of a pair for gain 0 raised the image energy of the second window, and gain 0 moved.
     - medium
     - A packet write to any of the twelve coefficients abandons the pair, keeps the written value and restarts the pair.
     - ``collisions``
   * - DR-16
     - With ``west_frame`` 300 samples after the last one, the plan left open whether the 44 unflagged samples start a frame.
     - medium
     - Each frame needs its own flag. An unflagged sample after a complete frame breaks the next frame and starts the drain.
     - ``frames``
   * - DR-17
     - IR drop on the smaller die comes to 2.05 % after three attempts and is listed as pending, so the release run fails, since
       nothing may be open at a release.
     - high
     - The cell and power aims of release 1.1 are not limits and never enter the pending list. A sign-off target that three
       attempts miss stays listed, and the release is then delivered as not signed off, with 1.0 the signed-off release.
     - ``signoff run --release`` (run record Release 1.1)
   * - DR-18
     - The new adder text draws the mutants, a survivor there is caught only by an extra bench, CI passes and the release fails.
     - high
     - Mutant and coverage bars are met by the locked bench alone, which has no extra bench beside it.
     - mutants and coverage of the locked bench, in CI and at the release
   * - DR-19
     - Clock gates added by synthesis, one small gate below the branch level, push insertion past 350 ps and skew past 80 ps.
     - high
     - The 1.1 structure is specified and reviewed before the RTL. The four new gates are ``ICGx4`` at the first branch level, one
       a branch, 240 to 480 registers each.
     - ``make clock_tree`` on the routed 1.1 design, gated and free apart
   * - DR-20
     - A table folded from ``e = 0`` gives -j as (0, -2047) where the specification has (0, -2048), and a bypass of the multiplier
       at ``e = 0`` skips the rounding of (2047, 0). The full-scale frames fail.
     - high
     - Only the fold's exact rotations are used, the limit is applied last, and ``e = 0`` is an entry of its own.
       ``scripts/gen_twiddles.py`` fails unless every folded twiddle equals the formula.
     - ``fft``, ``limits``; ``scripts/gen_twiddles.py``
   * - DR-21
     - The fold placed in front of the Booth encoder, with ``position + NEXT`` on the same path, adds about 360 ps to the digit
       path of twiddle multiplier 1, which had +92 ps at SS in 1.0 (model of the 256-point lookup, SS, ideal clocks).
     - high
     - The table is indexed by the input position with the offset folded into its entries, holds Booth digits, and negates by
       digit sign, so the path is table, swap and sign flip. The 1.1 synthesis gives 280.2 ps of ideal slack at the digits of
       twiddle multiplier 1, against 267.6 ps in 1.0.
     - STA of the 1.1 synthesis; setup at SS in the sign-off of release 1.1
   * - DR-22
     - The text said that the adder cells feed every next level directly, but each multiplier keeps 344 inverters between adder
       cells, because half adders are not self-dual.
     - low
     - The specification says which links need no inverter.
     - inverter count of the 1.1 synthesis (review trial)
   * - DR-23
     - The macros are placed from the south-west corner at fixed channels, so on a core narrower than 108.7 um the east spectrum
       bank lies under about 9 of the 65 ``dac_*`` pins, and the text claimed that every macro keeps its place at any die size.
     - low
     - The specification states the rule and that those pins route above the bank on M5. ``make check_floorplan`` fails a
       ``dac_*`` pin over a macro that holds shapes on M5 or above; on the 1.1 floorplan 14 pins lie over the east bank, all
       clear (the review's estimate was about 9).
     - ``make check_floorplan`` (``make check_floorplan_fault`` shows it failing), ``dac_*`` budgets in the sign-off of
       release 1.1
   * - DR-24
     - The transmit case is built at 5 taps and every plant defaults to 5, so the generator run unchanged writes the 5-tap vectors
       again, and the test command holds the vectors equal to the generator's. An unbounded edit of the generator could also
       shorten cases or change plants unseen.
     - high
     - One tap-count constant in ``model/gen_cases.py`` goes to the transmit case and to every plant, and the per-count cases cover
       every accepted value. The rest of ``model/`` stays byte-equal. One more edit was needed: a checked write whose framing
       line is saturated through the differentiator gets one more framing line in front, without which the 11-tap case and
       the transmit case at 7 taps could not be written. It runs only where the generator used to stop, so every folder
       is byte-equal at 5 taps.
     - ``make function`` (vectors equal to the generator's); the bench at 9 taps
   * - DR-25
     - On the RTL of release 1.0 (run record First synthesis and placement), 9 taps cost 7,602 cells more than 5 at synthesis
       and 3,934 at placement, and the cost is not linear in the tap count.
       Picking 9 from the placement figure could land near 51,000 as signed off, where 7 would be nearer 48,000.
     - high
     - 7, 9 and 11 are synthesized, the two nearest are carried through the clock tree and its repair, and the count as placed is
       predicted from there with release 1.1's own change to sign-off.
     - run record Tap count for release 1.2; cells as placed in the sign-off of release 1.2
   * - DR-26
     - Release 1.1 plus the 7,602 synthesized cells that 9 taps cost on the RTL of release 1.0 gives a die near 17,000 um² by the
       outline rule, close to the goal of 17,600 um², and 11
       taps might exceed it. The core width also nears the 108.7 um rule for the south pins over the spectrum bank.
     - medium
     - Each candidate's die is derived from its synthesis and recorded with its core width. A value over the goal is out.
       None is (16,887 um² at 11 taps), and every core stays under 108.7 um. On the 1.2 outline (core 104.112 um wide) 10
       ``dac_*`` pins lie over the macros, every one with M5 clear.
     - run record Tap count for release 1.2; ``die_area_um2`` in the sign-off; ``make check_floorplan``
   * - DR-27
     - At 11 taps the testbench's stream window needs two cycles either side and its reference would read past the sample word.
       At 7 and 11 there is no per-count case, and ``tests/run_taps.sh`` runs only 5, 9 and 13.
     - medium
     - The generator writes per-count cases for all five accepted values, and the script runs them all. The testbench's window
       reach follows the count only if 11 or 13 is chosen, so at 9 taps it is unchanged.
     - ``tests/run_taps.sh`` (5, 7, 9, 11 and 13)
   * - DR-28
     - The 11 ps moved-arc input of the views fault target could be edited while the views are rebuilt for the new pitch.
     - medium
     - ``tests/cases/views`` stays locked, and both fault targets run before the release.
     - ``make compare_views_fault`` and ``make check_floorplan_fault``
   * - DR-29
     - The change names the RTL parameter and the generator, but the testbench keeps ``TAPS`` = 5 and the 5-tap table, while
       ``tic`` takes the parameter of ``rtl/tic.v``. At 9 taps with regenerated vectors ``+test=transmit`` fails ("model and
       bench reference disagree on tx line 865", 21 failures) and ``+test=reset`` fails at cycle 31.
     - medium
     - The testbench's ``TAPS`` and tap table change with the RTL, in the same commit, from the specification's table. With
       them all runs pass.
     - the testbench at 9 taps in ``signoff run --only bench``
   * - DR-30
     - A skew coefficient converges to the skew divided by the differentiator's response at the carrier, and a skew pair's
       energy difference scales with the response squared. Model case: a tone at 1.8 GHz (``q`` = 460), centre 384, lane 0
       skewed by 0.03 stream samples. The zero of the energy difference moves from ``s`` = 14.79 at 5 taps to 7.55 at 9.
       Kept at 15, the image stays at -35.3 dBc against -59.5 dBc at 8. With the skew shift of 7 the loop gain rises from
       0.88 to 3.34, round 0 ends at skews (-8, -37, 95, -49), the image reaches 598,525, above a threshold of 500,000, and
       the classifier marks it as signal, so adaptation stalls.
     - medium
     - The specification gives the response at 0.2 to 1.8 GHz for 5 and 9 taps and states that skew coefficients and the
       skew step's shift chosen for 5 taps do not carry over. The integration notes list it among the changes for the chip.
     - ``tests/test_model.py`` (response figures of the specification, against the model); integration notes, Changes from
       release 1.1
   * - DR-31
     - The response was stated only up to 1.2 GHz, while the frequency plan runs to 2 GHz and its example carrier is at 1.8
       GHz, where the 9-tap response is 0.416 and changes by about 25 % across 1.75 to 1.85 GHz.
     - low
     - The response table runs to 1.8 GHz, and the text says that both counts fall steeply above 1.4 GHz.
     - ``tests/test_model.py``
   * - DR-32
     - DR-25 and DR-26 quoted cell costs of release 1.0's RTL without naming it. On the 1.1 RTL the same step costs 4,401
       cells at synthesis and 4,154 at placement.
     - low
     - Both rows name their source.
     - run record Tap count for release 1.2
   * - DR-33
     - The plan gave no power for 1.2. Scaled from 1.1's ``tic_diff`` (1.57 mW for 1,971 cells) by the transmit path's 4,058
       more cells, power rises by about 3 mW to about 56 mW, and logic and clock tree to about 22 mW, above release 1.1's aim
       of 21.2 mW.
     - low
     - The Size section states the estimate and that the 1.1 power aim is not a target of release 1.2.
     - power by unit in the release 1.2 run record (``make breakdown``)
   * - DR-34
     - The Size text said that every unit of the 1.2 plan is below its synthesis, but the reset and top-level row is 40
       against 36, and the placement row's basis read "less removed buffers" where the unit rows already exclude them.
     - low
     - The text and the basis say what the 1.2 plan's rows hold.
     - specification, section Size

Release 1.3
-----------

Release 1.3 adds the spare pool and, as its first metal-only change, ``ALARM_MASK``. DR-35 to DR-38 are faults of the plan
for this release, found before its work began. DR-39 to DR-44 come from the review of its specification (sections Spare
cells, Metal-only changes and Alarms, and the interface chapter's ``ALARM_MASK`` text and rows of Requests that meet), made
by a reader who did not write it. The ECO's figures below are estimates, made on the base after the clock tree with
placement parasitics and the edits of ``eco/alarm_mask/eco.tcl`` applied in memory, not on a routed ECO.

Recomputed without a fault: the pool covers 46 clusters of 1.895 um\ :sup:`2` (87.2 um\ :sup:`2`, utilization 54.0 % to
54.6 %), every unit has its cells within 12.7 um of a cluster, the 92 spare flip-flops arrive at 285 to 344 ps at SS,
inside the range of the other registers, the mask registers meet hold at FF by 26.2 ps and the new ``alarm_any`` path meets
setup at SS by 231.9 ps, and the all-LVT pool lowers the SLVT share.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The locked testbench writes FFFF, 0000, A5A5 and 5A5A to 0x0E as an unused address and expects 0 back. With
       ``ALARM_MASK`` at 0x0E the last write leaves 0x000A, so ``+test=registers`` fails on the patched RTL.
     - high
     - ``ALARM_MASK`` is at 0x0F, which the locked bench reads only after reset, where 0 is expected. 0x0E stays unused.
     - ``+test=registers`` of the locked bench on the patched RTL
   * - DR-36
     - A spare flip-flop with its clock and scan enable tied never shifts, so scan shift, the floorplan check and the clock
       check fail. Kept out of the chains, a mask register made from it would be outside every chain.
     - high
     - Spare flip-flops are ordinary chain members on a free branch, with scan enable on ``scan_en`` and only D tied. They are
       fixed but not don't-touch.
     - ``make check_floorplan`` and ``make scan_shift`` on the base and the ECO revision
   * - DR-37
     - A goal on spare use by type names no figure of the command, allow entries written ahead match no finding, and mutants
       cannot be drawn in the mask lines, so ``--release`` fails.
     - medium
     - The ECO's goals are the ``frozen`` figures, spare use goes in the run record, and faults planted in the mask logic
       must fail ``bench``.
     - ``signoff/tic_alarm_mask.toml`` with its ``[frozen]`` goals and ``[[fault]]`` entries
   * - DR-38
     - Routing only the touched nets of the release 1.1 ECO stopped twice and left 435 DRC violations on 251 nets, and an
       ECO stage without a fallback stops ``make``.
     - medium
     - The touched nets are routed with the clock nets kept, a net whose pin loses access is routed again, and every signal
       net is routed again if DRC remains. Both attempts are recorded. Routed in the database itself, the touched nets
       stopped once on DRT-1231 and, in another run, left 451 violations after the router's first pass while it reworked
       neighbours' wires; the full reroute left 80. The stage therefore routes first in a scratch session that holds every
       other net as special wires: 78 nets, 0 router violations, but 27 corner-spacing places against held wires, which
       sign-off's ``routing`` and ``drc`` reported. Holding the other nets' shapes as obstructions instead (specification,
       section Metal-only changes, step 4) routed the 78 nets with 0 violations and 0 places, and the ECO's sign-off passes.
     - the ECO's routing attempts in the run record of release 1.3; ``make route_diff`` (78 nets, no clock net changed)
   * - DR-39
     - The gate list takes the nearest free spare in its own order, so the decode and mask gates use up the NAND2 cells
       round ``tic_registers`` first. For ``read_data[2]`` the inverter lands at (63.9, 66.6) and the NAND2 at (27.8, 85.2),
       and the wire from the read mux to ``east_pkt_data[2]`` grows from 55 um to about 130 um. The path from
       ``instance_id[2]`` (IDENT) to ``east_pkt_data[2]`` goes from +124.4 ps to -27.6 ps at SS. A spare buffer on the
       failing net, the remedy of step 5, does not remove the detour.
     - high
     - ``eco/alarm_mask/eco.tcl`` takes the spares of the registers first, then of the read-back path, then the rest (worst
       of the four bits +40.9 ps at SS, estimate). The specification's step 3 says so, and step 5 allows a nearer spare as
       well as a buffer.
     - setup at SS in the sign-off of ``tic_alarm_mask.toml``, spares by gate in the run record of release 1.3
   * - DR-40
     - The four clusters within 15 um of the patch's registers (11.0 to 14.6 um) hold 12 NAND2, 12 NOR2, 8 INV, 8 SDFH and
       4 OAI22. The ECO needs 15 NAND2, 11 NOR2, 11 INV, 5 SDFH and 4 OAI22, so it spreads over ten clusters, one gate
       (``read_mask_n_3``) 33 um west of the register file, and leaves no OAI22 near ``tic_registers`` for a later change.
     - medium
     - Not changed in the pool of release 1.3, because the cluster is in the base layers already built. The change fits in
       ten clusters with its timing met (run record of release 1.3), and the spares used and left by master are recorded
       there. A later pool should hold four NAND2 and four INV a cluster, and a later ECO may use a NAND2 or NOR2 with one
       input on its tie as an inverter.
     - spares used and left by master in the ECO's log, ``make check_floorplan`` (count by master)
   * - DR-41
     - With ``ALARM_MASK`` at 0x0001, ``ADAPT_ENABLE`` at 1 and a pulse on ``dac_alarm[0]``, ``ALARM`` reads 0x0001 and the
       engine runs, so ``STATUS`` reads ``PAUSED`` 0 and ``PAIR_ACTIVE`` 1. The interface still defines ``PAUSED`` as 1 while
       any ``ALARM`` bit is set, section Rounds lets rounds run only while no ``ALARM`` bit is set, and the row for an alarm
       during a pair resumes it once every ``ALARM`` bit is clear.
     - medium
     - The three sentences name unmasked ``ALARM`` bits.
     - ``+test=alarm_mask``
   * - DR-42
     - The row for an alarm sampled at ``m-2`` or earlier on a bit that the mask write masks gives the edges of ``m-2``
       only. With the alarm sampled at ``m-5`` the engine sees the bit from ``m-4``, ``PAUSED`` is 1 from ``m-3`` to ``m+1``
       and the lanes hold the base value from ``m-2``, where the row gives ``m`` and ``m+1``.
     - medium
     - The row counts from the alarm edge ``e``: the engine sees the bit from ``e+1`` to ``m``, ``PAUSED`` is 1 from ``e+2``
       to ``m+1``, and a pair keeps its update only if ``u`` comes before ``e+3``.
     - ``+test=alarm_mask``, with the alarm three or more edges ahead of the mask edge
   * - DR-43
     - The ECO touches 78 nets, but if that attempt leaves DRC step 4 routes all of the 50,848 signal nets again. A goal
       bounding the nets routed again then either fails the release or is set so high that it checks nothing, and
       ``tic_alarm_mask.toml`` has no such goal.
     - medium
     - ``tic_alarm_mask.toml`` bounds ``nets_rerouted`` by the first attempt: the 78 touched nets, which the held-wire
       route routes and nothing else. It routed them on M2 to M5, so the configuration also freezes M6 to M9 and V5 to V8;
       both pass in the ECO's sign-off (``d2585ae``: 78 nets routed again, M6 to M9 and V5 to V8 unchanged).
     - goals in the sign-off of ``tic_alarm_mask.toml``, the ECO's routing attempts in the run record of release 1.3
   * - DR-44
     - ``alarm_sample`` has no reset, so a pulse on ``dac_alarm[1]`` sampled at ``R+2`` sets ``ALARM`` bit 1 at ``R+3``,
       while the Reset table accepts the first input at ``R+3``. After reset ``ADAPT_ENABLE`` is 0, so an alarm still
       high leaves ``PAUSED`` at 0, while the reset row for ``ALARM_MASK`` says that it pauses the engine.
     - low
     - The Reset table states that ``dac_alarm`` is taken from ``R+2``, since the RTL is frozen, and the row says that the
       engine pauses once ``ADAPT_ENABLE`` is set again.
     - ``+test=alarm_mask`` (reset with the mask set and an alarm line held high); the ``R+2`` sample is not tested
   * - DR-45
     - With ``ADAPT_ENABLE`` 1, ``K`` 0, ``SETTLE`` 1 and ``DELTA`` 4, a packet write of 0x0400 to ``GAIN3`` whose ``e+2`` is
       the update edge ``u`` of ``GAIN3``'s pair, when the pair's windows give 1024, passes for the engine's own update:
       ``OFFSET0`` + 4 is applied at ``u+5`` and the step is counted in ``A``. The engine took an update as made when the
       register held the value that it wrote, so the outcome depended on the value written.
     - high
     - The registers flag a packet write to the coefficient that the engine writes in the same cycle, and the engine latches
       the flag at the update edge and repeats the pair on it, whatever the value (specification, section Pairs).
     - ``collisions`` (writes of the engine's own value to ``GAIN3`` and ``OFFSET1`` at their update edges); fault
       ``collision_by_value`` of ``tic.toml``
   * - DR-46
     - Two-word packets that write ``MEMORY_ADDRESS`` back to back start a packet read every other cycle. At ``K`` = 0 the
       engine's 128th read then comes at ``T+257`` and the classifier's last at ``T+258``, after the next window completes at
       ``T+256``, and both read that window's bank: the ``GAIN0`` update differs from the 1001 that the window gives, and map
       entry 1 of copy 0 reads 0x0000 for 0x0021. DR-2's count assumed a packet read at most every ten cycles, but one
       ``MEMORY_ADDRESS`` write starts a read.
     - high
     - The engine and the classifier keep the bank of the window that started them, and a packet read that meets one of their
       reads waits one cycle, so their last read comes at most one edge after the next completion and before the power stage
       writes the bank again (specification, section Limits; interface, memory reads and Requests that meet).
     - ``classify`` (packet reads every other edge around a classification and the gain pairs' windows, in both phases);
       fault ``reader_bank_follows`` of ``tic.toml``
   * - DR-47
     - The views were written under ``tic_func.sdc``, whose case analysis holds ``scan_en`` at 0, so ``pin("scan_en")`` had a
       capacitance and no timing group while ``scan_in`` had its arcs. A chip timed through the views got no check at the
       eight ``scan_en`` pins in ``shift`` or at the edges between shift and capture, and ``make compare_views`` compared
       nothing for them.
     - medium
     - The views are written with ``scan_en`` free: setup and hold arcs to the scan enables of the flip-flops and the test
       enables of the clock gates, which the chip's case analysis removes in ``func``. ``make compare_views`` times flat with
       ``scan_en`` free and fails on a signal pin that neither side times (integration notes, section Timing through the
       views).
     - ``make compare_views``; ``make compare_views_fault`` with a ``scan_en`` setup arc moved by 11 ps
