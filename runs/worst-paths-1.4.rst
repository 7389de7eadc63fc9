Worst paths of release 1.4
==========================

The five worst setup paths at SS and the five worst hold paths at FF in mode func, on the routed database of release 1.4
(``6_final.odb`` of ``make final`` at commit ``d43a0b2``) with the final report's extracted parasitics (``6_final.spef``).
Written by ``make worst_paths`` (``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``); the slack equals the sign-off's
(+19.7 ps setup, +7.5 ps hold). The worst setup path is the one of release 1.3 (``u_update/state[2]`` to ``u_update/value``),
with its data arrival 31 ps later.

Setup at SS
-----------

Worst setup slack +19.66 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +19.7
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[6]$_DFFE_PP_``
     - tic_update
     - 1145.4
   * - +20.7
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[1]$_DFFE_PP_``
     - tic_update
     - 1144.1
   * - +20.9
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[8]$_DFFE_PP_``
     - tic_update
     - 1144.6
   * - +21.3
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[2]$_DFFE_PP_``
     - tic_update
     - 1143.6
   * - +21.5
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[3]$_DFFE_PP_``
     - tic_update
     - 1143.5

The worst path::

    Startpoint: u_update/state[2]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_update/value[6]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    28.6    1.6  272.6 ^ u_update/state[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    1.9   37.6   71.9  344.5 ^ u_update/state[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        ...
         1    0.6   20.1   56.4 1145.3 v u_update/_6362_/Y (OA211x2_ASAP7_75t_SL)
                    20.1    0.0 1145.4 v u_update/value[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1145.4   data arrival time
                    25.6    0.7 1208.6 ^ u_update/value[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1178.6   clock uncertainty
                            4.2 1182.8   clock reconvergence pessimism
                          -17.8 1165.0   library setup time
                                1165.0   data required time
                                  19.7   slack (MET)

Hold at FF
----------

Worst hold slack +7.48 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +7.5
     - ``u_fft/u_stage2/memory_write_data[16]$_DFF_P_``
     - tic_fft / u_stage2
     - ``u_fft/u_stage2/memory_write_data[15]$_DFF_P_``
     - tic_fft / u_stage2
     - 167.4
   * - +8.0
     - ``u_fft/u_stage5/line[97]$_DFF_P_``
     - tic_fft / u_stage5
     - ``u_fft/u_stage5/line[127]$_DFF_P_``
     - tic_fft / u_stage5
     - 172.4
   * - +8.0
     - ``u_tx/u_diff/derivative[16]$_DFF_P_``
     - tic_tx / u_diff
     - ``u_tx/u_diff/derivative[18]$_DFF_P_``
     - tic_tx / u_diff
     - 163.2
   * - +8.1
     - ``u_fft/u_stage2/g_later.next_position[7]$_DFF_P_``
     - tic_fft / u_stage2
     - ``u_fft/u_stage1/inverted_out[8]$_DFF_P_``
     - tic_fft / u_stage1
     - 166.2
   * - +8.1
     - ``u_registers/coefficient_write[1]$_SDFF_PP0_``
     - tic_registers
     - ``u_registers/base_gain_field[9]$_SDFF_PP0_``
     - tic_registers
     - 173.9

The worst path::

    Startpoint: u_fft/u_stage2/memory_write_data[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fft/u_stage2/memory_write_data[15]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    14.2    0.7  136.4 ^ u_fft/u_stage2/memory_write_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.7   16.6   30.8  167.3 v u_fft/u_stage2/memory_write_data[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    16.6    0.1  167.4 v u_fft/u_stage2/memory_write_data[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 167.4   data arrival time
                    24.0    3.8  161.9 ^ u_fft/u_stage2/memory_write_data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  169.9   clock uncertainty
                          -16.9  153.0   clock reconvergence pessimism
                            6.9  159.9   library hold time
                                 159.9   data required time
                                   7.5   slack (MET)
