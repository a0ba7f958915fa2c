Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked step by step. A second round of
cases was worked on the plan later, and a third review of the changed
plan (FIFO reset scheme, restart generation, status counters) followed. A
fourth review covered the block traceback's start in the best state and the
output buffer sized by ``ACS_UNITS``. Each row gives the failing case, its
severity, the fix now in :doc:`specification` or :doc:`interface`, and the
test or run that covers it. Run names are those of the testbench
(``+test=NAME``, see :doc:`verification`) or of the flow and sign-off.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The deinterleaver delayed branch b by bitrev4(b) CIFs, the
       transmitter's rule, so bits 0 and 1 of one frame left 16 CIFs apart
       and every output frame mixed 16 logical frames. The storage still
       summed to 120 words a group, so no figure showed it.
     - serious
     - branch b is delayed 15 - bitrev4(b) CIFs; branch 15 has no storage
     - stimulus from a transmitter-side interleaver written from EN 300 401;
       run ``r1_branches`` follows one soft value of each branch through 15
       CIFs; the model's self-test fails on the inverted delay
   * - R2
     - With CU 0 unselected and left out, a flag tied to the first word of a
       CIF never came, the branch pointers never advanced and no table was
       ever applied.
     - serious
     - the flag marks the first word sent; a falling CU index starts a CIF and
       counts a framing error
     - run ``framing`` (CU 0 left out, a dropped flag)
   * - R3
     - A 54-CU subchannel left a last group of two CUs that was never sent,
       so the frame never ended.
     - serious
     - the last group of a CIF closes at packed position T - 1 and is padded
       with erasures
     - run ``workload`` (35 + 96 CUs among its four rows)
   * - R4
     - A table change at the CIF boundary sent the end of a frame still in
       the decoder to the new route, or depunctured it with the new pattern.
     - minor
     - each group carries its table generation; later units switch on the
       first group of the new one
     - run ``table_change`` (route and protection change of the last
       subchannel)
   * - R5
     - With one FIFO side reset alone, the other side saw a pointer jump and
       replayed old entries or flagged a false overflow.
     - serious
     - the pointers clear only while both sides are in reset; a side reset
       alone drops words and masks overflow (see also case 2 below)
     - runs ``reset_demod`` and ``reset_fec`` (alone and together)
   * - R6
     - A reset or overflow mid-CIF lost a group, whose slots were read back
       later as stale data at full confidence.
     - serious
     - every group of every CIF is processed once; missing soft values enter
       as erasures and are counted
     - runs ``reset_demod`` and ``overflow``
   * - R7
     - A subchannel at EEP-4A from CU 850 with 20 CUs passed the rules, its
       frame never ended and the shared decoder stalled.
     - serious
     - size at least 1, start + size at most 864, size suited to the
       protection
     - run ``table_rules`` (each refused table, the others keep decoding)
   * - R8
     - The table was copied at a CIF boundary up to 24 ms after the strobe;
       a ring reset in that window applied an empty table, and a second
       strobe gave a field half old and half new.
     - serious
     - request and acknowledge into a pending register at the strobe; the
       ring side is busy until acknowledged
     - runs ``table_rules`` (second strobe while busy) and ``reset_ring``
       (ring reset swept through the handshake)
   * - R9
     - Turned banks had their Metal4 supply pins parallel to the Metal5
       straps and never got a via.
     - serious
     - no macro is turned
     - floorplan check in CI; unconnected-supply check of the flow; ``grid``
       in sign-off
   * - R10
     - A bank's pin edge faced another bank across 60 um gaps with no rows.
     - serious
     - two bank rows face a logic band, with 200 um pockets
     - floorplan check in CI; placed timing of the read path
   * - R11
     - SRAM address hold of 0.97 ns at the slow corner against about 0.35 ns
       from a register beside the pin.
     - minor
     - SRAM clock pins tapped about 0.8 ns ahead of their interface
       registers
     - hold slack at both corners in sign-off

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Every strobe re-applied the table, so software that rewrote the same
       table while polling status muted the audio for 360 ms each time.
     - serious
     - a pending table equal to the applied one is discarded with no restart
     - run ``table_change`` (same table written again while decoding)
   * - C2
     - ``demod_rst_n`` cleared the FIFO read pointer asynchronously while
       ``cu_filter`` was reading, so it could capture a mixture of entries
       and close a CIF early.
     - serious
     - a reset of one side never touches the other side's registers; the
       pointers clear only while both resets are low, each released by its
       own domain's synchronizer
     - runs ``reset_demod`` and ``reset_fec`` in each cycle of a transfer;
       ``crossings`` in sign-off
   * - C3
     - ``ring_rst_n`` just before ``clk_fec`` loaded the pending table left
       a torn, unchecked table active.
     - serious
     - ``cfg_sync`` captures into a staging register and keeps it only if
       the request is still high four cycles later
     - run ``reset_ring`` in each cycle of the handshake
   * - C4
     - A ``demod_rst_n`` that hid a CIF start left the branch pointers one
       CIF behind, so 15 CIFs of output mixed two frames with no mute.
     - serious
     - after every ``demod_rst_n`` the decoder waits for the next
       ``sb_cif_start``, restarts the deinterleaver there and mutes 15 CIFs
     - run ``reset_demod`` (a reset spanning a CIF start)
   * - C5
     - A dropped word shifted the rest of its CU into wrong bit positions at
       full weight, since words carry no position.
     - serious
     - a CU that closes with fewer than eight words is erased whole
     - runs ``framing`` and ``overflow``

Third round
-----------

The plan as changed by the first two rounds was reviewed again, by reading
it against the requirements. Faults that held are listed with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Four restarts inside one mute window bring the two-bit generation back
       to the value that ``depuncture`` already holds, so it kept the old
       table for the new packing.
     - serious
     - ``depuncture`` copies the table at every CIF from a slot kept for
       each generation. ``forney_deint`` still keeps its lock across such a
       gap until four sync bytes are missed; listed as a known weakness in
       :doc:`specification`.
     - runs ``table_change`` and ``reset_demod``; the wrapped case has no run
   * - S2
     - A table applied at the boundary right after a one-group CIF reached
       ``tab_*`` about 30 cycles before that CIF's first row reached
       ``depuncture``, which then took the newer table.
     - serious
     - the table of a generation is kept when the restarting word is taken
     - run ``table_change`` (two tables in one CIF)
   * - S3
     - The 16-word FIFO could overflow while ``tdi_transpose_in`` held a
       group and the decoder was busy.
     - serious
     - the input transpose keeps a pending slot for a short last group and
       the bound counts every word; the proof of 17 waiting words against 19
       places is in :doc:`deinterleaver`
     - runs ``workload`` (at the bound) and ``framing``
   * - S4
     - Left-out CUs cost the decoder their time although the bound counted
       only words sent, so a run of one-word CIFs overflowed any FIFO.
     - serious
     - a selected CU left out counts as eight words at the next word
     - run ``framing`` (one-word CIF, then a paced burst)
   * - S5
     - Traceback delivers a byte every 8 cycles in a pass, so 64 bytes did
       not cover 2,048 cycles of ``msc_ready`` low.
     - serious
     - the specification now gives 1,500 cycles, derived from the pass
       schedule
     - run ``overflow`` holds ``msc_ready`` low 2,048 of every 2,176 cycles
       at the sustained rate; the 1,500-cycle worst case has no run
   * - S6
     - Read literally, a one-sided reset cleared the synchronized copy of
       the other side's pointer.
     - serious
     - the pointers and their copies are cleared only by the combined reset
     - runs ``reset_demod`` and ``reset_fec``
   * - S7
     - Two resets overlapping for 50 ps gave a runt on the combined pointer
       clear.
     - serious
     - the two resets must overlap for four ``clk_demod`` cycles when both
       are asserted (integration rule)
     - no run; an integration rule
   * - S8
     - The byte port has no frame mark, so a sink that loses bytes in an
       overrun loses frame alignment.
     - serious
     - none: the requirements fix the byte port as data, valid, ready and
       tag; frames are delimited by length and tag, and every lost byte is
       counted in ``msc_overruns``
     - run ``overflow`` (lost bytes equal overruns)
   * - S9
     - Two frames abandoned by a ``step_first`` in mid-frame leave the
       Viterbi decoder's survivor window full for good.
     - serious
     - none in the RTL: ``depuncture`` closes every frame with ``step_last``
       before the next ``step_first``, and only a reset abandons a frame
     - no run reaches it; a weakness of ``vit_decoder`` alone
   * - S10
     - The goal of 21.8 Mbit/s in decoded bits is missed for frames below
       about 73 kbit/s, because the six tail steps count as busy time.
     - minor
     - the goal is measured on the workload, whose frames are long enough;
       busy time has one definition, that of :doc:`viterbi`
     - run ``workload``
   * - M1-M13
     - Thirteen minor points: 912 cycles a group, the name of the
       generation, ``cu_filter`` waiting two cycles for ``tab_*``, a
       pre-reset CIF start still in the FIFO, a corrupted lower CU index
       splitting a CIF, a ring reset 3.5 cycles after the staging copy, the
       reload request's form, the overflow crossing, the snapshot age in
       reset, counters cleared only by reset, the word window after
       ``fec_rst_n``, the survivor read and write in one cycle, and SRAM hold
       at a slow clock edge.
     - minor
     - M1 to M4, M7, M11, M12 and M13 are settled in :doc:`specification`,
       :doc:`interface` and the unit documents; M6 is answered by giving both
       outcomes; M5, M8, M9 and M10 are listed under known weaknesses in
       :doc:`specification`
     - runs ``framing``, ``reset_demod``, ``reset_ring``, ``reset_fec``;
       hold at sign-off

Fourth round
------------

The changed sections of :doc:`specification`, :doc:`viterbi` and
:doc:`interface` were reviewed against the requirements, with the schedules
worked cycle by cycle at 8, 16 and 32 units. The tie and modulo rule of the
best state, the pass timing after stalls, frame ends and resets, and the
output buffer at 32 units held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - The best-state tree compared the metrics of a cycle in one cycle,
       four levels of 11-bit modulo comparison and select at 16 units and
       five at 32, about 13 and 16 ns against 10.9 ns.
     - serious
     - a register after every second level and after the last, so the best
       state comes in cycle S + 1 after the step (S = 2 at 8 and 16 units, 3
       at 32) and a block job's first bit R + S + 6 cycles after it
     - placement timing of run 022; runs ``error_free`` and ``workload`` at
       8, 16 and 32 units
   * - V2
     - The survivor depth of a final job queued 33 to 64 steps after a block
       job was given as below 130 slots, but that job no longer waits and
       holds up to 162.
     - minor
     - the case is given on its own in :doc:`viterbi`; DAB frames have j = 6
     - none needed, the bound of 256 holds
   * - V3
     - The output derivation spoke of a last pass of 122 bits, while every
       pass fits one 64-bit bank.
     - minor
     - a frame's final job holds up to 122 bits in two passes
     - none needed
   * - V4
     - The interface still gave a 64-byte buffer and one byte every 32
       cycles at every unit count.
     - minor
     - buffer size and average rate given per ``ACS_UNITS``
     - run ``msc_stall`` at 32 units
   * - V5
     - The reset list of :doc:`viterbi` named no register of
       ``vit_best_state``.
     - minor
     - its flags are reset, its metric registers are written before every
       read
     - run ``reset_fec``
   * - V6
     - Frames of 12 steps at 16 units can already queue a fifth job, and the
       figure at 32 units was missing.
     - minor
     - 12 steps or fewer at 16 units, about 25 at 32
     - none needed, a full queue only holds the next step back
   * - V7
     - The 1,500-cycle rule assumed an empty buffer, but a sink that raises
       ``msc_ready`` for one cycle between stalls drains one byte per 1,501
       cycles.
     - minor
     - the rule holds when ``msc_valid`` is low in the cycle in which
       ``msc_ready`` falls
     - run ``msc_stall``, whose stalls start where ``msc_valid`` was low at
       8, 16 and 32 units, though the bench does not check it
