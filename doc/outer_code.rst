Outer code units
================

The transport stream path consists of three units in ``clk_fec``. ``forney_deint``
finds the packet sync in the byte stream of the transport stream subchannel
and undoes the convolutional interleaving. ``rs_decoder`` stores each
204-byte codeword, decodes it and sends its 188 data bytes on as one burst.
``ts_out`` registers them onto the ``ts_*`` ports. The algorithms and the
sync rules are those of :doc:`specification` (Transport stream path).

Bytes reach ``forney_deint`` from ``descramble`` with no backpressure. The
Viterbi decoder delivers at most one bit a cycle, so two bytes are always at
least 8 cycles apart. At 16 ACS units the average is one byte every 32
cycles. Both units need less than that (see Rates).

Forney deinterleaver
--------------------

Memory layout
~~~~~~~~~~~~~

Branch k (0 to 11) delays its bytes by 17 x (11 - k) visits. It is held as
11 - k rows of 17 bytes, and branch 11 has no storage. The rows of all
branches are numbered in one sequence, so branch k starts at row
R(k) = 11k - k(k - 1)/2 and the 66 rows hold 1,122 bytes.

.. list-table:: First row of each branch
   :header-rows: 1

   * - k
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
   * - R(k)
     - 0
     - 11
     - 21
     - 30
     - 38
     - 45
     - 51
     - 56
     - 60
     - 63
     - 65
   * - rows
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1

Byte j after lock enters branch k = j mod 12. Its byte address is

    a = 17 x (R(k) + row(k)) + column,   word = a / 2,   lane = a mod 2,

where ``column`` = (j / 12) mod 17 is shared by all branches and ``row(k)``
counts packets modulo 11 - k. Lane 0 is bits 7:0 of the word. The addresses
run from 0 to 1,121, that is words 0 to 560 of the
``RM_IHPSG13_1P_1024x16_c2_bm_bist``. Every visit of branch k reads the byte
stored 17 x (11 - k) visits earlier and writes the new byte in its place with
the write mask of its lane. ``row(k)`` is not cleared at lock, since any
starting point of a circular buffer gives the same delay.

The address is formed in two register stages from the counters. The first
adds R(k) and row(k), the second multiplies by 17 as a shift and an add and
adds the column. After the counters change, the address is valid from the
third cycle on.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - register
     - range
     - meaning
   * - ``branch``
     - 0 to 11
     - j mod 12, in search the phase mod 12
   * - ``column``
     - 0 to 16
     - (j / 12) mod 17, so (``branch``, ``column``) = (0, 0) marks a sync
       position
   * - ``row[k]``
     - 0 to 10 - k
     - packets seen by branch k, modulo its number of rows
   * - ``packet``
     - 0 to 11
     - packets since lock, held at 11
   * - ``misses``
     - 0 to 3
     - consecutive sync misses in lock
   * - ``locked``, ``first_pass``
     -
     - lock state, and the first 204 bytes of a search
   * - ``last_gen``
     - 0 to 3
     - table generation of the previous byte

Every control register has the asynchronous reset. After reset the unit is
out of lock, in the first pass of a search, with ``last_gen`` = 0.

Byte sequence
~~~~~~~~~~~~~

A byte is taken in ``IDLE`` on ``byte_valid`` and then passes through a fixed
sequence. The macro reads in ``READ`` and writes in ``WRITE``, two of its
cycles for each byte. Its read data is registered in ``CAPTURE`` after a lane
select and nothing else, because the access takes 7.1 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - cycle
     - state
     - action
   * - 0
     - ``IDLE``
     - byte held, generation and sync checked
   * - 1
     - ``READ``
     - macro read of the byte's word (search count or old byte)
   * - 2
     - ``CAPTURE``
     - read data registered
   * - 3
     - ``WRITE``
     - masked write of the new byte, or write of the new search count, output
       registered, counters advance
   * - 4
     - ``STORE``
     - only for the byte that gives lock: it is written into branch 0

``out_valid``, ``out_data`` and ``out_start`` are high for one cycle, in cycle 4
of the byte's sequence. Bytes of branch 11 skip the macro and leave as they
came. The byte that drops the lock on a fourth miss ends in cycle 0 with no
access and no output.

Packet sync
~~~~~~~~~~~

Out of lock, the unit keeps for each of the 204 phases of the stream a 2-bit
count of sync bytes (0x47) in a row at that phase, saturating at 2. The counts
live in the same macro at word 512 + 16 x ``column`` + ``branch``, which the
deinterleaver does not need while it is out of lock. Each byte is then a read
of its phase's count and a write of the new one. A byte equal to 0x47 whose
count is already 2 is the third sync byte of a candidate and gives lock. In
the first 204 bytes of a search the counts read are taken as 0, so nothing
left from an earlier search or from the deinterleaver is ever used. The words
512 to 560 are shared with branches 8 to 10. This is harmless because after a
lock every slot is written before its byte is passed, and a new search
ignores what it reads in its first pass.

The byte that gives lock is byte j = 0. Out of lock the address stages hold
the address of branch 0 and column 0, so this byte is written into branch 0
in ``STORE`` right after its search access. The counters then start with
j = 1.

In lock, a byte at a sync position (j mod 204 = 0) other than 0x47 is a miss.
A sync byte clears ``misses``. The fourth miss in a row drops the lock, that
byte is neither stored nor passed, and the search starts with the next byte.

A byte whose ``byte_gen`` differs from that of the byte before drops the lock,
and the search starts with that byte, which is the first byte of the new
table's stream. A change of generation out of lock restarts the search in
the same way.

Output
~~~~~~

Output position j is the byte read from branch j mod 12 in the sequence of
input byte j, so positions follow the input one for one. Position j carries
input byte j - 204 x (11 - (j mod 12)). Packets 0 to 10 after lock are not
passed. From packet 11 on every byte is passed, and the first byte of each
packet (j mod 204 = 0) carries ``out_start``. A lost lock stops the output at
once, mid-packet if a generation change caused it.

Reed-Solomon decoder
--------------------

Codeword buffer
~~~~~~~~~~~~~~~

The ``RM_IHPSG13_2P_256x16_c2_bm_bist`` holds two codewords of 102 words, at
word addresses ``{half, index / 2}``, each word holding byte 2i in bits 7:0 and
byte 2i + 1 in bits 15:8. Port A writes and port B reads.

A byte with ``in_start`` starts a codeword at index 0 in the current write
half. Even bytes wait in a register, and each odd byte writes the pair. Bytes
that arrive with no codeword open (after a complete codeword, or after reset)
are ignored. A codeword cut short by ``in_start`` is dropped, since the new
one is written over it in the same half. The 204th byte completes the
codeword, hands its half to the decoding engine and switches the write half.
The engine reads only the other half, so the two ports never meet on one
address.

Decoding engine
~~~~~~~~~~~~~~~

The engine works on one codeword at a time with two general GF(256)
multipliers, one squarer and constant multipliers for the syndromes and the
Chien search. All polynomial registers are shift registers, so each has one
clock gate.

.. list-table:: Engine phases
   :header-rows: 1
   :widths: 20 22 58

   * - state
     - cycles
     - work
   * - ``IDLE``
     - 1
     - the cycle that writes the last byte sets Lambda = 1, B = 1, gamma = 1
   * - ``SYNDROME_READ``
     - 1
     - read of word 0
   * - ``SYNDROME``
     - 204
     - one byte a cycle into the 16 syndromes
   * - ``DISCREPANCY``
     - 9 a round, 16 rounds
     - delta of round r
   * - ``UPDATE``
     - 9 a round, 16 rounds
     - Lambda and B of round r
   * - ``OMEGA``
     - 72
     - Omega_0 to Omega_7, 9 cycles each
   * - ``CHIEN``
     - 256
     - one evaluation a cycle
   * - ``INVERT``
     - 7 a data root
     - error value
   * - ``OUTPUT_READ``
     - 1
     - read of word 0
   * - ``OUTPUT``
     - 188
     - one data byte a cycle, corrected

``OMEGA`` and ``CHIEN`` are skipped when the register length L after
Berlekamp-Massey is 0 or above 8.

Syndromes
  S_i = r(a^i), i = 0 to 15, by Horner's rule over the bytes in order,
  S_i <- S_i a^i + r_m, the first byte being the coefficient of x^203.

Berlekamp-Massey
  The inversionless form is used (D. V. Sarwate and N. R. Shanbhag,
  "High-speed architectures for Reed-Solomon decoders", IEEE Transactions
  on VLSI Systems, 2001). For r = 0 to 15, with S_j = 0 for j < 0:

      delta = sum over i = 0..8 of Lambda_i S_(r-i)

      Lambda <- gamma Lambda + delta x B

  If delta is nonzero and 2L <= r, then B <- Lambda (the old one),
  gamma <- delta and L <- r + 1 - L. Otherwise B <- x B.

  Lambda and B are kept as 9 coefficients, rotated through position 0, one
  coefficient a cycle. A coefficient of degree 9 or more can only be lost
  once L exceeds 8, and L never falls, so the truncation never changes a
  codeword that is corrected. Lambda is scaled by a nonzero constant against
  the textbook locator, which changes neither its roots nor the error values.

Evaluator
  Omega_k = sum over i = 0..k of Lambda_i S_(k-i), k = 0 to 7, with the
  discrepancy datapath.

Chien search
  Byte m (0 to 203) is at degree 203 - m, so its locator root is
  x = a^-(203-m) = a^(m+52). The registers start at x = a^0, and each cycle
  coefficient k of Lambda and of Omega is multiplied by a^k. The byte index
  counter starts at 204 and wraps from 255 to 0 at x = a^52, so it counts
  byte m while x = a^(m+52). The 52 evaluations before that lie outside the
  shortened code and are never counted.

Error values
  With the first root a^0, the error value at a root x is
  e = Omega(x) / Lambda_odd(x), Lambda_odd being the odd-degree part of
  Lambda. The division is formed as Omega(x) Lambda_odd(x)^254. The root's
  cycle loads Omega(x) and Lambda_odd(x)^2, and each of the next 7 cycles
  multiplies by the current power and squares it, which gives the exponent
  2 + 4 + ... + 128 = 254. Values are found only for roots in data bytes
  (m <= 187), and the search waits for them. Parity roots are counted with no
  value.

Error list
  Up to 8 entries of byte index and value, shifted in as they are found and
  therefore in byte order. The output reads the entry at ``list_pointer``,
  which the search counts down from 8 and the output counts up on each
  correction.

A codeword is corrected if L <= 8 and the search finds exactly L roots among
the 204 byte positions. The result is then a codeword within L bytes of the
one received, which is bounded-distance decoding to 8 errors. Otherwise it is
uncorrectable and is passed as received with ``out_error``. Because a
polynomial has no more roots than its degree, and its degree is at most L, L
roots also mean that the locator has degree L. A locator whose degree is
below L is uncorrectable even if all its roots lie in the codeword.

Output and events
~~~~~~~~~~~~~~~~~

The 188 data bytes leave on 188 consecutive cycles. ``out_start`` is high on
the first, and ``out_error`` on every byte of an uncorrectable codeword. In the
cycle of the first byte, ``ev_corrected`` pulses for a codeword with at least
one corrected error (parity bytes included), and ``ev_uncorrectable`` for an
uncorrectable one. A codeword with no errors gives neither.

.. list-table:: Timing after the cycle that takes the last byte
   :header-rows: 1

   * - event
     - cycles, at most
   * - first data byte on ``out_*``
     - 880
   * - last data byte on ``out_*``
     - 1,067
   * - engine back in ``IDLE``
     - 1,066

The figures hold for a codeword with eight errors in data bytes. Each data
error fewer saves 7 cycles, and a codeword with L = 0 or L above 8 skips
``OMEGA`` and ``CHIEN`` as well, 328 cycles.

Register banks
~~~~~~~~~~~~~~

Each bank has its own ``clock_gate`` with ``scan_en`` as test enable and loads
in every cycle of its gated clock.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - bank
     - bits
     - enabled in
   * - write count, half, open flag, even byte
     - 18
     - a byte taken
   * - byte index
     - 8
     - ``SYNDROME_READ``, ``SYNDROME``, end of ``OMEGA``, Chien steps,
       ``OUTPUT_READ``, ``OUTPUT``
   * - syndromes
     - 128
     - ``SYNDROME``
   * - Lambda
     - 72
     - engine start, ``DISCREPANCY``, ``UPDATE``, ``OMEGA``, Chien steps
   * - B and its last coefficient
     - 80
     - engine start, ``UPDATE``
   * - Omega
     - 64
     - end of each ``OMEGA`` round, Chien steps
   * - accumulator (delta, Omega_k, error value)
     - 8
     - ``DISCREPANCY``, ``OMEGA``, a data root, ``INVERT``
   * - factor (gamma, then the divisor's squares)
     - 8
     - engine start, a length change, a data root, ``INVERT``
   * - error list
     - 128
     - last cycle of ``INVERT``
   * - ``out_data``
     - 8
     - ``OUTPUT``

Transport stream output
-----------------------

``ts_out`` registers ``ts_valid``, ``ts_start``, ``ts_error`` and ``ts_data``
one cycle after the decoder's ``out_*``, with ``ts_start`` and ``ts_error``
qualified by valid. ``ts_data`` holds between bytes and is cleared by reset.
The unit has no ``scan_en`` port, so it uses plain enables, as does
``forney_deint``.

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - quantity
     - value
     - derivation
   * - ``forney_deint`` byte spacing
     - at least 6 cycles
     - the byte that gives lock takes 5 cycles, and the next byte's read
       needs the address 3 cycles after the counters change
   * - ``rs_decoder`` codeword spacing
     - at least 1,067 cycles
     - the engine must be in ``IDLE`` when the next codeword completes
   * - fastest codeword arrival
     - 1,632 cycles
     - 204 bytes at one byte every 8 cycles (one bit a cycle)
   * - codeword arrival at 16 ACS units
     - 6,528 cycles
     - 204 bytes x 32 cycles
   * - codeword buffer
     - 204 of 256 words
     - two codewords of 102 words, one written while the other is decoded
   * - deinterleaver memory
     - words 0 to 560
     - 1,122 bytes, two a word
   * - search counts
     - 204 words within 512 to 779
     - one word for each (``column``, ``branch``)
   * - latency, ``forney_deint``
     - 4 cycles
     - input byte to ``out_valid``
   * - latency, ``ts_out``
     - 1 cycle
     -

Timing
------

The longest register-to-register path of ``rs_decoder`` runs from the round
and step counters through the index subtraction, the 16-to-1 syndrome
multiplexer and a GF(256) multiplier into the accumulator and the last Omega
coefficient, about 22 levels of two-input gates. Read data from the codeword
buffer (5.2 ns at the slow corner) passes a lane select and the syndrome
update or the output correction. In ``forney_deint`` the longest logic path
is the row addition of the first address stage (about 18 levels), and the
macro read is registered after the lane select.
