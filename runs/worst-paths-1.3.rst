Worst paths of release 1.3
==========================

The five worst setup paths at SS and the five worst hold paths at FF in mode func, on the routed database of the release
1.3 ECO revision (``6_final.odb`` of ``make eco_alarm_mask`` at commit ``d2585ae``) with the final report's extracted
parasitics (``6_final.spef``). Written by ``make worst_paths REVISION=alarm_mask`` (``scripts/worst_paths.tcl`` and
``scripts/worst_paths.py``); the slack equals the sign-off's (+54.8 ps setup, +4.7 ps hold). The first run stopped on its own
parasitics check, which counted the spare cells' open outputs as loaded drivers; the check now passes over outputs on no net.

Setup at SS
-----------

Worst setup slack +54.78 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +54.8
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[0]$_DFFE_PP_``
     - tic_update
     - 1114.1
   * - +55.9
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[2]$_DFFE_PP_``
     - tic_update
     - 1108.3
   * - +56.2
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[4]$_DFFE_PP_``
     - tic_update
     - 1108.3
   * - +58.3
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[12]$_DFFE_PP_``
     - tic_update
     - 1125.4
   * - +58.6
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[13]$_DFFE_PP_``
     - tic_update
     - 1125.3

The worst path::

    Startpoint: u_update/state[2]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_update/value[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    34.7    3.8  276.0 ^ u_update/state[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        16   12.5  159.6  134.2  410.1 ^ u_update/state[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        ...
         1    0.6   13.7   20.2 1114.1 ^ u_update/_6638_/Y (OA22x2_ASAP7_75t_SL)
                    13.7    0.0 1114.1 ^ u_update/value[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1114.1   data arrival time
                    26.4    1.8 1217.5 ^ u_update/value[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1187.5   clock uncertainty
                            4.2 1191.7   clock reconvergence pessimism
                          -22.8 1168.9   library setup time
                                1168.9   data required time
                                  54.8   slack (MET)

Hold at FF
----------

Worst hold slack +4.69 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +4.7
     - ``scan_in[6]``
     - port
     - ``u_registers/windows_count[9]$_SDFFE_PP0P_``
     - tic_registers
     - 182.7
   * - +7.9
     - ``u_fft/u_stage5/line[175]$_DFF_P_``
     - tic_fft / u_stage5
     - ``u_fft/u_stage5/line[205]$_DFF_P_``
     - tic_fft / u_stage5
     - 174.8
   * - +8.1
     - ``u_power/write_high[3]$_DFFE_PP_``
     - tic_power
     - ``u_power/u_bank0/g_macro.u_macro``
     - tic_power / u_bank0
     - 228.8
   * - +8.1
     - ``u_power/write_low[6]$_DFFE_PP_``
     - tic_power
     - ``u_power/u_bank0/g_macro.u_macro``
     - tic_power / u_bank0
     - 228.8
   * - +8.1
     - ``spare_1_4_0``
     - tic
     - ``spare_0_4_0``
     - tic
     - 169.6

The worst path::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_registers/windows_count[9]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
         1    0.6    4.5    0.8  145.1 v scan_in[6] (in)
         1    0.6    4.8   11.3  156.4 v hold3796/Y (BUFx2_ASAP7_75t_R)
         1   10.2   29.2   15.9  172.3 v scan_in_buffer_6/Y (BUFx2_ASAP7_75t_L)
                    43.5   10.4  182.7 v u_registers/windows_count[9]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                 182.7   data arrival time
                    16.5    1.2  164.7 ^ u_registers/windows_count[9]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  172.7   clock uncertainty
                            0.0  172.7   clock reconvergence pessimism
                            5.3  178.0   library hold time
                                 178.0   data required time
                                   4.7   slack (MET)
