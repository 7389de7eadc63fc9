Release 1.1 candidate
=====================

This record is the candidate's; the release that followed it, with the scan inputs buffered and every check listed below as
not yet run since run, is in ``release-1.1.rst``.

The flow of commit ``1f2b0e0`` (``make final``, 8 threads) on the 1.1 RTL and synthesis, with views committed in ``95259d3``.
The flow figures come from its logs and a cell count of ``6_final.odb``. ``signoff run signoff/tic.toml --record`` on this
design gave SIGNOFF FAIL with 28 checks passed and one failed: ``electrical`` (port_buffers: ``scan_in[6]`` meets logic with
no buffer), now in ``signoff/pending``. Setup is +36.1 ps at SS and hold +7.9 ps at FF, clock skew 54.7 ps, IR drop 1.82 %
(estimate), power 53.0 mW at TT (estimate, SRAMs 34.5 mW), of which the logic and clock tree take 18.5 mW against 23.6 mW
in 1.0, 21 % less (combinational 6.86, sequential 8.37, clock 3.30 mW). Its figures are in ``runs/signoff.csv``. The design is
not signed off, and release 1.0 (commit ``1556dd9``) stays the signed-off release. A clean clone of ``bcd7b3d`` built the
same routed design (43,565 cells, equal ECO slack) at 6 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1 candidate
     - Source
   * - cells at synthesis
     - 53,641
     - 43,284
     - ``make synth``
   * - ``tic_fft`` at synthesis
     - 26,552
     - 15,945
     - ``make synth``
   * - flip-flops
     - 5,855
     - 5,743
     - ``make synth``
   * - cells as placed, without taps, decap and fill
     - 54,677
     - 43,565
     - ``6_final.odb``
   * - die (um)
     - 111.888 x 156.870
     - 104.544 x 146.610
     - floorplan log (FLW-0900)
   * - die area (um²)
     - 17,552
     - 15,327
     - 
   * - worst setup slack at placement, ideal clocks (ps)
     - +108.3
     - +79.8
     - ``3_detailed_place.rpt``
   * - worst slack after the ECO, flow SDC with ``scan_en`` free (ps)
     - setup +1.1, hold +7.6
     - setup +6.4, hold +7.9
     - ``5_4_eco.log``
   * - hold buffers inserted (tree, global route, ECO)
     - 953, 14, 182
     - 932, 17, 132
     - flow logs (RSZ-0032)
   * - flow from synthesis to GDS
     - about 80 min
     - 62 min (ECO 29 min)
     - stamps

Not yet run on this design: ``signoff run --release``, ``make signoff`` from a clean checkout to its end, ``make clock_tree``, ``make compare_views``, ``make abutment``, ``make handoff``, ``make breakdown`` and
``make worst_paths``. The cell aim (at most 50,000 as placed) and the power aim (logic and clock tree at least 10 % under 1.0's) are met.

ECO routing
-----------

The ECO was tried once on release 1.0's routed database with only the touched nets rerouted, and with the wires of the nets
that the router named as without access (DRT-1231) destroyed and routed again. The full reroute of ``flow/eco.tcl`` stays,
because only it routes without DRC violations.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Every signal net rerouted
     - Touched nets only
   * - DRC violations after routing
     - 0
     - 435 on 251 nets, supply and clock trunk nets among them
   * - hold at FF, setup at SS (``func``, own STA)
     - +7.63, +87.39 ps
     - +7.69, +86.12 ps
   * - run time
     - 36.3 min at 8 threads
     - 76.6 min at 4 threads, the route rerun twice after DRT-1231
   * - buffers added
     - 182
     - 166

The first attempt of the touched-net ECO crashed, because extracting parasitics in the same session before the repair
rewrites every wire of the database, so 5,335 untouched nets lost their connections. Extraction in a separate session fixed
that.
