Baguala-FEC specification
=========================

Baguala-FEC is the channel decoder of a DAB/T-DMB receiver. It takes soft bits
from the OFDM demodulator, keeps the capacity units (CUs) of up to four
subchannels, undoes the 16-frame time interleaving, depunctures the
unequal-error-protection (UEP) and equal-error-protection (EEP) codes back to
the rate-1/4 mother code, decodes it with a 64-state Viterbi decoder, removes
the energy dispersal and delivers audio and data bytes. One subchannel can
instead be passed through the outer Forney deinterleaver and the RS(204,188)
decoder to an MPEG-2 transport stream output.

The block is one flat level, ``baguala_fec``, built on IHP SG13G2 and signed off
at the slow corner (1.08 V, 125 C) with end-of-life derates. What is seen at
the ports and in the ring registers is specified in :doc:`interface`. This
document gives the internal organisation, the algorithms that the reference
model and the RTL share bit for bit, the sizes and their derivation, and the
clocking and floorplan.

Data flow
---------

Data flows in one direction, from the input FIFO to the two outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - function
     - storage
   * - ``sb_fifo``
     - asynchronous FIFO, Gray pointers, from ``clk_demod`` to ``clk_fec``
     - 16 words of 43 bits, flops
   * - ``cu_filter``
     - CIF framing, CU selection, packing, erasure of missing soft values
     -
   * - ``tdi_transpose_in``
     - collects four CUs and turns them into 16 branch words
     - 16 x 16 soft values
   * - ``tdi_ctrl``
     - branch pointers, addresses, bank select, refill mute
     -
   * - ``tdi_bank`` (x5)
     - request and read-data registers at the macro pins
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
   * - ``tdi_transpose_out``
     - turns branch words back into stream order
     - 16 x 16 soft values
   * - ``depuncture``
     - protection profiles to the rate-1/4 mother code
     -
   * - ``vit_decoder``
     - holds ``vit_bmu``, ``vit_acs`` (x ``ACS_UNITS``), ``vit_pmu``,
       ``vit_best_state``, ``vit_survivor`` and ``vit_traceback``
     - two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``descramble``
     - energy-dispersal PRBS, byte packing
     -
   * - ``msc_out``
     - output FIFO for audio and data bytes
     - 64 bytes (128 at 32 units), flops
   * - ``forney_deint``
     - I=12, M=17 convolutional deinterleaver, packet sync
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
   * - ``rs_decoder``
     - syndromes, Berlekamp-Massey, Chien search, Forney correction
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
   * - ``ts_out``
     - transport stream output registers
     -
   * - ``ring_regs``
     - ring shift register, table check, configuration and status
     - flops
   * - ``cfg_sync``
     - table transfer into ``clk_fec``, applied table, status counters
     - flops

SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_1p_2048x64``, ``sram_2p_256x32``, ``sram_1p_1024x16``,
``sram_2p_256x16``, ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_2ff`` and
``reset_sync``. Each SRAM wrapper ties ``A_DLY`` (and ``B_DLY``) to 1 and the
BIST inputs off. A single-port macro with read and write enabled in the same
cycle writes through, so a read-modify-write at one address always takes two
cycles. No unit reads and writes one address of a two-port macro in the same
cycle.

Every register bank that holds its value for more than a cycle at a time is
clocked through a ``clock_gate`` whose test enable is ``scan_en``. A gate in
front of registers with a reset stays open while that reset is low, so that
those registers see clock edges in reset.

The microarchitecture of the units, with the cycle timing of each interface
and the points that the units settle themselves, is given in
:doc:`deinterleaver`, :doc:`depuncture`, :doc:`viterbi`, :doc:`outer_code`
and :doc:`control`.

Internal interfaces
-------------------

All internal interfaces are in ``clk_fec``. A transfer with a ready signal
happens on a rising edge where valid and ready are both high. Valid never
depends combinationally on ready. The unit ports are those of the
instances in ``rtl/baguala_fec.sv``.

Soft values
~~~~~~~~~~~

A soft value is a 4-bit two's complement number, positive when a 0 was more
likely. The value 0 is an erasure. A word of the input bus carries eight soft
values, value k in bits 4k+3 to 4k, value 0 first in the stream. A row or
branch word carries sixteen soft values in the same way.

FIFO to ``cu_filter``
~~~~~~~~~~~~~~~~~~~~~

``fifo_data`` is ``{cif_start, cu_index[9:0], data[31:0]}``.
``demod_in_reset`` is the demodulator domain's reset state, synchronized into
``clk_fec``. ``overflow`` is the sticky FIFO overflow status in ``clk_fec``.

``cu_filter`` to ``tdi_transpose_in``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cu_filter`` emits, for every CIF that it processes, exactly 8T words, where
T is the applied table's total of kept CUs. Word 8c + w of group g carries
word w of packed CU 4g + c. A word of a CU that did not arrive is sent as
zeros. ``fw_cu_bad`` on the last word of a CU (w = 7) asks
``tdi_transpose_in`` to erase all 64 soft values of that CU. The padding CUs
T to 4G - 1 of the last group, with G = ceil(T / 4), are not sent:
``fw_cif_last`` on the last word of CU T - 1 closes the group, and
``tdi_transpose_in`` erases the rest of it. ``fw_cif_first``, ``fw_restart``
and ``fw_gen`` are valid on the first word of a CIF. ``fw_restart`` tells the deinterleaver
to restart with this CIF.

``tdi_transpose_in`` to ``tdi_ctrl``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a group is complete, ``group_valid`` rises with its sideband
(``group_restart``, ``group_cif_first``, ``group_cif_last``, ``group_gen``).
``col_data`` is branch word ``col_sel`` of that group one cycle after
``col_sel`` is presented: soft value r of column b is soft value 16r + b of the
group, that is, stream position 16r + b. Rows of an erased CU read as zeros.
``group_done`` for one cycle releases the group.

Branch words through the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tdi_ctrl`` drives one request a cycle to the banks: ``bank_req`` one-hot (or
zero), ``bank_write``, ``bank_addr`` and ``bank_wdata``. Each ``tdi_bank``
registers the request at its macro's pins, the macro performs it on the next
edge, and a read's data is registered in the bank on the edge after that.
``bank_rdata`` therefore holds a read's word from the third edge after the
request left ``tdi_ctrl``, and keeps it until that bank's next read.

``tdi_ctrl`` to ``tdi_transpose_out``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column ``out_col_sel`` of a group is written when ``out_col_valid`` is high;
``out_last_col`` marks the last write of the group. The sideband is valid with
every write. ``out_ready`` is high when ``tdi_transpose_out`` can take a whole
new group; ``tdi_ctrl`` checks it before it sends the first column.

``tdi_transpose_out`` to ``depuncture``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows leave in order, row r holding stream positions 16r to 16r + 15 of the
group. ``row_cif_first`` marks the first row of a CIF, ``row_cif_last`` its
last row, and ``row_gen`` is the table generation. Muted CIFs never reach this
interface.

``depuncture`` to ``vit_decoder``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One transfer a trellis step: ``step_soft`` holds the soft values of the four
mother-code bits of the step, bit i in ``step_soft[4i+3:4i]``, with 0 for a
punctured bit. ``step_first`` marks the first step of a logical frame and
``step_last`` its last (the last tail step). ``step_subch``, ``step_route`` and
``step_gen`` are constant through a frame.

``vit_decoder`` to ``descramble`` to the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bit_*`` carries decoded data bits in order, one a cycle at most, tail bits
removed, with ``bit_first`` and ``bit_last`` on the first and last bit of a
logical frame. There is no backpressure. ``descramble`` packs bits into bytes,
first bit into the most significant bit, and passes ``byte_*`` with the same
marks. Bytes with ``byte_route`` low go to ``msc_out`` and the others to
``forney_deint``. ``perf_step`` pulses for each trellis step and ``perf_busy``
is high in each cycle counted as decoder busy time.

Table and status
~~~~~~~~~~~~~~~~

``cfg_sync`` presents the applied table as flat vectors, subchannel s in the
slice of index s: ``tab_enable[s]``, ``tab_start[10s+9:10s]``,
``tab_size[9s+8:9s]``, ``tab_form[2s+1:2s]``, ``tab_index[6s+5:6s]``,
``tab_route[s]``, the packed base ``tab_base[9s+8:9s]`` (the number of kept CUs
of enabled subchannels with a lower start CU), the total ``tab_total`` and the
generation ``tab_gen``. ``cif_boundary`` from ``cu_filter`` is a one-cycle
pulse before the first word of a new CIF is handled; a pending table is
applied on it, and ``tab_*`` show the new table from the second cycle after
the pulse. The ``ev_*`` inputs are one-cycle event pulses that the status
counters count.

Input and CU selection
----------------------

Words of unselected CUs may be left out, and ``sb_cif_start`` marks the first
word sent in each CIF. ``cu_filter`` handles each word from the FIFO in order:

1. A word with ``sb_cif_start`` starts a CIF. So does a word whose CU index is
   lower than that of the word before it; this also counts a framing error.
2. A word whose CU index is above 863 is dropped whole, its ``sb_cif_start``
   too, and counts a framing error. It does not count as the word before the
   next one.
3. A word with the CU index of the open CU is the next word of that CU. A
   ninth and later word of one CU is dropped and counts a framing error,
   whether the CU is selected or not.
4. A word with a higher CU index closes the open CU and opens a new one.

A CU is complete when its eighth word arrives. A selected CU that closes with
fewer than eight words, or that is skipped, is erased whole: its 64 soft
values enter the deinterleaver as zeros, and one erased-CU event is counted.
Words do not carry their position in the CU, so a CU that lost any word can't
be trusted in any word. The CIF's last group is sent as soon as the CU at
packed position T - 1 is complete or erased; later words of the CIF are still
checked for framing but belong to no group. When a CIF ends (a new CIF
starts) before that, every selected CU of the old CIF that has not been sent
is sent erased, and the last group is padded. Every group of every CIF is
therefore processed exactly once, so addressing never slips.

A CU is selected if it lies in an enabled subchannel of the applied table,
start <= index < start + size. Its packed position is p = base + index - start,
so kept CUs are packed across subchannel boundaries in CU order.

After ``demod_in_reset`` has been seen high, ``cu_filter`` drops every word up
to the next one with ``sb_cif_start``, closes the CIF in progress as above, and
restarts the deinterleaver with the CIF that this word starts. A reset that
hides a CIF start would otherwise shift every branch pointer by one CIF. After
``fec_rst_n`` (and so after power-up) it also drops every word up to the next
``sb_cif_start``. Dropped words count nothing.

Table changes
-------------

A table is applied at a CIF boundary (``cif_boundary``) if a pending table
exists and differs from the applied one in any field of an enabled
subchannel, or in which subchannels are enabled. Applying it increments
``tab_gen`` (modulo 4) and restarts the deinterleaver with the CIF that
starts. A pending table equal to the applied one is discarded without a
restart, so that software can rewrite the same table while polling status
with no gap in the audio.

Each group carries a generation, a two-bit count of deinterleaver restarts
kept by ``cu_filter``. It advances on every restart: a new table, and the
restart after ``demod_in_reset``. When the word that restarts the
deinterleaver is taken, ``depuncture`` keeps the applied table in a slot of
that generation, one slot for each of the four values. The first group of a
generation reaches ``depuncture`` 15 CIFs later, and ``depuncture`` takes its
working copy from the slot of the row's generation at the first row of every
CIF. A newer table applied in the meantime therefore never reaches the frames
of an older generation. At most three restarts can pass between a word
leaving ``cu_filter`` and its row reaching ``depuncture``, since at most three
groups are held between them, so a slot is never rewritten while its rows are
still on the way. Every later unit takes the subchannel, route and frame
length from the frame's own marks, so a frame in flight finishes under its
own table. ``forney_deint`` drops its lock when the generation of its bytes
changes. Four or more restarts with no CIF delivered in between bring the
generation back to the same value; ``forney_deint`` then keeps its lock across
the gap and loses it only after four missed sync bytes, so up to four packets
after the gap may leave with ``ts_error``.

Time deinterleaver
------------------

Branch b (0 to 15) holds the soft values whose bit index in the logical frame
is b modulo 16. Because a CU holds 64 soft values, that is also the position
in the group modulo 16, so column b of a group is branch b. The transmitter
delays branch b by bitrev4(b) CIFs (EN 300 401, clause 12, time
interleaving); the deinterleaver delays it by d(b) = 15 - bitrev4(b) CIFs, so
every soft value leaves 15 CIFs after it arrived.

.. list-table:: Branch delays and offsets (words)
   :header-rows: 1

   * - b
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - d(b)
     - 15
     - 7
     - 11
     - 3
     - 13
     - 5
     - 9
     - 1
     - 14
     - 6
     - 10
     - 2
     - 12
     - 4
     - 8
     - 0
   * - offset(b)
     - 0
     - 15
     - 22
     - 33
     - 36
     - 49
     - 54
     - 63
     - 64
     - 78
     - 84
     - 94
     - 96
     - 108
     - 112
     - 120

Branch b of group g uses the d(b) words from address 120 g + offset(b). The
branch pointer ptr(b) counts CIFs modulo d(b), so the word of branch b of
group g in a CIF is at

    address = 120 g + offset(b) + ptr(b),   bank = address / 2048,
    word in bank = address mod 2048.

Each access reads the word stored d(b) CIFs earlier and then writes the new
word at the same address, in two cycles. Branch 15 has no storage and passes
straight through. With 336 kept CUs there are 84 groups and 10,080 words:
banks 0 to 3 are full and bank 4 holds 1,888 words.

All pointers advance once at the end of every CIF that has at least one group.
A restart clears the pointers and mutes the output for the 15 CIFs that
refill the buffers: the CIF that restarts and the 14 after it are processed
and stored, but none of their groups is passed on. The mute state is status
bit ``muted``.

Depuncturing
------------

A subchannel's logical frame is its CUs in order, 64 soft values each. The
frame holds, in order, L1 blocks punctured with vector PI1, then L2 blocks
with PI2, L3 with PI3 and L4 with PI4, then the tail, then padding. A block
is 128 mother-code bits (32 trellis steps of four bits, b0 to b3 per step),
taken as four 32-bit sub-blocks each punctured by the 32-bit vector PI, bit
0 of the vector first. A vector bit of 1 takes the next received soft value,
and a 0 inserts an erasure. The tail is 24 mother-code bits (6 steps)
punctured by 1100 1100 1100 1100 1100 1100, 12 received soft values. The
remaining soft values of the frame are padding and are dropped. (EN 300 401,
clause 11.)

Puncturing vector PI (1 to 24) keeps 8 + PI of 32 bits. Its bits, first bit
on the left:

.. list-table::
   :header-rows: 1

   * - PI
     - vector
     - PI
     - vector
   * - 1
     - 1100 1000 1000 1000 1000 1000 1000 1000
     - 13
     - 1110 1110 1110 1100 1110 1100 1110 1100
   * - 2
     - 1100 1000 1000 1000 1100 1000 1000 1000
     - 14
     - 1110 1110 1110 1100 1110 1110 1110 1100
   * - 3
     - 1100 1000 1100 1000 1100 1000 1000 1000
     - 15
     - 1110 1110 1110 1110 1110 1110 1110 1100
   * - 4
     - 1100 1000 1100 1000 1100 1000 1100 1000
     - 16
     - 1110 1110 1110 1110 1110 1110 1110 1110
   * - 5
     - 1100 1100 1100 1000 1100 1000 1100 1000
     - 17
     - 1111 1110 1110 1110 1110 1110 1110 1110
   * - 6
     - 1100 1100 1100 1000 1100 1100 1100 1000
     - 18
     - 1111 1110 1110 1110 1111 1110 1110 1110
   * - 7
     - 1100 1100 1100 1100 1100 1100 1100 1000
     - 19
     - 1111 1110 1111 1110 1111 1110 1110 1110
   * - 8
     - 1100 1100 1100 1100 1100 1100 1100 1100
     - 20
     - 1111 1110 1111 1110 1111 1110 1111 1110
   * - 9
     - 1110 1100 1100 1100 1100 1100 1100 1100
     - 21
     - 1111 1111 1111 1110 1111 1110 1111 1110
   * - 10
     - 1110 1100 1100 1100 1110 1100 1100 1100
     - 22
     - 1111 1111 1111 1110 1111 1111 1111 1110
   * - 11
     - 1110 1100 1110 1100 1110 1100 1100 1100
     - 23
     - 1111 1111 1111 1111 1111 1111 1111 1110
   * - 12
     - 1110 1100 1110 1100 1110 1100 1110 1100
     - 24
     - 1111 1111 1111 1111 1111 1111 1111 1111

Protection profiles
~~~~~~~~~~~~~~~~~~~

The form field selects UEP, EEP-A or EEP-B.

UEP uses the 64 rows of the UEP table of EN 300 401 (clause 11.3.1). The
index field is the row. Each row gives the subchannel size in CUs, L1 to L4
and PI1 to PI4 (a block count of 0 has no vector). The padding is what is
left of the frame after the tail (0, 4 or 8 soft values).

.. list-table:: UEP table (size in CUs, L1 to L4, PI1 to PI4)
   :header-rows: 1

   * - index
     - kbit/s
     - level
     - size
     - L1 L2 L3 L4
     - PI1 PI2 PI3 PI4
   * - 0
     - 32
     - 5
     - 16
     - 3 4 17 0
     - 5 3 2 -
   * - 1
     - 32
     - 4
     - 21
     - 3 3 18 0
     - 11 6 5 -
   * - 2
     - 32
     - 3
     - 24
     - 3 4 14 3
     - 15 9 6 8
   * - 3
     - 32
     - 2
     - 29
     - 3 4 14 3
     - 22 13 8 13
   * - 4
     - 32
     - 1
     - 35
     - 3 5 13 3
     - 24 17 12 17
   * - 5
     - 48
     - 5
     - 24
     - 4 3 26 3
     - 5 4 2 3
   * - 6
     - 48
     - 4
     - 29
     - 3 4 26 3
     - 9 6 4 6
   * - 7
     - 48
     - 3
     - 35
     - 3 4 26 3
     - 15 10 6 9
   * - 8
     - 48
     - 2
     - 42
     - 3 4 26 3
     - 24 14 8 15
   * - 9
     - 48
     - 1
     - 52
     - 3 5 25 3
     - 24 18 13 18
   * - 10
     - 56
     - 5
     - 29
     - 6 10 23 3
     - 5 4 2 3
   * - 11
     - 56
     - 4
     - 35
     - 6 10 23 3
     - 9 6 4 5
   * - 12
     - 56
     - 3
     - 42
     - 6 12 21 3
     - 16 7 6 9
   * - 13
     - 56
     - 2
     - 52
     - 6 10 23 3
     - 23 13 8 13
   * - 14
     - 64
     - 5
     - 32
     - 6 9 31 2
     - 5 3 2 3
   * - 15
     - 64
     - 4
     - 42
     - 6 9 33 0
     - 11 6 5 -
   * - 16
     - 64
     - 3
     - 48
     - 6 12 27 3
     - 16 8 6 9
   * - 17
     - 64
     - 2
     - 58
     - 6 10 29 3
     - 23 13 8 13
   * - 18
     - 64
     - 1
     - 70
     - 6 11 28 3
     - 24 18 12 18
   * - 19
     - 80
     - 5
     - 40
     - 6 10 41 3
     - 6 3 2 3
   * - 20
     - 80
     - 4
     - 52
     - 6 10 41 3
     - 11 6 5 6
   * - 21
     - 80
     - 3
     - 58
     - 6 11 40 3
     - 16 8 6 7
   * - 22
     - 80
     - 2
     - 70
     - 6 10 41 3
     - 23 13 8 13
   * - 23
     - 80
     - 1
     - 84
     - 6 10 41 3
     - 24 17 12 18
   * - 24
     - 96
     - 5
     - 48
     - 7 9 53 3
     - 5 4 2 4
   * - 25
     - 96
     - 4
     - 58
     - 7 10 52 3
     - 9 6 4 6
   * - 26
     - 96
     - 3
     - 70
     - 6 12 51 3
     - 16 9 6 10
   * - 27
     - 96
     - 2
     - 84
     - 6 10 53 3
     - 22 12 9 12
   * - 28
     - 96
     - 1
     - 104
     - 6 13 50 3
     - 24 18 13 19
   * - 29
     - 112
     - 5
     - 58
     - 14 17 50 3
     - 5 4 2 5
   * - 30
     - 112
     - 4
     - 70
     - 11 21 49 3
     - 9 6 4 8
   * - 31
     - 112
     - 3
     - 84
     - 11 23 47 3
     - 16 8 6 9
   * - 32
     - 112
     - 2
     - 104
     - 11 21 49 3
     - 23 12 9 14
   * - 33
     - 128
     - 5
     - 64
     - 12 19 62 3
     - 5 3 2 4
   * - 34
     - 128
     - 4
     - 84
     - 11 21 61 3
     - 11 6 5 7
   * - 35
     - 128
     - 3
     - 96
     - 11 22 60 3
     - 16 9 6 10
   * - 36
     - 128
     - 2
     - 116
     - 11 21 61 3
     - 22 12 9 14
   * - 37
     - 128
     - 1
     - 140
     - 11 20 62 3
     - 24 17 13 19
   * - 38
     - 160
     - 5
     - 80
     - 11 19 87 3
     - 5 4 2 4
   * - 39
     - 160
     - 4
     - 104
     - 11 23 83 3
     - 11 6 5 9
   * - 40
     - 160
     - 3
     - 116
     - 11 24 82 3
     - 16 8 6 11
   * - 41
     - 160
     - 2
     - 140
     - 11 21 85 3
     - 22 11 9 13
   * - 42
     - 160
     - 1
     - 168
     - 11 22 84 3
     - 24 18 12 19
   * - 43
     - 192
     - 5
     - 96
     - 11 20 110 3
     - 6 4 2 5
   * - 44
     - 192
     - 4
     - 116
     - 11 22 108 3
     - 10 6 4 9
   * - 45
     - 192
     - 3
     - 140
     - 11 24 106 3
     - 16 10 6 11
   * - 46
     - 192
     - 2
     - 168
     - 11 20 110 3
     - 22 13 9 13
   * - 47
     - 192
     - 1
     - 208
     - 11 21 109 3
     - 24 20 13 24
   * - 48
     - 224
     - 5
     - 116
     - 12 22 131 3
     - 8 6 2 6
   * - 49
     - 224
     - 4
     - 140
     - 12 26 127 3
     - 12 8 4 11
   * - 50
     - 224
     - 3
     - 168
     - 11 20 134 3
     - 16 10 7 9
   * - 51
     - 224
     - 2
     - 208
     - 11 22 132 3
     - 24 16 10 15
   * - 52
     - 224
     - 1
     - 232
     - 11 24 130 3
     - 24 20 12 20
   * - 53
     - 256
     - 5
     - 128
     - 11 24 154 3
     - 6 5 2 5
   * - 54
     - 256
     - 4
     - 168
     - 11 24 154 3
     - 12 9 5 10
   * - 55
     - 256
     - 3
     - 192
     - 11 27 151 3
     - 16 10 7 10
   * - 56
     - 256
     - 2
     - 232
     - 11 22 156 3
     - 24 14 10 13
   * - 57
     - 256
     - 1
     - 280
     - 11 26 152 3
     - 24 19 14 18
   * - 58
     - 320
     - 5
     - 160
     - 11 26 200 3
     - 8 5 2 6
   * - 59
     - 320
     - 4
     - 208
     - 11 25 201 3
     - 13 9 5 10
   * - 60
     - 320
     - 2
     - 280
     - 11 26 200 3
     - 24 17 9 17
   * - 61
     - 384
     - 5
     - 192
     - 11 27 247 3
     - 8 6 2 7
   * - 62
     - 384
     - 3
     - 280
     - 11 24 250 3
     - 16 9 7 10
   * - 63
     - 384
     - 1
     - 416
     - 12 28 245 3
     - 24 20 14 23

Every row satisfies L1 + L2 + L3 + L4 = 0.75 x bit rate and leaves 0, 4 or 8
soft values of padding. The model checks both for every row. Row 63 (416 CUs)
can never be applied, since the total is limited to 336 CUs.

For EEP the index field holds the protection level minus 1 in its two low
bits. With m the size step of the level, the size must be n x m CUs for an
integer n >= 1, and (EN 300 401, clause 11.3.2):

.. list-table:: EEP profiles
   :header-rows: 1

   * - profile
     - size
     - L1
     - L2
     - PI1
     - PI2
   * - 1-A
     - 12n
     - 6n - 3
     - 3
     - 24
     - 23
   * - 2-A, n = 1
     - 8
     - 5
     - 1
     - 13
     - 12
   * - 2-A, n > 1
     - 8n
     - 2n - 3
     - 4n + 3
     - 14
     - 13
   * - 3-A
     - 6n
     - 6n - 3
     - 3
     - 8
     - 7
   * - 4-A
     - 4n
     - 4n - 3
     - 2n + 3
     - 3
     - 2
   * - 1-B
     - 27n
     - 24n - 3
     - 3
     - 10
     - 9
   * - 2-B
     - 21n
     - 24n - 3
     - 3
     - 6
     - 5
   * - 3-B
     - 18n
     - 24n - 3
     - 3
     - 4
     - 3
   * - 4-B
     - 15n
     - 24n - 3
     - 3
     - 2
     - 1

EEP frames have no padding.

Convolutional code and Viterbi decoder
--------------------------------------

The mother code has constraint length 7 and rate 1/4 (EN 300 401, clause
11.1.1). With a(i) the input bit at step i and a(i-k) = 0 before the start of
a frame, the four output bits of step i are

    x0 = a(i) ^ a(i-2) ^ a(i-3) ^ a(i-5) ^ a(i-6)
    x1 = a(i) ^ a(i-1) ^ a(i-2) ^ a(i-3) ^ a(i-6)
    x2 = a(i) ^ a(i-1) ^ a(i-4) ^ a(i-6)
    x3 = x0

in that order (octal 133, 171, 145, 133). A logical frame of I data bits
(I = 24 x bit rate in kbit/s) is followed by six zero tail bits, so it has
N = I + 6 trellis steps and ends in state 0.

State and trellis
~~~~~~~~~~~~~~~~~

The state after step i is S(i) = {a(i), a(i-1), ..., a(i-5)}, a(i) in bit 5.
A step from state P with input a leads to state {a, P[5:1]}. The two
predecessors of state S are (2S mod 64) and (2S mod 64) + 1; the decision bit
of S is the low bit of the chosen predecessor, and the decoded bit of step i
is S(i)[5].

Branch metric
~~~~~~~~~~~~~

For a soft value s, let s' = -7 when s = -8 and s' = s otherwise. The cost of
hypothesis c for that soft value is 7 - s' for c = 0 and 7 + s' for c = 1, so
an erasure (0) costs 7 either way. The branch metric of a transition is the
sum of the costs of its four code bits, 0 to 56 (6 bits).

Path metrics
~~~~~~~~~~~~

Path metrics are 11-bit unsigned numbers used modulo 2048. At the first step
of a frame the metric of state 0 is 0 and every other state's is 256. Each
step computes, for every state S with predecessors P0 = 2S mod 64 and
P1 = P0 + 1,

    m0 = PM(P0) + BM(P0 -> S),   m1 = PM(P1) + BM(P1 -> S)   (modulo 2048)

and takes m1 (decision 1) if (m1 - m0) modulo 2048 lies in 1024 to 2047,
that is, if m1 is smaller; on a tie it takes m0 (decision 0). No
normalization is needed: after the first six steps the spread of the metrics
is at most 6 x 56 = 336, before that at most 256 + 336, and a comparison
stays correct while the two candidates differ by less than 1024
(336 + 256 + 56 = 648 < 1024). The model asserts the bound on every step.

With ``ACS_UNITS`` units (8, 16 or 32) a step takes 64 / ``ACS_UNITS``
cycles. At 16 units and 87.5 MHz that is 21.875 Mbit/s.

Survivor memory and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 decisions of a step are written as one survivor word: decisions of
states 0 to 31 to the first ``RM_IHPSG13_2P_256x32_c2_bm_bist``, states 32 to
63 to the second, state k in bit k mod 32. The memory holds 256 steps.

Traceback runs on blocks. Steps are numbered from 0 at the start of the frame.
When step t has been decided, with t + 1 a multiple of 64, t + 1 >= 128 and
t < N - 1, a traceback starts at step t in the state with the smallest path
metric after step t and goes back to step t - 127; the decoded bits of steps
t - 127 to t - 64 are delivered. Metrics are compared modulo 2048 as in the
add-compare-select, and of equal metrics the lowest state is taken. A start in
a fixed state needs more than 64 steps to merge with the decoded path at the
punctured rates of up to 8/9, so error-free frames would decode wrongly. When the
last step (t = N - 1) has been decided, a traceback starts at step N - 1 in
state 0, which is exact since the frame is terminated, and goes back to the
first step not yet delivered; the decoded bits of that step up to step N - 7
are delivered, which drops the six tail bits. A traceback at step i reads
the decision d of the current state S and moves to state (2S mod 64) + d.
Bits are delivered in forward order.

Energy dispersal
----------------

The decoded data bits of each logical frame are XORed with a PRBS of
polynomial x^9 + x^5 + 1 (EN 300 401, clause 10), restarted for every
frame: with a 9-bit register r set to all ones at the first bit, each bit
uses p = r[8] ^ r[4] and then shifts r to {r[7:0], p}. The first 16 values of
p are 0000 0111 1011 1110. Bytes are formed from consecutive bits, the first
bit in the most significant position. I is a multiple of 8 for every
profile.

Transport stream path
---------------------

The transport stream subchannel's bytes form one continuous stream across
logical frames.

Forney deinterleaver
~~~~~~~~~~~~~~~~~~~~

The transmitter sends byte j of the stream through branch j mod 12 with a
delay of 17 x (j mod 12) bytes on that branch, the sync byte of every packet
on branch 0 (EN 300 744, clause 4.3.2). The receiver delays branch k by
17 x (11 - k) bytes, 1,122 bytes in all, held two bytes a word in 561 words of
the ``RM_IHPSG13_1P_1024x16_c2_bm_bist``. Each byte is a read of the old byte
and a masked write of the new one, two cycles.

Packet sync works on the received stream, before the deinterleaver, where the
sync byte 0x47 falls every 204 bytes. Out of lock, each byte equal to 0x47
starts a candidate, and a candidate whose bytes at +204 and +408 are also 0x47
gives lock at that third sync byte. In lock, a byte other than 0x47 where a
sync byte is expected is a miss, and four misses in a row drop the lock. Lock
is also dropped when the table generation of the bytes changes, and a new
search starts with the next byte.

Received bytes are numbered j from 0 at the sync byte that gave lock. Byte j
enters branch j mod 12 and leaves at output position
j + 204 x (11 - (j mod 12)). Output position 204q starts packet q, whose
first byte is a delayed sync byte. Packets 0 to 10 hold bytes that were stored
before the lock and are not passed on; packet 11 and later go to the RS
decoder, with ``out_start`` on their first byte. When the lock drops, output
stops at once, and the RS decoder drops a codeword that has fewer than 204
bytes when the next ``out_start`` comes.

RS(204,188) decoder
~~~~~~~~~~~~~~~~~~~

The code is the shortened RS(255,239) code over GF(256) with field
polynomial x^8 + x^4 + x^3 + x^2 + 1 and generator
g(x) = (x + a^0)(x + a^1)...(x + a^15), a = 0x02, the 51 leading zero
bytes left out (EN 300 744, clause 4.3.2). A codeword holds 204 bytes, the
first byte the highest-order coefficient. The decoder computes the 16
syndromes, finds the error locator with Berlekamp-Massey, its roots by Chien
search and the values by Forney's formula. If the length L of the
Berlekamp-Massey register is at most 8 and the locator has exactly L distinct
roots among the 204 positions, the errors are corrected and, if there were any, one corrected packet is counted.
Otherwise the packet is passed unchanged, every byte with ``ts_error``, and
one uncorrectable packet is counted. The 188 data bytes of each codeword leave
on ``ts_*``. The codeword buffer holds two codewords in the
``RM_IHPSG13_2P_256x16_c2_bm_bist``, two bytes a word.

Audio and data output
---------------------

``msc_out`` holds 64 bytes with their tags at 8 and 16 units and 128 at 32
units. A byte that finds it full is dropped and counts an overrun. A traceback
pass delivers its 64 bits on consecutive cycles, a byte every 8 cycles, and
passes come once every 64 steps (256 cycles at 16 units), with a frame's
final job holding up to 122 bits in two passes. For frames of 198 to 16,902 steps decoded back to
back at 16 units, at most 58 bytes leave in any 1,500 cycles (from the pass
schedule of :doc:`viterbi`), against 65 places (64 in the buffer and one on
the port), so ``msc_ready`` may stay low for 1,500 ``clk_fec`` cycles (17 us)
without loss when the buffer is empty as it falls. At 8 units the steps come at half that rate. At 32 units a step
takes 2 cycles, and 198-step frames decoded back to back deliver 24 bytes
every 396 cycles. The bytes that leave in 1,500 cycles are bounded by the
steps decided in that time and in the 453 cycles before it that a step can
wait for its pass and bank (127 steps, a 128-read pass and a bank of 64
bits), (1,500 + 453) / 2 / 8 = 122 bytes, against 129 places.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - words of selected CUs
     - at most 32 + n/40 in n ``clk_demod`` cycles
     - interface contract; a DAB mode I demodulator needs one word every 210
       cycles on average (6,912 words in 24 ms at 65.536 MHz)
   * - deinterleaver words
     - 10,080
     - 84 groups of 120 words for 336 kept CUs
   * - input FIFO
     - 16 words
     - ``cu_filter`` takes one word a cycle while ``tdi_transpose_in`` has
       room, the Viterbi decoder clears a group in at most 912 cycles, and a
       burst of 32 words is at most one group; the proof is in
       :doc:`deinterleaver`
   * - Viterbi cycles a group
     - at most 912 at 16 units
     - 256 soft values at the highest rate 8/9 make 228 steps of 4 cycles
   * - groups at the stated input rate
     - one every 1,709 ``clk_fec`` cycles
     - 32 words x 40 cycles at 65.536 MHz
   * - path metric width
     - 11 bits
     - see Path metrics
   * - branch metric width
     - 6 bits
     - 4 x 14
   * - survivor depth
     - 256 steps
     - a block traceback reads 128 steps while at most 33 new steps are
       written, and the final traceback of a frame at most 128
   * - Forney memory
     - 561 words
     - 17 x (0 + 1 + ... + 11) = 1,122 bytes
   * - msc_out FIFO
     - 64 bytes, 128 at 32 units
     - 1,500 cycles of ``msc_ready`` low

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - SDC period
     - setup uncertainty
     - domain
   * - ``clk_fec``
     - 87.5 MHz
     - 11.428 ns
     - 0.343 ns
     - everything behind the input FIFO
   * - ``clk_demod``
     - 65.536 MHz
     - 15.258 ns
     - 0.458 ns
     - input registers and FIFO write side
   * - ``ring_clk``
     - 20 MHz
     - 50.0 ns
     - 1.500 ns
     - register ring

The clocks are asynchronous to each other. Hold uncertainty is 0.05 ns on
every clock. In the ``shift`` mode all three clocks run at 25 MHz (40 ns,
setup uncertainty 1.2 ns) with ``scan_en`` and ``test_mode`` at 1. There are
ten scan chains, eight in ``clk_fec`` and one each in ``clk_demod`` and
``ring_clk``, each inside one clock domain.

Timing derates at every corner and in both modes: cells 0.95 early and 1.113
late (5% on-chip variation times 1.06 for end-of-life aging), nets 0.95 and
1.05. The aging factor applies to macro arcs too.

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage ``reset_sync`` in that domain. ``test_mode``
bypasses the synchronizers. The FIFO pointers and their synchronized copies
are cleared only while both ``demod_rst_n`` and ``fec_rst_n`` are low, through
two more reset synchronizers, one in each domain. A reset of one side alone
therefore never moves a pointer that the other side is reading; the read side
discards the words written before it. The entries' clock gates open for
reset only while both sides are in reset, and not in a ``demod_rst_n``
alone, because the read side still takes words in the two or three
``clk_fec`` cycles before its synchronizer shows the reset. The two resets must overlap for at
least four ``clk_demod`` cycles when both are asserted, because a shorter
overlap can clear one pointer and not the other. The effects of each reset at
the ports, and their minimum lengths, are in :doc:`interface`.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``clk_demod``
     - ``clk_fec``
     - FIFO write pointer (Gray), demodulator reset state, overflow flag
     - two-stage synchronizers
   * - ``clk_fec``
     - ``clk_demod``
     - FIFO read pointer (Gray), decoder reset state
     - two-stage synchronizers
   * - ``clk_demod``
     - ``clk_fec``
     - FIFO entries
     - qualified by the synchronized write pointer
   * - ``ring_clk``
     - ``clk_fec``
     - table request, status request
     - two-stage synchronizers
   * - ``ring_clk``
     - ``clk_fec``
     - table (116 bits)
     - qualified by the synchronized request, held until acknowledged
   * - ``clk_fec``
     - ``ring_clk``
     - table acknowledge, reload request, status acknowledge
     - two-stage synchronizers
   * - ``clk_fec``
     - ``ring_clk``
     - status snapshot (138 bits)
     - qualified by the synchronized acknowledge, held until the request
       drops

The table transfer is a four-phase handshake. The ring side raises
``xfer_req`` with the table on ``xfer_table`` and holds both until it sees
``xfer_ack``. ``cfg_sync`` copies the table into a staging register when it
sees the synchronized request, and only if the request is still high four
cycles later copies it on to the pending register and raises ``xfer_ack``.
A ``ring_rst_n`` that clears the ring-side table while it is being captured
drops the request within that window, so a torn table is never pending.

Timing plan
-----------

The clock is set by the deinterleaver SRAMs. Their read data arrives 9.05 ns
after the clock at the slow corner, 10.07 ns with the late derate, against
11.43 - 0.34 = 11.09 ns available. Each bank therefore captures read data in
its own register, placed against its pin edge with nothing in between, and
the five-way bank multiplexer works from those registers in the next cycle.
Address, enables and write data reach each bank from a request register in
that bank's ``tdi_bank``, so the one-cycle fan-out across the L ends at
registers, not at macro pins. The SRAM inputs need 0.85 to 1.0 ns of hold at
the slow corner with a sharp clock edge, and up to 1.38 ns (``A_ADDR``) at
the 0.6 ns clock slew limit, so every SRAM clock pin is tapped about 0.8 ns
ahead of its interface registers and hold buffers make up the rest; the read
path gains the tap. With a 0.6 ns clock slew the read data arrives 9.17 ns
after the clock, 10.21 ns derated.

The ACS recursion closes in one cycle by definition: a path-metric register,
the shuffle multiplexer, an adder, a comparator and a select back to a
register. The units and the path metrics are placed as one cluster. Traceback
reads survivor data straight from the macros (5.3 ns, 5.9 ns derated) into a
64-to-1 multiplexer and the state register.

Known weaknesses
----------------

These cases are understood and not handled in the design.

* Four or more restarts with no CIF delivered between them bring the
  generation back to the same value, and ``forney_deint`` keeps its lock
  across the gap until four sync bytes are missed. Up to four packets after
  the gap can leave, all with ``ts_error``.
* ``vit_decoder`` alone hangs when two frames in a row are abandoned by a
  ``step_first`` in mid-frame, since their survivor steps are never freed.
  ``depuncture`` never does that; only a reset abandons a frame.
* A single word with a corrupted, lower CU index and no CIF flag is taken as
  a CIF start (the rule that covers a lost flag), so the branch pointers
  advance once too often and 14 CIFs of output mix data of two CIFs without a
  mute.
* ``fifo_overflow`` is set in ``clk_demod`` and shown in ``clk_fec``; how a
  decoder reset alone clears it while the input side's flag stays set is
  given in :doc:`deinterleaver` and has no run of its own.
* The status snapshot is not refreshed while ``fec_rst_n`` is low, and the
  first read-back after ``ring_rst_n`` may show the snapshot taken before it.
* The 8-bit and 16-bit counters saturate and are cleared only by
  ``fec_rst_n``.
* The FIFO pointer clear needs the two resets to overlap by four
  ``clk_demod`` cycles; a shorter overlap is an integration error.

Floorplan
---------

The outline, macro and pin placement, and power grid are described with their
derivation in :doc:`implementation`.
