Breakdown of release 1.0
========================

Release 1.0 of ``tic`` is commit ``1556dd9``, the flow of commit ``29b3df9`` with the committed views. This record breaks
its area and power down by unit: cells, Liberty area and flip-flops in the synthesis netlist and in the routed database, the
clock tree by branch, ``tic_fft`` by part, and power at TT with the workload activity of the sign-off. The tables are the
output of ``make breakdown`` (``scripts/breakdown.py``, which runs ``scripts/breakdown.tcl`` in OpenROAD), run from the
working tree as::

    make breakdown BREAKDOWN_SIGNOFF=/var/cache/tic/so_release BREAKDOWN=/var/cache/tic/breakdown/final

It took about a minute with 4 threads: a power session at TT and a timing session at SS of 2 threads each, side by side,
and Yosys on the RTL for the enables. ``BREAKDOWN_SIGNOFF`` names the output folder of ``signoff run signoff/tic.toml
--release`` on the release design (``runs/release.rst``). Its power check gave the activity, the port loads and the SRAM
views.

Design
------

The results under ``build/flow`` are those of the release design. These checks were made:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - stage stamps ``build/flow/stamps/*.sum`` against the sums of each stage's inputs in a ``git archive`` of
       ``1556dd9``
     - all six equal (synth ``21e9a850``, floorplan ``5e0d896e``, place ``09e23acd``, cts ``7e68f611``, route
       ``515e75a5``, eco ``32f8175d``)
   * - sha256 of ``6_final.odb`` against the input that the release sign-off recorded
     - equal, ``601980f2``; ``scripts/breakdown.py`` makes this check on every run
   * - ``1_2_yosys.v``
     - sha256 ``a2aada9c`` as recorded by the release sign-off; the flow's synthesis of the archive of ``1556dd9`` in a
       separate folder gave the same netlist line for line, source paths aside
   * - figures of the routed database
     - 54,677 cells as placed, 7,313.3 um² of cell area, 58.065 mW and +87.4 ps of setup slack at SS, each equal to the
       release sign-off's figure
   * - files of the working tree that the breakdown reads (``rtl/``, ``flow/tic_func.sdc``,
       ``signoff/tic.limits.toml``)
     - equal to ``1556dd9``

``build/signoff/tic`` is not the sign-off of this design. Its ``report.json`` names a ``6_final.odb`` with sha256
``7b5d197a``, 55,434 placed cells, a die 112.05 um wide and 58.15 mW, the figures of commit ``4a762f4``
(``runs/signoff-pass.rst``). Its activity is keyed by the pins of that netlist, so ``make breakdown`` with the default
``BREAKDOWN_SIGNOFF`` stops before any session starts, with exit code 1 from the script::

    breakdown: FAIL: the sign-off run in /work/main/build/signoff/tic judged another 6_final.odb (sha256 7b5d197afc25,
    this one 601980f23067), so its activity does not fit this design

The script stops the same way on a missing input, for example ``make breakdown BREAKDOWN_ODB=.../missing/6_final.odb``::

    breakdown: FAIL: no file at /var/cache/tic/breakdown/missing/6_final.odb

It also stops on a cell that it cannot attribute, on a clock cell outside a named branch, on a pin without workload
activity, and when its power total is more than 3 % from the sign-off's.

Attribution
-----------

A cell of the synthesis netlist belongs to the unit of its hierarchical name, and units are module types as
``scripts/count_cells.py`` counts them. Cells that the flow adds are found by name. Hold buffers (``hold*``), repair and
port buffers (``place*``, ``wire*``, ``load_slew*``, ``input*``, ``output*``, ``scan_out_buffer_*``) count with the
unit of the cells at the end of their chain of flow buffers, and with the driver's unit where the chain ends on a port. The
193 repair buffers of ``scan_en`` form a row of their own. Clock cells are every buffer and clock gate that a walk from
``clk`` reaches. Each is labelled with the clock gate or free-branch buffer (``clk_free_buffer*``, named by the free group
that ``flow/scan_stitch.tcl`` stores in the database) above it. A pad between the trunk and one branch alone counts with that
branch, and each SRAM clock buffer is a row of its own. Tie cells, taps, decap and fill are counted apart. No cell was left
unattributed, and no hold buffer drives cells of more than one unit.

Synthesis
---------

Synthesis by unit
~~~~~~~~~~~~~~~~~

Cells are counted by module type, as ``scripts/count_cells.py`` counts them, without the five SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um²)
     - Flip-flops
   * - tic (top level)
     - 1
     - 9
     - 0.6
     - 0
   * - tic_tx
     - 1
     - 1,257
     - 204.7
     - 520
   * - tic_diff
     - 1
     - 1,998
     - 301.8
     - 376
   * - tic_lane
     - 4
     - 9,172
     - 1,167.9
     - 440
   * - tic_obs_port
     - 1
     - 429
     - 59.6
     - 101
   * - tic_packet_port
     - 1
     - 205
     - 26.9
     - 47
   * - tic_registers
     - 1
     - 4,571
     - 534.1
     - 550
   * - tic_fft
     - 1
     - 26,552
     - 3,432.9
     - 2,890
   * - tic_power
     - 1
     - 4,076
     - 506.9
     - 419
   * - tic_classifier
     - 1
     - 1,164
     - 148.5
     - 162
   * - tic_update
     - 1
     - 4,183
     - 470.0
     - 346
   * - tic_reset
     - 1
     - 18
     - 2.3
     - 4
   * - tic_sram_2p
     - 2
     - 2
     - 0.1
     - 0
   * - tic_sram_1p
     - 3
     - 0
     - 0.0
     - 0
   * - tic_clock_gate
     - 5
     - 5
     - 1.5
     - 0
   * - total
     -  
     - 53,641
     - 6,857.9
     - 5,855

Synthesis of u_fft by instance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Area (um²)
     - Flip-flops
   * - u_twiddle1
     - 5,318
     - 672.5
     - 196
   * - u_twiddle2
     - 4,688
     - 609.0
     - 196
   * - u_twiddle3
     - 4,475
     - 587.2
     - 196
   * - u_stage3
     - 2,895
     - 428.1
     - 991
   * - u_stage4
     - 1,937
     - 267.5
     - 512
   * - u_stage5
     - 1,454
     - 186.6
     - 271
   * - u_stage6
     - 1,213
     - 150.8
     - 152
   * - u_stage1
     - 1,194
     - 139.7
     - 105
   * - u_stage2
     - 1,188
     - 139.4
     - 105
   * - u_stage7
     - 1,093
     - 126.1
     - 91
   * - u_stage8
     - 1,034
     - 118.0
     - 62
   * - tic_fft (own cells)
     - 63
     - 8.1
     - 13
   * - u_gate_back
     - 1
     - 0.3
     - 0
   * - u_gate_front
     - 1
     - 0.3
     - 0
   * - u_gate_middle
     - 1
     - 0.3
     - 0
   * - u_gate_stage3
     - 1
     - 0.3
     - 0
   * - u_gate_stage4
     - 1
     - 0.3
     - 0
   * - u_delay128
     - 1
     - 0.0
     - 0
   * - u_delay64
     - 1
     - 0.0
     - 0

Placed and routed
-----------------

Of the 53,641 cells of the synthesis netlist, 3,684 are not in the routed database. 3,172 of them are buffers that the flow
removes, and the rest are gates that repair replaced and the synthesis tie cells, which the flow splits into one tie for
each load. The flow adds 1,146 hold buffers, 1,479 other buffers, 371 clock buffers and 1,724 tie cells.
1,458 of the tie cells sit in the compressor trees of the twiddle multipliers (see `What can be recovered`_).

Placed and routed by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

Flow buffers count with the unit of the cells that they drive. The tie cells of each unit are counted in the row of tie
cells and shown beside the unit. The design has 54,677 cells as placed, without taps, decap, fill and SRAMs. Tap, decap
and fill areas are the LEF outlines, since those cells have no Liberty view.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesis cells
     - Cells
     - Area (um²)
     - Flip-flops
     - Hold buffers
     - Other buffers
     - Tie cells
   * - tic_tx
     - 1,257
     - 1,669
     - 271.5
     - 520
     - 295
     - 140
     - 0
   * - tic_diff
     - 1,998
     - 1,970
     - 326.9
     - 376
     - 2
     - 0
     - 0
   * - tic_lane
     - 9,172
     - 8,785
     - 1,165.3
     - 440
     - 3
     - 222
     - 4
   * - tic_obs_port
     - 429
     - 632
     - 81.3
     - 101
     - 131
     - 99
     - 0
   * - tic_packet_port
     - 205
     - 239
     - 32.6
     - 47
     - 3
     - 41
     - 0
   * - tic_registers
     - 4,571
     - 4,235
     - 548.6
     - 550
     - 16
     - 195
     - 0
   * - tic_fft
     - 26,552
     - 25,489
     - 3,531.3
     - 2,890
     - 439
     - 302
     - 1,498
   * - tic_power
     - 4,076
     - 4,015
     - 532.7
     - 419
     - 83
     - 88
     - 0
   * - tic_classifier
     - 1,164
     - 1,138
     - 158.5
     - 162
     - 7
     - 14
     - 0
   * - tic_update
     - 4,183
     - 3,947
     - 478.6
     - 346
     - 2
     - 95
     - 0
   * - tic_reset
     - 18
     - 14
     - 2.3
     - 4
     - 3
     - 1
     - 0
   * - tic_sram_2p
     - 2
     - 118
     - 8.6
     - 0
     - 116
     - 2
     - 196
   * - tic_sram_1p
     - 0
     - 133
     - 9.7
     - 0
     - 46
     - 87
     - 26
   * - scan enable tree
     -  
     - 193
     - 22.5
     - 0
     - 0
     - 193
     -  
   * - clock tree
     -  
     - 376
     - 67.5
     - 0
     - 0
     - 0
     -  
   * - SRAMs
     -  
     - 5
     - 1,536.5
     - 0
     - 0
     - 0
     -  
   * - tie cells
     -  
     - 1,724
     - 75.4
     - 0
     - 0
     - 0
     -  
   * - taps
     -  
     - 2,325
     - 67.8
     - 0
     - 0
     - 0
     -  
   * - decap
     -  
     - 36,397
     - 6,154.9
     - 0
     - 0
     - 0
     -  
   * - fill
     -  
     - 35,659
     - 743.4
     - 0
     - 0
     - 0
     -  
   * - total
     - 53,641
     - 129,063
     - 15,815.9
     - 5,855
     - 1,146
     - 1,479
     -

Placed and routed u_fft by instance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates and clock buffers are in the clock tree, tie cells and the SRAMs apart.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Area (um²)
     - Flip-flops
     - Hold buffers
     - Other buffers
   * - u_twiddle1
     - 4,911
     - 645.4
     - 196
     - 5
     - 106
   * - u_twiddle2
     - 4,347
     - 588.3
     - 196
     - 0
     - 90
   * - u_twiddle3
     - 4,129
     - 565.7
     - 196
     - 2
     - 53
   * - u_stage3
     - 3,036
     - 513.8
     - 991
     - 186
     - 10
   * - u_stage4
     - 1,896
     - 301.0
     - 512
     - 7
     - 6
   * - u_stage5
     - 1,410
     - 202.2
     - 271
     - 8
     - 3
   * - u_stage6
     - 1,165
     - 157.4
     - 152
     - 2
     - 4
   * - u_stage1
     - 1,269
     - 151.9
     - 105
     - 130
     - 8
   * - u_stage2
     - 1,229
     - 149.6
     - 105
     - 92
     - 11
   * - u_stage7
     - 1,042
     - 128.2
     - 91
     - 1
     - 3
   * - u_stage8
     - 986
     - 118.2
     - 62
     - 3
     - 3
   * - tic_fft (own cells)
     - 69
     - 9.6
     - 13
     - 3
     - 5

Clock tree by branch
~~~~~~~~~~~~~~~~~~~~

A branch is the clock gate or free-branch buffer that its cells serve. Buffers between the trunk and one branch alone,
such as that branch's pads, count with the branch. Each SRAM buffer is a row of its own.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - SRAMs
     - Cells
     - Gates
     - Pads
     - Area (um²)
   * - trunk
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0.6
   * - u_fft/u_gate_back/u_icg
     - 357
     - 0
     - 27
     - 1
     - 3
     - 4.8
   * - u_fft/u_gate_front/u_icg
     - 344
     - 0
     - 23
     - 1
     - 1
     - 4.3
   * - u_fft/u_gate_middle/u_icg
     - 619
     - 0
     - 39
     - 1
     - 2
     - 7.1
   * - u_fft/u_gate_stage3/u_icg
     - 991
     - 0
     - 59
     - 1
     - 2
     - 10.6
   * - u_fft/u_gate_stage4/u_icg
     - 512
     - 0
     - 31
     - 1
     - 1
     - 5.7
   * - free group 0
     - 758
     - 4
     - 50
     - 0
     - 3
     - 8.7
   * - free group 1
     - 758
     - 1
     - 48
     - 0
     - 1
     - 8.5
   * - free group 2
     - 758
     - 0
     - 47
     - 0
     - 3
     - 8.2
   * - free group 3
     - 758
     - 0
     - 45
     - 0
     - 1
     - 8.0
   * - u_classifier/u_image_map buffer (from free group 0)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0.2
   * - u_fft/u_delay128 buffer (from free group 1)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0.2
   * - u_fft/u_delay64 buffer (from free group 0)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0.2
   * - u_power/u_bank0 buffer (from free group 0)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0.2
   * - u_power/u_bank1 buffer (from free group 0)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0.2
   * - total
     - 5,855
     - 5
     - 376
     - 5
     - 17
     - 67.5

Inside tic_fft
--------------

tic_fft by part
~~~~~~~~~~~~~~~

A delay line holds the ``line``, ``stage_position`` and ``data_out`` registers of its stage and their position adder.
Control is the rest of ``tic_fft`` (its own registers and, at synthesis, the five clock gates). Placed figures leave out
clock cells, tie cells and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Part
     - Synthesis cells
     - Area (um²)
     - Flip-flops
     - Placed cells
     - Area (um²)
     - Flow buffers
     - Power (mW)
   * - u_twiddle1 table
     - 908
     - 91.3
     - 0
     - 801
     - 82.0
     - 24
     - 0.298
   * - u_twiddle1 multiplier
     - 4,410
     - 581.2
     - 196
     - 4,110
     - 563.4
     - 87
     - 1.721
   * - u_twiddle2 table
     - 278
     - 28.1
     - 0
     - 243
     - 25.0
     - 7
     - 0.099
   * - u_twiddle2 multiplier
     - 4,410
     - 580.9
     - 196
     - 4,104
     - 563.3
     - 83
     - 1.715
   * - u_twiddle3 table
     - 54
     - 5.5
     - 0
     - 42
     - 4.3
     - 0
     - 0.023
   * - u_twiddle3 multiplier
     - 4,421
     - 581.6
     - 196
     - 4,087
     - 561.3
     - 55
     - 1.650
   * - u_stage1 butterfly
     - 909
     - 95.4
     - 0
     - 860
     - 90.9
     - 5
     - 0.248
   * - u_stage2 butterfly
     - 909
     - 95.4
     - 0
     - 862
     - 91.0
     - 7
     - 0.265
   * - u_stage3 butterfly
     - 909
     - 95.4
     - 0
     - 857
     - 90.7
     - 2
     - 0.228
   * - u_stage4 butterfly
     - 909
     - 95.4
     - 0
     - 860
     - 90.8
     - 5
     - 0.173
   * - u_stage5 butterfly
     - 909
     - 95.4
     - 0
     - 858
     - 90.7
     - 3
     - 0.155
   * - u_stage6 butterfly
     - 909
     - 95.4
     - 0
     - 858
     - 90.7
     - 3
     - 0.102
   * - u_stage7 butterfly
     - 909
     - 95.4
     - 0
     - 858
     - 90.7
     - 3
     - 0.140
   * - u_stage8 butterfly
     - 909
     - 95.4
     - 0
     - 858
     - 90.7
     - 3
     - 0.186
   * - u_stage1 memory stage
     - 285
     - 44.3
     - 105
     - 409
     - 61.0
     - 133
     - 0.290
   * - u_stage2 memory stage
     - 279
     - 44.0
     - 105
     - 367
     - 58.5
     - 96
     - 0.268
   * - u_stage3 delay line
     - 1,986
     - 332.7
     - 991
     - 2,179
     - 423.1
     - 194
     - 1.903
   * - u_stage4 delay line
     - 1,028
     - 172.1
     - 512
     - 1,036
     - 210.2
     - 8
     - 0.861
   * - u_stage5 delay line
     - 545
     - 91.2
     - 271
     - 552
     - 111.5
     - 8
     - 0.442
   * - u_stage6 delay line
     - 304
     - 55.4
     - 152
     - 307
     - 66.7
     - 3
     - 0.253
   * - u_stage7 delay line
     - 184
     - 30.7
     - 91
     - 184
     - 37.5
     - 1
     - 0.137
   * - u_stage8 delay line
     - 125
     - 22.7
     - 62
     - 128
     - 27.4
     - 3
     - 0.109
   * - control
     - 70
     - 9.7
     - 13
     - 69
     - 9.6
     - 8
     - 0.026
   * - total
     - 26,559
     - 3,434.5
     - 2,890
     - 25,489
     - 3,531.3
     - 741
     - 11.293

Twiddle multipliers at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry gives cells and, in parentheses, their area in um².

.. list-table::
   :header-rows: 1

   * - Instance
     - Table
     - Digits, rows and final adders
     - Compressor trees
     - Registers
   * - u_twiddle1
     - 908 (91.3)
     - 1,774 (187.7)
     - 2,440 (336.4)
     - 196 (57.2)
   * - u_twiddle2
     - 278 (28.1)
     - 1,774 (187.4)
     - 2,440 (336.4)
     - 196 (57.2)
   * - u_twiddle3
     - 54 (5.5)
     - 1,785 (188.1)
     - 2,440 (336.4)
     - 196 (57.2)

Twiddle tables
~~~~~~~~~~~~~~

Entries are indexed by position. The first eighth holds the exponents 0 to N/8 from which every used twiddle follows by
a swap of its parts and a rotation by -j. The last column but one lists the used exponents whose twiddle such a fold
would not give exactly, because of the limit at 2047.

.. list-table::
   :header-rows: 1

   * - Instance
     - Points
     - Entries
     - Distinct words
     - Exponents in the first eighth
     - Folded entries that differ
     - Cells (um²) at synthesis
   * - u_twiddle1
     - 256
     - 256
     - 127
     - 33
     - e = 64: (0, -2048) against (0, -2047)
     - 908 (91.3)
   * - u_twiddle2
     - 64
     - 64
     - 31
     - 9
     - e = 16: (0, -2048) against (0, -2047)
     - 278 (28.1)
   * - u_twiddle3
     - 16
     - 16
     - 7
     - 3
     - e = 4: (0, -2048) against (0, -2047)
     - 54 (5.5)

Power
-----

The power session reads the TT Liberty of the three threshold flavours, the SRAM views that the sign-off's power check wrote
(the kit's typical views with combinational read arcs), its port loads in ns and pF, and its activity, one entry for each pin
from the testbench's workload run of 31,451 cycles. All 190,986 connected pins of Liberty cells get the workload's activity.
The parasitics are the flow's ``6_final.spef``. It equals the sign-off's ``TT.spef`` byte for byte apart from the divider
and the escaped slashes in the tree builder's names, since the sign-off extracts a flattened copy of the database. Read on
``6_final.odb`` as the sign-off reads it, the sign-off's file leaves 1,409 drivers unannotated. The sign-off's figure adds
3 mW for each SRAM (``macro_mw`` in ``signoff/tic.limits.toml``) to the 43.065 mW that Liberty gives, and the table does the
same.

The total is 58.065 mW, equal to the sign-off's ``power_mw`` of 58.065 mW (the 58.1 mW of the README) to the last digit.
The SRAMs take 34.5 mW of it, 19.5 mW from their typical views and 15 mW from the allowance, so the total rests mostly on
estimates. The standard cells draw 23.6 mW, of which ``tic_fft`` takes 11.3 mW and the clock tree 3.8 mW.

Power at TT
~~~~~~~~~~~

Power comes from the workload activity, port loads and TT views of the sign-off's power check, with the routed
parasitics. The SRAM rows rest on typical-only views. A unit's flip-flops carry their own clock pin power, and a clock
branch carries its buffers and gate and the wires they drive. The total is 58.065 mW against the sign-off's 58.065 mW,
+0.000 mW (+0.00 %).

.. list-table::
   :header-rows: 1

   * - Unit
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - tic_tx
     - 1.047
     - 0.488
     - 0.004
     - 1.538
   * - tic_diff
     - 1.087
     - 0.464
     - 0.004
     - 1.556
   * - tic_lane
     - 1.727
     - 0.998
     - 0.053
     - 2.777
   * - tic_obs_port
     - 0.227
     - 0.146
     - 0.002
     - 0.375
   * - tic_packet_port
     - 0.085
     - 0.038
     - 0.001
     - 0.124
   * - tic_registers
     - 0.679
     - 0.000
     - 0.011
     - 0.691
   * - tic_fft
     - 7.543
     - 3.648
     - 0.102
     - 11.293
   * - tic_power
     - 0.563
     - 0.071
     - 0.014
     - 0.648
   * - tic_classifier
     - 0.203
     - 0.002
     - 0.003
     - 0.208
   * - tic_update
     - 0.425
     - 0.003
     - 0.007
     - 0.435
   * - tic_reset
     - 0.005
     - 0.000
     - 0.000
     - 0.005
   * - tic_sram_2p
     - 0.021
     - 0.042
     - 0.000
     - 0.063
   * - tic_sram_1p
     - 0.002
     - 0.007
     - 0.000
     - 0.008
   * - scan enable tree
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - clock: trunk
     - 0.018
     - 0.018
     - 0.000
     - 0.036
   * - clock: u_fft/u_gate_back/u_icg
     - 0.101
     - 0.149
     - 0.000
     - 0.250
   * - clock: u_fft/u_gate_front/u_icg
     - 0.089
     - 0.151
     - 0.000
     - 0.240
   * - clock: u_fft/u_gate_middle/u_icg
     - 0.150
     - 0.239
     - 0.000
     - 0.389
   * - clock: u_fft/u_gate_stage3/u_icg
     - 0.234
     - 0.362
     - 0.000
     - 0.595
   * - clock: u_fft/u_gate_stage4/u_icg
     - 0.119
     - 0.181
     - 0.000
     - 0.299
   * - clock: free group 0
     - 0.193
     - 0.307
     - 0.000
     - 0.500
   * - clock: free group 1
     - 0.189
     - 0.316
     - 0.000
     - 0.505
   * - clock: free group 2
     - 0.180
     - 0.297
     - 0.000
     - 0.477
   * - clock: free group 3
     - 0.176
     - 0.272
     - 0.000
     - 0.448
   * - clock: u_classifier/u_image_map buffer
     - 0.004
     - 0.012
     - 0.000
     - 0.016
   * - clock: u_fft/u_delay128 buffer
     - 0.004
     - 0.025
     - 0.000
     - 0.028
   * - clock: u_fft/u_delay64 buffer
     - 0.004
     - 0.025
     - 0.000
     - 0.028
   * - clock: u_power/u_bank0 buffer
     - 0.004
     - 0.012
     - 0.000
     - 0.016
   * - clock: u_power/u_bank1 buffer
     - 0.004
     - 0.012
     - 0.000
     - 0.016
   * - u_classifier/u_image_map (fakeram7_256x32, estimate)
     - 2.690
     - 0.000
     - 0.129
     - 2.819
   * - u_fft/u_delay128 (fakeregfile_128x64, estimate)
     - 5.380
     - 0.006
     - 0.129
     - 5.515
   * - u_fft/u_delay64 (fakeregfile_64x64, estimate)
     - 5.380
     - 0.004
     - 0.129
     - 5.513
   * - u_power/u_bank0 (fakeram7_128x64, estimate)
     - 2.696
     - 0.000
     - 0.129
     - 2.825
   * - u_power/u_bank1 (fakeram7_128x64, estimate)
     - 2.695
     - 0.000
     - 0.129
     - 2.824
   * - tie cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - SRAM allowance of the sign-off limits (5 x 3 mW, estimate)
     -  
     -  
     -  
     - 15.000
   * - total (estimate)
     - 33.922
     - 8.297
     - 0.847
     - 58.065

Register power by unit and FFT part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin power is each register's internal power with its data, scan and output pins held still. The workload runs
the gated FFT clocks in this share of cycles: u_gate_back 99.3 %, u_gate_front 99.3 %, u_gate_middle 99.3 %,
u_gate_stage3 99.3 %, u_gate_stage4 99.3 %.

.. list-table::
   :header-rows: 1

   * - Unit or part
     - Flip-flops
     - Power (mW)
     - Clock pin power (mW)
   * - tic_tx
     - 520
     - 0.975
     - 0.528
   * - tic_diff
     - 376
     - 0.842
     - 0.382
   * - tic_lane
     - 440
     - 0.823
     - 0.447
   * - tic_obs_port
     - 101
     - 0.218
     - 0.103
   * - tic_packet_port
     - 47
     - 0.079
     - 0.048
   * - tic_registers
     - 550
     - 0.680
     - 0.558
   * - tic_power
     - 419
     - 0.547
     - 0.425
   * - tic_classifier
     - 162
     - 0.202
     - 0.164
   * - tic_update
     - 346
     - 0.423
     - 0.351
   * - tic_reset
     - 4
     - 0.005
     - 0.004
   * - u_twiddle1 multiplier
     - 196
     - 0.385
     - 0.198
   * - u_twiddle2 multiplier
     - 196
     - 0.382
     - 0.198
   * - u_twiddle3 multiplier
     - 196
     - 0.375
     - 0.198
   * - u_stage1 memory stage
     - 105
     - 0.201
     - 0.106
   * - u_stage2 memory stage
     - 105
     - 0.203
     - 0.106
   * - u_stage3 delay line
     - 991
     - 1.752
     - 0.999
   * - u_stage4 delay line
     - 512
     - 0.817
     - 0.516
   * - u_stage5 delay line
     - 271
     - 0.415
     - 0.273
   * - u_stage6 delay line
     - 152
     - 0.218
     - 0.153
   * - u_stage7 delay line
     - 91
     - 0.127
     - 0.092
   * - u_stage8 delay line
     - 62
     - 0.087
     - 0.063
   * - control
     - 13
     - 0.019
     - 0.013
   * - total
     - 5,855
     - 9.775
     - 5.926

Timing, thresholds and hold buffers
-----------------------------------

Setup slack by unit at SS
~~~~~~~~~~~~~~~~~~~~~~~~~

One path is timed to each register data input and SRAM input in mode func, with the SS libraries, the routed parasitics
and the SDC's derates. Scan inputs are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
     - Median (ps)
     - Under 200 ps
   * - tic_tx
     - 520
     - 350.9
     - 801.1
     - 0
   * - tic_diff
     - 376
     - 298.7
     - 622.1
     - 0
   * - tic_lane
     - 436
     - 207.2
     - 361.6
     - 0
   * - tic_obs_port
     - 101
     - 264.1
     - 451.7
     - 0
   * - tic_packet_port
     - 47
     - 173.3
     - 251.4
     - 4
   * - tic_registers
     - 550
     - 127.8
     - 429.8
     - 5
   * - tic_fft
     - 2,868
     - 92.2
     - 848.0
     - 109
   * - tic_power
     - 419
     - 117.7
     - 511.3
     - 26
   * - tic_classifier
     - 162
     - 300.9
     - 462.4
     - 0
   * - tic_update
     - 346
     - 87.4
     - 274.7
     - 86
   * - tic_reset
     - 4
     - 362.2
     - 825.1
     - 0
   * - SRAMs
     - 252
     - 281.9
     - 594.7
     - 0

Threshold flavours by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Placed standard cells without taps, decap and fill. Leakage at TT.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT %
     - LVT %
     - RVT %
     - SLVT leakage (mW)
     - LVT leakage (mW)
     - RVT leakage (mW)
   * - tic_tx
     - 1,669
     - 10.2
     - 39.5
     - 50.2
     - 0.002
     - 0.001
     - 0.000
   * - tic_diff
     - 1,970
     - 15.2
     - 21.9
     - 62.8
     - 0.003
     - 0.001
     - 0.000
   * - tic_lane
     - 8,785
     - 43.2
     - 13.9
     - 42.9
     - 0.050
     - 0.002
     - 0.000
   * - tic_obs_port
     - 632
     - 15.8
     - 34.5
     - 49.7
     - 0.001
     - 0.000
     - 0.000
   * - tic_packet_port
     - 239
     - 27.2
     - 41.0
     - 31.8
     - 0.001
     - 0.000
     - 0.000
   * - tic_registers
     - 4,235
     - 16.4
     - 22.5
     - 61.2
     - 0.009
     - 0.002
     - 0.000
   * - tic_fft
     - 25,489
     - 32.0
     - 18.9
     - 49.1
     - 0.092
     - 0.009
     - 0.001
   * - tic_power
     - 4,015
     - 20.0
     - 16.3
     - 63.7
     - 0.012
     - 0.001
     - 0.000
   * - tic_classifier
     - 1,138
     - 20.7
     - 19.7
     - 59.6
     - 0.003
     - 0.000
     - 0.000
   * - tic_update
     - 3,947
     - 14.6
     - 13.5
     - 71.9
     - 0.006
     - 0.001
     - 0.000
   * - tic_reset
     - 14
     - 28.6
     - 35.7
     - 35.7
     - 0.000
     - 0.000
     - 0.000
   * - tic_sram_2p
     - 118
     - 0.0
     - 1.7
     - 98.3
     - 0.000
     - 0.000
     - 0.000
   * - tic_sram_1p
     - 133
     - 0.0
     - 65.4
     - 34.6
     - 0.000
     - 0.000
     - 0.000
   * - scan enable tree
     - 193
     - 0.0
     - 97.9
     - 2.1
     - 0.000
     - 0.001
     - 0.000
   * - clock tree
     - 376
     - 0.3
     - 99.7
     - 0.0
     - 0.000
     - 0.001
     - 0.000
   * - tie cells
     - 1,724
     - 0.0
     - 100.0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 54,677
     - 27.3
     - 22.3
     - 50.5
     - 0.179
     - 0.021
     - 0.003

Hold buffers by class and unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold buffer is classed as ``make hold_classes`` classes it, by the pins at the end of its chain of hold buffers: a
scan input, an SRAM input, an output port or any other pin (functional). Followed through every buffer and inverter, the
functional ones reach other pins (528), SRAM inputs (224), pins of several kinds (31).

.. list-table::
   :header-rows: 1

   * - Unit served
     - scan
     - memory
     - port
     - functional
     - mixed
     - total
   * - tic_tx
     - 6
     - 0
     - 0
     - 289
     - 0
     - 295
   * - tic_diff
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
   * - tic_lane
     - 3
     - 0
     - 0
     - 0
     - 0
     - 3
   * - tic_obs_port
     - 4
     - 0
     - 0
     - 127
     - 0
     - 131
   * - tic_packet_port
     - 2
     - 0
     - 0
     - 1
     - 0
     - 3
   * - tic_registers
     - 3
     - 0
     - 0
     - 13
     - 0
     - 16
   * - tic_fft
     - 204
     - 0
     - 0
     - 232
     - 3
     - 439
   * - tic_power
     - 5
     - 0
     - 0
     - 78
     - 0
     - 83
   * - tic_classifier
     - 0
     - 0
     - 0
     - 7
     - 0
     - 7
   * - tic_update
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
   * - tic_reset
     - 0
     - 0
     - 0
     - 3
     - 0
     - 3
   * - tic_sram_2p
     - 0
     - 115
     - 0
     - 1
     - 0
     - 116
   * - tic_sram_1p
     - 0
     - 14
     - 0
     - 32
     - 0
     - 46
   * - total
     - 231
     - 129
     - 0
     - 783
     - 3
     - 1,146
   * - area (um²)
     - 21.1
     - 9.4
     - 0.0
     - 58.0
     - 0.2
     - 88.8
   * - power (mW)
     - 0.032
     - 0.064
     - 0.000
     - 0.187
     - 0.001
     - 0.284

Functional hold buffers by driver and load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers are named by their register, other cells by their module instance. The driver is the first cell or port before
the chain of flow buffers, the load the first cell or port after every buffer and inverter.

.. list-table::
   :header-rows: 1

   * - Driver
     - Load
     - Hold buffers
     - Area (um²)
     - Power (mW)
   * - port up_data[*]
     - u_tx/received
     - 268
     - 19.5
     - 0.092
   * - port west_obs_data[*]
     - u_obs/east_obs_data
     - 112
     - 8.2
     - 0.038
   * - u_fft/u_stage1/memory_write_data
     - u_fft/u_delay128
     - 87
     - 6.3
     - 0.022
   * - u_fft/u_stage2/memory_write_data
     - u_fft/u_delay64
     - 70
     - 5.5
     - 0.016
   * - u_power/write_low
     - u_power logic
     - 39
     - 2.8
     - 0.000
   * - u_power/write_high
     - u_power logic
     - 32
     - 2.3
     - 0.000
   * - u_power logic
     - several
     - 32
     - 2.3
     - 0.000
   * - u_fft/u_stage1/memory_read_address
     - u_fft/u_delay128
     - 12
     - 0.9
     - 0.000
   * - port west_obs_chain[*]
     - u_obs/east_obs_chain
     - 12
     - 0.9
     - 0.000
   * - u_fft/u_stage1/memory_write_address
     - u_fft/u_delay128
     - 12
     - 0.9
     - 0.000
   * - u_fft/u_stage1/memory_write_address
     - several
     - 9
     - 0.7
     - 0.004
   * - u_fft/u_stage1/memory_read_address
     - several
     - 9
     - 0.7
     - 0.004
   * - port dac_alarm[*]
     - u_registers/alarm_sample
     - 8
     - 0.6
     - 0.000
   * - u_tx/delayed
     - u_tx/delayed
     - 8
     - 0.7
     - 0.003
   * - u_power/write_address
     - u_power logic
     - 7
     - 0.5
     - 0.000
   * - u_fft/u_stage3/line
     - u_fft/u_stage3/line
     - 6
     - 0.5
     - 0.001
   * - u_fft/u_stage2/memory_write_address
     - u_fft/u_delay64
     - 6
     - 0.5
     - 0.000
   * - u_fft/u_stage2/memory_read_address
     - several
     - 6
     - 0.5
     - 0.001
   * - u_fft/u_stage2/memory_write_address
     - several
     - 6
     - 0.5
     - 0.002
   * - u_tx/skew_delayed
     - u_tx/skew_delayed
     - 5
     - 0.4
     - 0.000
   * - u_fft/u_stage2/memory_read_address
     - u_fft/u_delay64
     - 4
     - 0.3
     - 0.000
   * - u_registers/offset
     - several
     - 4
     - 0.3
     - 0.000
   * - u_fft/bin_position
     - several
     - 3
     - 0.3
     - 0.000
   * - u_classifier/queue1
     - u_classifier logic
     - 3
     - 0.2
     - 0.000
   * - u_classifier logic
     - u_classifier logic
     - 2
     - 0.1
     - 0.000
   * - other drivers and loads
     -  
     - 21
     - 1.6
     - 0.002

Data enables of 32 registers or more
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enables are those that Yosys finds in the RTL (``proc`` and ``opt_dff``), one module at a time. These registers keep
their value through a multiplexer on the data input, and their clock runs every cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Enable
     - Registers
     - Bits each
     - Flip-flops placed
     - Flip-flop area (um²)
     - Flip-flop power (mW)
     - Clock pin power (mW)
   * - tic_power
     - 1
     - word_ready
     - write_address, write_bank, write_high, write_last, write_low
     - 75
     - 75
     - 27.3
     - 0.095
     - 0.076
   * - tic_power
     - 1
     - read_done
     - old_word
     - 64
     - 64
     - 23.3
     - 0.080
     - 0.065
   * - tic_registers
     - 1
     - memory_data_valid
     - memory_data_word
     - 64
     - 64
     - 23.3
     - 0.080
     - 0.065
   * - tic_update
     - 1
     - expression at tic_update.v line 485
     - classify_centre, classify_threshold
     - 41
     - 41
     - 14.9
     - 0.051
     - 0.042
   * - tic_update
     - 1
     - internal signal
     - accumulator
     - 41
     - 41
     - 14.9
     - 0.051
     - 0.042

What can be recovered
---------------------

The figures below come from the tables above, from the netlist's own per-bit costs, and from four trial syntheses. The
trials ran the flow's synthesis on a ``git archive`` of ``1556dd9`` in a separate folder with ``NUM_CORES=2``. They were not
placed or timed.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 34 26

   * - Trial
     - Cells
     - Area (um²)
     - Change
     - Run time
   * - release settings
     - 53,641
     - 6,857.9
     - none, netlist equal to ``1_2_yosys.v``
     - 68 s
   * - compressor trees and butterflies not kept as modules
     - 50,499
     - 6,443.8
     - ``setattr -mod -unset keep_hierarchy`` on ``tic_fft_carry_save`` and ``tic_fft_butterfly`` in a run-time copy of
       the flow's synthesis script
     - 96 s
   * - no kept hierarchy
     - 45,513
     - 5,904.0
     - ``SYNTH_HIERARCHICAL=0``, 5,820 flip-flops
     - 103 s
   * - area mapping
     - 69,879
     - 8,193.9
     - ``ABC_AREA=1``
     - 45 s

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Today
     - Expected gain
     - Basis
   * - compressor trees on constant inputs
     - 6 x 1,220 cells, 168.2 um² each; 1,458 tie cells
     - -3,418 cells and -442 um² at synthesis, -1,458 tie cells (-64 um²) as placed
     - trial
   * - twiddle tables folded by symmetry
     - 908, 278, 54 cells; 0.42 mW
     - about -650 cells and -65 um², under 0.1 mW (estimate)
     - cells a distinct word in the netlist
   * - three real multipliers
     - 408 row bits, 2 x 308 adder columns a multiplier
     - none; about +200 cells a multiplier
     - row and adder costs in the netlist
   * - delay-line widths
     - 15 bits a part
     - none
     - the specification's bound of 11,600
   * - clock of the registered delay lines
     - 3.36 mW
     - up to about 2 mW in stages 3 and 4, for about 1,400 multiplexer inputs (estimate)
     - register and branch power
   * - data enables of 32 registers or more
     - 285 flip-flops, 0.290 mW at their clock pins
     - about -0.28 mW and one cell a bit, for 5 clock gates
     - register power and workload activity
   * - area mapping where setup has room
     - speed mapping everywhere
     - -69 um² in ``tic_registers`` alone
     - trial
   * - threshold mix
     - 27.3 % SLVT, 0.179 mW of leakage
     - under 0.06 mW
     - leakage by flavour
   * - functional hold buffers
     - 783, 58.0 um², 0.187 mW
     - at most the 353 buffers at SRAM inputs (about 27 um²); the 407 on input ports stay
     - hold classes

Compressor trees on constant inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six compressor trees (``u_carry_save_i`` and ``u_carry_save_q`` of each twiddle multiplier) are one module, kept as a
module by the flow, so it is synthesized once for 13 rows of 28 bits, 308 full-adder columns, as if every input bit could
toggle. 132 of its 364 input bits are constant zeros (the 11 bits beside each 17-bit Booth row), and as placed 243 tie cells
feed each instance. With those zeros known, the tree needs 176 full adders and 53 half adders. The trial without the kept
module gave 3,277, 3,270 and 3,276 cells for the three multipliers against 4,410, 4,410 and 4,421, that is -3,418 cells and
-441.6 um², 6.4 % of the synthesized cell area. Flattening the butterflies as well gained nothing: the eight stages came to
12,115 cells against 12,008. The trees draw 2.40 mW as placed; the power of the trimmed trees was not computed. The module
can be dropped from the kept hierarchy, or its rows can carry their live bit span as a parameter, and both keep the count by
unit.

Twiddle tables folded by symmetry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables are indexed by position, so the 256-point table holds 256 entries for 127 distinct words, the 64-point one 64 for
31, and the 16-point one 16 for 7. Every used twiddle follows from the exponents 0 to N/8 (33, 9 and 3 of them) by a swap of
its parts and a rotation by -j. One used entry in each table does not follow exactly: the exponent N/4 gives (0, -2048),
while a fold from the limited (2047, 0) of exponent 0 gives (0, -2047), so it must be kept as an entry of its own. At the
netlist's 7 to 9 cells a distinct word, a folded 256-point table of 34 words with the exponent (3n as 2n + n), octant, swap
and negation logic comes to about 350 cells against 908, and the 64-point one to about 180 against 278. The 16-point table
gains nothing. The tables draw 0.30, 0.10 and 0.02 mW. The swap and negation would sit between the table and the digit
registers, on the path with the least setup slack in ``tic_fft`` (+92.2 ps at ``u_twiddle1/imaginary_digits``), so it must
fit in that slack.

Three real multipliers
~~~~~~~~~~~~~~~~~~~~~~

Each multiplier now forms 24 Booth rows of 17 bits (408 row bits) and sums them in two trees, one for each part. With
``k1 = c(a+b)``, ``k2 = a(d-c)`` and ``k3 = b(c+d)``, the real part is ``k1 - k3`` and the imaginary part ``k1 + k2``. The
data side needs a 16-bit pre-adder, so its rows grow to 18 bits, and the twiddle sums ``c+d`` and ``d-c`` are 13 bits with 7
Booth digits each, either from the table (14 more bits a word) or from two adders ahead of the digit registers. That gives
20 rows of 18 bits (360 row bits, 48 fewer). Because ``k1`` enters both sums, each tree takes 14 rows instead of 13: 202
full adders and 60 half adders against 176 and 53 with constant zeros known, and six levels instead of five in the cycle of
rows and trees, whose worst setup slack in ``u_twiddle1`` is +188.4 ps. Summing ``k1`` once into two rows gives 355 full
adders in all against 352. In the netlist a full-adder column costs 3.96 cells (0.55 um²) and a row bit at most 4.35 cells
(0.46 um²), so the 48 row bits save at most 209 cells while the 52 added full adders, the pre-adder and the twiddle sums
cost more. There is no gain.

Delay-line widths and the delay lines' clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registered delay lines of stages 3 to 8 hold 1,890 flip-flops, 30 bits a sample, which is 15 bits a part, the width that
the arithmetic needs: values reach 11,600, beyond the 14-bit range. Nothing can be cut there. The SRAM words use 30 of their
64 bits, which the macros fix.

Every advance shifts every word of a line. In the workload the gated FFT clocks run in 99.3 % of cycles, so the gates save
almost nothing. The line registers spend 2.10 mW at their clock pins, and the clock cells that serve them 1.27 mW
(``u_gate_stage3`` 0.595 mW, ``u_gate_stage4`` 0.299 mW, and the lines' share of ``u_gate_middle`` and ``u_gate_back``,
0.266 and 0.107 mW), 3.36 mW in all, 14 % of the standard cells' 23.6 mW. A store that writes one word an advance behind a
clock gate of its own and reads through a multiplexer would cut most of the 2.41 mW of stages 3 and 4, for 48 clock gates
and 1,380 multiplexer inputs (30 bits of 31 and of 15). That trades area for power, and it was not sized further. In the
chip the FFT advances only on this instance's samples, so the figure is the workload's.

Data enables that are not clock gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives a data enable to registers under an enable of fewer than 32 bits. Five enables of 32 bits or more
still use one (table above): ``word_ready`` (75 bits) and ``read_done`` (64) in ``tic_power``, ``memory_data_valid`` (64) in
``tic_registers``, and two of 41 bits in ``tic_update``. Their 285 flip-flops spend 0.290 mW at their clock pins. The
enables are rare in the workload (``read_done`` is never asserted), so a clock gate for each would save about 0.28 mW, less
0.013 mW for the five gates, and the feedback gate of each bit.

Area mapping, threshold mix and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ABC_AREA=1`` made the design larger (69,879 cells, 8,193.9 um²), mostly in the compressor trees (2,393 cells each against
1,220). Only ``tic_registers`` shrank, from 4,571 to 3,873 cells and from 534.1 to 464.8 um², and its worst setup slack is
+127.8 ps. The flow applies one mapping script to every module, so this needs a script of the project's own.

SLVT cells are 27.3 % of the cells and give 0.179 mW of the standard cells' 0.203 mW of leakage at TT. The units whose worst
setup slack is over 200 ps hold 0.059 mW of it, mostly in ``tic_lane`` (43.2 % SLVT, +207.2 ps), so a swap to LVT there
saves under 0.06 mW.

All 1,146 hold buffers take 88.8 um² and 0.284 mW. Of the 783 functional ones, 407 sit on input ports, where the constraints
set a minimum input delay of 0 ps (270 on the upconverter inputs, 127 on the west inputs, 8 on ``dac_alarm`` and 2 on
``rst_n``). They give the hold that these ports need at FF, on which the west-east joint of abutted instances also rests,
and they stay unless the port registers get an earlier clock. 224 reach SRAM inputs through repair or synthesis buffers,
most of them behind the memory stages' write data and address registers on the gated front branch, while the clock buffers
of ``u_delay128`` and ``u_delay64`` hang on free groups 1 and 0. With the 129 in the memory class, 353 buffers serve SRAM
inputs, whose hold rests on typical-only views derated by 10 %. Feeding each SRAM's clock buffer from the branch of the
registers that drive it would spare most of them.

Not done
--------

The trials were neither placed nor timed, and separately mapped modules vary by a few per cent from one trial to the next
(``tic_update`` came out 188 cells larger in the trial that changed only ``tic_fft``). The fold, the three multipliers and
the delay-line store are sized from per-bit costs of the netlist, not built. Power was computed for the release design only,
at the workload's FFT duty of 99.3 %. Enables were found one module at a time, so registers of several modules under one
enable are not merged. Hold buffers are grouped by the cells before and after their chain, not by the timing paths through
them. Setup slack comes from the kit's SS libraries with the SDC's derates, and its worst, +87.4 ps in ``tic_update``,
equals the sign-off's.
