Depuncturer and byte output
===========================

Three units sit on either side of the Viterbi decoder. ``depuncture`` turns
the deinterleaved rows of a CIF into trellis steps of the rate-1/4 mother
code, one logical frame after another. ``descramble`` removes the energy
dispersal from the decoded bits and packs them into bytes. ``msc_out`` buffers
the audio and data bytes for the ``msc_*`` port. The algorithms are those of
:doc:`specification` (Depuncturing, Protection profiles, Energy dispersal,
Audio and data output). This document gives the microarchitecture, the timing
of each interface in cycles and the sizes.

Depuncturer
-----------

Structure
~~~~~~~~~

A row of 16 soft values enters a two-row buffer. The head row is the one being
consumed, and the next row is loaded behind it as soon as that slot is free. A
step reads up to four values from the head row at ``position_in_row``, and
because that position is at most 15, a step that runs past the end of the head
row needs at most the first three values of the next row. The two rows
therefore form a 19-value window, and a step that straddles two rows costs no
extra cycle as long as the next row is present.

.. list-table:: Depuncturer registers
   :header-rows: 1

   * - bank
     - bits
     - loads when
     - reset
   * - head row (values, CIF start, generation)
     - 67
     - the head is free and a row is present
     - no
   * - next row
     - 67
     - the head is busy and the next slot is empty
     - no
   * - table copy (enable, size, form, index, route, base, generation)
     - 114
     - the first row of a new generation reaches the head
     - enable and generation only
   * - divider (remainder, shifted divisor, quotient)
     - 26
     - every cycle of the division
     - no
   * - EEP n of the four subchannels
     - 28
     - the last cycle of each subchannel's division
     - no
   * - frame profile (L2 to L4, PI2 to PI4, route, end position)
     - 43
     - the profile cycle
     - end position only
   * - block walker (phase, blocks left, step, PI, tail, first)
     - 24
     - the profile cycle and every step sent
     - yes
   * - step register (``step_soft`` and marks)
     - 23
     - every step sent
     - yes

Each bank has its own ``clock_gate`` with ``scan_en`` as test enable, eight in
all. The control registers outside these banks (``state``, the row valid
flags, ``table_loaded``, ``divide_count``, ``frame_subch``,
``position_in_row`` and ``step_valid``) are narrower than eight bits, use
plain enables and are reset.

Frame sequence
~~~~~~~~~~~~~~

.. list-table:: Depuncturer states
   :header-rows: 1

   * - state
     - cycles
     - action
   * - ``IDLE``
     - 1 per head row
     - takes a new table, starts a frame or drops the head row
   * - ``DIVIDE``
     - 32
     - computes n for each of the four subchannels
   * - ``PROFILE``
     - 1
     - loads the frame's block counts and vectors
   * - ``FRAME``
     - one per step
     - sends the steps of the frame

In ``IDLE`` the unit looks at the head row. If it starts a CIF
(``row_cif_first``) and its generation differs from that of the table copy,
or no table has been copied since reset, ``tab_*`` and the row's generation
are copied and the division starts. Otherwise the packed position of the row
is 0 for the first row of a CIF and, after a frame, the end of that frame
(base plus size of its subchannel). The enabled subchannel of the copy whose
``tab_base`` equals that position owns the next frame. If there is one, its
row number is kept in ``frame_subch`` and the profile cycle follows. If there
is none, the head row is dropped. This drops the padding rows of CUs
``tab_total`` to 4G - 1 at the end of a CIF, one a cycle, and every row that
arrives after reset before the first CIF start. ``row_cif_last`` and
``tab_total`` are not needed for this and are not used.

The copy is used only by this unit. A frame that has started always ends under
the copy it started with, because a new copy is taken only in ``IDLE`` and only
with the first row of a CIF.

EEP frames need n = size / m, where m is the size step of the protection level
(12, 8, 6, 4 for EEP-A, 27, 21, 18, 15 for EEP-B). A restoring divider computes
n after every copy, one subchannel after another. Each takes eight cycles: one
to load the size and m x 64, and seven to find the quotient bits from 64 down
to 1. The result is shifted into the n register. UEP rows are divided too, and
their result is not used.

Profile and block walker
~~~~~~~~~~~~~~~~~~~~~~~~

In the profile cycle the subchannel's form, index and n select L1 to L4 and
PI1 to PI4. UEP rows come from ``uep_table``, a 64-row ROM of the table in
:doc:`specification`. EEP profiles come from n by shifts and adds, with the
EEP-2A profile for n = 1 as its own case. L1 and PI1 go straight into the
walker, and L2 to L4 with their vectors wait in the profile bank.

The walker counts steps in a block (0 to 31), blocks left in the phase after
the current one, and the phase (L1 to L4). At the end of a phase it moves to
the next phase whose count is not 0, and after L4, or at the first count of 0,
to the tail. The tables never have a non-zero count after a zero one. The
tail is six steps that take two values each, which is exactly what PI 8 does
to every step, so the tail runs as steps 26 to 31 of one more block under PI 8.

Every vector of the specification has the same form in each of its eight
groups of four bits: 1000, 1100, 1110 or 1111, so a step always takes its
values into b0 first and sets the rest to 0. With q = (PI - 1) div 8 and
r = (PI - 1) mod 8, step j of each group of eight steps (j = 0 to 7) takes

    1 + q + (1 if bitrev3(j) <= r, else 0)

values. The vector table fills the eight steps in the order 0, 4, 2, 6, 1, 5,
3, 7, which is bitrev3. The unit computes the count from this rule, and the
testbench's reference takes the vectors as printed.

When the tail's last step is sent, the rest of the head row is dropped. The
padding of a UEP frame (0, 4 or 8 values) always lies in the frame's last
row, so the next frame starts at the next row.

Interface timing
~~~~~~~~~~~~~~~~

``row_ready`` is high whenever the next-row slot is empty. It does not depend
on ``row_valid`` or ``step_ready`` in the same cycle. ``step_valid`` and the
step outputs come from registers, and they hold while ``step_valid`` is high
and ``step_ready`` is low. A new step is loaded in the cycle in which the
previous one is taken, so the unit sends one step a cycle for as long as the
decoder takes them and rows arrive.

.. list-table:: Depuncturer latencies (edges counted from the edge that takes the row)
   :header-rows: 1

   * - case
     - first ``step_valid``
   * - first row of a frame into an empty buffer
     - edge 3
   * - the same row with a new generation
     - edge 36
   * - next frame in the same CIF, after the last step of a frame is sent
     - 2 cycles without a step
   * - padding rows at the end of a CIF
     - 1 cycle each

At 8 or 16 ACS units the decoder takes a step every 8 or 4 cycles, so the two
cycles between frames are hidden. At 32 units one step time is lost per frame.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - derivation
   * - blocks left in a phase
     - 10
     - L1 is at most 24 x 22 - 3 = 525 (EEP-4B at 330 CUs)
   * - L2 and L3 in the profile
     - 8
     - L2 is at most 171 (EEP-2A with n = 42, EEP-4A with n = 84), L3 at most
       250 (UEP row 62)
   * - L4
     - 2
     - at most 3
   * - n
     - 7
     - at most 84 (EEP-4A at 336 CUs)
   * - packed position
     - 9
     - base plus size is at most 336
   * - divisor
     - 11
     - 27 x 64 = 1,728

The row buffer holds two rows. One row lasts at least four steps, since a
step takes at most four values, and the buffer refills a slot in the cycle
after it empties.

The unit relies on the table rules of :doc:`interface`. Every valid
subchannel's profile uses exactly its CUs except for the padding, so frames
start and end on CU boundaries. A profile that did not fit its size would run
into the next frame's rows.

Descrambler
-----------

The PRBS register ``prbs`` shifts on every valid bit. On a bit with
``bit_first`` the register value used is all ones instead of the stored one,
so each frame restarts the sequence without a separate cycle. The descrambled
bit is ``bit_value`` XOR (r[8] XOR r[4]).

A three-bit counter and a seven-bit shift register pack the bits. On the
eighth bit ``byte_valid`` is high for one cycle after the edge that takes that
bit, with the byte in ``byte_data``, the first bit in bit 7. ``byte_first``
marks the first byte of a frame and ``byte_last`` is ``bit_last`` of the
eighth bit. ``byte_subch``, ``byte_route`` and ``byte_gen`` are those of the
eighth bit. The byte outputs hold between bytes, and bytes leave at most once
every eight cycles.

The counter is not restarted by ``bit_first``, because every frame holds a
multiple of eight bits. The unit has no ``scan_en`` and uses plain enables.

Audio and data output
---------------------

``msc_out`` holds bytes with their tag, ``{byte_subch, byte_data}``, in a
64-entry FIFO of flops, each entry on its own ``clock_gate``, with seven-bit
read and write pointers. The entry at the read pointer is copied into the port
registers ``msc_data`` and ``msc_tag`` when the FIFO is not empty and the port
register is free (``msc_valid`` low, or high with ``msc_ready``). The port
registers have their own ``clock_gate``.

A byte with ``byte_valid`` in cycle c is written at the end of that cycle and
can be on the port from cycle c + 2. ``msc_valid`` stays high until a cycle
with ``msc_ready``, and ``msc_data`` and ``msc_tag`` hold until then.

The FIFO has ``DEPTH`` entries, 64 at 8 and 16 units and 128 at 32 units
(set in ``baguala_fec``), and one more byte waits on the port. A byte is
dropped when all entries are occupied at the edge that would write it, even
if an entry is freed on that edge. Each dropped byte gives one cycle of
``ev_overrun``, in the cycle after the edge. With one byte every 32 cycles
(16 units) or 16 cycles (32 units) from an empty buffer, ``msc_ready`` can
stay low for 2,048 cycles without a drop. In reset ``msc_valid``, ``msc_data``, ``msc_tag`` and ``ev_overrun``
are 0.

Timing
------

The longest logic in these units is, in order:

1. In ``depuncture``, the profile cycle: the subchannel multiplexer from
   ``frame_subch``, the UEP ROM or the EEP arithmetic, and the PI decrement
   into the profile and walker banks.
2. In ``depuncture``, the step path: the count from ``pi_code`` and the step,
   the five-bit sum with ``position_in_row``, the straddle test, ``emit``,
   and from it the enables of the row buffer, walker and step register gates.
3. In ``msc_out``, the read pointer through the 64-to-1 multiplexer into the
   port registers. Each read pointer bit fans out to the whole multiplexer and
   is buffered in layout.

The ``msc_ready`` input reaches only the pop decision and the enable of the
port register gate, a few gates after its 4.6 ns input delay.
