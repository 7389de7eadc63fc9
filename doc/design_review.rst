Design review
=============

The plan was reviewed against the requirements before design work began, and again later with a second set of cases. Each row
below holds a fault that a worked case showed, its severity, the fix now in the specification, and the testbench run (``+test=``
name) or flow run that shows it. The cases from the second reading are DR-11 to DR-16. DR-17 to DR-20 are faults of the plan for release 1.1 found before its
structure was written, and DR-21 to DR-23 come from the review of that structure (specification sections FFT Structure, Clock,
reset and test, and Floorplan), made by a reader who did not write it. DR-24 to DR-28 are faults of the plan for release 1.2,
which sets the tap count again, found before its work began, and DR-29 to DR-34 come from the review of its specification
change (sections Sum, rounding and saturation, Transmit pipeline, Floorplan and Size), made by a reader who did not write it.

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
     - clock script on the routed design (not yet run)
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
