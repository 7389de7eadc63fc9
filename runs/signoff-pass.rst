Post-route ECO and the first passing sign-off
=============================================

Two whole runs of ``signoff run signoff/tic.toml`` followed the fixes of the first route (``first-route.rst``): the stitcher's
scan-out buffers and chain ends, the renamed pad buffers, and a post-route ECO stage (``flow/eco.tcl``, ``make eco``) that
extracts the routed parasitics at both corners, reads the SDC again, repairs hold with a margin of 8 ps and routes every signal
net again along its guides.

ECO
---

Before the ECO the flow's own view (scan enable free, both corners) read hold at -11.8 ps. The repair found 250 endpoints under
the margin and inserted 115 hold buffers; 566 cells were new, resized or moved. The router reached no violations in its sixth
iteration::

    eco: before repair
    worst slack max 26.3
    worst slack min -11.8
    [INFO RSZ-0032] Inserted 115 hold buffers.
    ...
    eco: after repair
    worst slack max 33.1
    worst slack min 3.0

Routing only the nets on touched cells again was tried first, on the previous database: the router stopped with ``pin not
visited`` on untouched nets and then crashed, so every signal wire is routed again. Two runs of the ECO from the same database,
one in a second work folder, gave the same figures.

Second run: patch wires lost
----------------------------

The ECO wrote its database after extracting the parasitics, which drops the router's patch wires. ``routing`` then found 14,291
M2 minimum-area markers and corner-spacing markers on M2 to M6, ``drc`` found 12,611 V1 enclosure and 771 corner-to-corner
markers, and ``lvs`` five M2 shapes of the database missing from the GDS::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Every other check passed. Fix: the ECO writes its database before the extraction (commit ``4a762f4``).

Third run: SIGNOFF PASS
-----------------------

Commit ``4a762f4``, ``signoff run signoff/tic.toml -j 8 --record``::

    SIGNOFF PASS tic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - setup slack, func SS / TT / FF
     - +75.1 / +156.8 / +195.3 ps
     - >= 0
   * - setup slack, shift SS
     - +5.435 ns
     - >= 0
   * - hold slack, FF / TT / SS (both modes)
     - +3.0 / +7.5 / +8.7 ps
     - >= 0
   * - clock latency (mean, SS), skew, slew
     - 240.5 ps, 53.4 ps, 33.3 ps
     - 
   * - port skew
     - 28.5 ps
     - 
   * - cells as placed
     - 55,434 (50,443 logic cells)
     - about 48,000
   * - utilization
     - 54.9 %
     - 
   * - wire length, vias
     - 228,376 um, 512,535
     - 
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - power at TT (estimate)
     - 58.2 mW, of which 34.5 mW in the SRAMs
     - 
   * - static IR drop (estimate)
     - 1.82 % (12.8 mV)
     - 2 %
   * - coverage
     - 97.7 % lines, 97.7 % branches
     - 90 %
   * - mutants
     - 27 of 30, 19 of 20 in control
     - 85 %, 70 %

Figures that rest on the SRAMs' typical-only views are estimates: SRAM path timing, power and IR drop (each SRAM taken at 3 mW).
The DRC deck ran on 39 of the die's 192 windows, as the command samples them, and 16,500 markers in 16 rules that stock blocks
break too are not judged. The LVS check traces metal and vias to the cells' pins, since the kit has no LVS deck. The equivalence
of 16 of 18,277 compare points rests on 20,000 random cycles, not on a proof.
