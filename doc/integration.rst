Integration notes
=================

``tic`` is a hard macro of 108.432 x 151.74 um. The chip places eight instances in a row above the DACs, one for each transmit
chain, abutted west to east, and times them through their views and abstract alone. The figures in these notes come from
release 1.2, the routed database of the RTL and flow of commit ``2340ae6`` with the views committed in ``331d37f``, and each
names the run that produced it. Release 1.3 added a register to release 1.2 as a metal-only ECO, and release 1.4 is a new
layout of that design with two repairs of the adaptation path and the arcs of ``scan_en`` in its views, on the outline, pins,
pitch and constraints of release 1.2. What changes for the chip is listed at the end, under "Changes from release 1.3",
"Changes from release 1.2" and "Changes from release 1.1", each with the figures of its release.

Hand-off set
------------

``make handoff`` collects the set in ``build/handoff`` from the routed database and the views. It leaves no set behind if a file
is missing, if a flow stage has not run since its inputs last changed, if a file is older than the routed database, or if
``rtl/`` or ``flow/`` holds uncommitted changes. The manifest names the last commit that changed ``rtl/`` or ``flow/``, which
is ``d43a0b2`` for release 1.4. The views and the abstract are also committed under ``views/``, and sign-off holds them equal
to those that each rebuild writes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``tic.gds``
     - layout, top cell ``tic``
   * - ``tic.lef``
     - abstract with the outline, the pins, the supply straps and the obstructions
   * - ``tic_SS.lib``, ``tic_TT.lib``, ``tic_FF.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``tic.v``
     - routed netlist
   * - ``tic.spef``
     - parasitics extracted from the routed database
   * - ``tic_func.sdc``, ``tic_shift.sdc``
     - the block's constraints in each mode
   * - ``tic_pins.csv``
     - pin order, with the pin shapes in um
   * - ``manifest.txt``, ``SHA256SUMS``
     - the commit, the source of every file and its SHA-256 checksum

The constraint files are written by the timer. It loads the routed database, its parasitics and the SS libraries, reads the
mode's SDC from ``flow/`` and writes the constraints back with ``write_sdc``, so the files source nothing and call no procedure.
Their port delays count from the clock arrival at one register clock pin (``-reference_pin``), the register nearest the mean
arrival. In both files this is ``u_fft/u_twiddle2/partial_sum_i[9]$_DFF_P_/CLK``, and the mean arrival is 241.2 ps at SS (``make
handoff``, commit ``84018d6``), the same mean as the sign-off's ``clocks`` check gives. ``tic_func.sdc`` holds ``scan_en`` at 0.

Placement and abutment
----------------------

Every instance is placed unmirrored (R0), since a mirrored instance would put its west pins on the east edge. Instances abut at a
pitch of 108.432 um, the width that ``tic.lef`` states (``make views``, commit ``331d37f``). The outline is 2,008 placement sites
wide and 562 rows high (0.054 x 0.270 um sites), and 2,259 M5 tracks wide (0.048 um pitch). Every north and south pin is
centred on one of the block's M5 tracks, the first of which lies 0.012 um from the west edge. Because the pitch is a whole
number of sites and of tracks, the chip only has to place the westmost instance on its site grid and M5 tracks, which both
repeat every 0.432 um (8 sites, 9 tracks), and the north and south pins of all eight instances lie on the chip's M5 tracks.

Every ``west_*`` pin meets the ``east_*`` pin of its west neighbour on the same M4 track, so the observation bus, the packet
stream and the frame strobe pass from instance to instance with no wire between them. Each instance registers the bus once,
so instance ``n`` (counted from the west, from 0) sees the observation receiver's sample ``n`` cycles after the westmost one. The
chip drives the ``west_*`` inputs of the westmost instance. Read data and acknowledgements leave only on ``east_pkt_*``, so the
eastmost instance's ``east_pkt_data``, ``east_pkt_start``, ``east_pkt_end`` and ``east_pkt_valid`` must return to the packet
master. Only ``east_obs_data``, ``east_obs_valid``, ``east_obs_chain`` and ``east_frame`` may be left open.

Each instance's ``instance_id`` is strapped to its chain number. Packets address instances by this number, and the observation
receiver's chain select must use the same numbering.

Every port's minimum delay budget is 0, so each side of an abutted joint meets hold on its own launch and capture. Flat timing of
two abutted instances (``make abutment``, commit ``84018d6``) matched 52 of 52 pin pairs on M4 and gave a worst slack across the
joint of +532.8 ps for setup at SS and +78.5 ps for hold at FF. Timed through the views, the same joint gives a setup slack
of +532.2 ps and a hold slack of +78.8 ps. The views read hold across the joint up to 0.3 ps more optimistic than flat timing
on the worst path (5.1 ps on one bit, at SS).

Pin order
---------

``tic_pins.csv`` lists every signal port with its edge, its layer and the position of its centre along the edge, measured from
the south-west corner of the die. The edges follow in the order north, east, south, west, each in order of position. Every pin
is 0.024 um wide and 0.4 um deep. The positions below are those of ``make handoff``, commit ``84018d6``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 70

   * - Edge
     - Layer
     - Ports
     - Order and position (um)
   * - north
     - M5
     - 86
     - ``rst_n``, ``instance_id[0]`` to ``[2]``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs from chain 0,
       3.708 to 66.540. ``up_data[0]`` to ``[63]`` and ``up_valid``, 71.820 to 105.996.
   * - south
     - M5
     - 70
     - ``clk`` at 54.204. ``dac_alarm[0]`` to ``[3]``, 59.004 to 66.780. ``dac_data[0]`` to ``[63]`` and ``dac_valid``, each at
       the position of its ``up_data`` or ``up_valid`` partner.
   * - west, east
     - M4
     - 52 each
     - ``obs_data[0]`` at 149.292 down to ``pkt_valid`` at 120.396, in the order ``obs_data``, ``obs_valid``, ``obs_chain``,
       ``frame``, ``pkt_data``, ``pkt_start``, ``pkt_end``, ``pkt_valid``. Each ``west_*`` pin is at the height of its
       ``east_*`` partner.

Clock
-----

``clk`` enters on M5 at the middle of the south edge, and the registers capture on the rising edge. Three figures of release
1.2 (views of commit ``331d37f``) state the insertion delay of the tree, each measured in its own way on the same routed
database. ``make insertion_figures`` reproduces all three at each corner.

.. list-table::
   :header-rows: 1
   :widths: 19 17 15 14 12 8 8 7

   * - Figure
     - Sinks
     - Arrival
     - Driver at ``clk``
     - Derates
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``max_clock_tree_path`` rise of ``clk`` in the views (``make views``)
     - 5,895 register clock pins, gated and free
     - latest, midway between early and late
     - ideal edge, no slew
     - 5 %, cancelled by the midway arrival
     - 250.6
     - 195.5
     - 164.3
   * - insertion delay (``make clock_tree`` at SS, ``make insertion_figures`` at TT and FF)
     - the same and the 7 SRAM clock pins
     - latest, late
     - ``BUFx4`` of the SDC, 16.2 ps slew at SS
     - none
     - 265.5, estimate
     - 205.1, estimate
     - 171.6, estimate
   * - mean arrival of the hand-off constraints (``make handoff`` at SS, ``make insertion_figures`` at TT and FF)
     - 5,895 register clock pins, gated and free
     - mean, midway between early and late
     - ``BUFx4`` of the SDC
     - 5 %
     - 241.2
     - 185.8
     - 153.7

All three count the rising edge, and none counts the seven clock gate pins. The SRAMs' 10 % derate lies on no clock path, and
the SRAM clock arrivals rest on their typical views, so the insertion delay, which the latest SRAM clock pin sets, is an
estimate at every corner. Without derates, the latest register's midway arrival from an ideal edge at SS is 250.4 ps and its
late arrival 254.8 ps, because the early analysis takes the lower end of each pin's capacitance range. The ``BUFx4`` moves that
late arrival to 263.5 ps, 4.2 ps of it by its load-dependent delay (the timer counts no more of a driving cell) and 4.5 ps by
its slew, and the latest SRAM clock pin (``u_power/u_bank1``) is reached at 265.5 ps (``make insertion_figures``, commit
``84018d6``).

A chip that times through the views balances each instance with the ``max_clock_tree_path`` rise value, which its timer adds,
whatever the slew, to the arrival at the ``clk`` pin through the chip's own driver, so the chip must add the block's response to
that slew itself (at SS 1.4 ps for a slew of 5 ps at ``clk``, 5.8 ps for 20 ps and 17.5 ps for 80 ps; at FF 1.2, 4.4 and
10.2 ps, ``make insertion_figures``).

``make clock_tree`` holds its figure to the specification's limit of 350 ps at SS, and it measures 42.2 ps of skew, with the
registers at 223.3 to 263.5 ps and the SRAM clock pins at 259.1 to 265.5 ps.

Timing through the views
------------------------

The views ``tic_SS.lib``, ``tic_TT.lib`` and ``tic_FF.lib`` are written by ``scripts/timing_views.tcl`` from the routed block
and its extracted parasitics, one corner in each session, with the ``func`` constraints and ``scan_en`` left free. Every arc counts
from an edge at the ``clk`` pin. The tables are indexed by the slew at ``clk``, the slew at the input and the load at the output,
so the chip's own drivers and loads are timed as they are, and no driving cell of the block's SDC is counted in.

The setup and hold arcs already contain the block's derated data and clock paths (5 % on cells and nets, 10 % on the SRAMs).
The chip must not derate them again, so it sets no ``-cell_check`` derate on ``tic``. The clock-to-output arcs are written
without a derate, and the chip's own 5 % cell delay derate, early and late, applies to them as to any cell with a view at every
corner. The output pins state no capacitance, since the clock-to-output tables are indexed by the load outside the block and
already hold the block's own wire to the pin. Each output has a late and an early clock-to-output arc, told apart by their
``sdf_cond`` labels (``late`` and ``early``), and the timer takes the later one for setup and the earlier one for hold. OpenSTA keeps both arcs. A timer that
merges arcs with equal pins and conditions would keep only one of them, so the views are meant for OpenSTA. The arcs contain
no clock uncertainty, which the chip sets, and no clock path inside the block is shared by two instances, so reconvergence
credit ends at the ``clk`` pin.

``make compare_views`` (commit ``84018d6``) compares every arc of the three views with flat timing of the routed block at two
slew conditions and finds them within 0.6 ps at SS, 0.4 ps at TT and 0.3 ps at FF, against the specification's limit of 10 ps.

``scan_en`` has a setup and a hold arc to the rising edge of ``clk`` for each of its edges. They cover the scan enables of the
5,995 scan flip-flops (92 of them spares) and the test enables of the seven clock gates, and each table holds the worst of
these 6,002 pins. The arcs do not depend on the clock period, so the same views serve both modes. In ``func`` the chip holds
``scan_en`` at 0 by case analysis, as ``tic_func.sdc`` does, which removes the arcs, and in ``shift`` it times them against
its 100 MHz clock like any other input arc, the edges of ``scan_en`` between shift and capture included. ``tic_shift.sdc``
gives ``scan_en`` the budget of every other port, so it may change from the mean clock arrival at the registers and must be
stable 4.0 ns (40 % of the 10 ns period) after it. The hold arcs end at least 40 ps before the mean arrival at every corner,
so the earliest change is the tight side of this budget.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Corner
     - Setup, rise (ps)
     - Setup, fall (ps)
     - Hold, rise (ps)
     - Hold, fall (ps)
     - Mean clock arrival (ps)
   * - SS
     - 274.7
     - 279.2
     - 151.1
     - 161.2
     - 233.9
   * - TT
     - 199.7
     - 211.5
     - 117.1
     - 124.3
     - 180.8
   * - FF
     - 162.0
     - 182.1
     - 104.7
     - 109.4
     - 150.0

The values hold at a slew of 20 ps at ``clk`` and at ``scan_en`` (views of release 1.4, ``make views``).

The port budgets of the interface chapter count from the mean clock arrival at the block's registers. Each view's header states
it from an ideal edge at the ``clk`` pin as 233.1 ps at SS, 180.4 ps at TT and 149.7 ps at FF (``make views``, commit
``331d37f``), and ``make compare_views`` finds the same means in flat timing. The hand-off constraints and sign-off drive ``clk``
through the SDC's ``BUFx4``, which puts the mean at 241.2 ps at SS (``make handoff``, commit ``84018d6``). Of the 8.0 ps between
the two, 3.7 ps is the load-dependent delay of the ``BUFx4`` and the rest comes from its 16.3 ps slew at the tree's first stage
(``make insertion_figures``). The arcs count from the ``clk`` pin at the slew there, so in the chip its own driver takes the
place of the ``BUFx4``.

Power grid
----------

The block's supplies ``VDD`` and ``VSS`` are its pins on M7, vertical straps over the height of the core. The chip's M8 and M9
grid runs over the block and must connect to every strap. No signal or supply of the block uses M8 or M9, and the abstract
obstructs M1 to M7 over the whole outline, with the straps as pin shapes inside the obstruction.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 14 22 20

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First centre from the west edge (um)
     - Extent in y (um)
   * - ``VSS``
     - M7
     - 10
     - 0.544
     - 10.8
     - 4.160
     - 2.151 to 149.589
   * - ``VDD``
     - M7
     - 10
     - 0.544
     - 10.8
     - 5.184
     - 2.151 to 149.589

``flow/pdn.tcl`` sets the M7 straps at a width of 0.544 um, a spacing of 0.48 um and a pitch of 10.8 um, offset 2.0 um from the
core's west edge at 2.16 um. The table gives them as the routed database and the abstract hold them (``tic.lef``, ``make views``,
commit ``331d37f``).

Static IR drop
--------------

The specification's limit of 2 % a rail is the block's own share, measured from ideal supplies at its M7 straps. The chip's drop
from its own supplies to the straps adds to it and must fit the chip's share. Sign-off (``signoff run signoff/tic.toml --record``,
commit ``331d37f``) gives the drops below, with every SRAM taken at 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Rail
     - Drop (of 0.70 V)
     - Worst point
   * - ``VDD``
     - 1.82 % (12.8 mV), estimate
     - ``u_fft/u_delay64`` at (6.34, 60.24) um
   * - ``VSS``
     - 1.72 % (12.1 mV), estimate
     - ``u_fft/u_delay64`` at (6.34, 60.24) um

Reset and start-up
------------------

``rst_n`` is synchronous to ``clk``, active low, and must be held low for at least four sampling edges. With ``A`` the first edge
that samples it low and ``R`` the first edge after ``A`` that samples it high, the south outputs and the east valid and frame
outputs are 0 in cycles ``A+2`` to ``R+3``, the first input is accepted at edge ``R+3`` and the first output that can be non-zero
is in cycle ``R+4``. The Interface chapter, section Reset, gives the whole window.

After reset the coefficients are at unity gain, zero offset and zero skew, so the transmit path passes samples unchanged with its
latency of 8 cycles, and adaptation is off. Before it sets ``CONTROL.ADAPT_ENABLE`` the chip writes ``OBS_CENTRE``,
``LOOP_DELAY``, the signal threshold, ``WINDOW`` and the three step registers (Interface chapter, section Registers), and routes
this chain's observation samples with ``west_frame`` on every 256th of them. ``instance_id`` must be static, and ``scan_en`` must
be low in functional operation.

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. They shift on ``clk`` at up to 100 MHz with ``scan_en`` high, as
``tic_shift.sdc`` constrains them. Each chain runs through one clock branch at a time (one of the seven gated branches of the FFT
or one of four groups of ungated registers), so there are 10 shift paths between branches in all (``flow/scan_stitch.tcl``,
``make check_floorplan`` on the placement of commit ``2340ae6``). Every flip-flop is an ``SDFH`` scan flip-flop with an inverted output, so a chain of an odd number of
flip-flops inverts. ``scan_out`` has no defined value in functional operation.

The chain lengths follow the stitching of each build. These are those of ``make scan_shift`` on the routed netlist of commit
``2340ae6``, and the commit in the hand-off set's manifest names the build that a set belongs to.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chain
     - Flip-flops
     - Inverts
   * - 0
     - 736
     - no
   * - 1 to 7
     - 737 each
     - yes

Estimates
---------

The SRAMs' Liberty views are typical only. The same view serves SS, TT and FF, and timing derates the SRAMs by 10 %. Figures
that rest on these views are estimates: the static IR drop above, the power of 55.8 mW at TT of which 34.5 mW is in the SRAMs
(``signoff run signoff/tic.toml --record``, commit ``331d37f``), the insertion delay of the tree, the clock arrival at the SRAM clock pins, and the timing of the
paths into and out of the SRAMs inside the block.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.0 (commit ``1556dd9``) and release 1.1 (commit ``2968b9f``) have the same ports, pin order, layers, edges, modes and constraints, the same
function and the same 8-cycle latency. For the chip these change:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0
     - 1.1
   * - outline and abutment pitch
     - 111.888 x 156.87 um (2,072 sites, 581 rows, 2,331 M5 tracks)
     - 104.544 x 146.61 um (1,936 sites, 543 rows, 2,178 M5 tracks)
   * - ``clk`` on the south edge
     - 55.932 um
     - 52.284 um
   * - ``dac_alarm[0]`` to ``[3]``
     - 60.876 to 68.940 um
     - 56.844 to 64.380 um
   * - ``up_data``, ``up_valid`` and their ``dac_*`` partners
     - 74.124 to 109.452 um
     - 69.228 to 102.108 um
   * - ``rst_n`` to the last scan pair on the north edge
     - 3.804 to 68.652 um
     - 3.660 to 64.140 um
   * - west and east pins, ``obs_data[0]`` down to ``pkt_valid``
     - 154.428 to 124.476 um
     - 144.156 to 116.268 um
   * - supply straps on M7
     - 10 a net, y 2.151 to 154.719 um
     - 10 a net at the same x, y 2.151 to 144.459 um
   * - views' ``max_clock_tree_path`` rise, SS / TT / FF
     - 254.4 / 191.6 / 157.7 ps
     - 262.5 / 198.8 / 162.2 ps
   * - views' mean clock arrival, SS / TT / FF
     - 232.6 / 179.0 / 147.9 ps
     - 239.4 / 184.4 / 152.3 ps
   * - hand-off mean arrival at SS, reference pin
     - 241.1 ps, ``u_fft/u_stage5/line[154]``
     - 247.4 ps, ``u_fft/u_stage5/line[217]``
   * - insertion delay at SS (estimate, latest SRAM pin)
     - 274.6 ps
     - 280.0 ps
   * - scan chains
     - 731 and 7 x 732 flip-flops
     - 717 and 7 x 718 flip-flops
   * - power at TT (estimate)
     - 58.1 mW
     - 53.0 mW
   * - output pin capacitance in the views
     - up to 1.35 fF (``dac_data[0]``), which the timer adds to a load that the tables already count
     - 0 on every output

The chip's placement of the eight instances moves with the pitch, and its clock balancing with the views' insertion delays.


Changes from release 1.1
------------------------

Release 1.2 has the ports, pin order, layers, edges, modes, constraints, registers and packets of release 1.1, and the same
transmit latency of 8 cycles in every instance. Its differentiator has 9 taps where release 1.1 had 5 (specification, section
Sum, rounding and saturation), which makes the block larger and changes these figures for the chip:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.1
     - 1.2
   * - differentiator taps
     - 5
     - 9
   * - outline and abutment pitch
     - 104.544 x 146.61 um (1,936 sites, 543 rows, 2,178 M5 tracks)
     - 108.432 x 151.74 um (2,008 sites, 562 rows, 2,259 M5 tracks)
   * - ``clk`` on the south edge
     - 52.284 um
     - 54.204 um
   * - ``dac_alarm[0]`` to ``[3]``
     - 56.844 to 64.380 um
     - 59.004 to 66.780 um
   * - ``up_data``, ``up_valid`` and their ``dac_*`` partners
     - 69.228 to 102.108 um
     - 71.820 to 105.996 um
   * - ``rst_n`` to the last scan pair on the north edge
     - 3.660 to 64.140 um
     - 3.708 to 66.540 um
   * - west and east pins, ``obs_data[0]`` down to ``pkt_valid``
     - 144.156 to 116.268 um
     - 149.292 to 120.396 um
   * - supply straps on M7
     - 10 a net, y 2.151 to 144.459 um
     - 10 a net at the same x, y 2.151 to 149.589 um
   * - views' ``max_clock_tree_path`` rise, SS / TT / FF
     - 262.5 / 198.8 / 162.2 ps
     - 250.6 / 195.5 / 164.3 ps
   * - views' mean clock arrival, SS / TT / FF
     - 239.4 / 184.4 / 152.3 ps
     - 233.1 / 180.4 / 149.7 ps
   * - hand-off mean arrival at SS, reference pin
     - 247.4 ps, ``u_fft/u_stage5/line[217]``
     - 241.2 ps, ``u_fft/u_twiddle2/partial_sum_i[9]``
   * - insertion delay at SS (estimate, latest SRAM pin)
     - 280.0 ps
     - 265.5 ps
   * - scan chains
     - 717 and 7 x 718 flip-flops
     - 736 and 7 x 737 flip-flops
   * - power at TT (estimate)
     - 53.0 mW
     - 55.8 mW

The skew correction follows the new differentiator. A skew coefficient converges to the sub-DAC's skew divided by the
differentiator's response at the carrier, and the loop gain of a skew step scales with the square of that response. The
response, relative to the ideal slope, is:

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 9 9 9

   * - Carrier (GHz)
     - 0.2
     - 0.4
     - 0.6
     - 0.8
     - 1.0
     - 1.2
     - 1.4
     - 1.6
     - 1.8
   * - 1.2 (9 taps)
     - 1.003
     - 1.006
     - 0.998
     - 0.991
     - 1.005
     - 1.021
     - 0.968
     - 0.769
     - 0.416
   * - 1.1 (5 taps)
     - 1.008
     - 1.025
     - 1.035
     - 1.018
     - 0.955
     - 0.835
     - 0.660
     - 0.445
     - 0.216

Skew coefficients and the skew step's shift (``STEP_SKEW.SHIFT``) that were chosen for release 1.1 therefore do not carry
over. At a
carrier of 1.8 GHz, for example, the adapted coefficient is about half of release 1.1's and the loop gain 3.7 times as high,
so a shift that gave a stable loop of gain 0.88 with 5 taps gives 3.3 with 9, and the images grow instead of settling. The chip raises
the shift by about the base-2 logarithm of the squared ratio of the responses at its carrier (2 at 1.8 GHz), and adapts the
skew coefficients again.

Changes from release 1.3
------------------------

Release 1.4 is a new layout of the release 1.3 design, so every mask changes, base layers included. Its ports, pin order,
modes, registers and packets are those of release 1.3, and its hand-off set is that of ``make handoff`` on the layout of
``d43a0b2``. For the chip:

- ``tic.lef`` is byte for byte that of releases 1.2 and 1.3 (``make views``, commit ``4f39017``): the outline 108.432 x
  151.74 um, the abutment pitch, every pin, the supply straps and the obstructions are unchanged.
- ``ALARM_MASK`` behaves as in release 1.3, now built in the RTL rather than in spare cells. The pool of 736 spare cells
  stays in the base layers, all of them unused.
- A packet write to a coefficient at the update edge of its own pair keeps the packet's value and repeats the pair whatever
  the value. Release 1.3 went on to the next coefficient, and counted the step, when the value written equalled the engine's.
- The data registers take a packet memory read's word at ``e+4``, or at ``e+5`` when the read meets a read of the update engine
  or the classifier, and the engine and the classifier read the bank of their own window at any rate of packet reads. A host
  that starts packet reads more often than one in ten cycles during adaptation can lengthen the time from restart to restart
  by one frame (specification, section Settling and loop delay).
- The views carry ``scan_en``'s setup and hold arcs (section Timing through the views). A chip that holds ``scan_en`` at 0 by
  case analysis in ``func`` times as before, and in ``shift`` gets its checks at the eight ``scan_en`` pins.
- Each chain holds 749 or 750 flip-flops (five of 749, three of 750), where release 1.3 had 748 and 749, so the chip's scan
  patterns are generated again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.3 (ECO revision)
     - 1.4
   * - views' ``max_clock_tree_path`` rise, SS / TT / FF
     - 255.1 / 195.7 / 163.9 ps
     - 256.8 / 195.8 / 161.2 ps
   * - views' mean clock arrival, SS / TT / FF
     - 235.4 / 181.8 / 150.6 ps
     - 233.9 / 180.8 / 150.0 ps
   * - hand-off mean arrival at SS, reference pin (``make handoff``)
     - 243.4 ps, ``u_registers/skew[8]``
     - 241.9 ps, ``u_fft/u_twiddle2/partial_sum_q[12]``
   * - views' cell area
     - 8,336.3 um\ :sup:`2`
     - 8,319.2 um\ :sup:`2`
   * - views against flat timing (``make compare_views``), SS / TT / FF
     - within 0.6 / 0.5 / 0.3 ps, ``scan_en`` not compared
     - within 0.6 / 0.5 / 0.3 ps, ``scan_en`` within 0.1 ps
   * - joint of two instances, flat setup at SS and hold at FF (``make abutment``)
     - +516.0 / +79.3 ps
     - +521.5 / +75.6 ps

Changes from release 1.2
------------------------

Release 1.3 is the metal-only ECO ``ALARM_MASK`` on a base that adds a pool of spare cells to release 1.2. Its hand-off set
is the ECO revision, built by ``make eco_alarm_mask`` on the base's routed database (specification, sections Spare cells and
Metal-only changes), whose sign-off configuration passes with the release bars (``6b5d0bb``). Up to commit ``e758159``
``views/`` holds its views, and ``make handoff REVISION=alarm_mask`` at that commit collects its set. The figures below come
from the ECO revision of ``d2585ae`` and its views built by ``make views REVISION=alarm_mask``. For the chip:

- ``tic.lef`` is byte for byte that of release 1.2 (``make views REVISION=alarm_mask``): the outline
  108.432 x 151.74 um, the abutment pitch, every pin's layer, shape and place, the supply straps and the obstructions are
  unchanged, and so are the ports, modes and constraint files.
- Register ``ALARM_MASK`` (address 0x0F, bits 3:0, reset 0) masks an alarm line from the update engine (interface chapter,
  Registers). With the mask at 0, the block behaves as release 1.2. Address 0x0E stays unused and reads 0.
- The ECO changes the masks of M1 to M5 and V1 to V4 (``make route_diff``: 40 new and 38 rerouted signal nets, no clock
  net changed); the ECO's sign-off holds M6 to M9 and V5 to V8, the cells, their places and the fill to the base
  (``[frozen]`` of ``signoff/tic_alarm_mask.toml``). The base layers of release 1.3 differ from release 1.2 by the pool of
  736 spare cells (46 clusters), so a chip that moves from 1.2 takes a new set of base masks once; a later metal-only change
  to 1.3 keeps them.
- Each instance's scan chains hold the pool's 92 spare flip-flops: 748 and 749 flip-flops a chain where release 1.2 had 736
  and 737. A chip's scan patterns are generated again for the new chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.2
     - 1.3 (ECO revision)
   * - views' ``max_clock_tree_path`` rise, SS / TT / FF
     - 250.6 / 195.5 / 164.3 ps
     - 255.1 / 195.7 / 163.9 ps
   * - views' mean clock arrival, SS / TT / FF
     - 233.1 / 180.4 / 149.7 ps
     - 235.4 / 181.8 / 150.6 ps
   * - hand-off mean arrival at SS, reference pin (``make handoff REVISION=alarm_mask``)
     - 241.2 ps, ``u_fft/u_twiddle2/partial_sum_i[9]``
     - 243.4 ps, ``u_registers/skew[8]``
   * - views' cell area
     - 8,267.0 um\ :sup:`2`
     - 8,336.3 um\ :sup:`2`
   * - scan chains
     - 736 and 7 x 737 flip-flops
     - 748 and 749 flip-flops (five chains of 748, three of 749)
