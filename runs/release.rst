Release 1.0
===========

Release 1.0 is commit ``1556dd9``: the flow of commit ``29b3df9``, the views under ``views/`` and the sign-off record
``runs/signoff.csv``. Two runs judge it.

Release bars
------------

``signoff run signoff/tic.toml --release -j 4`` on the working tree's build of the release design, after ``make views``::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  record       19 of 19 items passed
    figures: ... die_area_um2=17552 core_area_um2=16409 cell_area_um2=7313.3 wire_length_um=2.2798e+05 power_mw=58.065 period_ns=1 setup_slack_ns=0.087392 hold_slack_ns=0.007631 ...
    SIGNOFF PASS tic: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` is empty. Not applicable: ``frozen`` (no ECO configuration), ``antenna`` (the kit has no antenna rules),
``levels`` (no hardened block inside) and ``faults`` (no project fault is listed). Power, IR drop and the paths through the SRAMs
rest on typical-only views and are estimates.

Clean checkout
--------------

``make signoff`` from a clean clone of ``1556dd9``, beside the locked limits, with an empty ``HOME`` and the Makefile's 8
threads, rebuilt the design from synthesis to GDS, wrote the views, ran the whole sign-off and every project check, and
collected the hand-off set, in 2 hours 1 minute, exit code 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tic: 30 passed; not applicable: frozen, antenna, levels, faults
    COMPARE VIEWS PASS: 6192 figures of 3096 arcs within 10 ps
    scan_shift PASS in 27 s
    reset_xsim PASS in 0 s (RTL), reset_xsim PASS in 7 s (synthesized netlist)
    insertion delay 274.6 ps (limit 350), skew 61.2 ps (limit 80)
    clock_tree: passed
    check_cells: passed
    hold buffers: 1146
    func at FF: 4 endpoints under 8 ps of hold slack
    ABUTMENT PASS
    handoff: PASS, 10 files and their checksums

Its figures equal those of the working build to the last digit (setup +87.4 ps at SS, hold +7.6 ps at FF, 54,677 cells,
227,980 um of wire, 58.1 mW), the rebuilt views equal the committed ones, and the ECO and clock-tree lines match line for line.
The views against flat timing, by corner (worst view minus flat, ps)::

    corner group        ports figures   setup    hold     max     min  result
    SS     all            258    2064    -0.8    +0.8    -0.1    -0.1  pass
    TT     all            258    2064    -0.7    +0.6    -0.1    -0.1  pass
    FF     all            258    2064    -0.5    +0.4    -0.1    -0.1  pass

The abutment check (worst slack across the joint, ps)::

    corner check     views     flat flat-views     by bit
    SS     setup     517.0    518.3        1.3        0.7
    SS     hold      153.6    151.0       -2.6       -3.8
    FF     setup     743.1    743.9        0.7        0.4
    FF     hold       73.8     71.8       -2.0       -3.0

Not run in that clone: ``make ci`` and ``make compare_views_fault`` (run on the working build, ``runs/views.rst``).
