Breakdown of release 1.2
========================

Release 1.2 of ``tic`` is the RTL of commit ``2340ae6`` (``TAPS`` = 9) built by the flow scripts of that commit, with the
views of ``331d37f`` and the sign-off record of ``84018d6``. The tables below, from "Synthesis by unit" on, are the output
of ``make breakdown`` (``scripts/breakdown.py``, which runs ``scripts/breakdown.tcl`` in OpenROAD), copied unchanged, run
from the working tree as::

    make breakdown BREAKDOWN_SIGNOFF=build/signoff/tic

``build/signoff/tic`` holds the output of ``signoff run signoff/tic.toml --record`` on this routed database (sha256
``e57f57c0``), and the script checked that its power total (55.834 mW) equals the sign-off's. The first run stopped on a
cell that repair had cloned (``clone4364``), whose name the script did not know. Cloned gates now count as repair cells of
the unit that they serve. The SRAM rows of the power tables rest on typical-only views and the sign-off's allowance of 3 mW an
SRAM, so they and every total that includes them are estimates. The comparison with release 1.1 is in ``release-1.2.rst``.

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
     - 1,327
     - 203.6
     - 520
   * - tic_diff
     - 1
     - 6,244
     - 859.5
     - 528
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
     - 16,030
     - 2,255.3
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
     - 47,685
     - 6,263.8
     - 5,895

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
   * - u_twiddle2
     - 2,760
     - 351.2
     - 158
   * - u_twiddle1
     - 2,787
     - 351.0
     - 158
   * - u_twiddle3
     - 2,419
     - 313.5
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
cells and shown beside the unit. The design has 47,757 cells as placed, without taps, decap, fill and SRAMs. Tap, decap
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
     - 1,327
     - 1,720
     - 270.0
     - 520
     - 279
     - 143
     - 0
   * - tic_diff
     - 6,244
     - 5,973
     - 876.3
     - 528
     - 3
     - 5
     - 0
   * - tic_lane
     - 9,104
     - 8,682
     - 1,157.4
     - 440
     - 0
     - 186
     - 4
   * - tic_obs_port
     - 439
     - 635
     - 82.3
     - 101
     - 125
     - 100
     - 0
   * - tic_packet_port
     - 205
     - 241
     - 32.7
     - 47
     - 5
     - 41
     - 0
   * - tic_registers
     - 4,602
     - 4,229
     - 549.2
     - 550
     - 22
     - 176
     - 0
   * - tic_fft
     - 16,030
     - 15,786
     - 2,437.5
     - 2,778
     - 322
     - 284
     - 33
   * - tic_power
     - 4,118
     - 4,096
     - 542.2
     - 419
     - 124
     - 81
     - 0
   * - tic_classifier
     - 1,156
     - 1,116
     - 157.1
     - 162
     - 5
     - 6
     - 0
   * - tic_update
     - 4,424
     - 4,148
     - 500.6
     - 346
     - 2
     - 89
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
     - 201
     - 14.7
     - 0
     - 199
     - 2
     - 196
   * - tic_sram_1p
     - 0
     - 95
     - 6.9
     - 0
     - 23
     - 72
     - 26
   * - scan enable tree
     -  
     - 182
     - 23.1
     - 0
     - 0
     - 182
     -  
   * - clock tree
     -  
     - 380
     - 68.6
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
     - 2,249
     - 65.6
     - 0
     - 0
     - 0
     -  
   * - decap
     -  
     - 31,146
     - 5,827.3
     - 0
     - 0
     - 0
     -  
   * - fill
     -  
     - 28,499
     - 593.0
     - 0
     - 0
     - 0
     -  
   * - total
     - 47,685
     - 109,656
     - 14,754.6
     - 5,895
     - 1,112
     - 1,368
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
     - 1,668
     - 428.8
     - 992
     - 20
     - 6
   * - u_twiddle2
     - 2,627
     - 352.5
     - 158
     - 0
     - 85
   * - u_twiddle1
     - 2,646
     - 351.2
     - 158
     - 3
     - 79
   * - u_twiddle3
     - 2,299
     - 316.6
     - 158
     - 0
     - 81
   * - u_stage4
     - 1,191
     - 254.4
     - 513
     - 19
     - 8
   * - u_stage5
     - 879
     - 159.6
     - 271
     - 16
     - 5
   * - u_stage2
     - 1,150
     - 136.8
     - 105
     - 129
     - 8
   * - u_stage1
     - 1,154
     - 136.7
     - 105
     - 132
     - 4
   * - u_stage6
     - 742
     - 114.7
     - 152
     - 2
     - 2
   * - u_stage7
     - 679
     - 92.4
     - 91
     - 0
     - 2
   * - u_stage8
     - 682
     - 84.0
     - 62
     - 0
     - 3
   * - tic_fft (own cells)
     - 69
     - 9.7
     - 13
     - 1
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
     - 24
     - 1
     - 4
     - 4.2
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
     - 17
     - 1
     - 1
     - 3.2
   * - u_fft/u_gate_stage4_odd/u_icg
     - 240
     - 0
     - 18
     - 1
     - 2
     - 3.3
   * - free group 0
     - 796
     - 2
     - 51
     - 0
     - 3
     - 8.9
   * - free group 1
     - 796
     - 2
     - 48
     - 0
     - 0
     - 8.6
   * - free group 2
     - 796
     - 1
     - 50
     - 0
     - 3
     - 8.7
   * - free group 3
     - 796
     - 0
     - 46
     - 0
     - 0
     - 8.3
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
     - 5,895
     - 5
     - 380
     - 7
     - 18
     - 68.6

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
     - 343
     - 34.6
     - 3
     - 0.098
   * - u_twiddle1 multiplier
     - 2,390
     - 311.3
     - 158
     - 2,303
     - 316.6
     - 79
     - 0.940
   * - u_twiddle2 table
     - 328
     - 34.5
     - 0
     - 287
     - 30.6
     - 9
     - 0.122
   * - u_twiddle2 multiplier
     - 2,432
     - 316.7
     - 158
     - 2,340
     - 321.9
     - 76
     - 0.950
   * - u_twiddle3 table
     - 62
     - 5.4
     - 0
     - 30
     - 3.0
     - 4
     - 0.026
   * - u_twiddle3 multiplier
     - 2,357
     - 308.1
     - 158
     - 2,269
     - 313.7
     - 77
     - 0.874
   * - u_stage1 butterfly
     - 804
     - 78.5
     - 0
     - 775
     - 76.2
     - 3
     - 0.159
   * - u_stage2 butterfly
     - 804
     - 78.5
     - 0
     - 777
     - 76.4
     - 5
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
     - 595
     - 59.7
     - 11
     - 0.106
   * - u_stage5 butterfly
     - 602
     - 60.3
     - 0
     - 587
     - 59.0
     - 3
     - 0.086
   * - u_stage6 butterfly
     - 602
     - 60.3
     - 0
     - 586
     - 59.0
     - 2
     - 0.060
   * - u_stage7 butterfly
     - 602
     - 60.3
     - 0
     - 586
     - 58.9
     - 2
     - 0.082
   * - u_stage8 butterfly
     - 602
     - 60.3
     - 0
     - 587
     - 59.0
     - 3
     - 0.120
   * - u_stage1 memory stage
     - 256
     - 44.1
     - 105
     - 379
     - 60.5
     - 133
     - 0.278
   * - u_stage2 memory stage
     - 249
     - 44.3
     - 105
     - 373
     - 60.4
     - 132
     - 0.278
   * - u_stage3 delay line
     - 1,065
     - 296.1
     - 992
     - 1,083
     - 369.9
     - 25
     - 1.004
   * - u_stage4 delay line
     - 586
     - 156.5
     - 513
     - 596
     - 194.7
     - 16
     - 0.516
   * - u_stage5 delay line
     - 275
     - 79.4
     - 271
     - 292
     - 100.6
     - 18
     - 0.423
   * - u_stage6 delay line
     - 154
     - 44.5
     - 152
     - 156
     - 55.7
     - 2
     - 0.220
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
     - 95
     - 25.0
     - 0
     - 0.102
   * - control
     - 79
     - 11.0
     - 13
     - 69
     - 9.7
     - 2
     - 0.027
   * - total
     - 16,039
     - 2,257.5
     - 2,778
     - 15,786
     - 2,437.5
     - 606
     - 6.928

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
     - 2,232 (265.2)
     - 0 (0.0)
     - 158 (46.1)
   * - u_twiddle2
     - 328 (34.5)
     - 2,274 (270.6)
     - 0 (0.0)
     - 158 (46.1)
   * - u_twiddle3
     - 62 (5.4)
     - 2,199 (262.0)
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
     - 0.985
     - 0.528
   * - tic_diff
     - 528
     - 1.384
     - 0.536
   * - tic_lane
     - 440
     - 0.830
     - 0.447
   * - tic_obs_port
     - 101
     - 0.203
     - 0.103
   * - tic_packet_port
     - 47
     - 0.086
     - 0.048
   * - tic_registers
     - 550
     - 0.680
     - 0.558
   * - tic_power
     - 419
     - 0.546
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
     - 0.290
     - 0.159
   * - u_twiddle3 multiplier
     - 158
     - 0.282
     - 0.159
   * - u_stage1 memory stage
     - 105
     - 0.210
     - 0.106
   * - u_stage2 memory stage
     - 105
     - 0.209
     - 0.106
   * - u_stage3 delay line
     - 992
     - 0.953
     - 0.516
   * - u_stage4 delay line
     - 513
     - 0.474
     - 0.275
   * - u_stage5 delay line
     - 271
     - 0.420
     - 0.273
   * - u_stage6 delay line
     - 152
     - 0.217
     - 0.153
   * - u_stage7 delay line
     - 91
     - 0.129
     - 0.092
   * - u_stage8 delay line
     - 62
     - 0.087
     - 0.062
   * - control
     - 13
     - 0.019
     - 0.013
   * - total
     - 5,895
     - 8.935
     - 5.240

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
     - 328 (34.5)
   * - u_twiddle3
     - 16
     - 4
     - 62 (5.4)

Power at TT
~~~~~~~~~~~

Power comes from the workload activity, port loads and TT views of the sign-off's power check, with the routed
parasitics. The SRAM rows rest on typical-only views. A unit's flip-flops carry their own clock pin power, and a clock
branch carries its buffers and gate and the wires they drive. The total is 55.834 mW against the sign-off's 55.834 mW,
+0.000 mW (+0.00 %).

.. list-table::
   :header-rows: 1

   * - Unit
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - tic_tx
     - 1.016
     - 0.577
     - 0.002
     - 1.595
   * - tic_diff
     - 2.580
     - 1.574
     - 0.021
     - 4.175
   * - tic_lane
     - 1.670
     - 0.941
     - 0.043
     - 2.655
   * - tic_obs_port
     - 0.227
     - 0.141
     - 0.002
     - 0.371
   * - tic_packet_port
     - 0.085
     - 0.046
     - 0.001
     - 0.132
   * - tic_registers
     - 0.679
     - 0.000
     - 0.012
     - 0.692
   * - tic_fft
     - 4.704
     - 2.195
     - 0.029
     - 6.928
   * - tic_power
     - 0.564
     - 0.075
     - 0.014
     - 0.654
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
     - 0.035
     - 0.051
     - 0.000
     - 0.086
   * - tic_sram_1p
     - 0.001
     - 0.005
     - 0.000
     - 0.007
   * - scan enable tree
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - clock: trunk
     - 0.019
     - 0.020
     - 0.000
     - 0.038
   * - clock: u_fft/u_gate_back/u_icg
     - 0.087
     - 0.124
     - 0.000
     - 0.211
   * - clock: u_fft/u_gate_front/u_icg
     - 0.085
     - 0.136
     - 0.000
     - 0.221
   * - clock: u_fft/u_gate_middle/u_icg
     - 0.151
     - 0.225
     - 0.000
     - 0.375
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
     - 0.035
     - 0.044
     - 0.000
     - 0.080
   * - clock: u_fft/u_gate_stage4_odd/u_icg
     - 0.037
     - 0.045
     - 0.000
     - 0.082
   * - clock: free group 0
     - 0.196
     - 0.312
     - 0.000
     - 0.507
   * - clock: free group 1
     - 0.190
     - 0.324
     - 0.000
     - 0.515
   * - clock: free group 2
     - 0.192
     - 0.304
     - 0.000
     - 0.496
   * - clock: free group 3
     - 0.182
     - 0.295
     - 0.000
     - 0.477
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
     - 2.825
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
     - 32.343
     - 7.708
     - 0.783
     - 55.834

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
     - 1,720
     - 5.9
     - 38.5
     - 55.6
     - 0.001
     - 0.001
     - 0.000
   * - tic_diff
     - 5,973
     - 30.2
     - 11.2
     - 58.7
     - 0.019
     - 0.002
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
     - 635
     - 15.6
     - 33.7
     - 50.7
     - 0.001
     - 0.000
     - 0.000
   * - tic_packet_port
     - 241
     - 27.8
     - 39.8
     - 32.4
     - 0.001
     - 0.000
     - 0.000
   * - tic_registers
     - 4,229
     - 18.8
     - 22.4
     - 58.8
     - 0.010
     - 0.002
     - 0.000
   * - tic_fft
     - 15,786
     - 12.7
     - 37.4
     - 49.9
     - 0.019
     - 0.010
     - 0.001
   * - tic_power
     - 4,096
     - 20.6
     - 16.3
     - 63.1
     - 0.013
     - 0.001
     - 0.000
   * - tic_classifier
     - 1,116
     - 23.7
     - 19.8
     - 56.5
     - 0.003
     - 0.000
     - 0.000
   * - tic_update
     - 4,148
     - 16.4
     - 13.3
     - 70.3
     - 0.007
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
     - 201
     - 0.0
     - 1.0
     - 99.0
     - 0.000
     - 0.000
     - 0.000
   * - tic_sram_1p
     - 95
     - 0.0
     - 75.8
     - 24.2
     - 0.000
     - 0.000
     - 0.000
   * - scan enable tree
     - 182
     - 4.4
     - 92.9
     - 2.7
     - 0.000
     - 0.000
     - 0.000
   * - clock tree
     - 380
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
     - 47,757
     - 20.3
     - 24.8
     - 54.9
     - 0.115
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
     - 361.4
     - 794.9
     - 0
   * - tic_diff
     - 528
     - 201.7
     - 400.4
     - 0
   * - tic_lane
     - 436
     - 235.6
     - 351.5
     - 0
   * - tic_obs_port
     - 101
     - 300.5
     - 379.3
     - 0
   * - tic_packet_port
     - 47
     - 111.1
     - 239.4
     - 3
   * - tic_registers
     - 550
     - 17.5
     - 448.3
     - 5
   * - tic_fft
     - 2,776
     - 70.7
     - 868.6
     - 368
   * - tic_power
     - 419
     - 85.3
     - 538.5
     - 24
   * - tic_classifier
     - 162
     - 305.4
     - 488.6
     - 0
   * - tic_update
     - 346
     - 65.1
     - 291.2
     - 72
   * - tic_reset
     - 4
     - 362.0
     - 845.8
     - 0
   * - SRAMs
     - 252
     - 288.9
     - 595.9
     - 0

Hold buffers by class and unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold buffer is classed as ``make hold_classes`` classes it, by the pins at the end of its chain of hold buffers: a
scan input, an SRAM input, an output port or any other pin (functional). Followed through every buffer and inverter, the
functional ones reach other pins (547), SRAM inputs (222), pins of several kinds (46), scan inputs (15).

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
     - 10
     - 0
     - 0
     - 269
     - 0
     - 279
   * - tic_diff
     - 2
     - 0
     - 0
     - 1
     - 0
     - 3
   * - tic_obs_port
     - 0
     - 0
     - 0
     - 125
     - 0
     - 125
   * - tic_packet_port
     - 2
     - 0
     - 0
     - 3
     - 0
     - 5
   * - tic_registers
     - 10
     - 0
     - 0
     - 12
     - 0
     - 22
   * - tic_fft
     - 31
     - 0
     - 0
     - 284
     - 7
     - 322
   * - tic_power
     - 7
     - 0
     - 0
     - 117
     - 0
     - 124
   * - tic_classifier
     - 0
     - 0
     - 0
     - 5
     - 0
     - 5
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
     - 199
     - 0
     - 0
     - 0
     - 199
   * - tic_sram_1p
     - 0
     - 12
     - 0
     - 11
     - 0
     - 23
   * - total
     - 64
     - 211
     - 0
     - 830
     - 7
     - 1,112
   * - area (um²)
     - 5.9
     - 15.4
     - 0.0
     - 62.3
     - 0.5
     - 84.1
   * - power (mW)
     - 0.005
     - 0.087
     - 0.000
     - 0.191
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
     - 256
     - 18.7
     - 0.088
   * - port west_obs_data[*]
     - u_obs/east_obs_data
     - 112
     - 8.2
     - 0.039
   * - u_fft/u_stage1/memory_write_data
     - u_fft/u_delay128
     - 90
     - 6.6
     - 0.023
   * - u_fft/u_stage2/memory_write_data
     - u_fft/u_delay64
     - 88
     - 6.4
     - 0.021
   * - u_power/write_high
     - u_power logic
     - 51
     - 4.2
     - 0.000
   * - u_power/write_low
     - u_power logic
     - 50
     - 4.2
     - 0.000
   * - u_fft/u_stage1/memory_read_address
     - several
     - 18
     - 1.3
     - 0.003
   * - u_fft/u_stage1/memory_write_address
     - u_fft/u_delay128
     - 15
     - 1.1
     - 0.001
   * - u_fft/u_stage2/memory_read_address
     - several
     - 15
     - 1.1
     - 0.004
   * - u_power/write_address
     - u_power logic
     - 14
     - 1.2
     - 0.001
   * - port west_obs_chain[*]
     - u_obs/east_obs_chain
     - 12
     - 0.9
     - 0.000
   * - u_fft/u_stage2/memory_write_address
     - u_fft/u_delay64
     - 12
     - 0.9
     - 0.001
   * - u_tx/skew_delayed
     - u_tx/skew_delayed
     - 8
     - 0.7
     - 0.000
   * - u_fft/u_stage3/inverted_out
     - u_fft/u_stage4/u_butterfly logic
     - 7
     - 0.5
     - 0.001
   * - port dac_alarm[*]
     - u_registers/alarm_sample
     - 7
     - 0.6
     - 0.000
   * - u_power logic
     - u_power/u_bank1
     - 7
     - 0.5
     - 0.001
   * - u_fft/u_stage2/memory_write_address
     - several
     - 6
     - 0.4
     - 0.003
   * - u_fft/u_stage1/memory_write_address
     - several
     - 6
     - 0.4
     - 0.003
   * - u_fft/u_stage5/line
     - u_fft/u_stage5/line
     - 4
     - 0.3
     - 0.000
   * - port scan_in[*]
     - u_fft/u_stage3/even_line
     - 4
     - 0.3
     - 0.000
   * - u_power logic
     - several
     - 4
     - 0.3
     - 0.000
   * - u_fft/u_stage4/odd_line
     - u_fft/u_stage4/odd_line
     - 4
     - 0.4
     - 0.000
   * - port up_valid
     - u_tx logic
     - 3
     - 0.2
     - 0.000
   * - port instance_id[*]
     - several
     - 3
     - 0.2
     - 0.000
   * - port scan_in[*]
     - u_fft/u_stage3/odd_line
     - 3
     - 0.2
     - 0.000
   * - other drivers and loads
     -  
     - 31
     - 2.6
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
