Mutants after the directed cases
================================

The mutants check of ``signoff run signoff/tic.toml --only lock,design,bench,mutants -j 4`` at commit ``c6f700b`` passes with
27 of 30 mutants killed over all modules (90 %) and 19 of 20 in control logic (95 %). Before the directed cases it killed 26 of
30 and 15 of 20. The bench's ten runs simulate for 1.3 s in all.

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
     - survives
     - moves the classification restart after the mean correction by one cycle, an edge that the specification leaves free

Survivors 0, 9 and 15 cannot change any output, by the reasoning above; it was not proved formally. A stress run of 48 frames
with 30 random gaps each left mutant 9 alive. Survivor 99 would need the specification to fix the edge at which
classification restarts after a round.

The kills of 93 and 102 depend on the present pipeline timing (the FFT delay and the cycle at which the engine's sum starts).
Should that timing change, the cases still check the specified outcome but may no longer kill these mutants.
