Mutants after the directed cases
================================

The mutants check of ``signoff run signoff/tic.toml --only lock,design,bench,mutants -j 4`` at commit ``c6f700b`` passes with
27 of 30 mutants killed over all modules (90 %) and 19 of 20 in control logic (95 %). Before the directed cases it killed 26 of
30 and 15 of 20. The bench's ten runs simulate for 1.3 s in all.

The specification then fixed the engine's edges at an alarm and at the end of a round (chapter Adaptation, sections Pairs,
Mean correction and Alarms), and the run ``collisions`` gained a second part that checks them at the ports, described below.
``signoff run signoff/tic.toml --only lock,design,bench,mutants,coverage -j 4`` on commit ``0323fb6`` with that part added
passes with 27 of 30 mutants killed over all modules (90 %) and 20 of 20 in control logic (100 %), one more proved equivalent
in each draw. Mutant 99 is now killed. Lines and branches are covered to 97.7 % each, and the ten runs simulate for 1.6 s in
all, of which ``collisions`` takes 113,163 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - Mutant
     - Behaviour broken
     - Result
     - Case
   * - 25
     - an alarm seen just after a pair's update sends the engine to idle instead of pause
     - killed
     - ``collisions``: alarm bits set at the update edge and one edge later, cleared three frames on
   * - 93
     - a restart in the cycle in which a frame's first bin loads is ignored
     - killed
     - ``frames``: a gain write lands while samples run, so its restart meets that load
   * - 96
     - the gain sum of a round is never cleared
     - killed
     - ``adapt +case=limits``: two rounds, the first leaving a non-zero gain sum
   * - 102
     - the engine counts a read that a packet read pre-empted
     - killed
     - ``collisions``: a packet read of the image map lands on the engine's read of the word with the most image energy
   * - 103
     - ``SETTLE`` is taken from the register every cycle instead of at each restart
     - killed
     - ``frames``: ``SETTLE`` written while a settling frame arrives
   * - 0
     - classifier queue entry 2 loaded as a first item
     - survives
     - not reachable: a classification issues exactly 128 reads, so the queue tail is odd whenever one entry is pushed
   * - 9
     - FFT bin validity ignores the advance, so a bin repeats during sample gaps
     - survives
     - a repeated bin is never bin 0, and every other repeat meets a closed frame or writes the same sum again
   * - 15
     - spectrum bank 0 chip enable stuck at 1
     - survives
     - adds reads whose data no consumer uses, and never writes
   * - 99
     - the pause test at a round's end inverted
     - killed
     - ``collisions``: the first frame of the second round's classification window is placed on the restart edge plus
       ``LOOP_DELAY``, and the restart one edge late makes the next frame form the window

Survivors 0, 9 and 15 cannot change any output, by the reasoning above; it was not proved formally. A stress run of 48 frames
with 30 random gaps each left mutant 9 alive.

Engine edges
------------

The second part of ``collisions`` resets the block, sends a cycle of four fixed samples on every cycle, so that ``dac_data``
is constant until an applied coefficient changes, and takes the edge of every change from the first output cycle that shows
it, six cycles after the edge. The observation is constant frames whose level follows the lanes' mean departure from the
samples, so the offset pairs take steps and the mean correction moves the offsets. It checks these edges exactly:

- an alarm sampled at edge ``e`` in mid-window: ``STATUS`` read with the data word at ``e+2`` still running and at ``e+3``
  paused, the perturbation gone from edge ``e+3``;
- an alarm sampled three edges before the update edge abandons the pair, which runs again on the same lane after the clear,
  and one sampled two edges before it leaves the update at its edge and lets the next pair follow the clear;
- every next pair's perturbation five edges after the previous update edge;
- the offsets' mean correction at ``u+10`` to ``u+13`` in two rounds, with the residue carried between them;
- the classification restart at ``u+18``: a frame placed at ``u+18`` plus ``LOOP_DELAY`` less one does not count at the end
  of the first round, and one placed at ``u+18`` plus ``LOOP_DELAY`` counts at the end of the second, each shown by bank
  word 0 of the classification window.

The update edge that the alarm near the update is placed against is predicted from the first complete pair's span from its
minus perturbation to its update, which holds because the frames run at a fixed pace and no packet reads the memories
meanwhile. The gain and skew pairs see no image bin in a constant frame, so their steps and mean corrections are zero and the
edges of those corrections are not shown at the ports by this case.

The kills of 93 and 102 depend on the present pipeline timing (the FFT delay and the cycle at which the engine's sum starts).
Should that timing change, the cases still check the specified outcome but may no longer kill these mutants.

Release 1.2
-----------

The RTL change of release 1.2 (``TAPS`` = 9 in ``rtl/tic.v``) draws the mutants again. ``signoff run signoff/tic.toml --only
lock,design,bench,mutants,coverage -j 4`` on the RTL and testbench of commit ``2340ae6`` passed with 26 of 30 killed over all
modules and 20 of 20 in control logic. Three survivors break the behaviours that survive above (0, 9 and 15 there, 0, 11 and
17 in this draw), for the same reasons. The fourth is new:

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - Mutant
     - Behaviour broken
     - Result
     - Case
   * - 6
     - bit 0 of lane 3's lowest digit row in ``tic_diff`` (the lowest non-zero digit of ``h_1`` = 1852, at bit 2) stuck at 0
     - killed
     - ``transmit +case=fine_skew``: samples within ±1,800 under skews of 511 and -512, so that a change of ``d`` by one
       moves the rounded output, which the transmit case's full-scale and steep samples hide by saturation
   * - 0
     - classifier queue entry 2 loaded as a first item
     - survives
     - as mutant 0 above
   * - 11
     - FFT bin validity ignores the advance
     - survives
     - as mutant 9 above
   * - 17
     - spectrum bank 0 chip enable stuck at 1
     - survives
     - as mutant 15 above

The mutant moves ``d`` by one in about 1.6 % of the samples whose row bit is set, and the output only where ``s`` times that
step crosses a rounding boundary. With the new case (commit ``025abbc``) the same run passes with 27 of 30 (90 %) and 20 of 20,
mutant 6 caught by it, and lines and branches covered to 97.8 % and 97.9 %.
