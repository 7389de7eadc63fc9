Breakdown of release 1.1
========================

Release 1.1 of ``tic`` is the flow of commit ``140d8c0`` with the views of ``3f70743`` and the sign-off record of
``555bc8f``. The tables below, from "Synthesis by unit" on, are the output of ``make breakdown`` (``scripts/breakdown.py``, which
runs ``scripts/breakdown.tcl`` in OpenROAD), copied unchanged, run from the working tree as::

    make breakdown BREAKDOWN_SIGNOFF=build/signoff/tic

``build/signoff/tic`` holds the output of ``signoff run signoff/tic.toml --record`` on this routed database; the script checked
that it judged the same ``6_final.odb`` (sha256 ``1202914c``) and that its power total (53.031 mW) equals the sign-off's. The
run took 42 s with 4 threads. The SRAM rows of the power tables rest on typical-only views and the sign-off's allowance of
3 mW an SRAM, so they and every total that includes them are estimates. The comparison with release 1.0 is in
``release-1.1.rst``; the recovery items that led to 1.1 are in ``breakdown-1.0.rst``.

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
     - 9,104
     - 1,160.6
     - 440
   * - tic_obs_port
     - 1
     - 439
     - 60.9
     - 101
   * - tic_packet_port
     - 1
     - 205
     - 26.9
     - 47
   * - tic_registers
     - 1
     - 4,602
     - 535.7
     - 550
   * - tic_fft
     - 1
     - 15,945
     - 2,245.7
     - 2,778
   * - tic_power
     - 1
     - 4,118
     - 511.8
     - 419
   * - tic_classifier
     - 1
     - 1,156
     - 148.5
     - 162
   * - tic_update
     - 1
     - 4,424
     - 495.8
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
     - 7
     - 7
     - 2.1
     - 0
   * - total
     -  
     - 43,284
     - 5,697.6
     - 5,743

Synthesis of u_fft by instance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Area (um²)
     - Flip-flops
   * - u_stage3
     - 1,667
     - 356.4
     - 992
   * - u_twiddle1
     - 2,760
     - 348.7
     - 158
   * - u_twiddle2
     - 2,708
     - 344.5
     - 158
   * - u_twiddle3
     - 2,413
     - 312.8
     - 158
   * - u_stage4
     - 1,188
     - 216.8
     - 513
   * - u_stage5
     - 877
     - 139.6
     - 271
   * - u_stage2
     - 1,053
     - 122.8
     - 105
   * - u_stage1
     - 1,060
     - 122.6
     - 105
   * - u_stage6
     - 756
     - 104.7
     - 152
   * - u_stage7
     - 696
     - 87.1
     - 91
   * - u_stage8
     - 697
     - 80.8
     - 62
   * - tic_fft (own cells)
     - 70
     - 8.8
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
   * - u_gate_stage3_even
     - 1
     - 0.3
     - 0
   * - u_gate_stage3_odd
     - 1
     - 0.3
     - 0
   * - u_gate_stage4_even
     - 1
     - 0.3
     - 0
   * - u_gate_stage4_odd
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

Placed and routed by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

Flow buffers count with the unit of the cells that they drive. The tie cells of each unit are counted in the row of tie
cells and shown beside the unit. The design has 43,517 cells as placed, without taps, decap, fill and SRAMs. Tap, decap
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
     - 1,623
     - 268.2
     - 520
     - 247
     - 142
     - 0
   * - tic_diff
     - 1,998
     - 1,971
     - 327.0
     - 376
     - 2
     - 1
     - 0
   * - tic_lane
     - 9,104
     - 8,682
     - 1,157.5
     - 440
     - 2
     - 184
     - 4
   * - tic_obs_port
     - 439
     - 604
     - 80.0
     - 101
     - 95
     - 99
     - 0
   * - tic_packet_port
     - 205
     - 238
     - 32.6
     - 47
     - 4
     - 39
     - 0
   * - tic_registers
     - 4,602
     - 4,239
     - 549.6
     - 550
     - 30
     - 178
     - 0
   * - tic_fft
     - 15,945
     - 15,681
     - 2,426.2
     - 2,778
     - 300
     - 289
     - 33
   * - tic_power
     - 4,118
     - 4,094
     - 541.6
     - 419
     - 128
     - 75
     - 0
   * - tic_classifier
     - 1,156
     - 1,117
     - 157.1
     - 162
     - 3
     - 9
     - 0
   * - tic_update
     - 4,424
     - 4,149
     - 500.9
     - 346
     - 2
     - 90
     - 0
   * - tic_reset
     - 18
     - 13
     - 2.3
     - 4
     - 2
     - 1
     - 0
   * - tic_sram_2p
     - 2
     - 159
     - 11.6
     - 0
     - 157
     - 2
     - 196
   * - tic_sram_1p
     - 0
     - 136
     - 10.0
     - 0
     - 64
     - 72
     - 26
   * - scan enable tree
     -  
     - 176
     - 20.4
     - 0
     - 0
     - 176
     -  
   * - clock tree
     -  
     - 376
     - 67.6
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
     - 259
     - 11.3
     - 0
     - 0
     - 0
     -  
   * - taps
     -  
     - 2,173
     - 63.4
     - 0
     - 0
     - 0
     -  
   * - decap
     -  
     - 28,624
     - 5,356.5
     - 0
     - 0
     - 0
     -  
   * - fill
     -  
     - 26,220
     - 547.0
     - 0
     - 0
     - 0
     -  
   * - total
     - 43,284
     - 100,539
     - 13,667.3
     - 5,743
     - 1,036
     - 1,357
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
   * - u_stage3
     - 1,657
     - 427.8
     - 992
     - 9
     - 6
   * - u_twiddle1
     - 2,613
     - 348.5
     - 158
     - 1
     - 74
   * - u_twiddle2
     - 2,586
     - 346.8
     - 158
     - 5
     - 96
   * - u_twiddle3
     - 2,293
     - 315.6
     - 158
     - 0
     - 80
   * - u_stage4
     - 1,181
     - 253.5
     - 513
     - 10
     - 7
   * - u_stage5
     - 866
     - 158.7
     - 271
     - 5
     - 3
   * - u_stage1
     - 1,157
     - 137.1
     - 105
     - 133
     - 6
   * - u_stage2
     - 1,146
     - 136.5
     - 105
     - 127
     - 6
   * - u_stage6
     - 742
     - 114.7
     - 152
     - 2
     - 2
   * - u_stage7
     - 680
     - 92.5
     - 91
     - 0
     - 3
   * - u_stage8
     - 684
     - 84.3
     - 62
     - 0
     - 5
   * - tic_fft (own cells)
     - 76
     - 10.2
     - 13
     - 8
     - 1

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
     - 319
     - 0
     - 26
     - 1
     - 4
     - 4.6
   * - u_fft/u_gate_front/u_icg
     - 338
     - 0
     - 22
     - 1
     - 1
     - 4.1
   * - u_fft/u_gate_middle/u_icg
     - 614
     - 0
     - 39
     - 1
     - 2
     - 7.1
   * - u_fft/u_gate_stage3_even/u_icg
     - 480
     - 0
     - 29
     - 1
     - 1
     - 5.3
   * - u_fft/u_gate_stage3_odd/u_icg
     - 480
     - 0
     - 29
     - 1
     - 1
     - 5.3
   * - u_fft/u_gate_stage4_even/u_icg
     - 240
     - 0
     - 18
     - 1
     - 2
     - 3.3
   * - u_fft/u_gate_stage4_odd/u_icg
     - 240
     - 0
     - 18
     - 1
     - 2
     - 3.3
   * - free group 0
     - 758
     - 2
     - 47
     - 0
     - 3
     - 8.2
   * - free group 1
     - 758
     - 2
     - 47
     - 0
     - 0
     - 8.4
   * - free group 2
     - 758
     - 1
     - 47
     - 0
     - 3
     - 8.2
   * - free group 3
     - 758
     - 0
     - 47
     - 0
     - 3
     - 8.2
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
   * - u_fft/u_delay64 buffer (from free group 1)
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
   * - u_power/u_bank1 buffer (from free group 2)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0.2
   * - total
     - 5,743
     - 5
     - 376
     - 7
     - 22
     - 67.6

tic_fft by part
~~~~~~~~~~~~~~~

A delay line holds the ``line``, ``stage_position`` and ``data_out`` registers of its stage and their position adder.
Control is the rest of ``tic_fft`` (its own registers and, at synthesis, the clock gates). Placed figures leave out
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
     - 397
     - 39.7
     - 0
     - 344
     - 34.7
     - 4
     - 0.098
   * - u_twiddle1 multiplier
     - 2,363
     - 309.0
     - 158
     - 2,269
     - 313.8
     - 71
     - 0.937
   * - u_twiddle2 table
     - 337
     - 34.7
     - 0
     - 293
     - 30.8
     - 13
     - 0.127
   * - u_twiddle2 multiplier
     - 2,371
     - 309.8
     - 158
     - 2,293
     - 316.0
     - 88
     - 0.937
   * - u_twiddle3 table
     - 62
     - 5.3
     - 0
     - 29
     - 2.8
     - 2
     - 0.027
   * - u_twiddle3 multiplier
     - 2,351
     - 307.5
     - 158
     - 2,264
     - 312.8
     - 78
     - 0.862
   * - u_stage1 butterfly
     - 804
     - 78.5
     - 0
     - 775
     - 76.3
     - 3
     - 0.157
   * - u_stage2 butterfly
     - 804
     - 78.5
     - 0
     - 776
     - 76.3
     - 4
     - 0.188
   * - u_stage3 butterfly
     - 602
     - 60.3
     - 0
     - 585
     - 58.9
     - 1
     - 0.136
   * - u_stage4 butterfly
     - 602
     - 60.3
     - 0
     - 590
     - 59.3
     - 6
     - 0.104
   * - u_stage5 butterfly
     - 602
     - 60.3
     - 0
     - 587
     - 59.0
     - 3
     - 0.087
   * - u_stage6 butterfly
     - 602
     - 60.3
     - 0
     - 586
     - 59.0
     - 2
     - 0.061
   * - u_stage7 butterfly
     - 602
     - 60.3
     - 0
     - 587
     - 59.0
     - 3
     - 0.082
   * - u_stage8 butterfly
     - 602
     - 60.3
     - 0
     - 586
     - 59.0
     - 2
     - 0.119
   * - u_stage1 memory stage
     - 256
     - 44.1
     - 105
     - 382
     - 60.8
     - 136
     - 0.276
   * - u_stage2 memory stage
     - 249
     - 44.3
     - 105
     - 370
     - 60.2
     - 129
     - 0.273
   * - u_stage3 delay line
     - 1,065
     - 296.1
     - 992
     - 1,072
     - 368.9
     - 14
     - 0.998
   * - u_stage4 delay line
     - 586
     - 156.5
     - 513
     - 591
     - 194.2
     - 11
     - 0.515
   * - u_stage5 delay line
     - 275
     - 79.4
     - 271
     - 279
     - 99.6
     - 5
     - 0.422
   * - u_stage6 delay line
     - 154
     - 44.5
     - 152
     - 156
     - 55.8
     - 2
     - 0.221
   * - u_stage7 delay line
     - 94
     - 26.8
     - 91
     - 93
     - 33.4
     - 0
     - 0.134
   * - u_stage8 delay line
     - 95
     - 20.5
     - 62
     - 98
     - 25.4
     - 3
     - 0.105
   * - control
     - 79
     - 11.0
     - 13
     - 76
     - 10.2
     - 9
     - 0.029
   * - total
     - 15,954
     - 2,247.9
     - 2,778
     - 15,681
     - 2,426.2
     - 589
     - 6.896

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
     - 397 (39.7)
     - 2,205 (262.9)
     - 0 (0.0)
     - 158 (46.1)
   * - u_twiddle2
     - 337 (34.7)
     - 2,213 (263.7)
     - 0 (0.0)
     - 158 (46.1)
   * - u_twiddle3
     - 62 (5.3)
     - 2,193 (261.4)
     - 0 (0.0)
     - 158 (46.1)

Register power by unit and FFT part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin power is each register's internal power with its data, scan and output pins held still. The workload runs
the gated FFT clocks in this share of cycles: u_gate_back 99.3 %, u_gate_front 99.3 %, u_gate_middle 99.3 %,
u_gate_stage3_even 49.7 %, u_gate_stage3_odd 49.7 %, u_gate_stage4_even 49.7 %, u_gate_stage4_odd 49.7 %.

.. list-table::
   :header-rows: 1

   * - Unit or part
     - Flip-flops
     - Power (mW)
     - Clock pin power (mW)
   * - tic_tx
     - 520
     - 0.981
     - 0.528
   * - tic_diff
     - 376
     - 0.851
     - 0.382
   * - tic_lane
     - 440
     - 0.816
     - 0.447
   * - tic_obs_port
     - 101
     - 0.201
     - 0.103
   * - tic_packet_port
     - 47
     - 0.083
     - 0.048
   * - tic_registers
     - 550
     - 0.681
     - 0.558
   * - tic_power
     - 419
     - 0.544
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
     - 158
     - 0.299
     - 0.159
   * - u_twiddle2 multiplier
     - 158
     - 0.289
     - 0.159
   * - u_twiddle3 multiplier
     - 158
     - 0.283
     - 0.159
   * - u_stage1 memory stage
     - 105
     - 0.208
     - 0.106
   * - u_stage2 memory stage
     - 105
     - 0.205
     - 0.106
   * - u_stage3 delay line
     - 992
     - 0.951
     - 0.516
   * - u_stage4 delay line
     - 513
     - 0.475
     - 0.275
   * - u_stage5 delay line
     - 271
     - 0.420
     - 0.273
   * - u_stage6 delay line
     - 152
     - 0.218
     - 0.153
   * - u_stage7 delay line
     - 91
     - 0.129
     - 0.092
   * - u_stage8 delay line
     - 62
     - 0.089
     - 0.063
   * - control
     - 13
     - 0.019
     - 0.013
   * - total
     - 5,743
     - 8.371
     - 5.086

Twiddle tables
~~~~~~~~~~~~~~

The tables are folded: each holds the first octant's entries as radix-4 digits, and a position gives an entry, a swap
and two negations. The breakdown unfolds every position with scripts/gen_twiddles.py, compares it with the
specification's twiddle, and holds tic_fft_twiddles.v equal to what that script writes.

.. list-table::
   :header-rows: 1

   * - Instance
     - Points
     - Entries
     - Cells (um²) at synthesis
   * - u_twiddle1
     - 256
     - 34
     - 397 (39.7)
   * - u_twiddle2
     - 64
     - 10
     - 337 (34.7)
   * - u_twiddle3
     - 16
     - 4
     - 62 (5.3)

Power at TT
~~~~~~~~~~~

Power comes from the workload activity, port loads and TT views of the sign-off's power check, with the routed
parasitics. The SRAM rows rest on typical-only views. A unit's flip-flops carry their own clock pin power, and a clock
branch carries its buffers and gate and the wires they drive. The total is 53.031 mW against the sign-off's 53.031 mW,
-0.000 mW (-0.00 %).

.. list-table::
   :header-rows: 1

   * - Unit
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - tic_tx
     - 1.041
     - 0.503
     - 0.004
     - 1.547
   * - tic_diff
     - 1.088
     - 0.481
     - 0.004
     - 1.573
   * - tic_lane
     - 1.664
     - 0.939
     - 0.043
     - 2.647
   * - tic_obs_port
     - 0.220
     - 0.137
     - 0.002
     - 0.359
   * - tic_packet_port
     - 0.085
     - 0.039
     - 0.001
     - 0.125
   * - tic_registers
     - 0.679
     - 0.000
     - 0.012
     - 0.692
   * - tic_fft
     - 4.692
     - 2.175
     - 0.029
     - 6.896
   * - tic_power
     - 0.565
     - 0.075
     - 0.014
     - 0.655
   * - tic_classifier
     - 0.203
     - 0.002
     - 0.004
     - 0.208
   * - tic_update
     - 0.425
     - 0.004
     - 0.008
     - 0.437
   * - tic_reset
     - 0.005
     - 0.000
     - 0.000
     - 0.005
   * - tic_sram_2p
     - 0.028
     - 0.047
     - 0.000
     - 0.075
   * - tic_sram_1p
     - 0.001
     - 0.005
     - 0.000
     - 0.006
   * - scan enable tree
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - clock: trunk
     - 0.018
     - 0.019
     - 0.000
     - 0.037
   * - clock: u_fft/u_gate_back/u_icg
     - 0.095
     - 0.126
     - 0.000
     - 0.221
   * - clock: u_fft/u_gate_front/u_icg
     - 0.085
     - 0.134
     - 0.000
     - 0.219
   * - clock: u_fft/u_gate_middle/u_icg
     - 0.151
     - 0.225
     - 0.000
     - 0.376
   * - clock: u_fft/u_gate_stage3_even/u_icg
     - 0.058
     - 0.085
     - 0.000
     - 0.143
   * - clock: u_fft/u_gate_stage3_odd/u_icg
     - 0.058
     - 0.085
     - 0.000
     - 0.143
   * - clock: u_fft/u_gate_stage4_even/u_icg
     - 0.037
     - 0.045
     - 0.000
     - 0.083
   * - clock: u_fft/u_gate_stage4_odd/u_icg
     - 0.037
     - 0.045
     - 0.000
     - 0.082
   * - clock: free group 0
     - 0.180
     - 0.295
     - 0.000
     - 0.475
   * - clock: free group 1
     - 0.187
     - 0.313
     - 0.000
     - 0.500
   * - clock: free group 2
     - 0.180
     - 0.292
     - 0.000
     - 0.472
   * - clock: free group 3
     - 0.180
     - 0.275
     - 0.000
     - 0.455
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
     - 0.005
     - 0.129
     - 5.514
   * - u_fft/u_delay64 (fakeregfile_64x64, estimate)
     - 5.380
     - 0.006
     - 0.129
     - 5.515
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
     - 30.822
     - 6.442
     - 0.767
     - 53.031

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
     - 1,623
     - 10.5
     - 40.8
     - 48.7
     - 0.002
     - 0.001
     - 0.000
   * - tic_diff
     - 1,971
     - 15.2
     - 22.0
     - 62.8
     - 0.003
     - 0.001
     - 0.000
   * - tic_lane
     - 8,682
     - 34.9
     - 11.7
     - 53.4
     - 0.041
     - 0.002
     - 0.001
   * - tic_obs_port
     - 604
     - 16.4
     - 35.3
     - 48.3
     - 0.001
     - 0.000
     - 0.000
   * - tic_packet_port
     - 238
     - 28.2
     - 39.5
     - 32.4
     - 0.001
     - 0.000
     - 0.000
   * - tic_registers
     - 4,239
     - 18.8
     - 22.4
     - 58.9
     - 0.010
     - 0.002
     - 0.000
   * - tic_fft
     - 15,681
     - 12.9
     - 37.7
     - 49.4
     - 0.019
     - 0.010
     - 0.001
   * - tic_power
     - 4,094
     - 20.6
     - 16.2
     - 63.3
     - 0.013
     - 0.001
     - 0.000
   * - tic_classifier
     - 1,117
     - 23.6
     - 20.1
     - 56.3
     - 0.003
     - 0.000
     - 0.000
   * - tic_update
     - 4,149
     - 16.4
     - 13.3
     - 70.3
     - 0.007
     - 0.001
     - 0.000
   * - tic_reset
     - 13
     - 30.8
     - 38.5
     - 30.8
     - 0.000
     - 0.000
     - 0.000
   * - tic_sram_2p
     - 159
     - 0.0
     - 1.3
     - 98.7
     - 0.000
     - 0.000
     - 0.000
   * - tic_sram_1p
     - 136
     - 0.0
     - 52.9
     - 47.1
     - 0.000
     - 0.000
     - 0.000
   * - scan enable tree
     - 176
     - 1.1
     - 97.7
     - 1.1
     - 0.000
     - 0.000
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
     - 259
     - 0.0
     - 100.0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 43,517
     - 19.0
     - 26.7
     - 54.3
     - 0.100
     - 0.021
     - 0.002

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
     - 316.3
     - 802.9
     - 0
   * - tic_diff
     - 376
     - 309.6
     - 622.5
     - 0
   * - tic_lane
     - 436
     - 206.8
     - 337.6
     - 0
   * - tic_obs_port
     - 101
     - 322.3
     - 409.7
     - 0
   * - tic_packet_port
     - 47
     - 195.8
     - 255.4
     - 1
   * - tic_registers
     - 550
     - 39.9
     - 409.1
     - 5
   * - tic_fft
     - 2,776
     - 65.9
     - 868.6
     - 309
   * - tic_power
     - 419
     - 104.5
     - 536.6
     - 19
   * - tic_classifier
     - 162
     - 340.3
     - 496.1
     - 0
   * - tic_update
     - 346
     - 55.4
     - 270.0
     - 70
   * - tic_reset
     - 4
     - 364.5
     - 841.5
     - 0
   * - SRAMs
     - 252
     - 334.4
     - 629.6
     - 0

Hold buffers by class and unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold buffer is classed as ``make hold_classes`` classes it, by the pins at the end of its chain of hold buffers: a
scan input, an SRAM input, an output port or any other pin (functional). Followed through every buffer and inverter, the
functional ones reach other pins (495), SRAM inputs (268), pins of several kinds (45), scan inputs (11).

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
     - 5
     - 0
     - 0
     - 242
     - 0
     - 247
   * - tic_diff
     - 1
     - 0
     - 0
     - 1
     - 0
     - 2
   * - tic_lane
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
   * - tic_obs_port
     - 2
     - 0
     - 0
     - 93
     - 0
     - 95
   * - tic_packet_port
     - 3
     - 0
     - 0
     - 1
     - 0
     - 4
   * - tic_registers
     - 10
     - 0
     - 0
     - 20
     - 0
     - 30
   * - tic_fft
     - 20
     - 0
     - 0
     - 276
     - 4
     - 300
   * - tic_power
     - 4
     - 0
     - 0
     - 123
     - 1
     - 128
   * - tic_classifier
     - 0
     - 0
     - 0
     - 3
     - 0
     - 3
   * - tic_update
     - 1
     - 0
     - 0
     - 1
     - 0
     - 2
   * - tic_reset
     - 0
     - 0
     - 0
     - 2
     - 0
     - 2
   * - tic_sram_2p
     - 0
     - 157
     - 0
     - 0
     - 0
     - 157
   * - tic_sram_1p
     - 0
     - 7
     - 0
     - 57
     - 0
     - 64
   * - total
     - 48
     - 164
     - 0
     - 819
     - 5
     - 1,036
   * - area (um²)
     - 4.5
     - 12.0
     - 0.0
     - 61.3
     - 0.5
     - 78.3
   * - power (mW)
     - 0.005
     - 0.075
     - 0.000
     - 0.175
     - 0.000
     - 0.255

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
     - 222
     - 16.2
     - 0.076
   * - u_fft/u_stage1/memory_write_data
     - u_fft/u_delay128
     - 90
     - 6.6
     - 0.023
   * - u_fft/u_stage2/memory_write_data
     - u_fft/u_delay64
     - 89
     - 6.5
     - 0.021
   * - port west_obs_data[*]
     - u_obs/east_obs_data
     - 84
     - 6.1
     - 0.029
   * - u_power/write_high
     - u_power logic
     - 56
     - 4.5
     - 0.000
   * - u_power logic
     - several
     - 54
     - 4.0
     - 0.000
   * - u_power/write_low
     - u_power logic
     - 48
     - 3.8
     - 0.000
   * - u_fft/u_stage1/memory_read_address
     - several
     - 18
     - 1.3
     - 0.003
   * - u_fft/u_stage2/memory_read_address
     - several
     - 15
     - 1.1
     - 0.004
   * - u_fft/u_stage1/memory_write_address
     - u_fft/u_delay128
     - 14
     - 1.0
     - 0.001
   * - u_power/write_address
     - u_power logic
     - 14
     - 1.2
     - 0.001
   * - u_tx/delayed
     - u_tx/delayed
     - 13
     - 1.1
     - 0.004
   * - u_fft/u_stage2/memory_write_address
     - u_fft/u_delay64
     - 12
     - 0.9
     - 0.001
   * - port dac_alarm[*]
     - u_registers/alarm_sample
     - 11
     - 0.9
     - 0.000
   * - port west_obs_chain[*]
     - u_obs/east_obs_chain
     - 9
     - 0.7
     - 0.000
   * - u_fft/bin_position
     - several
     - 8
     - 0.6
     - 0.001
   * - u_fft/u_stage1/memory_write_address
     - several
     - 6
     - 0.4
     - 0.003
   * - u_fft/u_stage2/memory_write_address
     - several
     - 6
     - 0.4
     - 0.003
   * - u_tx/skew_delayed
     - u_tx/skew_delayed
     - 5
     - 0.4
     - 0.000
   * - u_fft/u_stage3/inverted_out
     - u_fft/u_stage4/u_butterfly logic
     - 3
     - 0.2
     - 0.001
   * - u_power logic
     - u_power/u_bank0
     - 3
     - 0.2
     - 0.000
   * - u_fft/u_stage1/memory_read_address
     - u_fft/u_delay128
     - 3
     - 0.2
     - 0.000
   * - u_fft/u_stage2/memory_read_address
     - u_fft/u_delay64
     - 3
     - 0.2
     - 0.001
   * - u_fft logic
     - u_power/position1
     - 3
     - 0.2
     - 0.001
   * - u_registers/skew
     - several
     - 3
     - 0.3
     - 0.000
   * - other drivers and loads
     -  
     - 27
     - 2.2
     - 0.001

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
