Interface
=========

This is what an integrator and a testbench see of ``baguala_fec``: its ports,
the transfers on them, the register ring and what each reset does. The
algorithms behind the outputs are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``clk_demod``
     - in
     -
     - demodulator clock, 65.536 MHz
   * - ``demod_rst_n``
     - in
     - async
     - reset of the input side, active low
   * - ``sb_data[31:0]``
     - in
     - ``clk_demod``
     - eight soft values, value k in bits 4k+3 to 4k, value 0 first
   * - ``sb_valid``
     - in
     - ``clk_demod``
     - a word is present in this cycle
   * - ``sb_cif_start``
     - in
     - ``clk_demod``
     - the word is the first one sent in its CIF
   * - ``sb_cu_index[9:0]``
     - in
     - ``clk_demod``
     - CU of the word, 0 to 863
   * - ``clk_fec``
     - in
     -
     - decoder clock, 87.5 MHz
   * - ``fec_rst_n``
     - in
     - async
     - reset of the decoder, active low
   * - ``msc_data[7:0]``
     - out
     - ``clk_fec``
     - audio or data byte
   * - ``msc_tag[1:0]``
     - out
     - ``clk_fec``
     - subchannel of the byte (its row in the table)
   * - ``msc_valid``
     - out
     - ``clk_fec``
     - a byte is offered
   * - ``msc_ready``
     - in
     - ``clk_fec``
     - the sink takes the byte
   * - ``ts_data[7:0]``
     - out
     - ``clk_fec``
     - transport stream byte
   * - ``ts_valid``
     - out
     - ``clk_fec``
     - a byte is present in this cycle
   * - ``ts_start``
     - out
     - ``clk_fec``
     - first byte of a 188-byte packet
   * - ``ts_error``
     - out
     - ``clk_fec``
     - the packet could not be corrected (on every byte of it)
   * - ``ring_clk``
     - in
     -
     - register ring clock, up to 20 MHz
   * - ``ring_rst_n``
     - in
     - async
     - reset of the register ring, active low
   * - ``ring_in``
     - in
     - ``ring_clk``
     - serial data from the previous block of the chain
   * - ``ring_strobe``
     - in
     - ``ring_clk``
     - frame strobe: load and read back instead of shifting
   * - ``ring_out``
     - out
     - ``ring_clk``
     - serial data to the next block of the chain
   * - ``scan_en``
     - in
     - shift clocks
     - scan shift enable, 0 in mission mode
   * - ``test_mode``
     - in
     - static
     - test mode, 0 in mission mode
   * - ``scan_in[9:0]``
     - in
     - shift clocks
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - shift clocks
     - scan chain outputs

All inputs are sampled and all outputs change on the rising edge of their
clock. Every output comes straight from a register.

Soft-bit input
--------------

A word is taken on each rising edge of ``clk_demod`` with ``sb_valid`` high.
There is no backpressure. A CU is 64 soft values in eight consecutive words
with the same ``sb_cu_index``; words of other CUs may come between CUs but
not inside one. CUs of a CIF come in increasing index order. Words of CUs
that no subchannel selects may be left out. ``sb_cif_start`` marks the first
word sent in each CIF, whatever its CU index, and at least one word is sent in
every CIF.

The decoder sustains any input in which every window of n ``clk_demod``
cycles holds at most 32 + n/40 words. Every word sent counts, whether its CU
is selected or not. Equivalently, the source holds a credit of at most 32
words that grows by one every 40 cycles. A word takes one word of credit, and
eight more for each selected CU before it that was not sent whole, since the
decoder only then knows of the gap and processes the CU as erasures. A word
is sent only when the credit covers it, or, if it costs more than 32, when
the credit is full, which the word then leaves negative (about 320 k cycles
of pause for k CUs). A DAB mode I demodulator sends all 864 CUs of a CIF, one
word every 227 cycles on average. A word that finds the input FIFO full is
dropped and sets the sticky status ``fifo_overflow``.

Deviations are handled as follows:

* A word whose CU index is lower than the previous word's, without
  ``sb_cif_start``, starts a CIF and counts a framing error.
* A CU index above 863, and a ninth or later word of one CU, are dropped and
  each counts a framing error.
* A selected CU with fewer than eight words, or none, enters the decoder as
  64 erasures and counts one erased CU. The CUs of a CIF that are still
  missing when the next CIF starts count the same way.

Words that arrive while the input side or the decoder is in reset are
dropped, and they set no overflow.

Audio and data bytes
--------------------

A byte moves on each rising edge of ``clk_fec`` where ``msc_valid`` and
``msc_ready`` are both high. While ``msc_valid`` is high and ``msc_ready`` is
low, ``msc_data`` and ``msc_tag`` hold. ``msc_valid`` does not wait for
``msc_ready``.

For each CIF after the 15 that fill the time deinterleaver, each enabled
subchannel routed to bytes delivers one logical frame of 3 x (bit rate in
kbit/s) bytes, tagged with its row in the table. Frames leave in the order of
their subchannels' start CUs, and the bytes of a frame in order. The first
byte of a frame holds its first decoded bit in bit 7.

The decoder delivers a byte every 8 cycles in bursts and, while it decodes
back to back, one every 64 / ``ACS_UNITS`` x 8 cycles on average (32 cycles
at 16 units). ``msc_ready`` may stay low for 1,500 consecutive ``clk_fec``
cycles without loss when ``msc_valid`` is low in the cycle in which it falls.
The output buffer holds 64 bytes at 8 and 16 units and 128 at 32 units, and
a byte that finds it full is dropped and counts one output overrun.

Transport stream
----------------

``ts_valid`` is high for one cycle with each byte. A packet is 188 bytes,
the first with ``ts_start`` and equal to 0x47 when it was received correctly.
``ts_error`` is high on every byte of a packet that the RS decoder could not
correct; such a packet is passed on as received. There is no backpressure.
Packets start only once the Forney deinterleaver has been in lock for eleven
packets, as given in :doc:`specification`. At most one subchannel is routed
to the transport stream.

Register ring
-------------

The block's segment of the ring is a 256-bit shift register ``seg``. On a
rising edge of ``ring_clk`` with ``ring_strobe`` low it shifts,
``seg <= {seg[254:0], ring_in}``, and ``ring_out`` is ``seg[255]``. To write,
software shifts the 256 bits in, most significant first, so that the first bit
sent lands in ``seg[255]``. On a rising edge with ``ring_strobe`` high the
segment does not shift. Instead:

1. If a table transfer is still unacknowledged (``busy``), the configuration
   is left as it is.
2. Otherwise the configuration bits of ``seg`` are checked as a table. A valid
   table is copied into the configuration registers, ``table_error`` is
   cleared and a transfer to the decoder starts, so ``busy`` is set. A table
   that breaks any rule below is refused: the configuration is left as it is
   and ``table_error`` is set.
3. ``seg`` is loaded with read-back: the configuration registers and the
   status, both as they are after steps 1 and 2.

Software then shifts 256 bits out, most significant first.

The segment map is kept in ``doc/ring_map.csv``, one row a field in ring
order, and the table below is that file. The testbench and the reference
model take their field positions from it. A field of width w at position p
holds segment bits p + w - 1 down to p. The fields ``subchannelS_*`` form row
s of the table, the row that ``msc_tag`` gives. The reset column is the
read-back after ``ring_rst_n`` for the configuration, ``busy`` and
``table_error``, and after ``fec_rst_n`` for the status, which the ring side
shows as zero after its own reset until the first snapshot arrives.

.. csv-table:: Segment map
   :file: ring_map.csv
   :header-rows: 1
   :widths: 22 9 7 7 11 44

Bits written to read-only fields are ignored. Counters of 8 and 16 bits
saturate, the two 32-bit counters wrap. ``fifo_overflow`` and the counters are
cleared by ``fec_rst_n``. The status in read-back is a snapshot taken in
``clk_fec`` at most 12 ``ring_clk`` cycles before the strobe.
``vit_busy_cycles`` counts the cycles from the first to the last trellis step
of each frame in which the branch-metric stage had input, so
``vit_steps`` / ``vit_busy_cycles`` is the decoder's throughput in steps a
cycle.

A table is valid when every enabled subchannel has ``size`` >= 1,
``start + size`` <= 864, ``form`` <= 2, a size that suits its protection (the
UEP row's own size; a multiple of 12, 8, 6 or 4 for EEP-A levels 1 to 4; a
multiple of 27, 21, 18 or 15 for EEP-B levels 1 to 4; the four upper bits
of ``index`` zero for EEP), when no two enabled subchannels share a CU, when
the enabled sizes add up to at most 336, and when at most one enabled
subchannel has ``route`` 1. Disabled rows are not checked.

An accepted table is applied at the next CIF boundary unless it equals the
applied table, in which case nothing changes and the audio goes on. Applying a
different table restarts the time deinterleaver, and no subchannel delivers
output for the 15 CIFs that refill it. Frames already decoding finish under
the old table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - strobe while ``busy``
     - no table is taken; read-back shows ``busy``
   * - two tables accepted before one CIF boundary
     - the later one is applied; the earlier is never applied
   * - strobe with the same table as applied
     - accepted and acknowledged, then discarded at the CIF boundary without
       a restart
   * - ``ring_rst_n`` before the acknowledge
     - the transfer is withdrawn and the tables in ``clk_fec`` are unchanged
       if the reset reaches ``clk_fec`` within its four-cycle capture window;
       a later reset leaves the new table pending; a torn table is never
       taken
   * - word on a full input FIFO
     - dropped, ``fifo_overflow`` set
   * - byte on a full output buffer
     - dropped, ``msc_overruns`` counted
   * - table change and frames in flight
     - frames finish under the table they were packed under

Resets
------

Each reset is asserted asynchronously and released two rising edges of its
clock after the port rises. In that time the domain is still in reset. With
``test_mode`` high the synchronizers are bypassed, and each port acts on the
registers of its domain directly, so the domain leaves reset when the port
rises (see the table of first transfers below).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - effect elsewhere
   * - ``demod_rst_n``
     - input registers and the FIFO write side's state except its pointer
       and the overflow flag
     - words are dropped while it is low; the decoder drops all words up to
       the next ``sb_cif_start`` after it, restarts the time deinterleaver
       there and mutes the output for 15 CIFs
   * - ``fec_rst_n``
     - all ``clk_fec`` logic, status counters, applied and pending table
     - input words are dropped while it is low; afterwards the decoder asks
       the ring side for its table again, applies it at the next CIF
       boundary and mutes the output for 15 CIFs
   * - ``ring_rst_n``
     - segment, configuration registers, ``table_error``
     - the applied table in ``clk_fec`` is unchanged; an unacknowledged
       transfer is withdrawn; ``ring_out`` is 0
   * - both ``demod_rst_n`` and ``fec_rst_n``
     - also both FIFO pointers
     - required at power-up; the two must then overlap for at least 4
       ``clk_demod`` cycles

No port takes a transfer while the logic behind it is in reset: input words
are dropped, ``msc_valid`` and ``ts_valid`` are 0, and the ring neither
shifts nor takes a strobe.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - because
   * - ``demod_rst_n``
     - 4 ``clk_demod`` cycles
     - the input side's reset state must be seen by a two-stage synchronizer
       in ``clk_fec``
   * - ``fec_rst_n``
     - 8 ``clk_fec`` cycles
     - the decoder's reset state must be seen by a two-stage synchronizer in
       ``clk_demod``, and the four-cycle table capture must be cleared
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the withdrawn request must reach ``clk_fec`` within the table
       capture window
   * - power-up
     - all three together, 8 ``ring_clk`` cycles
     - covers the longest of the above with every clock running

The clocks run during a reset. The decoder's reset state reaches the input
side through a two-stage synchronizer in ``clk_demod``, so after
``fec_rst_n`` the input side takes words again from the second rising edge
of ``clk_demod`` after the decoder has left reset. The decoder then still
drops words up to the next ``sb_cif_start``. Edges are counted from the first
rising edge after the port rises.

.. list-table:: First transfer taken after a reset
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - ``test_mode`` low
     - ``test_mode`` high
   * - ``demod_rst_n``
     - word on the third ``clk_demod`` edge
     - word on the first ``clk_demod`` edge
   * - ``fec_rst_n``
     - word on the second ``clk_demod`` edge after the second ``clk_fec``
       edge
     - word on the second ``clk_demod`` edge
   * - both
     - the later of the two rows above and the fourth ``clk_demod`` edge
       after the first of the two ports rises
     - word on the second ``clk_demod`` edge
   * - ``ring_rst_n``
     - bit or strobe on the third ``ring_clk`` edge
     - bit or strobe on the first ``ring_clk`` edge

``test_mode`` must not fall within two cycles of a reset's release in any
domain, because that domain would then see its reset again until its
synchronizer has caught up.
