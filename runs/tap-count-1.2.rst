Tap count for release 1.2
=========================

Release 1.1 places 43,517 cells at ``TAPS`` = 5, 9 % under the estimate of about 48,000. The tap count is the block's sizing
parameter, so it was set again to the accepted value whose count as placed at sign-off comes nearest 48,000. The RTL of
release 1.1 (commit ``1f2b0e0``) was synthesized with only ``TAPS`` in ``rtl/tic.v`` changed, at 7, 9 and 11, each in a
checkout of commit ``a2568c2`` of its own (``make synth`` and ``make floorplan``, 2 threads). The two values whose synthesis
counts lie nearest 48,000, 9 and 11, were carried through placement and the clock tree with its repair (``make cts``, 4
threads), and release 1.1 itself through the same stages on the main checkout (8 threads, as released). The counts by stage
come from ``make timing TIMING_STAGE=3_place`` and ``TIMING_STAGE=4_cts`` (commit ``18b6dba``), which count every core cell
(taps, fill and SRAMs apart, as the sign-off counts cells as placed) by the top-level instance that it belongs to.

Outline
-------

The outline follows each synthesis by the specification's rule (section Floorplan), written by ``flow/outline.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 14 14 16

   * - ``TAPS``
     - Die (um)
     - Core (um)
     - Die (um²)
     - Start util.
     - Against 17,600 um²
   * - 5 (release 1.1)
     - 104.544 x 146.610
     - 100.224 x 142.290
     - 15,327
     - 54.0 %
     - under
   * - 7
     - 106.704 x 149.310
     - 102.384 x 144.990
     - 15,932
     - 53.9 %
     - under
   * - 9
     - 108.432 x 151.740
     - 104.112 x 147.420
     - 16,454
     - 54.0 %
     - under
   * - 11
     - 109.728 x 153.900
     - 105.408 x 149.580
     - 16,887
     - 54.0 %
     - under

No value is out on area. Every core stays narrower than 108.7 um, so at each of them the transmit column's south pins start
above the east spectrum bank, as on release 1.1.

Cells by unit and stage
-----------------------

Synthesis counts are by module (``make synth``, ``scripts/count_cells.py``), placement and clock tree counts by instance.
The transmit path is ``tic_tx`` with ``tic_diff`` and the four ``tic_lane``. The last row group holds ``tic_reset``, the clock
gates, the SRAM wrappers and the top level, and from placement on every buffer that the flow adds (port, repair and clock
tree buffers).

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Stage
     - Unit
     - 5 (1.1)
     - 7
     - 9
     - 11
   * - synthesis
     - transmit path
     - 12,359
     - 14,624
     - 16,675
     - 18,187
   * - 
     - ``tic_fft``
     - 15,945
     - 15,934
     - 16,030
     - 16,001
   * - 
     - observation, packet port, registers
     - 5,246
     - 5,246
     - 5,246
     - 5,246
   * - 
     - power stage, classifier, update engine
     - 9,698
     - 9,698
     - 9,698
     - 9,698
   * - 
     - reset, clock gates, wrappers, top
     - 36
     - 36
     - 36
     - 36
   * - 
     - **total**
     - **43,284**
     - **45,538**
     - **47,685**
     - **49,168**
   * - placement
     - ``u_tx``
     - 11,891
     - 
     - 15,957
     - 17,392
   * - 
     - ``u_fft``
     - 15,372
     - 
     - 15,453
     - 15,414
   * - 
     - ``u_obs``, ``u_packet``, ``u_registers``
     - 4,781
     - 
     - 4,782
     - 4,770
   * - 
     - ``u_power``, ``u_classifier``, ``u_update``
     - 9,255
     - 
     - 9,272
     - 9,273
   * - 
     - ``u_reset``, top level and flow buffers
     - 554
     - 
     - 543
     - 587
   * - 
     - **total**
     - **41,853**
     - 
     - **46,007**
     - **47,436**
   * - clock tree and repair
     - ``u_tx``
     - 11,903
     - 
     - 15,961
     - 17,401
   * - 
     - ``u_fft``
     - 15,808
     - 
     - 15,927
     - 15,817
   * - 
     - ``u_obs``, ``u_packet``, ``u_registers``
     - 4,783
     - 
     - 4,782
     - 4,770
   * - 
     - ``u_power``, ``u_classifier``, ``u_update``
     - 9,398
     - 
     - 9,378
     - 9,409
   * - 
     - ``u_reset``, top level and flow buffers
     - 1,252
     - 
     - 1,326
     - 1,501
   * - 
     - **total**
     - **43,144**
     - 
     - **47,374**
     - **48,898**

The differentiator's cost is not linear in the tap count. At synthesis the step from 5 to 7 taps adds 2,265 cells to the
transmit path, 7 to 9 adds 2,051 and 9 to 11 adds 1,512; at 11 taps the second lookahead cycle replaces one arithmetic stage,
so the lanes lose 64 flip-flops while ``tic_tx`` gains 216. Placement removes 1,678 of the synthesized cells at 9 taps, and
1,431 at 5.

Prediction
----------

Release 1.1 went from 43,144 cells after the clock tree and its repair to 43,517 as placed at sign-off (+373, from the
repairs after global routing and the post-route ECO), with the same flow scripts. The same change is added
to each candidate's count after the tree:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 24 24

   * - ``TAPS``
     - After the tree
     - Basis
     - Predicted as placed
     - From 48,000
   * - 7
     - not carried
     - synthesis + 233 (1.1)
     - 45,771
     - -2,229
   * - 9
     - 47,374
     - + 373 (1.1)
     - 47,747
     - -253
   * - 11
     - 48,898
     - + 373 (1.1)
     - 49,271
     - +1,271

With 1.1's change from synthesis to sign-off (+233) instead, 9 gives 47,918 and 11 gives 49,401, and the order is the same.
7 was not carried past the floorplan because its synthesis count lies farther from 48,000 (2,462 under) than 9's (315
under) and 11's (1,168 over).

Timing at placement
-------------------

Setup at SS of the transmit path, at its worst endpoint in ``u_tx`` or on ``dac_*`` (placed database, ideal clocks,
``make timing``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``TAPS``
     - Transmit path, placement
     - Transmit path, after the tree
     - Worst functional endpoint, placement
   * - 5 (1.1)
     - +146.8 ps (``dac_data[52]``)
     - +135.3 ps (``dac_data[52]``)
     - +79.1 ps (``u_fft/u_twiddle2``)
   * - 9
     - +105.1 ps (``dac_valid``)
     - +80.9 ps (``dac_valid``)
     - +75.6 ps (``u_fft/u_twiddle2``)
   * - 11
     - +131.0 ps (``dac_valid``)
     - +132.9 ps (``dac_valid``)
     - +63.5 ps (``u_fft/u_twiddle1``)

Both carried values meet timing within the 8-cycle pipeline of the specification (section Transmit pipeline), with the
transmit path's worst endpoint at the south output port rather than inside the differentiator.

Result
------

``TAPS`` is set to 9, the value whose predicted count as placed (47,747) comes nearest 48,000, and also the value that the
requirements plan. The RTL change is the parameter in ``rtl/tic.v`` alone.
