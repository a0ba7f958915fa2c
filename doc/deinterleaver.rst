Input side and time deinterleaver
=================================

The input side takes soft-bit words from the demodulator in ``clk_demod``,
carries them into ``clk_fec`` through ``sb_fifo`` and keeps the CUs of the
applied table in ``cu_filter``. The time deinterleaver turns each group of
four kept CUs into sixteen branch words in ``tdi_transpose_in``, delays branch
b by d(b) = 15 - bitrev4(b) CIFs in five single-port banks under the control
of ``tdi_ctrl`` and ``tdi_bank``, and turns the branch words back into rows in
stream order in ``tdi_transpose_out``. The algorithms are those of
:doc:`specification`. This chapter gives the pipelines, the cycle timing of
each interface, the sizes and the rules that the specification leaves to the
units.

All cycle numbers are ``clk_fec`` cycles unless a ``clk_demod`` cycle is
named. "The end of cycle n" is the rising edge that closes it, where registers
take the values computed in cycle n.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - function
     - storage
   * - ``sb_fifo``
     - input registers, Gray-pointer FIFO, reset and overflow crossings
     - 16 x 43 bits, 43-bit input register
   * - ``cu_filter``
     - framing, selection and packing, erasure of missing CUs
     - input register, one command, ``fw_*`` register, table copy
   * - ``tdi_transpose_in``
     - rows in, branch words out, three group slots
     - 16 x 16 soft values
   * - ``tdi_ctrl``
     - branch pointers, addresses, bank requests, mute
     - 15 pointers, request and column registers
   * - ``tdi_bank`` (x5)
     - request and read-data registers at the macro pins
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
   * - ``tdi_transpose_out``
     - branch words in, rows out
     - 16 x 16 soft values, one row register

When nothing waits, a kept word is on ``fw_*`` two edges after the edge that
takes it from the FIFO, and the first row of a group is offered 37 cycles
after the cycle in which ``tdi_transpose_in`` takes the group's last word.

Input FIFO
----------

Write side
~~~~~~~~~~

``sb_data``, ``sb_cif_start`` and ``sb_cu_index`` are registered on every
``clk_demod`` edge with ``sb_valid`` high, in a 43-bit register on its own
clock gate, and ``sb_valid`` is registered beside them. On the next edge the
word is written into entry ``write_bin[3:0]`` and the write pointer advances,
unless the FIFO is full or the decoder is in reset. Each of the 16 entries
has its own clock gate.

The decoder's reset state (``rst_fec_n``) reaches the write side through a
``sync_2ff``. While it shows the decoder in reset, words are dropped and the
overflow flag is held clear. A word that finds the FIFO full is dropped and
sets the flag. The flag lives in ``clk_demod`` and is shown in ``clk_fec``
through a ``sync_2ff`` that ``rst_fec_n`` clears, so it stays set until the
next decoder reset. Full is the usual Gray comparison of the write pointer
with the read pointer synchronized into ``clk_demod``.

Read side
~~~~~~~~~

The write pointer crosses into ``clk_fec`` through a five-bit ``sync_2ff``
and the read pointer crosses back the same way. ``rd_valid`` is high when the
synchronized write pointer differs from the read pointer and no flush is in
progress. ``rd_data`` is entry ``read_bin[3:0]``, read combinationally, so a
word is taken on the edge where ``rd_valid`` and ``rd_ready`` are both high.
``rd_valid`` depends on registers only.

``demod_in_reset`` is the demodulator's reset state (``rst_demod_n``) through
a ``sync_2ff`` in ``clk_fec``, inverted.

Flush after a reset
~~~~~~~~~~~~~~~~~~~

Words written before a reset of either side are discarded on the read side.
Without this, a CIF start that was sent before a reset and read after it
would restart the deinterleaver at a CIF in front of the gap that the reset
made. While ``demod_in_reset`` is high, and in the first cycle after
``rst_fec_n`` rises, the read side pops every word it sees and records the
synchronized write pointer as the flush point. It then pops words without
presenting them until the read pointer reaches that point.

The flush point covers every old word, and no new word falls before it. A
new word is written at least two ``clk_demod`` cycles after ``rst_demod_n``
rises, so its pointer change is seen in ``clk_fec`` after ``demod_in_reset``
has fallen. The write side stops within three ``clk_demod`` cycles of
``rst_fec_n`` falling and starts again no sooner than two ``clk_demod``
cycles after it rises, and the decoder reset lasts at least ten ``clk_fec``
cycles. The pointers themselves are cleared only by ``wr_ptr_rst_n`` and
``rd_ptr_rst_n``, which need both resets.

CU filter
---------

Pipeline
~~~~~~~~

``cu_filter`` has three registers in line, each holding one word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - register
     - content
   * - input
     - the word last taken from the FIFO
   * - command
     - fill with erased words up to position ``cmd_final``, then send the
       held data word there, or an erased word with ``fw_cu_bad``
   * - ``fw_*``
     - the word offered to ``tdi_transpose_in``

The decision logic works on the input register against a copy of the table.
A word of an unselected CU, an index above 863 and a ninth word are dropped
in one cycle and need no command, so they never wait behind the emitter
unless a kept word is ahead of them. A kept word needs a free command
register. Positions are linear word indexes in the CIF, 8p + w for word w of
packed CU p, and the emitter counts them in ``emit_index``.

The emitter loads ``fw_*`` whenever it is empty or taken. It sends zero words
while ``emit_index`` is below ``cmd_final``, with ``fw_cu_bad`` on each word
7, and then the command's own word. ``fw_cif_first`` and ``fw_restart`` go
with linear index 0, ``fw_cif_last`` with index 8T - 1, after which
``emit_index`` returns to 0. ``fw_gen`` is driven on every word.

Word handling
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - word
     - action
   * - index above 863
     - dropped whole with its ``sb_cif_start``, framing error, open CU
       unchanged
   * - ``sb_cif_start``, or index below the open CU
     - start a CIF (below counts a framing error)
   * - index of the open CU, ninth or later
     - dropped, framing error
   * - index of the open CU, kept
     - command to its next word
   * - new index, kept
     - command to word 0 of its position; the fill erases the rest of an
       incomplete open CU and any skipped positions
   * - new index, not kept, open CU kept and incomplete
     - command that erases the rest of the open CU
   * - anything else
     - dropped

A CU can be opened only once in a CIF, since a lower index starts a new one,
so an incomplete CU is filled from its last received word and erased whole.
One ``ev_erased_cu`` pulse goes with each ``fw_cu_bad`` word, one
``ev_framing`` pulse with each framing error.

CIF boundary
~~~~~~~~~~~~

A CIF start takes four cycles. In cycle c - 1 the word is seen and, if the
CIF in progress still has words to send, a command that erases everything up
to position 8T - 1 is issued. ``cif_boundary`` is high in cycle c.
``tab_*`` are read in cycle c + 2 into the table copy (start, end = start +
size and base - start for each subchannel, T and 8T - 1). The word is handled
in cycle c + 3 as the first word of the new CIF. Commands already issued
carry the old CIF's values, so the emitter finishes the old CIF while the new
one starts.

The new CIF restarts the deinterleaver when ``tab_gen`` has changed since the
last CIF start, or when the start ends the wait for a CIF start after a
reset. Each restart advances ``restart_gen``, the two-bit generation that
``fw_gen`` carries and that ``rst_fec_n`` clears. A CIF with T = 0 sends no
word, and a restart that falls on it is sent with the next CIF that has
CUs.

The last group of a CIF closes with the last word of CU T - 1, or when a
higher index or a CIF start closes that CU. Padding CUs are not sent.
``fw_cif_last`` marks the last word of CU T - 1, and ``tdi_transpose_in``
erases the CUs after it. A CIF therefore puts 8T words on ``fw_*``.

Demodulator reset
~~~~~~~~~~~~~~~~~

When ``demod_in_reset`` is seen high the input register is emptied, the CIF
in progress is closed at once with erasures, and words are dropped up to the
next one with ``sb_cif_start`` and an index of 863 or below, which starts a
CIF and restarts the deinterleaver. Closing at once lets the decoder work off
the erased remainder while the demodulator looks for the next CIF. Dropped
words count nothing. After ``rst_fec_n`` the filter waits for a CIF start in
the same way, with an empty table and generation 0.

Input transpose
---------------

Array and slots
~~~~~~~~~~~~~~~

The array holds 16 x 16 soft values. A group is written one word (half a
row) at a time and read one column (a branch word) at a time. Each group
has an orientation and an offset. Row r of the group is stored in line
(r + 4 x offset) mod 16, which is a grid row when the orientation is 0 and a
grid column when it is 1. A column read picks the line, rotates it back by
the offset and zeroes the rows of CUs marked erased.

Three slots describe the groups in the array.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - slot
     - group
   * - read
     - complete, offered on ``group_valid`` until ``group_done``
   * - pending
     - a complete short group waiting for the read slot
   * - write
     - the group being written

A short group is the last group of a CIF with fewer than four CUs. After a
full group the next group takes the other orientation and offset 0, so its
row r goes into line r, which the read of column r of the group before it
frees. After a short group the next group keeps the orientation and moves
its offset past the CUs the short group used, so it fills the lines that
group never used.

Write rule
~~~~~~~~~~

``fw_ready`` is high when the write slot is not complete and the line of its
next row is free. A line is free when the read slot is empty or released in
this cycle, or the read slot group has the other orientation and the line is
below ``col_sel``, or it has the same orientation and did not use the line,
and when no pending group uses it. A group completes with its word 31, or
with the word carrying ``fw_cif_last``, which also marks the CUs after it as
erased. A complete group moves to the read slot in the same edge if that
slot is free, or to the pending slot if it is short, and the next group
starts at once.

Column read
~~~~~~~~~~~

``col_data`` is a register on a clock gate enabled by ``group_valid``. It
holds column ``col_sel`` of the read slot group from the cycle after
``col_sel`` is presented. ``tdi_transpose_in`` relies on ``tdi_ctrl`` for
the write rule. ``col_sel`` is 0 while no group is read, it rises through the
columns in order, and it passes column b only after ``tdi_ctrl`` has used
``col_data`` of column b.

Control
-------

Group sequence
~~~~~~~~~~~~~~

``tdi_ctrl`` starts a group in a cycle where it is idle, ``group_valid`` is
high and either ``out_ready`` is high or the group is muted. The next cycle
is step 0. Branch b is read at the end of step 2b and written at the end of
step 2b + 1, so one request leaves per cycle and a group takes 30 requests.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - step
     - action
   * - before 0
     - ``col_sel`` = 0, pointers cleared on a restart, branch 0 sum formed
   * - 2b, b = 0 to 14
     - read request of branch b; ``col_sel`` = b during steps 2b - 1 and 2b
   * - 2b + 1
     - write request of branch b with ``col_data``, sum of branch b + 1 formed
   * - 2b + 4
     - read data of branch b in ``bank_rdata``, five-way select into
       ``out_col_data``
   * - 2b + 5
     - ``out_col_valid`` for branch b, written by ``tdi_transpose_out``
   * - 30
     - ``bank_req`` cleared after the last write
   * - 31
     - ``group_done``; branch 15 taken from ``col_data`` into
       ``out_col_data``; pointers advance after the last group of a CIF
   * - 33
     - last column (branch 14) with ``out_last_col``

The next group can start in the cycle after step 31. Its first column
reaches ``tdi_transpose_out`` after the last column of the group before it.
When the muted CIFs after a restart are processed, groups follow each other
every 33 cycles.

Addresses and pointers
~~~~~~~~~~~~~~~~~~~~~~

The address of branch b is 120 g + offset(b) + ptr(b), formed as a 7-bit sum
offset(b) + ptr(b) in the cycle before the read and a 14-bit addition to the
group base in the read cycle. Bits 13 to 11 select the bank, one-hot in
``bank_req``, and bits 10 to 0 go to ``bank_addr``. The group base is 0 for
the first group of a CIF and grows by 120 for each group. A pointer counts
from 0 to d(b) - 1 and advances once at the end of each CIF that has groups.
Branch 15 has no pointer and no storage.

Mute
~~~~

A restart sets the mute count to 15. Each CIF end with a count above zero
lowers it by one, and the groups of a CIF are muted while the count is above
zero, so the restart CIF and the 14 after it are stored but not sent to
``tdi_transpose_out``. ``muted`` is high while the count is above zero and
after reset.

Banks
-----

Each ``tdi_bank`` registers the request in the cycle it is presented: memory
enable, write enable and read enable as separate flops, the address when its
``req`` is high and the write data when it writes. These registers drive the
macro pins directly. The macro performs the access on the next edge, and the
read-data register loads the macro output on every edge, with nothing in
between. Because the macro holds its output until its next read, the
register keeps a read's word until that bank's next read, from the third
edge after the request left ``tdi_ctrl``. No bank reads and writes in the
same cycle.

Output transpose
----------------

Each branch word is written into its own 64-bit column bank on a clock gate.
``col_ready`` falls with the first column of a group and rises in the cycle
after row 15 has moved into the row register. Rows are loaded into the row
register in order, one whenever it is empty or taken, and row r holds soft
value r of every column. ``row_cif_first`` goes with row 0 of a group
written with ``out_cif_first``, ``row_cif_last`` with row 15 of one written
with ``out_cif_last``.

Interface timing
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - interface
     - timing
   * - ``sb_*`` to FIFO
     - word registered on the ``clk_demod`` edge, written on the next one,
       first shown on ``rd_valid`` two or three ``clk_fec`` edges later
   * - FIFO to ``cu_filter``
     - taken on the edge with ``rd_valid`` and ``rd_ready``; ``rd_ready``
       depends on the decision for the word in the input register
   * - ``cu_filter`` to ``tdi_transpose_in``
     - ``fw_*`` registered, taken on the edge with ``fw_valid`` and
       ``fw_ready``; a kept word reaches ``fw_*`` two edges after it left
       the FIFO
   * - ``cif_boundary`` to ``tab_*``
     - pulse in cycle c, table read in c + 2, first word handled in c + 3
   * - ``tdi_transpose_in`` to ``tdi_ctrl``
     - ``group_valid`` from the cycle after the group's last word;
       ``col_data`` one cycle after ``col_sel``; ``group_done`` releases on
       its edge
   * - ``tdi_ctrl`` to banks
     - request registered in ``tdi_bank`` one edge after it leaves
       ``tdi_ctrl``, read data in ``bank_rdata`` from the third edge
   * - ``tdi_ctrl`` to ``tdi_transpose_out``
     - ``out_col_*`` registered, one column at most per cycle, sideband with
       every column
   * - ``tdi_transpose_out`` to ``depuncture``
     - row register, taken on the edge with ``row_valid`` and
       ``row_ready``; row 0 is offered two cycles after the last column is
       written

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - item
     - size
     - derivation
   * - FIFO
     - 16 x 43 bits
     - 32 data, 10 index and 1 CIF start bit; depth from the proof below
   * - words waiting before ``tdi_transpose_in``
     - 19
     - 16 FIFO entries and the three ``cu_filter`` registers
   * - input and output arrays
     - 256 x 4 bits each
     - one group, 64 soft values in each of four CUs
   * - bank words
     - 10,080
     - 84 groups of 120 words; banks 0 to 3 full, bank 4 holds 1,888
   * - mute
     - 15 CIFs
     - the longest delay, d(0) = 15

FIFO sizing
-----------

The FIFO does not overflow under these conditions.

1. Every window of n ``clk_demod`` cycles holds at most 32 + n/40 words sent,
   counting words of unselected CUs that are sent, because they wait behind
   a kept word like any other.
2. The decoder takes all 16 rows of a group within 910 cycles of the first
   one being offered, and the rows of a last group with s CUs of data
   within 228 s + 32 cycles. Rows of padding CUs are taken at one per cycle.
3. Every selected CU is sent whole, CIF starts are the 24 ms apart of a DAB
   CIF, and the next CIF start after a ``demod_rst_n`` comes at least 947
   cycles per group still open in the interrupted CIF after it (0.91 ms at
   most).

Latencies
~~~~~~~~~

The proof uses three figures from the pipeline above. The word that
completes a group is sampled on a
``clk_demod`` edge t0 and written one ``clk_demod`` cycle later. It shows on
``rd_valid`` within three ``clk_fec`` edges of the write, and the group's row
0 is offered 40 cycles after that, so at most 1 ``clk_demod`` + 43 cycles
after t0. When ``tdi_transpose_out`` frees its array, the FIFO pops a waiting
word three cycles later. That pop reaches the write side's full check within
three ``clk_demod`` cycles.

Blocked write slot
~~~~~~~~~~~~~~~~~~

Words wait in front of ``tdi_transpose_in`` for long only when
``tdi_transpose_out`` holds group k and the read slot holds group k + 1,
complete and waiting. The other waits are short. A CIF start costs four
cycles, and the write slot follows the column reads at one word per cycle.
A short group goes to the pending slot, so the group after it does not stop.
The FIFO drains one word per cycle, faster than the 0.749 words per cycle
that ``clk_demod`` can bring.

If k + 1 is a full group, the words of k + 2 wait until the array frees and
the pop reaches the write side. That takes at most 1 + 3 ``clk_demod`` + 43 +
910 + 3 cycles, 720.1 ``clk_demod`` cycles, so a word sampled at t0 + 721 or
later finds the entry free. The 721 cycles from t0 to t0 + 720 hold at most
32 + 721/40 words, that is 50. Group k's last word and the 32 words of k + 1
are among them, so at most 17 words of k + 2 wait, against 19 places.

If k + 1 is short with s CUs, group k + 2 writes its first 4(4 - s) rows into
the lines that k + 1 never used and waits for the rest until ``group_done``
of k + 1, 30 cycles later than above, so until t0 + 742.6 ``clk_demod``
cycles. The 743 cycles up to then hold at most 50 words, so at most
49 - 8s words wait, against 19 + 8(4 - s) places. Both cases leave two words
of margin.

Chains
~~~~~~

If k itself waited behind k - 1, the window grows by the decoder time of
each group in the chain plus 37 cycles of ``tdi_ctrl`` and transpose, while
the words of those groups leave the count. With condition 2 a group of W
words adds at most (28.5 W + 69) / 53.4 = 0.534 W + 1.3 words to the window
and removes W, so a chain only lowers the number waiting.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect on these units
   * - ``rst_demod_n``
     - clears the input registers, drops words; the decoder flushes old
       words, closes the CIF in progress and restarts at the next CIF start
       sent after the reset
   * - ``rst_fec_n``
     - clears every ``clk_fec`` register and the overflow status; the write
       side drops words until it has seen the release through its
       ``sync_2ff`` and takes the first word on the second ``clk_demod`` edge
       after the second ``clk_fec`` edge after ``fec_rst_n`` rises
   * - both
     - also clear both pointers and both pointer synchronizers

Wide data registers (FIFO entries, arrays, column and row registers, bank
request and read-data registers, command data) have no reset. They are read
only under a valid that is reset. Muted CIFs read bank words that were never
written, so the banks' unknown start values never reach
``tdi_transpose_out``.

Decisions
---------

The specification leaves these points to the units. They are listed here as
the units implement them.

* Padding CUs are not sent from ``cu_filter``. ``fw_cif_last`` closes the last
  group on the last word of CU T - 1, and ``tdi_transpose_in`` erases the CUs
  after it. With padding words on ``fw_*``, a CIF end followed by a burst of
  the next CIF overruns the FIFO inside the input bound.
* ``col_sel`` is 0 while ``tdi_ctrl`` reads no group and rises through the
  columns in order. ``tdi_transpose_in`` takes the lines below ``col_sel`` as
  read.
* Words sent before a reset of either side are flushed from the FIFO, so
  that the restart after a ``demod_rst_n`` falls on a CIF start sent after
  it.
* The words lost at a ``demod_rst_n`` are those that ``cu_filter`` has not
  taken when it sees ``demod_in_reset``, the word in its input register and
  the words still in the FIFO. A CIF start among them is lost too.
* After ``demod_in_reset`` the CIF in progress is closed at once, not at the
  next CIF start.
* A restart that falls on a CIF with no CUs advances the generation at once
  and is sent to ``tdi_ctrl`` with the next CIF that has CUs.
* ``muted`` is high from reset until 15 CIFs after the first restart.
* The input bound counts every word sent, and the decoder's time for a short
  last group is bounded as in condition 2 of the FIFO sizing.
