Worst paths of release 1.0
==========================

The five worst setup paths at SS and the five worst hold paths at FF in mode func, on the routed database of release 1.0
(``6_final.odb`` of the flow of commit ``29b3df9``) with the flow's extracted parasitics (``6_final.spef``). They were timed by
``make worst_paths``: ``scripts/worst_paths.tcl`` reads one corner's Liberty views in each session, the func SDC with its 5 %
derates, propagated clocks, on-chip variation, and recovery, removal and clock gating checks. The tables and excerpts below
were written by ``scripts/worst_paths.py`` from its reports. A unit is the module of the top-level instance that holds the
register, followed by the instance below it where there is one.

The worst setup slack at SS is +87.39 ps and the worst hold slack at FF +7.63 ps. The sign-off record of the release
(``runs/signoff.csv``) gives 0.087392 ns and 0.007631 ns, so both agree within 0.01 ps. The sign-off's own parasitics, read
with the database that the sign-off exports, gave the same two figures and the same ten paths. Read with the flow's database,
they leave 1,327 loaded drivers without parasitics (the two databases spell the clock buffers of the gated branches
differently), and the script stops there.

All five setup paths start at one of two registers that each drive 16 loads (``u_update/state[0]``, 121.7 ps from clock to
output, and ``u_obs/fft_position[2]``). All five hold paths are shift paths between neighbouring registers of the delay line in
``u_fft/u_stage3``, ending on a scan input: the func SDC holds ``scan_en`` at 0, but the timer still checks hold at ``SI``.
They are the shift paths left at +7.6 to +8.0 ps by the ECO (``runs/closure.rst``).

Setup at SS
-----------

Worst setup slack +87.39 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +87.4
     - ``u_update/state[0]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[12]$_DFFE_PP_``
     - tic_update
     - 1077.7
   * - +91.6
     - ``u_update/state[0]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[14]$_DFFE_PP_``
     - tic_update
     - 1072.4
   * - +92.2
     - ``u_obs/fft_position[2]$_SDFFE_PP0P_``
     - tic_obs_port
     - ``u_fft/u_twiddle1/imaginary_digits[12]$_DFF_P_``
     - tic_fft / u_twiddle1
     - 1078.8
   * - +102.6
     - ``u_update/state[0]$_SDFFE_PP0P_``
     - tic_update
     - ``u_update/value[1]$_DFFE_PP_``
     - tic_update
     - 1060.3
   * - +103.6
     - ``u_obs/fft_position[2]$_SDFFE_PP0P_``
     - tic_obs_port
     - ``u_fft/u_twiddle1/correction_i[8]$_DFF_P_``
     - tic_fft / u_twiddle1
     - 1069.7

The worst path::

    Startpoint: u_update/state[0]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_update/value[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    33.9    1.0  278.6 ^ u_update/state[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        16   11.6  115.6  121.7  400.4 v u_update/state[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        ...
         1    0.7   27.8   18.2 1077.6 ^ u_update/_6285_/Y (NAND3x1_ASAP7_75t_SL)
                    27.8    0.1 1077.7 ^ u_update/value[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1077.7   data arrival time
                    28.0    1.9 1216.2 ^ u_update/value[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1186.2   clock uncertainty
                            4.3 1190.5   clock reconvergence pessimism
                          -25.4 1165.1   library setup time
                                1165.1   data required time
                                  87.4   slack (MET)

Hold at FF
----------

Worst hold slack +7.63 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - Start unit
     - End point
     - End unit
     - Data arrival (ps)
   * - +7.6
     - ``u_fft/u_stage3/line[320]$_DFF_P_``
     - tic_fft / u_stage3
     - ``u_fft/u_stage3/line[440]$_DFF_P_``
     - tic_fft / u_stage3
     - 175.0
   * - +7.7
     - ``u_fft/u_stage3/line[319]$_DFF_P_``
     - tic_fft / u_stage3
     - ``u_fft/u_stage3/line[470]$_DFF_P_``
     - tic_fft / u_stage3
     - 175.1
   * - +7.8
     - ``u_fft/u_stage3/line[661]$_DFF_P_``
     - tic_fft / u_stage3
     - ``u_fft/u_stage3/line[631]$_DFF_P_``
     - tic_fft / u_stage3
     - 177.4
   * - +7.9
     - ``u_fft/u_stage3/line[139]$_DFF_P_``
     - tic_fft / u_stage3
     - ``u_fft/u_stage3/line[677]$_DFF_P_``
     - tic_fft / u_stage3
     - 174.7
   * - +8.0
     - ``u_fft/u_stage3/line[338]$_DFF_P_``
     - tic_fft / u_stage3
     - ``u_fft/u_stage3/line[368]$_DFF_P_``
     - tic_fft / u_stage3
     - 175.7

The worst path::

    Startpoint: u_fft/u_stage3/line[320]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_fft/u_stage3/line[440]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Fanout    Cap   Slew  Delay   Time   Description
                    14.3    0.9  144.9 ^ u_fft/u_stage3/line[320]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4   15.0   29.9  174.9 v u_fft/u_stage3/line[320]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    15.0    0.1  175.0 v u_fft/u_stage3/line[440]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 175.0   data arrival time
                    18.3    2.7  169.7 ^ u_fft/u_stage3/line[440]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  177.7   clock uncertainty
                          -16.8  160.9   clock reconvergence pessimism
                            6.4  167.3   library hold time
                                 167.3   data required time
                                   7.6   slack (MET)

Checks
------

The script stops on a missing input, on parasitics that leave a loaded driver bare, and on a report that it cannot read::

    $ make worst_paths PATHS_SPEF_SS=.../6_final_missing.spef
    FAIL: no file .../6_final_missing.spef
    $ make worst_paths PATHS_SPEF_SS=.../parasitics/SS.spef     (the sign-off's, with the flow's database)
    FAIL: 1327 loaded drivers without parasitics and 5 partly without, from SS.spef
    $ python3 scripts/worst_paths.py REPORTS --out worst_paths.rst     (the first slack line taken out of the FF report)
    FAIL: REPORTS/func_FF_hold.rpt: path 1 has no slack

Each ended with exit status 1 (2 from make) and wrote no tables. Not run: mode shift, the TT corner, and setup at FF or hold
at SS.
