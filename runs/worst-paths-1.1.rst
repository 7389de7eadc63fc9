Worst paths of release 1.1
==========================

The five worst setup paths at SS and the five worst hold paths at FF in mode func, on the routed database of release 1.1
(``6_final.odb`` of the flow of commit ``140d8c0``) with the flow's extracted parasitics (``6_final.spef``). They were timed by
``make worst_paths``: ``scripts/worst_paths.tcl`` reads one corner's Liberty views in each session, the func SDC with its 5 %
derates, propagated clocks, on-chip variation, and recovery, removal and clock gating checks. The tables and excerpts below,
from "Setup at SS" on, were written by ``scripts/worst_paths.py`` from its reports. A unit is the module of the top-level
instance that holds the register, followed by the instance below it where there is one.

The worst setup slack at SS is +39.94 ps and the worst hold slack at FF +7.99 ps, the figures of the sign-off record of the
release (``runs/signoff.csv``: 0.03994 ns and 0.00799 ns).

The two worst setup paths start at the ``dac_alarm`` input ports, whose budget (650 ps outside, ``flow/tic_func.sdc``)
leaves the block 350 ps of the cycle, and run through hold buffers (an ``HB4xp67`` of 127 ps and a ``BUFx2`` on
``dac_alarm[3]``) into ``u_registers/alarm_sample``; the port's minimum input delay of 0 is what calls for them. In release
1.0 the five worst setup paths started at ``u_update/state[0]`` and ``u_obs/fft_position[2]`` (+87.4 ps); in 1.1 the paths
from ``u_update/state[0]`` follow at +55.4 to +59.6 ps.
The hold paths end at +8.0 to +8.1 ps, at the ECO's hold margin of 8 ps. The worst is a shift path that ends on a scan input
(``SI``): the func SDC holds ``scan_en`` at 0, but the timer still checks hold at ``SI``. The pins of the other four are in
the tables' end points; their excerpts were not written.

Setup at SS
-----------

Worst setup slack +39.94 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +39.9
     - ``dac_alarm[3]``
     - port
     - ``u_registers/alarm_sample[3]$_DFF_P_``
     - tic_registers
     - 1164.4
   * - +44.6
     - ``dac_alarm[1]``
     - port
     - ``u_registers/alarm_sample[1]$_DFF_P_``
     - tic_registers
     - 1158.4
   * - +55.4
     - ``u_update/state[0]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[2]$_DFFE_PP_``
     - tic_update
     - 1107.2
   * - +55.4
     - ``u_update/state[0]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[4]$_DFFE_PP_``
     - tic_update
     - 1107.1
   * - +59.6
     - ``u_update/state[0]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/accumulator[27]$_SDFFE_PP0P_``
     - tic_update
     - 1125.5

The worst path::

    Startpoint: dac_alarm[3] (input port clocked by clk)
    Endpoint: u_registers/alarm_sample[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
         1    2.9   18.6    8.5  924.1 v dac_alarm[3] (in)
         1    2.4   62.1  127.3 1051.4 v hold4272/Y (HB4xp67_ASAP7_75t_R)
        ...
         1    0.8   11.4   28.4 1164.4 v hold3677/Y (BUFx2_ASAP7_75t_R)
                    11.4    0.1 1164.4 v u_registers/alarm_sample[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                1164.4   data arrival time
                    28.8    1.7 1249.7 ^ u_registers/alarm_sample[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1219.7   clock uncertainty
                            0.0 1219.7   clock reconvergence pessimism
                          -15.3 1204.4   library setup time
                                1204.4   data required time
                                  39.9   slack (MET)

Hold at FF
----------

Worst hold slack +7.99 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +8.0
     - ``u_tx/dac_data[18]$_SDFF_PP0_``
     - tic_tx
     - ``u_tx/dac_data[3]$_SDFF_PP0_``
     - tic_tx
     - 175.0
   * - +8.0
     - ``u_fft/u_stage5/line[128]$_DFF_P_``
     - tic_fft / u_stage5
     - ``u_fft/u_stage5/line[158]$_DFF_P_``
     - tic_fft / u_stage5
     - 175.5
   * - +8.0
     - ``u_power/bank[3]$_DFF_P_``
     - tic_power
     - ``u_power/write_last$_DFFE_PP_``
     - tic_power
     - 180.4
   * - +8.1
     - ``u_fft/u_stage6/line[70]$_DFF_P_``
     - tic_fft / u_stage6
     - ``u_fft/u_stage6/line[100]$_DFF_P_``
     - tic_fft / u_stage6
     - 175.9
   * - +8.1
     - ``u_fft/u_stage6/line[70]$_DFF_P_``
     - tic_fft / u_stage6
     - ``u_fft/u_stage5/inverted_out[23]$_DFF_P_``
     - tic_fft / u_stage5
     - 176.0

The worst path::

    Startpoint: u_tx/dac_data[18]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tx/dac_data[3]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    14.9    1.7  145.7 ^ u_tx/dac_data[18]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2   13.9   29.3  174.9 v u_tx/dac_data[18]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                    13.9    0.1  175.0 v u_tx/dac_data[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                                 175.0   data arrival time
                    16.1    2.0  166.8 ^ u_tx/dac_data[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  174.8   clock uncertainty
                          -13.8  161.0   clock reconvergence pessimism
                            6.0  167.0   library hold time
                                 167.0   data required time
                                   8.0   slack (MET)
