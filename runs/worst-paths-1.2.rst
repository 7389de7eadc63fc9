Worst paths of release 1.2
==========================

The five worst setup paths at SS and the five worst hold paths at FF in mode func, on the routed database of release 1.2
(``6_final.odb`` of the RTL and flow of commit ``2340ae6``) with the flow's extracted parasitics (``6_final.spef``). They were
timed by ``make worst_paths`` (``scripts/worst_paths.tcl`` one corner a session, the func SDC with its 5 % derates, propagated
clocks and on-chip variation). The tables and excerpts below, from "Setup at SS" on, were written by ``scripts/worst_paths.py``.

The worst setup slack at SS is +17.51 ps and the worst hold slack at FF +7.26 ps, the figures of the sign-off record of the
release (``runs/signoff.csv``: 0.017514 ns and 0.007263 ns).

As in release 1.1, the worst setup path starts at a ``dac_alarm`` input port, whose budget leaves the block 350 ps, and runs
through two hold buffers (an ``HB4xp67`` of 144.4 ps and a ``BUFx2`` of 63.6 ps on ``dac_alarm[2]``) into
``u_registers/alarm_sample[2]``. The port's minimum input delay of 0 calls for them, since the capture clock arrives about
230 ps after the edge at SS. The next alarm bit has +56.2 ps, and the first register-to-register path +65.1 ps. The worst
hold path ends on a write data pin of spectrum bank 0 at +7.3 ps, under the 8 ps that the post-route ECO aims at.

Setup at SS
-----------

Worst setup slack +17.51 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +17.5
     - ``dac_alarm[2]``
     - port
     - ``u_registers/alarm_sample[2]$_DFF_P_``
     - tic_registers
     - 1166.5
   * - +56.2
     - ``dac_alarm[0]``
     - port
     - ``u_registers/alarm_sample[0]$_DFF_P_``
     - tic_registers
     - 1129.3
   * - +65.1
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[2]$_DFFE_PP_``
     - tic_update
     - 1091.3
   * - +65.1
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[12]$_DFFE_PP_``
     - tic_update
     - 1104.6
   * - +65.5
     - ``u_update/state[2]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[13]$_DFFE_PP_``
     - tic_update
     - 1104.4

The worst path::

    Startpoint: dac_alarm[2] (input port clocked by clk)
    Endpoint: u_registers/alarm_sample[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
         1    4.7   27.0   13.2  921.9 v dac_alarm[2] (in)
         1    3.9   85.3  144.4 1066.3 v hold4393/Y (HB4xp67_ASAP7_75t_R)
        ...
         1    2.5   17.9   35.6 1165.5 v input270/Y (BUFx2_ASAP7_75t_L)
                    18.1    1.0 1166.5 v u_registers/alarm_sample[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                1166.5   data arrival time
                    24.7    1.1 1231.6 ^ u_registers/alarm_sample[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1201.6   clock uncertainty
                            0.0 1201.6   clock reconvergence pessimism
                          -17.6 1184.0   library setup time
                                1184.0   data required time
                                  17.5   slack (MET)

Hold at FF
----------

Worst hold slack +7.26 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +7.3
     - ``u_power/write_high[32]$_SDFFCE_PP0P_``
     - tic_power
     - ``u_power/u_bank0/g_macro.u_macro``
     - tic_power / u_bank0
     - 229.4
   * - +8.1
     - ``u_fft/u_stage5/line[150]$_DFF_P_``
     - tic_fft / u_stage5
     - ``u_fft/u_stage5/line[4]$_DFF_P_``
     - tic_fft / u_stage5
     - 174.6
   * - +8.1
     - ``u_fft/u_stage3/even_line[451]$_DFF_P_``
     - tic_fft / u_stage3
     - ``u_fft/u_stage3/even_line[306]$_DFF_P_``
     - tic_fft / u_stage3
     - 175.7
   * - +8.1
     - ``u_classifier/queue0[2]$_DFFE_PP_``
     - tic_classifier
     - ``u_classifier/u_image_map/g_macro.u_macro``
     - tic_classifier / u_image_map
     - 216.5
   * - +8.1
     - ``u_power/write_high[32]$_SDFFCE_PP0P_``
     - tic_power
     - ``u_power/u_bank0/g_macro.u_macro``
     - tic_power / u_bank0
     - 230.3

The worst path::

    Startpoint: u_power/write_high[32]$_SDFFCE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_power/u_bank0/g_macro.u_macro (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    14.7    1.0  143.0 ^ u_power/write_high[32]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        10    8.2   51.1   48.6  191.6 ^ u_power/write_high[32]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        ...
         2   15.1   40.7   22.3  223.4 v u_power/place2790/Y (BUFx2_ASAP7_75t_L)
                    33.3    6.1  229.4 v u_power/u_bank0/g_macro.u_macro/wd_in[33] (fakeram7_128x64)
                                 229.4   data arrival time
                    19.1    2.5  166.4 ^ u_power/u_bank0/g_macro.u_macro/clk (fakeram7_128x64)
                            8.0  174.4   clock uncertainty
                           -2.2  172.2   clock reconvergence pessimism
                           50.0  222.2   library hold time
                                 222.2   data required time
                                   7.3   slack (MET)
