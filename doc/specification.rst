Bembridge-TIC specification
===========================

Bembridge-TIC (``tic``) is an ASAP7 hard macro that corrects the gain, offset and timing-skew mismatch of a four-way
time-interleaved DAC. Each of its four sub-DACs runs at 1 GS/s, so the interleaved stream runs at 4 GS/s and the block takes four
samples in every cycle of its 1.0 GHz clock ``clk``. It corrects them on their way from the upconverter (north edge) to the DAC
(south edge), and adapts its twelve coefficients blindly from the observation receiver's samples, which reach it on a bus shared
by the eight instances of the chip (west to east). The chip places eight instances abutted west to east, one for each transmit
chain. Ports, registers, packets and the reset window are specified in the interface chapter.

Data flow
---------

The transmit path runs from north to south. Four correction lanes, one for each sub-DAC phase ``p``, add three terms to each
sample: the gain-scaled sample, an offset, and a skew coefficient times the output of a fixed differentiator taken across the
interleaved stream. The sum is rounded half up and saturated.

The adaptation path runs from west to east and then inward. When the observation bus carries this instance's chain, its samples
feed a 256-point FFT. The power stage sums the squared magnitude of each bin over ``2^K`` frames into one of two spectrum banks.
The classifier marks signal, image and offset-spur bins in the image map, and the update engine perturbs one coefficient at a
time and moves it against the measured change of image (or spur) energy.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``tic_tx``
     - north input registers, sample window across cycles, coefficient copies, south output registers
   * - ``tic_diff``
     - antisymmetric FIR differentiator across the 4 GS/s stream, ``TAPS`` taps
   * - ``tic_lane``
     - gain and skew products, offset, rounding and saturation of one phase (four instances)
   * - ``tic_obs_port``
     - observation bus and frame strobe register, chain match, frame rules, drain and loop-delay marking
   * - ``tic_packet_port``
     - packet register, header decode, acknowledgement and read insertion
   * - ``tic_registers``
     - configuration, coefficients, status, sticky alarms, memory read requests
   * - ``tic_fft``
     - 256-point radix-2\ :sup:`2` single-path delay-feedback FFT
   * - ``tic_power``
     - squared magnitude, accumulation over ``2^K`` frames, ping-pong spectrum banks
   * - ``tic_classifier``
     - signal, image and offset-spur marking into the image map
   * - ``tic_update``
     - rounds, window pairs, bin energies, coefficient update and mean correction
   * - ``tic_reset``
     - ``rst_n`` pin register and reset tree
   * - ``tic_sram_1p``, ``tic_sram_2p``, ``tic_clock_gate``
     - wrappers of the SRAM macros and of the clock-gate cell

Correction lanes
----------------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Integer range
   * - sample ``x``, output ``y``
     - signed 1.15
     - -32768 to 32767
   * - offset ``o``
     - signed 1.15
     - -32768 to 32767
   * - gain ``g``
     - unsigned 2.10
     - 0 to 4095 (1024 is unity)
   * - skew ``s``
     - signed 1.9
     - -512 to 511, in 1/512 of a sub-DAC period
   * - differentiator output ``d``
     - signed, 2\ :sup:`-16` of full scale
     - 21 bits, never saturated

Differentiator
~~~~~~~~~~~~~~

The stream sample ``x[n]`` with ``n = 4t+p`` is lane ``p`` of cycle ``t``. The differentiator is centred on ``n`` and has ``TAPS``
taps (odd, 5 to 13), ``M = (TAPS-1)/2`` of them on each side:

.. math::

   d[n] = \left\lfloor \frac{\sum_{k=1}^{M} h_k \, (x[n+k] - x[n-k]) + 128}{256} \right\rfloor

The taps are the ideal differentiator ``(-1)^(k+1)/k`` under a raised-cosine window, scaled by 2048 and rounded:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``TAPS``
     - ``h_1`` to ``h_M``
   * - 5
     - 1536, -256
   * - 7
     - 1748, -512, 100
   * - 9
     - 1852, -670, 236, -49
   * - 11
     - 1911, -768, 341, -128, 27
   * - 13
     - 1947, -831, 417, -199, 77, -17

With the division by 256, ``d`` is 8 times the slope per stream sample (7.98 and 7.99 times for 11 and 13 taps, whose
window trims the sum) in units of 2\ :sup:`-15`, which is 4 times the slope
in full scale per stream sample. A skew of ``s``/512 sub-DAC periods (4 stream samples) therefore moves a sample by exactly
``s * d`` in units of 2\ :sup:`-25`. The largest ``|d|`` is 65535 times the sum of ``|h_k|`` over 256, below 2\ :sup:`20`, so
``d`` fits 21 bits.

Sum, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``p`` forms, in units of 2\ :sup:`-25`,

.. math::

   v = g_p x[n] + 1024\, o_p + s_p\, d[n]

   y[n] = \mathrm{sat}_{16}\left(\left\lfloor \frac{v + 512}{1024} \right\rfloor\right)

where ``sat16`` limits to -32768 and 32767. ``v`` fits 32 bits signed. At 9 taps ``|d|`` is at most 718,581, so ``|s d|``
is at most 367,913,472 and ``|v|`` at most 535,652,864, just under 2\ :sup:`29`.

``TAPS`` is 9. The tap count is the block's sizing parameter and is set to the accepted value whose count as placed comes
nearest the estimate of about 48,000 cells. Releases 1.0 and 1.1 used 5, the lowest accepted value, because the first
synthesis came out above the estimate. Once release 1.1 had recovered the FFT's area, 7, 9 and 11 were counted again, and 9
comes nearest (see `Size`_).

The differentiator's response to a tone, relative to the ideal slope, is:

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 9 9 9

   * - Tone (GHz)
     - 0.2
     - 0.4
     - 0.6
     - 0.8
     - 1.0
     - 1.2
     - 1.4
     - 1.6
     - 1.8
   * - 9 taps
     - 1.003
     - 1.006
     - 0.998
     - 0.991
     - 1.005
     - 1.021
     - 0.968
     - 0.769
     - 0.416
   * - 5 taps
     - 1.008
     - 1.025
     - 1.035
     - 1.018
     - 0.955
     - 0.835
     - 0.660
     - 0.445
     - 0.216

Adaptation absorbs the response at a single carrier into the skew coefficient, which converges to the sub-DAC's skew divided
by the response there. Across a wide signal the variation of the response over the band limits how deeply the images are
cancelled. Up to 1.2 GHz that variation is 0.03 at 9 taps against 0.20 at 5, and above 1.4 GHz both fall steeply. Because
the energy difference of a skew pair scales with the square of the response, a skew step's loop gain at 9 taps is the 5-tap
gain times the squared ratio of the responses (1.49 at 1.2 GHz, 3.71 at 1.8 GHz). Skew coefficients and the skew step's
shift chosen for 5 taps therefore do not carry over to 9 taps.

Frequency plan
--------------

Frequencies are counted in FFT bins of the observation, ``Δ = 1 GHz / 256 = 3.90625 MHz``. In these units the interleaved
rate is 1024, a sub-DAC rate 256, and the DAC's first Nyquist zone runs from 0 to 512. A DAC output frequency is written ``q``
(0 to 512).

Images
~~~~~~

Gain and skew mismatch between the four sub-DACs modulate the stream with period 4, so a tone at ``q`` also appears at
``±q + 256m``. Folded into the first Nyquist zone with ``F(u) = u mod 1024`` if that is at most 512, else ``1024 - (u mod 1024)``,
the images of ``q`` are

.. math::

   I(q) = \{ F(256 - q),\ F(256 + q),\ F(512 - q) \} \setminus \{ q \}

For example, a carrier at 1.8 GHz (``q`` = 460.8) has images at 0.8, 1.2 and 0.2 GHz, and a carrier at three eighths of the
interleaved rate (``q`` = 384) has ``I(384) = {128}`` because ``F(640) = 384`` is the carrier itself.

Offset mismatch adds lines at multiples of a quarter of the interleaved rate, ``q`` = 0, 256 and 512, whatever the signal.
These are the *offset-spur* frequencies.

Observation window
~~~~~~~~~~~~~~~~~~

The observation receiver mixes the DAC output down by ``CENTRE`` (register ``OBS_CENTRE``, in bins) and samples it at 1 GS/s,
complex. FFT bin ``b`` (0 to 255) therefore observes

.. math::

   q(b) = \mathrm{CENTRE} + \sigma(b), \qquad \sigma(b) = b \text{ for } b < 128, \ b - 256 \text{ otherwise}

and a frequency ``q`` is observed in bin ``(q - CENTRE) mod 256`` when ``-128 <= q - CENTRE <= 127``, and not at all otherwise.
A frequency is only ever matched by integer bins, so a carrier between two bins is handled through the bins it spreads into.

Classifier rules
~~~~~~~~~~~~~~~~

For the completed classification window ``P[b]``:

1. Bin ``b`` is *signal* when ``P[b] > THRESHOLD`` (unsigned 32-bit compare).
2. Bin ``b`` is *image* when it is not signal and some observed bin ``b'`` is signal with ``q(b')`` in ``I(q(b))`` (the image
   relation is symmetric), where ``q(b)`` is taken as an integer and only ``0 <= q(b) <= 512`` is considered.
3. Bin ``b`` is an *offset spur* when it is not signal and ``q(b)`` is 0, 256 or 512.

A bin can be image and offset spur at once. The map entry for bank word ``m`` holds the classes of its two bins, ``k`` (the
address bit-reversed in 7 bits) and ``k+128``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Meaning
   * - 0, 1, 2
     - bin ``k`` is signal, image, offset spur
   * - 4, 5, 6
     - bin ``k+128`` is signal, image, offset spur
   * - others
     - 0

FFT
---

The FFT takes one complex sample a step, ``I`` and ``Q`` in 14-bit two's complement, and advances only on this instance's samples
(and one step a cycle during a drain, on zero input). It is a radix-2\ :sup:`2` single-path delay-feedback pipeline of eight
butterfly stages with three twiddle multipliers, after stages 2, 4 and 6. Stages 1 and 2 keep their delay lines (128 and 64
complex samples) in the two-port SRAMs ``u_delay128`` and ``u_delay64``, one sample a word in bits 29:0 (``I`` in 29:15, ``Q``
in 14:0). Stages 3 to 8 keep theirs (32, 16, 8, 4, 2 and 1) in registers.

Arithmetic
~~~~~~~~~~

Internal values and outputs are 15-bit two's complement in each of ``I`` and ``Q``. The frame is processed as a vector ``v`` of 256
complex values in input order, in four stage pairs ``j = 1..4`` on blocks of ``L = 256 / 4^(j-1)`` consecutive elements
(256, 64, 16, 4). ``h(z) = floor((z+1)/2)`` halves one component, rounding half up.

- Stage ``2j-1``: in each block, for ``0 <= n < L/2``, ``a = v[n]``, ``b = v[n+L/2]``, and
  ``v[n] = h(a+b)``, ``v[n+L/2] = h(a-b)``, on ``I`` and ``Q`` apart.
- Stage ``2j``: in each half ``u`` (0 or 1) of each block, for ``0 <= n < L/4``, ``a = v[uL/2+n]``, ``b = v[uL/2+L/4+n]``; for
  ``u = 1`` first ``b = -j b``, that is ``(I, Q)`` becomes ``(Q, -I)``; then ``v[uL/2+n] = h(a+b)``, ``v[uL/2+L/4+n] = h(a-b)``.
- After stages 2, 4 and 6: element ``uL/2 + wL/4 + n`` of each block (``u``, ``w`` in 0, 1 and ``0 <= n < L/4``) is multiplied
  by the twiddle of exponent ``e = n (u + 2w)``, with ``N = L``:

  .. math::

     W_r = \mathrm{lim}(\lfloor 2048 \cos(2\pi e/N) + 0.5 \rfloor), \quad
     W_i = \mathrm{lim}(\lfloor -2048 \sin(2\pi e/N) + 0.5 \rfloor)

     I' = \lfloor (I W_r - Q W_i + 1024) / 2048 \rfloor, \quad
     Q' = \lfloor (I W_i + Q W_r + 1024) / 2048 \rfloor

  where ``lim`` limits to -2048 and 2047, so the twiddle for ``e = 0`` is (2047, 0).

Position ``r`` of the final vector holds bin ``rev8(r)``, with ``rev8`` the 8-bit bit reversal, and the bins leave in position
order. Each halving keeps the complex magnitude at most that of its larger input plus rounding, and a twiddle has magnitude at
most 1.0004, so from 14-bit inputs no value exceeds 11,600 in magnitude and 15 bits never overflow. The output approximates the
DFT divided by 256.

Structure
~~~~~~~~~

Each butterfly stage holds a butterfly of four halving adders, its delay line and a 30-bit output register, and takes the
position of its input one advance ahead. Stages 5 to 8 shift their whole delay line at every advance. The lines of stages 3
and 4 are split into two halves of 16 and 8 words. The word that an advance reads was written exactly ``D`` advances before,
at a position of the same parity, so the even half holds the words written at even positions, the odd half those at odd
positions, and each half shifts only at the advances of its own parity, behind a clock gate of its own. The positions of a
frame follow one another without a gap, so every read inside a frame returns the word that a single line of ``D`` words would
return. Only words left over from before a frame's first sample can differ, and those are never part of a valid bin.

Each twiddle multiplier has three register stages: the twiddle's radix-4 Booth digits, looked up one advance ahead; the two
carry-save results of ``I W_r - Q W_i + 1024`` and ``I W_i + Q W_r + 1024``, modulo 2\ :sup:`26`, since the result is bits
25 to 11; and the rounded 15-bit parts. The 24 Booth rows of the four products enter two trees of 3:2 compressors, with the
increment of each negative digit in a free bit of the next row and the last two increments beside the rounding constant in the
thirteenth row. The trees know which bits of their rows are constant. Every level of a tree hands its outputs on inverted,
which a full adder allows because inverting all three inputs inverts both outputs, so that a full-adder cell of the kit, whose
outputs are inverted, feeds a full adder of the next level without an inverter. Half adders, where a column holds a constant,
are not self-dual and keep their inverters. The kit's flip-flops have only an inverted output, so registers that
feed logic directly (the multipliers' partial sums, the butterflies' output registers, the delay lines) hold their values
inverted where that saves an inverter: element ``k`` of a delay line holds its word inverted when ``k`` is odd. The butterflies
of stages 3 to 8 carry with a Brent-Kung adder, the front stages with the faster default.

The tables are folded. A table keeps the exponents 0 to ``N/8`` of the first octant as ``C = floor(2048 cos(2 pi e/N) + 0.5)``
and ``S = floor(2048 sin(2 pi e/N) + 0.5)``, held as Booth digits. An exponent ``e = q N/4 + r`` (``q`` at most 2, since
``e < 3N/4``) takes the entry of ``r`` as ``(C, -S)``, or that of ``N/4 - r`` as ``(S, -C)`` when ``r`` lies above ``N/8``,
and turns it ``q`` times by ``-j``, which maps ``(W_r, W_i)`` to ``(W_i, -W_r)`` exactly. The limit to -2048 and 2047 is
applied last, so ``e = 0`` gives (2047, 0), ``e = N/4`` gives (0, -2048) and ``e = N/2`` gives (-2048, 0), as the formula
above does; the limited entry of ``e = 0`` is an entry of its own. A swap exchanges the digit columns, and a negation flips the
sign of every digit, since the digits of ``-W`` are the negated digits of ``W``. No rounding tie arises, so a negated entry
equals the rounded negative value. The table is indexed by the input position, one advance ahead, so it needs no adder.
``scripts/gen_twiddles.py`` writes the tables and fails unless the folded twiddle of every position and of every exponent
below ``3N/4`` equals the formula.

Complex products with three real multipliers (``W_r (I + Q) - Q (W_r + W_i)`` and ``W_r (I + Q) + I (W_i - W_r)``, exact
and so bit for bit the same) were sized on the synthesis of release 1.0 and not taken: the shared product enters both trees,
which then hold more full adders than the four products with their constant bits known (run record Breakdown of release 1.0).

Frame timing
~~~~~~~~~~~~

The bins of a frame leave in position order, one an advance, during the next frame's advances. The advance that takes a sample
falls at the second edge after the one that samples it at the west port. During a drain the FFT advances once an edge until the
last bin of the complete frame has left, from the second edge after the one that samples the sample that breaks the frame. The
FFT's output register takes the first bin at the 13th advance after the one that takes the frame's last sample, and the power
stage takes it at the next edge. Frame validity travels with the frame to the FFT output.

Power stage and spectrum banks
------------------------------

For each bin of a good frame the power stage forms ``I^2 + Q^2`` and adds it to the bin's word in the active bank, saturating at
2\ :sup:`32` - 1. The first frame of a window writes the sum without reading. A window is ``2^K`` good frames. When its last frame's
last bin has been accumulated, the window is complete: the active bank becomes the completed bank and the other bank becomes
active. The banks are ``fakeram7_128x64`` single-port SRAMs (``u_bank0`` and ``u_bank1``); word ``m`` holds the bins of
positions ``2m`` and ``2m+1``, that is bins ``k = rev7(m)`` in bits 31:0 and ``k+128`` in bits 63:32. Reads and writes of the
active bank alternate cycle by cycle.

A restart abandons the window in progress, discards the frame being accumulated, and then discards ``SETTLE`` good frames before
the next window begins. A restart happens at every coefficient change and whenever the update engine starts a window. When
adaptation is off or paused by an alarm, windows follow one another, and ``K`` and ``SETTLE`` come straight from the ``WINDOW``
register, ``SETTLE`` at each restart. A window takes ``K`` from ``WINDOW`` as it stands after the edge that follows the one
sampling the 13th sample of this chain after the last sample of its first good frame: edge ``s+14`` with continuous observation,
where ``s`` samples that last sample, and ``s+27`` with one sample every other cycle. A write that takes effect later first acts
on the next window. If the frame that follows breaks, so that a drain follows (interface, section Observation bus and frames),
the sample that breaks it counts as a sample of this chain, whatever its chain, and so does each edge after the one that
samples it.
Reset is not a restart, so no frame is discarded for settling after reset. With the engine idle, only a write that changes an
applied coefficient is a restart. While a pair or a classification runs, every packet write to a coefficient abandons it,
whatever the value. A pair restarted after an abandonment takes fresh working copies, as at the start of any pair.

Adaptation
----------

Rounds
~~~~~~

While ``ADAPT_ENABLE`` is 1 and no unmasked ``ALARM`` bit is set, the update engine runs rounds. A round starts with a
classification window with no perturbation. When a write that sets ``ADAPT_ENABLE`` takes effect at edge ``w``, the first
classification window restarts at ``w+3``. When the window completes, the classifier reads the completed bank once (128 words) and
writes the classes of every bin into the idle copy of the image map (entries ``128c + m`` of copy ``c``). Inside the observation
window a bin ``b`` can only have the image partner ``(-2 CENTRE - b) mod 256``, because the images of ``q`` that differ from ``q``
are congruent to ``-q`` modulo 256, so the classifier reads the bank words in pairs that hold each other's partners and writes
each entry right behind its reads. Once the classification window is complete the map is written in full, and an alarm, a cleared
``ADAPT_ENABLE`` or a coefficient write during that writing takes effect before the first pair. The engine then uses that copy for
the rest of the round and sets ``MAP_VALID``. The other copy keeps the previous round's classes.

Pairs
~~~~~

The engine then visits the coefficients ``i`` = 0 to 11 in the coefficient order. For each it runs a pair of windows, the first with
``c[i] + δ`` and the second with ``c[i] - δ`` applied to the lanes, each value limited to the coefficient's range. ``δ`` is the
``DELTA`` of the coefficient's type. Each window follows a restart (settling frames first).

After each window the engine reads the completed bank and the engine's map copy together, one word and one entry a cycle, 128
cycles, and sums ``P[b]`` over the image bins (gain and skew) or the offset-spur bins (offset) into a 40-bit energy, ``E+`` and
then ``E-``. The update is then

.. math::

   D = E_+ - E_-, \qquad \mathrm{step} = \mathrm{sign}(D)\,\lfloor |D| / 2^{\mathrm{SHIFT}} \rfloor, \qquad
   c[i] \leftarrow \mathrm{lim}_i(c[i] - \mathrm{step})

with ``SHIFT`` of the coefficient's type. The step is rounded toward zero, so noise that is symmetric about zero gives no drift.
The perturbation is removed at the update edge ``u``, at which the new value takes effect, and the next pair applies its
perturbation at edge ``u+5``. A pair ends at its update edge, so a packet write to another coefficient at that edge leaves
the update standing. A packet write to the coefficient itself at that edge keeps the packet's value, whatever it is, and the
engine repeats the pair from its start and leaves the update out of the round's sums.

Mean correction
~~~~~~~~~~~~~~~

Image energy depends only on the differences between the four phases, so nothing measured pulls back a change that is common to
all four. After the twelfth pair the engine therefore removes the round's common change. For each type it keeps ``A``, the sum of
the changes that its updates made in the round (new value minus old, after limiting) plus a 2-bit residue carried from the
previous round, and subtracts
``floor(A/4)`` from each of the four coefficients of that type (limited to the range), carrying ``A - 4 floor(A/4)`` as the new
residue. The four-phase mean of each type then stays within one LSB of its value at the first round, apart from packet writes
and limiting. The residues are cleared by reset and when ``ADAPT_ENABLE`` is written.

The corrected values take effect one coefficient an edge in the coefficient order, coefficient ``i`` at edge ``u+6+i``, where
``u`` is the update edge of the twelfth pair. The classification window of the next round restarts at edge ``u+18``, one edge
after the last corrected value, whether or not any value changed, and its loop delay counts from that edge. A packet write to
a coefficient that takes effect during the correction moves the corrections not yet made, and the restart, two edges later, or
one edge later for a write at ``u+4``. A coefficient written before its own correction edge is corrected from the written
value, and only a write at that edge keeps the packet's value. An alarm or a cleared ``ADAPT_ENABLE`` during the mean correction
takes effect after it, in place of that restart.

Alarms
~~~~~~

Let ``e`` be the edge that samples a ``dac_alarm`` bit high. A pair whose update edge comes before edge ``e+3`` keeps its
update, and the pair after it waits for the clear. When that pair is the twelfth, the mean correction runs as usual and the
pause takes the place of the restart at ``u+18``. Any other pair is abandoned: from edge ``e+3`` the lanes hold the base
value, and no update is made. A classification window is abandoned in the same way, but a classification that has started to
write the map finishes first. Once every ``ALARM`` bit is clear, an abandoned pair or classification window runs again from
its start.

From release 1.3 ``ALARM_MASK`` keeps the alarm of a sub-DAC whose line sticks high or chatters away from the engine. A masked
alarm still sets and holds its ``ALARM`` bit, which reads and clears as before, but only the unmasked ``ALARM`` bits pause the
engine, abandon a pair or a classification window and hold it paused. In the rules above, "every ``ALARM`` bit is clear" then
reads "every unmasked ``ALARM`` bit is clear". A mask write acts on the engine at the edge at which the register takes the
value, exactly as the setting or clearing of the ``ALARM`` bits that it unmasks or masks would at that edge: unmasking a set
bit at edge ``m`` acts as an alarm sampled at edge ``m-1``, so a pair whose update edge comes before ``m+2`` keeps its update,
and masking the last unmasked set bit at ``m`` acts as a clearing write that takes effect at ``m``. With the mask at 0 the
block behaves exactly as release 1.2. The edges of each collision are listed in the interface document, section Requests that
meet.

Settling and loop delay
~~~~~~~~~~~~~~~~~~~~~~~

A coefficient change reaches the observation only after the transmit latency, the DAC, the receiver and the bus, so the block
takes the loop delay from ``LOOP_DELAY``. At every restart, a frame whose first sample is sampled at an edge before the
restart's edge plus ``LOOP_DELAY`` is never accumulated, and neither is any frame already inside the FFT or being accumulated.
Only then are ``SETTLE`` good frames discarded. The same holds for the classification window.

With continuous observation (one sample a cycle, a frame every 256 cycles), the window whose last frame is ``F`` completes within
64 cycles after the start of frame ``F+2``. With memory reads by packet at most one cycle in ten, the engine's sum (or the
classification) then takes at most 176 cycles, and the next restart follows at once, so it falls within the first 240 cycles of
frame ``F+2``. With ``LOOP_DELAY`` of at most 16 the first frame that can count after a restart in frame ``j`` is therefore frame
``j+1``, and a window of ``2^K`` frames with ``SETTLE`` settling frames takes ``SETTLE + 2^K + 2`` frames from restart to restart.
Packet reads on every other cycle stretch the sum to at most 270 cycles, so the restart can fall in frame ``F+3`` and the next
window then takes one frame more. The reference model works at this frame level, without packet reads, and holds the edges of
this chapter as constants.

Limits
~~~~~~

At ``K`` = 0 with continuous observation a completed bank lives 256 cycles. The power stage writes it again from two edges
after the next window completes, one word every other cycle. The engine and the classifier read the bank of the window that
started them, from two and three edges after its completion, even after the next window has completed. A packet read that meets
one of their reads waits one cycle, so they get every other cycle at least, and their 128 reads end within 255 cycles of the
first. The last read therefore comes at most one edge after the next completion, ahead of the power stage, at any rate of packet
reads.

Clock, reset and test
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Target
     - Where it is met
   * - period
     - 1.000 ns ``func``, 10.000 ns ``shift``
     - SDC by mode
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - SDC, both modes
   * - corners
     - setup at SS 0.63 V 100 C, hold at FF, power at TT
     - sign-off corners
   * - insertion delay
     - at most 350 ps at SS, SRAM clock pins included
     - clock script
   * - skew
     - at most 80 ps over every sink
     - clock script

``clk`` enters at the middle of the south edge. A ``BUFx16f`` at the pin drives the trunk to the gate level, which holds the seven
clock gates and four free-branch buffers (``BUFx4``, close to an ``ICGx4`` in drive). The free registers are split by position
into four groups of equal count, so that each of the eleven branches holds 240 to 760 registers and is built below its gate-level
cell by the tree builder alone, with ``BUFx8`` and ``BUFx12`` in clusters of up to 20 registers. Buffers in front of the faster
branches then bring the median arrival of every branch to that of the slowest. The SRAM clock pins are taken off the net before
the tree is built, and each SRAM then gets a ``BUFx8`` beside its pins, fed from the net above the nearest register leaf, so that
it sees as many stages as the registers. Clock wires route on M5 to M7. The insertion delay is budgeted as 60 ps for the trunk,
40 ps for the gate level, 150 ps for three buffer levels and 50 ps for the leaves, 300 ps in all, which leaves 50 ps of margin to
the 350 ps target. Insertion and skew are measured at SS without the on-chip variation derates, over every register and SRAM
clock pin, with gated, free and SRAM arrivals reported apart (``make clock_tree``).

Clock gates (``ICGx4_ASAP7_75t_L``, behind ``tic_clock_gate``) sit at the first branch level, one gate a branch. The FFT's
advance enable is replicated to the gates of the front (stages 1 and 2, twiddle multiplier 1, and the position and output
registers of stage 3), the middle (stage 4's position and output registers, twiddle multiplier 2, stages 5 and 6) and the back
(twiddle multiplier 3, stages 7 and 8, the bin position). The four halves of the delay lines of stages 3 and 4 (480, 480, 240 and
240 registers) each have a gate whose enable is the advance at a position of that half's parity. Registers under an enable of
fewer than 32 bits use a data enable. The gates' test enable
is ``scan_en``. While the reset tree is asserted every gate is open.

``rst_n`` is registered at the pin by ``tic_reset`` and passes two further register stages to the control registers, so the
reset reaches every control register at the third edge after the pin register samples it (see the interface chapter). The
south output registers and the east valid and frame registers are cleared while the pin register or any tree stage is asserted;
these are the only datapath registers with a reset.

The modes are ``func`` and ``shift``. In ``func`` ``scan_en`` is held at 0 by case analysis. In ``shift`` it is free and timed at
the shift period. Every flip-flop is an ``SDFH`` scan flip-flop in one of eight chains stitched by placement; ``SDFH`` has only an
inverted output, so a chain of an odd length inverts. No chain ends on a register that drives an output port, because its
output would also carry the route to ``scan_out``. The scan ports stand in the RTL with ``scan_out`` tied low until the flow stitches the
chains.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_delay128``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - FFT stage 1 delay line, one complex sample a word
   * - ``u_delay64``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - FFT stage 2 delay line
   * - ``u_bank0``, ``u_bank1``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - spectrum banks, two bins of 32 bits a word
   * - ``u_image_map``
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - two copies of the bin classes, 128 entries each

The five macros take 1,588 um\ :sup:`2`. Their Liberty views are typical only, so timing derates them by 10 %, and every
figure that rests on them (power, IR drop, SRAM timing) is an estimate. A delay line never reads and writes one address in
the same cycle. No SRAM output is used in a cycle after which it was not read.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the registers. Every minimum delay is 0, so each side of an abutted joint meets
hold on its own launch and capture.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget (``func``)
     - Load or driver
   * - ``up_data``, ``up_valid``, ``rst_n``, ``instance_id``, ``scan_en``, ``scan_in``
     - 400 ps input
     - ``BUFx2_ASAP7_75t_L``
   * - ``dac_alarm``
     - 650 ps input
     - ``BUFx2_ASAP7_75t_L``
   * - ``dac_data``, ``dac_valid``
     - 650 ps output
     - 20 fF
   * - ``west_*``
     - 450 ps input
     - ``BUFx2_ASAP7_75t_L``
   * - ``east_*``
     - 450 ps output
     - 5 fF
   * - ``scan_out``
     - 400 ps output
     - 5 fF

``clk`` is driven by ``BUFx4_ASAP7_75t_L``. In ``shift`` every port has 40 % of the 10 ns period outside. The south outputs
leave 350 ps from the clock pin to the pins, which is why the south output registers drive the pins with no logic after them.

Transmit pipeline
-----------------

The north input registers capture at edge 0 and the south output registers launch at edge 7. A centred differentiator of up to
9 taps needs the next cycle's four samples, so one cycle goes to the lookahead. 11 and 13 taps need the cycle after that too,
and the second lookahead cycle then replaces one arithmetic stage. At the block's 9 taps the stages are those of the table.
Each lane forms its four antisymmetric pair differences at edge 2.
The taps' non-zero signed digits make 14 shifted rows of those differences (3 at 5 taps), which six carry-save levels reduce
with the constant row by edge 3 (two at 5 taps). The larger tap count therefore lengthens only the stage that ends at edge 3,
and the stages from edge 4 on, with edge 7's 350 ps from the clock pin to the south pins, are those of 5 taps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register stage (9 taps)
   * - 0
     - north input registers
   * - 1
     - window complete (next, current and previous cycles)
   * - 2
     - differentiator pre-adds of antisymmetric pairs
   * - 3
     - differentiator sum, carry-save
   * - 4
     - differentiator resolved, gain partial products reduced
   * - 5
     - skew and gain products and offset merged, carry-save
   * - 6
     - carry-propagate add, rounding and saturation
   * - 7
     - south output registers

Floorplan
---------

The outline is a rectangle, width to height 1:1.4, at 54 % starting utilization of the synthesized cells and macros, with each
flip-flop counted at the area of its scan replacement. The width is a whole number of sites and of M5 tracks (0.432 um steps),
so that the eight abutted instances see one M5 grid, and the height a whole number of rows. The outline is derived again from
each synthesis of a frozen RTL. At 9 taps (release 1.2) the die is 108.432 x 151.740 um, 16,454 um\ :sup:`2` against the
goal of at most 17,600 um\ :sup:`2`, with a core 104.112 um wide (release 1.1: 104.544 x 146.610 um at 5 taps). Release 1.4
keeps that outline, so that the chip's floorplan and pins stay, because its RTL derives 108.000 x 151.740 um, one width step
less (53.8 % starting utilization in the kept outline). The flow stops if a derived outline lies more than one step or one row
from the kept one. Pins, grid and clock entry are placed by query relative to the die, and the macros from the
south-west core corner with channels of 15 um, so the transmit column's south pins start above the east edge of the second
spectrum bank once the core is narrower than 108.7 um. Their wires leave on M5, above the bank, and the ``dac_*`` budgets are
timed with those wires. The west and east pins sit at identical offsets from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Place
   * - west-east band
     - the north fifth, pins on both side edges, registers at the west end
   * - transmit column
     - the east third, from the north input registers down to the south output registers
   * - FFT delay lines
     - west edge below the band, mirrored so that their pins face east
   * - spectrum banks and image map
     - south-west corner, flush with the core edges, pins facing the logic
   * - FFT, power stage, classifier, update engine
     - between the SRAMs and the transmit column
   * - packet port and register file
     - under the band, near the west registers

No SRAM sits under the west-east band. Macros sit flush with the core edges, because rows under 14 um beside a macro get no
taps, with channels wide enough for their pins and hold buffers. Signals route on M1 to M7. The power grid has rails on M1 and
M2, straps on M5 and M6, and top straps on M7 that are the block's power pins; the chip's M8 and M9 reach them from above.

Spare cells
-----------

From release 1.3 the base layers carry a pool of spare cells, so that a late functional change costs metal and via masks only.
The pool is about 1.5 % of the cells as placed, in identical clusters on a regular grid over the standard-cell area. It is
counted apart from the cell estimate of section Size, and it changes neither the RTL nor the outline: the outline, pins, macros,
grid and clock entry stay those of release 1.2.

A cluster holds what an ECO of the control logic needs, all in LVT, in two rows of about 3.8 um:

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a new register, of the design's own scan type so that it is already a chain member
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 3 each
     - decodes, enables and any other function, two levels deep
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - polarity, since the flip-flops give only QN
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - a two-way select or a register's load-or-hold input in one cell
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - a long new net, or a setup repair
   * - ``HB4xp67_ASAP7_75t_L``
     - 1
     - a hold repair, the delay cell that the flow's own hold repair uses
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - the cluster's own ties, so that an ECO never runs a tie net across the block

Every input of a spare gate and the D input of each spare flip-flop are tied to the cluster's ``TIELOx1``, so every spare output
sits at a constant level and draws no switching power. Outputs are left open. The ``TIEHIx1`` drives nothing until an ECO needs
a 1 (an unused input of a NAND2 or of a select, for example).

The spare flip-flops are ordinary members of the scan chains. Their clock pin is on ``clk`` when the pool is placed, so the
scan stitching puts them into one of the four free groups by position and the clock tree hangs them on that free branch, where
they are balanced with the other registers and counted in skew and chain length. A free branch is used because a register made
by an ECO must clock every cycle, and a gated branch would clock it only under that gate's enable. Scan enable is on
``scan_en``, and the scan input and output are stitched like any other flip-flop's, so only D is tied. A register made from a
spare therefore changes no clock or scan net, and its QN keeps driving the next scan input.

The pool is placed by ``flow/spares.tcl`` right after the tap cells, before the power grid and global placement. It derives an
even grid from the core's dimensions with a pitch of about 18.5 um (6 columns by 8 rows on the release 1.2 core, 17.35 by 18.43
um), so that a point of the standard-cell area is within about 12.7 um of a cluster's centre. A cluster may not touch a macro,
the macro's row halo (2 um) or the 5 um pin channel on the side that the macro's pins face, which is kept for the hold buffers
of the SRAM inputs. A cluster that would moves just outside that keep-out, to its nearest side, when that is at most three
quarters of a pitch away, so that the logic along the macros keeps a cluster near it. Otherwise its grid point is left out. Each cell is put on the next free sites of its row, past the tap cells, and
marked ``LOCKED``, so that global and detailed placement treat it as fixed. The spares are not marked don't-touch, because a
don't-touch flip-flop stops the clock tree builder. The script writes the name, master, place and orientation of every spare to
``spares.txt`` in the flow's results, and ``make check_floorplan`` holds the database at every stage to that record (count by
master, master, place, orientation and fixed status). ``make check_floorplan_fault`` moves one spare by a site and resizes
another in memory, and the check must fail on both.

On release 1.2's core the grid gives 46 clusters (10 of them moved off a keep-out), 736 cells (92 flip-flops) and 87.2 um\ :sup:`2`
of cell area. The starting utilization rises from 54.0 % to 54.6 %. ``make check_floorplan`` also measures, for each unit, the
distance from its cells to the nearest cluster and fails if 5 % of a unit's cells lie more than 15 um away.

Metal-only changes
------------------

A functional change after the base layers are made follows the requirements' ECO rule. The base is frozen: its RTL and flow
scripts stay as they are and rebuild its routed database. The change is an RTL and testbench patch in ``eco/NAME/``, which
``make eco_sources`` applies to copies under ``build/eco/NAME``, and the ECO is a flow stage on the base's routed database with
its own sign-off configuration. Release 1.3 made ``ALARM_MASK`` this way, and its stages (``make eco_sources``, ``make
eco_synth``, ``make eco_alarm_mask``, ``make route_diff``) run at commit ``e758159``. Release 1.4 builds the mask into the RTL,
so its Makefile holds no ECO stage, and a later metal-only change on its base adds them again for its own ``eco/NAME/``. The
procedure is:

1. Start from the base's ``6_final.odb`` with the parasitics that its final report extracted in a session of its own. Extracting
   in the ECO's session would rewrite every wire of the database ahead of the edits.
2. Synthesize the patched RTL (``make eco_synth``). This netlist is the reference of the ECO's equivalence check, and the new
   registers keep their RTL names there.
3. Write the change as a list of gates of the spare masters, in ``eco/NAME/eco.tcl``. For each gate the script takes the free
   spare of that master nearest to the cells that the gate's nets already connect, and rewires its pins from the tie net to the
   new nets. Base nets are found by name (ports and module-level nets such as ``alarm_any``) or as the QN net of a register found
   by its RTL name. Where a base net gets a new driver, its old driver moves to a new net or is left open. No base cell is added,
   moved, resized or removed, and the script stops if one is. The registers take their spares first, then the gates of the path with the least
   slack (for ``ALARM_MASK`` the read-back path into the packet port's output register), then the rest, so that the spares
   nearest a tight path are not used up by gates that have room.
4. Route the nets that the edits touched, with every other wire and the clock nets kept as routed. The detailed router given
   a routed database reroutes neighbours too, so the stage writes the patched layout as DEF and routes in a scratch session
   that removes every other routed net's wires, puts each of their shapes (via cuts and enclosures included) back as an
   obstruction and marks those nets special, so that the router routes only the touched nets and keeps every rule against
   the held shapes (``scripts/eco_held_route.tcl``), on M2 to M5 for ``ALARM_MASK``, so that the masks of M6 to M9 and V5 to
   V8 stay those of the base and its sign-off holds them so. Held as special wires instead, the router kept the minimum
   spacing but not the corner spacing against them (27 places on M2 to M4 in the first ``ALARM_MASK`` route), so
   ``scripts/eco_corner_check.py`` looks for such places after each round, and the routed net of any place is routed again
   in a further round, for up to six rounds. The touched nets' wiring is then written into the stage's database shape for
   shape (``scripts/eco_splice_wiring.tcl``), and every other wire and via stays as in the base. If the scratch route
   leaves DRC violations or stops, the touched nets are routed in the database itself: a pin that loses its access points
   stops the router (DRT-1231) on a net that was not touched, and that net's wires are then destroyed and routed again. If
   the router still leaves DRC violations, every signal net is routed again, the clock nets still kept. The stage stops on
   any DRC violation that the last attempt leaves, and its log names the attempt that routed.
5. Time the result at SS and FF from the ECO's own extraction. A setup or hold miss on a new path is mended with spare cells
   only: a gate moves to a nearer spare by its place in the gate list, or a spare ``BUFx2`` or ``HB4xp67`` is added to the
   gate list on the failing net, and the stage runs again.
6. Write the final database, netlist, SPEF and GDS as the base's final stage does, and sign off with the ECO's configuration,
   whose ``[frozen]`` table holds the base layers, ports, pins, pin order and outline against the base's routed database, and
   whose goals hold the cells added, removed, resized and moved at 0 and bound the nets routed again.

Size
----

The first estimate, about 48,000 cells as placed, was corrected by the first synthesis of the frozen RTL at ``TAPS`` = 5, the
lowest accepted value: release 1.0 came to 53,641 cells at synthesis and 54,677 as placed. The FFT took 26,552 of them against
the 16,000 estimated. Release 1.1 recovers most of that in the FFT alone, with function, latency and throughput unchanged: the
compressor trees know their constant inputs and alternate polarity, the twiddle tables are folded, registers that feed logic
hold their values inverted, the FFT's adders use the kit's full and half adder cells, and the delay lines of stages 3 and 4 are
split (section FFT). Synthesis maps adder cells only in the FFT's modules (``TIC_ADDER_MODULES``), because elsewhere their
ripple carries slowed the long adders of ``tic_update``, ``tic_power`` and ``tic_tx`` by up to 280 ps at SS, and it no longer
keeps the compressor module apart from the multiplier that uses it (``TIC_FLAT_MODULES``). Every other unit is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 10 9 10 9 18

   * - Item
     - Estimate
     - 1.0
     - 1.1 synthesis
     - 1.1 plan
     - 1.2 synthesis
     - 1.2 plan
     - Basis
   * - ``tic_tx`` with ``tic_diff`` and four ``tic_lane``
     - 16,000
     - 12,427
     - 12,359
     - 12,400
     - 16,675
     - 15,960
     - 5 taps to 1.1, 9 taps in 1.2
   * - ``tic_fft``
     - 16,000
     - 26,552
     - 15,945
     - 16,000
     - 16,030
     - 15,930
     - 
   * - ``tic_obs_port``, ``tic_packet_port``, ``tic_registers``
     - 4,300
     - 5,205
     - 5,246
     - 5,200
     - 5,246
     - 4,780
     - 
   * - ``tic_power``, ``tic_classifier``, ``tic_update``
     - 7,000
     - 9,423
     - 9,698
     - 9,700
     - 9,698
     - 9,380
     - 
   * - ``tic_reset``, clock gates, SRAM wrappers, top level
     - 400
     - 34
     - 36
     - 100
     - 36
     - 40
     - seven clock gates
   * - placement, clock tree and repair
     - 4,300
     - 1,036
     - 
     - 1,300
     - 
     - 1,660
     - taps excluded; hold, port and tree buffers, less removed buffers (1.2 plan: flow buffers and the change to sign-off)
   * - total
     - 48,000
     - 54,677
     - 43,284
     - 44,700
     - 47,685
     - 47,750
     - as placed

The 1.0 column gives ``make synth`` at commit ``a5650a5`` by unit and the block as placed for release 1.0 (commit ``1556dd9``,
run record Breakdown of release 1.0). The 1.1 synthesis column is ``make synth`` on the frozen RTL of release 1.1; units outside
the FFT differ from 1.0 by up to 241 cells only because the project's synthesis script maps them in another order. The cell
limit of the sign-off configuration (96,000) is a ceiling for synthesis, not the planned size.

Release 1.1 placed 43,517 cells, 9 % under the estimate, so the tap count was set again for release 1.2 from counts of the
1.1 RTL with only ``TAPS`` changed (run record Tap count for release 1.2). Synthesis gave 45,538 cells at 7 taps, 47,685 at 9
and 49,168 at 11. The differentiator's cost is not linear in the tap count: the transmit path grows by 2,265 cells from 5 to 7
taps, 2,051 from 7 to 9 and 1,512 from 9 to 11. 9 and 11 were carried through placement and the clock tree with its repair,
where they came to 47,374 and 48,898 cells. Release 1.1's own change from that stage to sign-off (+373) predicts 47,747 cells
as placed at 9 taps and 49,271 at 11, so ``TAPS`` is 9. The 1.2 synthesis column is ``make synth`` at 9 taps. The 1.2 plan
gives the units of synthesis as counted after the clock tree in that run, which removes buffers that synthesis left in them,
and the placement row holds the rest of the predicted total: the flow's port, repair and clock tree buffers, and the change
from the clock tree to sign-off.

The differentiator's power grows with its cells. Scaled from release 1.1's breakdown (``tic_diff`` 1.57 mW at TT for 1,971
placed cells) by the transmit path's growth of 4,058 cells after the clock tree, release 1.2 is expected near 56 mW at TT, of
which about 22 mW is logic and clock tree (estimate). The power aim of release 1.1 (logic and clock tree 10 % under release
1.0) was that release's own and is not a target of release 1.2.
