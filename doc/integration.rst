Integration notes
=================

These notes are for the chip team that places ``tic`` eight times in a row above the DACs and times it through its views.

Placement and abutment
----------------------

The instances abut west to east. Every ``west_*`` pin of one instance meets the ``east_*`` pin of its west neighbour on the same
track of M4, so the observation bus, the packet stream and the frame strobe pass from instance to instance with no wire between
them. The bus is registered once inside each instance, so instance ``n`` (counted from the west, from 0) sees the observation
receiver's sample ``n`` cycles after the westmost one. The outputs of the eastmost instance may be left open.

Each instance's ``instance_id`` is strapped to its chain number. Packets address instances by this number, and the observation
receiver's chain select must use the same numbering.

``clk`` enters at the middle of the south edge, on M5. The views state the insertion delay from the ``clk`` pin to the registers
at each corner, so that the chip's clock tree can balance the eight instances against the DAC clocks. From an ideal edge at the
pin it is 200.0 to 261.5 ps at SS, 156.6 to 196.2 ps at TT and 130.5 to 162.7 ps at FF (``make views``, commit ``4a762f4``).

The views read hold across an abutted joint up to 27 ps more optimistically than flat timing of two instances does, because the
capture side's insertion delay sits inside their check arcs, where an on-chip variation derate applied at the chip does not
reach it. Until they are corrected, the joint is better judged flat (``make abutment``), which gives 67.6 ps of hold slack at
FF.

Power
-----

The block's supplies ``VDD`` and ``VSS`` are its M7 straps. The chip's M8 and M9 grid runs over the block and must connect to
every M7 strap. No signal or supply of the block uses M8 or M9. The IR-drop target of 2 % per rail is the block's own share.

Reset and start-up
------------------

``rst_n`` is synchronous to ``clk`` and must be held low for at least four clock edges. The reset window and the ports' behaviour
during and after it are stated in the interface chapter. After reset the coefficients are at unity gain, zero offset and zero
skew, and adaptation is off until ``CONTROL.ADAPT_ENABLE`` is written.

Bringing up adaptation
----------------------

1. Write ``OBS_CENTRE`` to the receiver's centre frequency in bins and ``LOOP_DELAY`` to the loop delay in cycles, measured from
   a change of ``dac_data`` to the first observation sample that shows it, with some margin.
2. Write the threshold above the receiver's noise floor as summed over ``2^K`` frames, then ``WINDOW``, ``STEP_GAIN``,
   ``STEP_OFFSET`` and ``STEP_SKEW``.
3. Route this chain's observation samples with a ``west_frame`` at every 256th sample, and set ``ADAPT_ENABLE``.

``STATUS`` and ``WINDOWS`` show the progress, and the completed spectrum and both image-map copies can be read through
``MEMORY_ADDRESS``. A DAC alarm pauses adaptation until its ``ALARM`` bit is cleared.

Scan
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Every flip-flop is an ``SDFH`` scan flip-flop with an inverted
output, so a chain of an odd number of flip-flops inverts. Chain 0 holds 731 flip-flops and inverts, and chains 1 to 7 hold 732
each and do not. ``scan_out`` carries the last flip-flop of each chain, so it has no defined value in functional operation. The shift clock is ``clk`` at up to 100 MHz with ``scan_en`` high; ``scan_en`` must be low in
functional operation.
