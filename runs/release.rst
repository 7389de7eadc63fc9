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

``make signoff`` from a clean clone of ``1556dd9`` with an empty ``HOME`` was started at 03:09 and had reached the ECO stage when
this record was written; its result is not yet recorded here.
