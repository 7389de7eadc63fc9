Closure: scan by clock branch, hold margin at FF, outline on the M5 grid
======================================================================

Three flow runs followed the passing sign-off of commit ``4a762f4``. Each restarted from the stage whose inputs changed. The
first, with the new stitching alone, was stopped during global routing when the outline changed; its clock tree gave the hold
buffer count after the tree (71 on scan inputs). The third is the design of commit ``29b3df9`` (flow) and ``1556dd9`` (views and
record).

What changed
------------

Scan chains now run through one clock branch at a time. The stitcher (``flow/scan_stitch.tcl``) sorts the registers into the five
gated branches and four free groups, splits the free registers by position as the trunk will, and stores each register's group
in the database, where ``flow/clock_trunk.tcl`` reads it. Inside a branch the chain is a serpentine of upright strips, and the
branches follow one another from the north-west, each the nearest to the last one's end. Cutting the 5,855 registers into eight
chains gives 731 and 7 x 732 flip-flops and 8 shift paths between branches::

    [INFO FLW-0944] branches in chain order: u_fft/u_gate_front/u_icg (344), u_fft/u_gate_stage3/u_icg (991), u_fft/u_gate_stage4/u_icg (512), ...
    [INFO FLW-0942] stitched 5855 scan flops into 8 chains of 731, 732, 732, 732, 732, 732, 732, 732, 8 shift paths between clock branches

The die width is rounded to a whole number of sites and of M5 tracks (0.432 um), so that every instance of the row has its north
and south pins on the chip's M5 grid: 111.888 x 156.87 um (17,552 um², goal at most 17,600).

``make check_floorplan`` on the third run's placement passes (8 chains, 8 shift paths between branches). It fails on a copy
of the first run's placement with the free groups dealt out in turn, as a stitcher that ignored the branches would leave them::

    scan chains: 2385 shift paths between clock branches
    FAIL: 2385 shift paths cross between clock branches, more than 16

Second run: skew and scan enable slew
-------------------------------------

The second run (new stitching and outline, ECO hold margin raised to 14 ps to cover the reroute's spread) failed two checks.
``make clock_tree`` read 90.4 ps of skew against 80: the tree builder had hung ``u_reset/output_clear`` on a second-level buffer
(197.7 ps) and the memory buffer of ``u_fft/u_delay64`` sat below three balance pads (288.0 ps). ``signoff run`` failed
``electrical``::

    fail slew/func/SS: 21 pins over; worst u_fft/u_stage3/line[819]$_DFF_P_/SE 0.3361 ns (at most 0.32)

The 14 ps margin also put 1,215 hold buffers on scan inputs, since most shift paths inside a branch sit between 6 and 14 ps.

Fixes in the third run: ``flow/post_cts.tcl`` pads registers more than 40 ps ahead of the median and feeds a memory buffer more
than 30 ps behind it from one net higher::

    clock: register median 283.9 ps, from 233.5 to 304.2 ps
    clock: u_reset/output_clear$_DFF_P_/CLK 1 pads, now 265.2 ps
    clock: u_fft/u_delay64/clk_memory_buffer4912 moved above clkbuf_2_2_0_clk_free4904, 324.1 to 281.8 ps

The ECO (``flow/eco.tcl``) repairs slew with a 10 % margin, repairs hold at 8 ps, routes every signal net again, then repairs the
endpoints that the new routes left under 8 ps once more and routes only their nets::

    eco: before repair
    worst slack min 3.4
    [INFO RSZ-0032] Inserted 158 hold buffers.
    eco: after the first round
    worst slack min 6.9
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: after repair
    worst slack min 7.6

Hold at FF
----------

Why the repair stopped short in ``4a762f4``: the ECO's repair reached its 8 ps margin (``final ... 8.001``), and routing every
net again afterwards moved hold slack by up to 5 ps, leaving 25 endpoints under 8 ps at FF (``make hold_classes`` on that
database): 15 scan inputs (worst +3.0 ps), 9 port registers behind ``rst_n`` and ``up_data`` (worst +6.0 ps) and one delay-line
register (+7.2 ps). Setup on the same paths and the repair's limits did not stop it. The second round leaves 4 endpoints under
8 ps, all shift paths inside ``u_fft/u_stage3`` (+7.6 to +8.0 ps in both modes), moved again by the second round's own routing.
Port registers, memory inputs and functional paths all meet the margin. The 8 ps margin stands on top of the SDC's 8 ps hold
uncertainty.

Hold buffers by what they drive (``make hold_classes``: a buffer is classed by the pins at the end of its chain of hold
buffers):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - ``4a762f4``
     - second run
     - third run
     - change
   * - scan inputs
     - 965
     - 1,215
     - 231
     - -734
   * - memory inputs
     - 168
     - 169
     - 129
     - -39
   * - functional paths
     - 667
     - 992
     - 783
     - +116
   * - mixed
     - 101
     - 75
     - 3
     - -98
   * - total
     - 1,901
     - 2,451
     - 1,146
     - -755

Functional hold buffers rose by 116 with the new tree and placement; they were not broken down further.

Before and after
----------------

Figures of ``signoff run signoff/tic.toml`` (and ``--record``), ``make clock_tree``, ``make check_cells`` and ``make
hold_classes``. Power and IR drop rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``4a762f4``
     - ``29b3df9``
   * - cells as placed
     - 55,434
     - 54,677
   * - hold buffers (scan, memory, functional, mixed)
     - 1,901 (965, 168, 667, 101)
     - 1,146 (231, 129, 783, 3)
   * - hold slack at FF, endpoints under 8 ps
     - +3.0 ps, 25
     - +7.6 ps, 4
   * - setup slack at SS
     - +75.1 ps
     - +87.4 ps
   * - port skew at SS (bound 50 ps)
     - 28.5 ps
     - 31.3 ps
   * - insertion and skew at SS (``make clock_tree``)
     - 270.8 ps, 55.0 ps
     - 274.6 ps (estimate, latest SRAM clock pin), 61.2 ps
   * - clock skew (sign-off)
     - 53.4 ps
     - 53.2 ps
   * - power at TT (estimate)
     - 58.2 mW
     - 58.1 mW
   * - wire length
     - 228,376 um
     - 227,980 um
   * - static IR drop (estimate)
     - 1.82 %
     - 1.82 %
   * - die
     - 112.05 x 156.87 um
     - 111.888 x 156.87 um
   * - utilization (``make check_cells``)
     - 54.5 %
     - 54.2 %

The verdict of the run on the third run's design::

    SIGNOFF PASS tic: 29 passed; not applicable: frozen, antenna, levels, faults, record

Not done: the 4 shift paths at +7.6 to +8.0 ps were not repaired further, since each round of routing moves slack again by a few
ps. Shift paths could be ordered by clock arrival after the tree is built, which would spare most of the remaining 231 scan
buffers; that was not tried.
