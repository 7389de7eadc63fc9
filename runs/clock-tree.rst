Clock tree
==========

Three clock-tree runs from the same placement (commit ``a5650a5`` RTL, TAPS 5) decided the tree's structure. Each builds the
trunk and gate level by script (``flow/clock_trunk.tcl``), lets the tree builder build each branch below it, balances the
branches and repairs timing with the SDC read again (``flow/post_cts.tcl``). Arrivals are at SS on placement estimates, so they
are estimates, and the SRAM views are typical only.

One free branch
---------------

The first run put all 3,032 ungated registers behind one gate-level buffer, next to the five gated FFT branches (344 to 991
registers each), with the tree builder's dummy loads and a hold margin of 15 ps. The free branch needed five buffer levels
where the gated ones needed three::

    [INFO CTS-0099]  Sinks 3371
    [INFO CTS-0102]  Path depth 4 - 5
    [INFO CTS-0207]  Dummy loads inserted 339
    ...
    [INFO RSZ-0032] Inserted 3673 hold buffers.

Padding the gated branches up to the free branch's middle arrival put every register at 295 to 360 ps, and the SRAM clock pins,
hung straight on the nearest leaf (one 25 um away), at up to 368 ps. Of the hold buffers, 2,255 drove scan inputs, whose shift
paths have no logic.

Fixes for the next runs: no dummy loads (they serve no function, and the branches are balanced afterwards), clusters of up to 20
registers, balance on the median arrival instead of the middle of the range, a buffer of its own for each SRAM fed from the net
above its nearest leaf, and a hold margin of 6 ps, the amount by which flat timing of abutted instances read hold worse than a
block alone.

Four free branches
------------------

With one free branch the median arrival was still 322 ps. The free registers were then split by position into four groups of
758, each behind its own gate-level buffer, so that every branch has three or four levels. The trunk became one ``BUFx16f`` at
the pin driving the gate level directly, without a buffer at the centre.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Hold buffers
     - Insertion (ps)
     - Skew (ps)
   * - one free branch, 15 ps margin, dummy loads
     - 3,673
     - 368 (estimate, derated)
     - 73
   * - one free branch, 6 ps margin
     - 1,491
     - not measured
     - not measured
   * - four free branches, at the tree, placement estimate
     - 1,634
     - 371.1
     - 101.0
   * - four free branches, at global route
     - 1,634 + 49
     - 306.3
     - 47.6

The last two rows come from ``make clock_tree`` (SS, no derates), first with the platform's clock wire estimate of 51 ohm/um on
the placed database, then with the parasitics of a global route of ``5_1_grt.odb`` with clock nets on M5 to M7, which is how
they are routed. After the pads the branch medians lay between 281 and 302 ps, with 16 pad buffers.
