Interface
=========

This chapter specifies what is seen at the ports of ``tic`` and in its registers. Every figure that a test needs is given here
or in the specification's arithmetic chapters, once.

Ports
-----

All ports are synchronous to ``clk``. Edges are numbered, and cycle ``c`` is the interval that ends at edge ``c``. An input on the
pins in cycle ``c`` is *sampled at edge c* by its register. An output in cycle ``c`` comes from a register loaded at edge ``c-1``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``instance_id``
     - in
     - 3
     - north
     - instance number, strapped by the chip, static
   * - ``up_data``
     - in
     - 64
     - north
     - four samples a cycle, lane ``p`` in bits ``16p+15:16p``, 1.15 two's complement
   * - ``up_valid``
     - in
     - 1
     - north
     - ``up_data`` holds samples
   * - ``dac_data``
     - out
     - 64
     - south
     - corrected samples, same packing as ``up_data``
   * - ``dac_valid``
     - out
     - 1
     - south
     - ``dac_data`` holds samples
   * - ``dac_alarm``
     - in
     - 4
     - south
     - alarm of sub-DAC ``p`` on bit ``p``
   * - ``west_obs_data``
     - in
     - 28
     - west
     - observation sample, I in bits 27:14, Q in bits 13:0, 14-bit two's complement each
   * - ``west_obs_valid``
     - in
     - 1
     - west
     - ``west_obs_data`` holds a sample
   * - ``west_obs_chain``
     - in
     - 3
     - west
     - transmit chain that the sample observes
   * - ``west_frame``
     - in
     - 1
     - west
     - the sample on the bus in this cycle starts an FFT frame
   * - ``west_pkt_data``
     - in
     - 16
     - west
     - packet word
   * - ``west_pkt_start``
     - in
     - 1
     - west
     - first word of a packet
   * - ``west_pkt_end``
     - in
     - 1
     - west
     - last word of a packet
   * - ``west_pkt_valid``
     - in
     - 1
     - west
     - ``west_pkt_data`` holds a word
   * - ``east_*``
     - out
     - as west
     - east
     - the west bus, registered once, toward the next instance
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs

Every ``west_*`` input passes through exactly one register to its ``east_*`` partner, so an instance delays the bus by one cycle.
The observation bus and the frame strobe are forwarded unchanged. The packet stream is forwarded with the changes that
`Packets`_ describes. Each ``west_*`` pin and its ``east_*`` partner sit at the same offset on the same layer (M4), so that eight
instances abut into one bus. In a cycle in which ``east_obs_valid`` is 0, ``east_obs_data`` and ``east_obs_chain`` are free, and
in a cycle in which ``east_pkt_valid`` is 0, so are ``east_pkt_data``, ``east_pkt_start`` and ``east_pkt_end``.

Transmit path
-------------

The four samples on ``up_data`` in cycle ``t`` are the interleaved stream samples ``x[4t+p]``, ``p = 0..3``. The corrected samples
of cycle ``t`` appear on ``dac_data`` in cycle ``t+8``, and ``dac_valid`` in cycle ``t+8`` equals ``up_valid`` in cycle ``t``. The
latency is 8 cycles for every differentiator size. A cycle with ``up_valid`` low contributes four zero samples to the stream, so the
differentiator sees zeros there, and ``dac_data`` is zero in the matching output cycle.

The correction applied to each sample is given in the specification's chapter on the correction lanes. All four outputs of one
cycle use one coefficient set. A coefficient change that takes effect at edge ``e`` (see `Registers`_) is used for every output
cycle from ``e+6`` on, and never earlier.

Observation bus and frames
--------------------------

A sample is *this instance's* when ``west_obs_valid`` is 1 and ``west_obs_chain`` equals ``instance_id``. A cycle with
``west_obs_valid`` low is ignored: it neither advances the FFT nor breaks a frame. A valid sample of another chain is a chain
change.

A frame is 256 of this instance's samples, the first of which carries ``west_frame``. The rules below are applied to the samples in
the order they arrive.

- A frame starts only at a flagged sample of this chain, and never during a drain.
- A frame breaks when a chain change arrives before its 256th sample, or when a flagged sample arrives before its 256th sample.
- A frame is complete after its 256th sample. The next sample of this chain must carry ``west_frame`` to start the next frame.
  If it does not, or if a chain change arrives first, the frame that follows the complete frame is taken as broken.
- When the frame that follows a complete frame breaks, the FFT advances on zero input, one step a cycle, until the complete
  frame's last bin has left, and ignores the bus meanwhile. The flagged sample that breaks such a frame starts nothing, and
  neither does a flagged sample during the drain.
- A broken frame that follows no complete frame (for example the first frame after reset) is simply abandoned without a drain.
  If a flagged sample broke it, that sample starts the next frame.
- After reset and after a drain, the first flagged sample of this chain starts a frame, and the output frame that leaves during
  it carries no valid bins.

Each complete frame reaches the power stage as 256 bins, which leave in order behind the next frame or behind a drain. A frame is
*good* when it is complete and did not start within the loop delay of a restart (see the specification's chapter on
adaptation). A complete frame followed by a drain is good. Only good frames are accumulated.

Packets
-------

A packet is a sequence of words with ``west_pkt_valid`` set. Its first word carries ``west_pkt_start`` and its last word
``west_pkt_end``. Cycles with ``west_pkt_valid`` low may appear between the words of a packet. A well-formed packet has exactly
two words, a header and a data word.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:13
     - ``ID``
     - instance addressed
   * - 12
     - ``READ``
     - 1 for a read, 0 for a write
   * - 11
     - ``ACK``
     - 0 as sent; set by the addressed instance
   * - 10:8
     - reserved
     - 0 as sent, forwarded unchanged
   * - 7:0
     - ``ADDRESS``
     - register address

The data word carries the write data, or 0 for a read. The instance whose ``instance_id`` equals ``ID`` is the addressed one. It
sets ``ACK`` in the header as it forwards it. For a read it replaces the whole data word with the register's content as it
forwards it, whatever the word's flags. A write takes effect only when the data word carries ``west_pkt_end``, at edge ``e+2``,
where ``e`` is the edge that samples the data word. A read returns the content that the register holds in the cycle that ends at
``e``, the edge that samples the data word, so the data word leaves on ``east_pkt_data`` in the next cycle as usual. Instances that are not addressed forward the packet unchanged.

A packet whose header also carries ``west_pkt_end`` (one word) is forwarded and causes no access and no acknowledgement. A
packet of three or more words is acknowledged and, for a read, has its second word replaced, but a write does not take effect.

The packet port forwards only the words of packets, from a start word to its end word. A word with ``west_pkt_valid`` set that
belongs to no open packet is dropped, so ``east_pkt_valid`` stays low in that cycle. A start word that arrives while a packet is
open discards the open packet as far as this instance is concerned (no write takes effect) and begins a new one. The words of
the discarded packet that have already been forwarded stay forwarded.

Registers
---------

Registers are 16 bits wide. A field narrower than 16 bits reads with zeros above it, except the signed fields, which read
sign-extended. Writes to unused bits, to read-only registers and to unused addresses are ignored, and unused addresses read 0.
Every write and read is acknowledged in the header.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENT``
     - RO
     - 0x5410 + ID
     - 15:8 0x54, 7:4 revision 1, 2:0 ``instance_id``
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - 0 ``ADAPT_ENABLE``
   * - 0x02
     - ``WINDOW``
     - RW
     - 0x0010
     - 2:0 ``K``, 7:4 ``SETTLE``
   * - 0x03
     - ``STEP_GAIN``
     - RW
     - 0x1404
     - 7:0 ``DELTA``, 12:8 ``SHIFT``
   * - 0x04
     - ``STEP_OFFSET``
     - RW
     - 0x1404
     - 7:0 ``DELTA``, 12:8 ``SHIFT``
   * - 0x05
     - ``STEP_SKEW``
     - RW
     - 0x1404
     - 7:0 ``DELTA``, 12:8 ``SHIFT``
   * - 0x06
     - ``THRESHOLD_LOW``
     - RW
     - 0x0000
     - bits 15:0 of the 32-bit signal threshold
   * - 0x07
     - ``THRESHOLD_HIGH``
     - RW
     - 0x0010
     - bits 31:16 of the signal threshold
   * - 0x08
     - ``OBS_CENTRE``
     - RW
     - 0x0100
     - 8:0 ``CENTRE``, observation centre frequency in bins
   * - 0x09
     - ``LOOP_DELAY``
     - RW
     - 0x0040
     - 9:0 loop delay in cycles
   * - 0x0A
     - ``ALARM``
     - RW1C
     - 0x0000
     - 3:0 sticky alarm of each sub-DAC
   * - 0x0B
     - ``STATUS``
     - RO
     - 0x0000
     - 0 ``MAP_VALID``, 1 ``MAP_COPY``, 2 ``PAIR_ACTIVE``, 3 ``PAUSED``, 7:4 ``INDEX``, 15:8 ``ROUNDS``
   * - 0x0C
     - ``MEMORY_ADDRESS``
     - RW
     - 0x0000
     - 7:0 word address, 8 ``MAP`` (0 spectrum bank, 1 image map); a write starts a read
   * - 0x0D
     - ``WINDOWS``
     - RO
     - 0x0000
     - completed spectrum windows, modulo 65536
   * - 0x0F
     - ``ALARM_MASK``
     - RW
     - 0x0000
     - 3:0 alarm mask of each sub-DAC (from release 1.3)
   * - 0x10 to 0x13
     - ``MEMORY_DATA0`` to ``3``
     - RO
     - 0x0000
     - the word read, bits ``16n+15:16n`` in ``MEMORY_DATAn``
   * - 0x20 to 0x23
     - ``GAIN0`` to ``3``
     - RW
     - 0x0400
     - 11:0 gain of lane ``p``, unsigned 2.10
   * - 0x24 to 0x27
     - ``OFFSET0`` to ``3``
     - RW
     - 0x0000
     - 15:0 offset of lane ``p``, signed 1.15
   * - 0x28 to 0x2B
     - ``SKEW0`` to ``3``
     - RW
     - 0x0000
     - 9:0 skew of lane ``p``, signed 1.9 of a sub-DAC period

``K`` values 5 to 7 act as 4, and ``SETTLE`` 0 acts as 1, but ``WINDOW`` reads back the fields as written. ``ALARM`` bit ``p``
is set at edge ``e+1`` when ``dac_alarm[p]`` is sampled high at edge ``e``, and cleared by writing 1 to it. A set and a clearing
write in the same cycle leave the bit set. With ``ADAPT_ENABLE`` at 1, ``STATUS.PAUSED`` is set and ``PAIR_ACTIVE`` cleared at
edge ``e+2`` for an unmasked bit.

``ALARM_MASK`` bit ``p`` set to 1 masks sub-DAC ``p``'s alarm from the update engine. The ``ALARM`` bit still sets, holds, reads
and clears as above, but only the unmasked bits (``ALARM & ~ALARM_MASK``) set ``PAUSED``, clear ``PAIR_ACTIVE``, abandon a
pair or a classification window and hold the engine paused. A write to ``ALARM_MASK`` takes effect at edge ``e+2``, where ``e``
samples the write's data word, like every other register. Call that edge ``m``. From edge ``m`` the engine sees the new set of
unmasked bits, so ``PAUSED`` changes at ``m+1``, and a pair or classification window that the change abandons holds the base
value on the lanes from ``m+2``, as for an alarm sampled at ``m-1``. A read returns the mask held in the cycle that ends at the
edge that samples the read's data word, with bits 15:4 at 0. Reset clears the mask with every other register, so an alarm line
that is still high after reset sets its ``ALARM`` bit again and pauses the engine once ``ADAPT_ENABLE`` is set, until the mask
is written. Address 0x0E stays unused and reads 0. ``IDENT`` reads the same with and without the mask, so a write and
read-back of ``ALARM_MASK`` tells release 1.3 from release 1.2.

``STATUS.INDEX`` is the coefficient under test, numbered as in `Coefficient order`_. ``STATUS.ROUNDS`` counts
completed rounds modulo 256. It steps one edge before the last mean-corrected value takes effect (``u+16``, where ``u`` is the
twelfth pair's update edge, with no packet write in between). ``STATUS.MAP_VALID`` is set when a classification has written the
map and is cleared only by reset. ``STATUS.MAP_COPY`` is the image-map copy that the update engine uses. It resets to 0, and a
classification writes copy ``1 - MAP_COPY`` and then toggles it, so the first classification after reset writes copy 1.
``PAIR_ACTIVE`` is 1 while a pair runs and 0 during classification and while paused. ``PAUSED`` is 1 in the cycle after one in
which ``ADAPT_ENABLE`` is 1 and an unmasked ``ALARM`` bit is set. ``INDEX`` is defined while ``PAIR_ACTIVE`` is 1.

The coefficient registers hold the base values. While a pair runs, the coefficient under test reaches the lanes perturbed, but
its register reads the base value. A coefficient change takes effect at the edge at which the lanes' applied value changes:
the write edge for a packet write, and for the engine the edges that `Engine edges`_ lists. ``WINDOWS`` counts every completed
window, so the spectrum rate can be measured from two reads.

A write to ``MEMORY_ADDRESS`` reads one word. With ``MAP`` = 0 the address (0 to 127, bit 7 ignored) selects a word of the
completed spectrum bank, which holds the bins ``k`` and ``k+128`` for ``k`` equal to the address bit-reversed in 7 bits, ``k`` in
bits 31:0 and ``k+128`` in bits 63:32. With ``MAP`` = 1 the address (0 to 255) selects an image-map entry, copy 0 at 0 to 127 and copy 1 at
128 to 255, in bits 31:0 and with bits 63:32 zero. The data registers take the word at edge ``e+4``, where ``e`` samples the
write's data word, or at ``e+5`` when the read meets a read of the update engine or the classifier, and hold it until the next
such write.

Coefficient order
~~~~~~~~~~~~~~~~~

The update engine numbers the twelve coefficients as their registers: 0 to 3 ``GAIN0`` to ``GAIN3``, 4 to 7 ``OFFSET0`` to
``OFFSET3``, 8 to 11 ``SKEW0`` to ``SKEW3``.

Engine edges
~~~~~~~~~~~~

The specification's chapter on adaptation gives the edges at which the update engine changes the applied coefficients and
restarts its windows, counted from the edge ``e`` that samples an alarm or from a pair's update edge ``u``. They are seen at
the ports as follows, with no packet write to a coefficient in between.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Engine event (edge)
     - Seen at the ports and in the registers
   * - perturbation removed by an alarm (``e+3``)
     - ``dac_data`` from output cycle ``e+9`` on, with the coefficient's register unchanged
   * - update of a pair (``u``)
     - ``dac_data`` from output cycle ``u+6`` on, and the register in reads whose data word is sampled at ``u+1`` or later
   * - perturbation of the next pair (``u+5``)
     - ``dac_data`` from output cycle ``u+11`` on
   * - mean correction of coefficient ``i`` (``u+6+i``, after the twelfth pair)
     - ``dac_data`` from output cycle ``u+12+i`` on, and the register in reads whose data word is sampled at ``u+7+i`` or later
   * - restart of the next classification window (``u+18``)
     - only frames whose first sample is sampled at edge ``u+18`` plus ``LOOP_DELAY`` or later can count, which shows in the
       completed bank and in ``WINDOWS``

Reset
-----

``rst_n`` is sampled by its pin register. Let ``A`` be the first edge that samples it low and ``R`` the first edge after ``A``
that samples it high. The reset window is stated in edges from these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Edges
   * - pin register asserted
     - cycles after ``A`` to ``R``
   * - reset tree asserted at every control register
     - edges ``A+3`` to ``R+2``
   * - ``dac_valid``, ``dac_data``, ``east_obs_valid``, ``east_pkt_valid``, ``east_frame`` forced to 0
     - loaded at edges ``A+1`` to ``R+2``, so 0 in cycles ``A+2`` to ``R+3``
   * - first input accepted
     - sampled at edge ``R+3``, ``dac_alarm`` at ``R+2`` (its sample register has no reset, so a bit sampled high at ``R+2``
       sets its ``ALARM`` bit at ``R+3``)
   * - first output that can be non-zero
     - cycle ``R+4``

``rst_n`` must be low for at least 4 sampling edges. A shorter pulse still forces the outputs low from ``A+1`` to the end of the
window, because the outputs are held while any stage of the reset tree is asserted. Every clock gate is open while the reset tree
is asserted, so a register behind a gate whose enable is low still takes its reset value.

Reset returns every register of the table above to its reset value, clears the map-valid flag, sets the update engine idle,
marks the FFT's contents invalid and empties both spectrum banks' validity (the completed bank reads stale data until the first
window completes). The memories' contents are not cleared. Samples sampled before edge ``R+3`` count as zero samples in the
transmit stream.

After reset the packet port forwards words only from the next start word sampled at ``R+3`` or later, and the observation port
forwards only from the next ``west_frame`` sampled at ``R+3`` or later: until then ``east_obs_valid`` and ``east_frame`` stay 0.
From that flag on, the observation bus is forwarded whatever its chain.

Requests that meet
------------------

In the table, ``w`` is the edge at which a packet write takes effect (``e+2``, see `Packets`_) and ``u`` is a pair's update
edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests on one resource in one cycle
     - Outcome
   * - packet write and engine update of one coefficient
     - the packet's value is kept; the engine repeats the pair
   * - packet write to any coefficient during a pair
     - the pair is abandoned, the perturbation removed at ``w``, the written value kept, and the pair restarts with full
       settling. The restarted pair applies its perturbation at ``w+3``, or at ``w+5`` when the write meets the pair's
       update edge
   * - packet write to any coefficient at ``w`` after a pair's update edge ``u``
     - the next pair applies its perturbation at ``u+5`` or ``w+3``, whichever is later
   * - packet write to any coefficient during a classification window
     - the classification window restarts with full settling at ``w+2``, and its loop delay counts from there
   * - packet write and the engine's mean correction on one coefficient
     - the packet's value is kept for that coefficient; the others take the correction
   * - ``K``, ``SETTLE``, ``DELTA``, ``SHIFT``, threshold or ``OBS_CENTRE`` written in mid-pair or mid-round
     - the engine works on copies taken at the start of each pair and each classification; the write takes effect at the next
       pair or classification
   * - ``WINDOW`` written while windows follow one another (adaptation off or paused) and a window's first good frame
     - the specification, section Power stage and spectrum banks, gives the last edge at which the write sets that window's ``K``
   * - ``LOOP_DELAY`` written
     - takes effect at the next restart, that is the next coefficient change or the next window that the engine starts
   * - alarm and clearing write on one ``ALARM`` bit
     - the bit stays set
   * - ``ALARM_MASK`` write taking effect at edge ``m`` and an alarm sampled at ``m-1`` or later on a bit that it masks
     - the ``ALARM`` bit is set at ``m`` and reads 1; the engine never sees it, so ``PAUSED`` stays 0 and nothing is abandoned
   * - the same, with the alarm sampled at an edge ``a`` of ``m-2`` or earlier
     - the engine sees the bit from ``a+1`` to ``m``: ``PAUSED`` is 1 from ``a+2`` to ``m+1``, a running pair or classification
       window is abandoned (base value from ``a+3``) unless its update edge came before ``a+3``, and it runs again from its
       start once every unmasked bit is clear, as after a clearing write at ``m`` if no other unmasked bit is set. With the
       alarm sampled at ``m-2``, the edge that samples the mask write's data word, ``PAUSED`` is 1 for one cycle
   * - ``ALARM_MASK`` write that unmasks a set bit at ``m``, and an alarm sampled at ``m-1`` on another, unmasked bit
     - both act together as an alarm sampled at ``m-1``
   * - ``ALARM_MASK`` write and a clearing write to ``ALARM``
     - two writes take effect at least two edges apart, each at its own ``e+2``, so the closest cases have the clearing write
       at ``c`` and the mask write at ``c-2`` or ``c+2``. An alarm sampled at ``c-1`` keeps the bit set through the clear.
       Masked at ``c-2``, the bit stops pausing at once and ``PAUSED`` clears at ``c-1``. Cleared at ``c`` and masked at
       ``c+2``, ``PAUSED`` clears at ``c+1``, or at ``c+3`` if the bit stayed set. Unmasked at ``c-2`` and cleared at ``c``,
       the bit acts as an alarm sampled at ``c-3`` and ``PAUSED`` is 1 from ``c-1`` to ``c+1``, or until the bit is masked or
       cleared again if it stayed set. Cleared at ``c`` and unmasked at ``c+2``, the bit pauses nothing unless it stayed set,
       and then ``PAUSED`` is set at ``c+3``
   * - ``ALARM_MASK`` write that unmasks a set bit at ``m`` during a pair
     - as an alarm sampled at ``m-1``: the pair keeps its update if its update edge ``u`` comes before ``m+2``, and the next
       pair waits; otherwise the pair is abandoned, the base value on the lanes from ``m+2``
   * - ``ALARM_MASK`` write that unmasks a set bit at ``m`` during a classification window, or while the classifier writes the
       map or the mean correction runs
     - the window is abandoned as for an alarm sampled at ``m-1``. The writing of the map or the correction finishes, and
       ``PAUSED`` is set at ``m+1`` all the same. The engine pauses at ``d+1`` in place of the first pair when ``m`` is
       ``d`` or earlier, where ``d`` is the edge at which ``MAP_COPY`` toggles, and a later ``m`` abandons the first pair
       at ``m+1``. After the mean correction it pauses in place of the restart at ``u+18``, ``u`` being the twelfth
       pair's update edge, when ``m`` is ``u+17`` or earlier
   * - ``ALARM_MASK`` write that masks every set bit at ``m`` while paused
     - as after a clearing write at ``m``: ``PAUSED`` clears and the engine leaves the pause at ``m+1``, the window that it
       starts restarts at ``m+3``, and for a pair ``PAIR_ACTIVE`` is set at ``m+2`` and the perturbation applied at
       ``m+4``. An abandoned pair or classification window runs again from its start. A pause that abandoned nothing goes
       on with the pair after a kept update, with the first pair after the map was written, and with a classification
       window after the mean correction or after ``ADAPT_ENABLE`` was set
   * - ``ALARM_MASK`` write while paused that leaves a set bit unmasked
     - the engine stays paused
   * - reset while a mask bit is set
     - the mask returns to 0 with the reset tree (edges ``A+3`` to ``R+2``) and the ``ALARM`` bits clear. An alarm line still
       high sets its bit again, and the engine pauses once ``ADAPT_ENABLE`` is set again
   * - alarm while a pair or a classification window runs
     - abandoned with the perturbation removed, unless the pair's update edge comes first (see the specification's chapter on
       adaptation); resumed from its start once every unmasked ``ALARM`` bit is clear
   * - alarm while the classifier writes the map or during the mean correction
     - the writing or the correction finishes, and the engine then pauses
   * - ``ADAPT_ENABLE`` cleared in mid-pair
     - the pair is abandoned. A change that the engine makes at ``w+1`` stands, an update included, and from ``w+2`` the
       lanes hold the base values. A new round starts with a classification when ``ADAPT_ENABLE`` is set again
   * - memory read by packet and a read of the update engine or the classifier
     - the engine or the classifier takes the cycle and the packet read the next one, in which the engine or the classifier
       waits. A packet read waits at most one cycle, and the engine and the classifier read the bank of their own window
   * - classifier write and packet read of the image map
     - the packet read takes the cycle, the classifier waits one cycle
   * - power stage and packet read of the spectrum banks
     - no conflict: the packet reads the completed bank, the power stage writes the other
   * - chain change or ``west_frame`` in mid-frame
     - the frame breaks (see `Observation bus and frames`_)
   * - coefficient change during a frame
     - the frame is not accumulated if it started before the change plus the loop delay
   * - two packet reads in flight
     - free order is impossible: a packet is handled word by word, one at a time
