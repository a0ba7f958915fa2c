Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked step by step. A second round of
cases was worked on the plan later. Each row gives the failing case, its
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
     - run ``profiles`` (35 + 96 CUs)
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
     - runs ``reset_demod``, ``reset_fec``, ``reset_all``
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
     - run ``table_change`` (each refused table, the others keep decoding)
   * - R8
     - The table was copied at a CIF boundary up to 24 ms after the strobe;
       a ring reset in that window applied an empty table, and a second
       strobe gave a field half old and half new.
     - serious
     - request and acknowledge into a pending register at the strobe; the
       ring side is busy until acknowledged
     - run ``table_change`` (second strobe, ring reset in the window)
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
