First synthesis and placement
=============================

The whole block was synthesized hierarchically and placed at 1.0 GHz with ``make place`` (8 threads), first with ``TAPS`` = 9
and then with ``TAPS`` = 5.

Cell count
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - TAPS 9
     - TAPS 5
     - Plan
   * - cells after synthesis
     - 61,243
     - 53,641
     - 43,700 before repair
   * - cells after placement
     - 55,347
     - 51,413
     - 48,000 with repair
   * - ``tic_fft`` placed
     - 25,047
     - 25,051
     - 16,000
   * - ``tic_tx`` with differentiator and lanes, placed
     - 15,856
     - 11,983
     - 16,000

The differentiator costs about 2,100 cells a tap pair, twice the plan's estimate, and the FFT is about 9,000 cells over its
estimate, mostly in its three twiddle multipliers and the registered delay lines of stages 3 to 8. ``TAPS`` = 5 brings the
count nearest 48,000, but the placed count is still 3,400 cells (7 %) over the plan before the clock tree and hold repair
add their share. The function is not cut to close the gap; the planned size is taken from these counts.

Timing at placement
-------------------

Setup is met at SS with ideal clocks (WNS 0, TNS 0). The worst paths of the TAPS 5 run, from
``reports/3_worst_paths.txt``::

    functional    104.4    13  u_obs/fft_position[1] -> u_fft/u_twiddle1/imaginary_digits[12]
    functional    120.4    17  u_update/state[1] -> u_update/value[7]
    functional    121.1    17  u_update/state[3] -> u_update/accumulator[35]

The scan-enable tree has 42 ps of slack in ``shift``. SLVT is 29.0 % of the placed cells against the 35 % limit, which
leaves little room for repair after the clock tree.

Outline
-------

The outline follows the synthesized area with every flip-flop counted at its scan replacement: cells 7,284.7 um², macros
1,588.4 um², core 107.730 x 152.550 um, die 112.050 x 156.870 um, 54.0 % at the floorplan and 53.6 % after placement.

Not run
-------

Clock tree, routing, hold, IR drop and the whole sign-off are not run yet.
