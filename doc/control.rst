Register ring and table transfer
================================

The control path has two units. ``ring_regs`` runs on ``ring_clk`` and holds
the block's 256-bit segment of the register ring, checks each table offered
with a strobe, keeps the configuration registers and a copy of the status.
``cfg_sync`` runs on ``clk_fec``. It takes an accepted table through a staging
and a pending register into the applied table that the decoder reads, applies
it at a CIF boundary, counts the status events and gives the ring side a
snapshot of the status on request. The rules and outcomes seen at the ports
are those of :doc:`interface`.

A ``ring_clk`` cycle is written T (50 ns at 20 MHz) and a ``clk_fec`` cycle
Tf (11.43 ns). "The edge" of a cycle is the rising edge that closes it.

Ring register map
-----------------

Software shifts the segment in and out most significant bit first, through
``ring_in`` and ``ring_out``, one bit per ``ring_clk`` edge with
``ring_strobe`` low. An edge with ``ring_strobe`` high does not shift. It
offers the configuration fields as a table and loads the segment with
read-back.

The fields, their positions and their values after reset are those of the
segment map in :doc:`interface`, which is read from ``doc/ring_map.csv``. The
rules that a table must meet, and what happens when requests meet, are
given there too.

A table is written as follows:

1. Shift the 256-bit segment in. Read-only bits may hold anything.
2. Strobe for one edge.
3. Shift 256 bits out, which may be the next segment in. The bits read are
   the segment loaded at the strobe: the configuration after the strobe,
   ``busy``, ``table_error`` and the status.
4. ``busy`` at 1 with ``table_error`` at 0 and the configuration read back
   equal to the table means the table was taken. ``busy`` at 1 with the
   configuration unchanged means that the strobe came while an earlier
   transfer was still open, and the table must be offered again.

A strobe with ``ring_strobe`` held for several edges offers the read-back
configuration again on every edge after the first, which is always a valid
table. It is taken again once ``busy`` has cleared and is then discarded in
``clk_fec`` at the boundary, since it equals the table already pending or
applied.

ring_regs
---------

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 20 46

   * - register
     - bits
     - clock
     - loads
   * - ``segment``
     - 256
     - ``clk``
     - every edge out of reset, shift or read-back
   * - ``config_table``
     - 116
     - gate ``u_gate_config``
     - on a strobe that accepts a table
   * - ``status_copy``
     - 138
     - gate ``u_gate_status``
     - when ``stat_req`` and the synchronized ``stat_ack`` are both high
   * - ``table_error``
     - 1
     - ``clk``
     - on a strobe while not busy
   * - ``xfer_req``
     - 1
     - ``clk``
     - see the transfer below
   * - ``stat_req``
     - 1
     - ``clk``
     - every edge
   * - three ``sync_2ff``
     - 3 x 2
     - ``clk``
     - ``xfer_ack``, ``reload_req`` and ``stat_ack`` from ``clk_fec``

Every register is cleared by ``rst_n`` (the synchronized ``ring_rst_n``),
so the segment neither shifts nor takes a strobe in reset and ``ring_out``
is 0. ``ring_out`` is ``segment[255]``, straight from its flop.
``config_table`` holds subchannel s in bits 29s + 28 to 29s, the same layout
as ``xfer_table`` and as the slices of ``tab_*``.

Strobe
~~~~~~

``busy`` is ``xfer_req`` or the synchronized ``xfer_ack``. It therefore stays
high until the acknowledge has dropped again, so a new table never starts
a transfer before the previous four-phase exchange is complete. On an edge
with ``ring_strobe`` high:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - effect of the edge
   * - ``busy``
     - configuration and ``table_error`` unchanged
   * - not busy, table valid
     - ``config_table`` takes bits 255:140, ``table_error`` clears,
       ``xfer_req`` rises
   * - not busy, table refused
     - configuration unchanged, ``table_error`` set

The read-back loaded by the same edge is the configuration after the edge,
``busy`` as it is after the edge (``xfer_req`` after the edge or the
synchronized acknowledge), ``table_error`` after the edge and
``status_copy`` as it was before the edge.

Table check
~~~~~~~~~~~

The check is combinational on the segment and settles within the 50 ns
cycle. Each row has its own ``uep_size_rom``, which gives the subchannel
size of the 64 UEP rows (EN 300 401, clause 11.3.1). The EEP steps are
tested on the 9-bit size by residues: each bit is weighted by its power of
two modulo the divisor and the small sum is compared with the multiples of
the divisor that it can reach.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - profile
     - step
     - test
   * - EEP-A level 1
     - 12
     - residue 3 and bits 1:0 zero
   * - EEP-A level 2
     - 8
     - bits 2:0 zero
   * - EEP-A level 3
     - 6
     - residue 3 and bit 0 zero
   * - EEP-A level 4
     - 4
     - bits 1:0 zero
   * - EEP-B level 1
     - 27
     - residue 27
   * - EEP-B level 2
     - 21
     - residues 3 and 7
   * - EEP-B level 3
     - 18
     - residue 9 and bit 0 zero
   * - EEP-B level 4
     - 15
     - residues 3 and 5

Row ends are ``start + size`` in 11 bits. Two enabled rows overlap when each
starts below the other's end, tested for all six pairs. The total is the
11-bit sum of the enabled sizes, and the route rule tests that at most one
bit of ``enable & route`` is set.

Transfer and reload
~~~~~~~~~~~~~~~~~~~

``xfer_req`` rises on an edge that is not busy and either accepts a table or
sees the synchronized ``reload_req`` high. In the second case the current
configuration is sent again. A reload and an accepting strobe on one edge
start one transfer, of the new table. ``xfer_req`` falls on the edge that
sees the synchronized ``xfer_ack`` high. ``xfer_table`` is
``config_table``, which only an accepting strobe changes, and that needs
``busy`` low. The table is therefore stable from the rise of ``xfer_req``
until the acknowledge has dropped, except in a ring reset.

Status copy
~~~~~~~~~~~

``stat_req`` is registered as not (synchronized ``stat_ack`` or synchronized
``reload_req``). With ``reload_req`` low this is the four-phase request: it
rises when the acknowledge is low and falls when it is seen high, on the
same edge that loads ``status_copy`` from ``stat_data``. A reload means that
``clk_fec`` was reset, and the request is then held low so that ``cfg_sync``
sees it low before it answers again (see Resets).

cfg_sync
--------

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - register
     - bits
     - clock
     - loads
   * - ``stage``
     - 116
     - gate ``u_gate_stage``
     - at the capture start, not reset
   * - ``below``
     - 12
     - gate ``u_gate_window``
     - every cycle of the capture window, not reset
   * - ``pending``, ``pending_base``, ``pending_total``
     - 161
     - gate ``u_gate_pending``
     - at the commit, not reset
   * - ``applied``, ``applied_base``, ``applied_total``
     - 161
     - gate ``u_gate_applied``
     - when a different table is applied, reset to 0
   * - ``stat_data``
     - 138
     - gate ``u_gate_hold``
     - at a snapshot, not reset
   * - counters
     - 136
     - one gate each
     - on their event, reset to 0
   * - control
     - 12
     - ``clk``
     - ``capturing``, ``window``, ``xfer_ack``, ``reload_req``,
       ``pending_valid``, ``apply_due``, ``tab_gen``, ``stat_armed``,
       ``stat_ack``, the sticky overflow
   * - two ``sync_2ff``
     - 2 x 2
     - ``clk``
     - ``xfer_req`` (resets to 0) and ``stat_req`` (resets to 1)

Storage that is not reset is only read while a control register qualifies
it. Every clock gate of the two units opens while its domain is in reset,
as ``clock_gate`` does with its ``rst_n``, except the gate of ``stat_data``.
That gate has ``rst_n`` tied high, so ``stat_data`` keeps its value through a
reset and the ring side never samples it while it changes.

Capture window
~~~~~~~~~~~~~~

Cycle c is the one whose edge starts the capture. It starts when the
synchronized request is high, no capture is running and ``xfer_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - action
   * - c
     - ``stage`` takes ``xfer_table``, ``capturing`` rises
   * - c + 1
     - ``below`` takes the start order of the staged rows
   * - c + 1 to c + 4
     - if the synchronized request is low on any of these edges the capture
       is withdrawn and ``stage`` is ignored
   * - c + 4
     - commit: ``pending`` takes ``stage``, ``pending_base`` and
       ``pending_total`` take the sums of the staged sizes, ``xfer_ack``
       rises, ``pending_valid`` rises
   * - later
     - ``xfer_ack`` falls on the edge that sees the synchronized request low

``below[s][r]`` is set when row r is enabled and starts below row s. The base
of row s is the sum of the sizes of the rows marked in ``below[s]``, for
disabled rows too, and the total is the sum of the enabled sizes. Both are
9-bit sums, which a checked table never overflows.

The last request sample that a commit depends on is the one taken by the
first synchronizer stage on edge c + 2. A ring reset clears the table and
drops ``xfer_req`` together. If it comes before that sample the capture is
withdrawn. If it comes after, the table was captured whole at edge c, at
least two cycles earlier, and the commit goes ahead. A torn table can
therefore only be captured by a capture that is withdrawn, as long as the
request arrives no more than two cycles later than the table bits, which
covers a metastable first stage and the wire skew.

Applying a table
~~~~~~~~~~~~~~~~

``apply_due`` is registered as ``cif_boundary`` and ``pending_valid``. On the
edge after the pulse, with ``apply_due`` high, the pending table is consumed:
``pending_valid`` falls (unless a commit falls on the same edge, which keeps
the new table pending), and if the pending table differs from the applied
one, ``applied`` takes it with its base and total and ``tab_gen`` advances.
All ``tab_*`` outputs therefore change together, on the edge that opens the
second cycle after the pulse. A table counts as different if the set of
enabled rows differs or any field of an enabled row does. Fields of rows
that are disabled in both are ignored, and the applied table keeps the ones
it had.

A table committed on the edge that samples the pulse is not yet pending for
it and waits for the next boundary.

Status counters and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 30 36

   * - status
     - bits
     - source
     - counting
   * - ``fifo_overflow``
     - 1
     - ``fifo_overflow``
     - sticky
   * - ``muted``
     - 1
     - ``tdi_muted``
     - sampled at the snapshot
   * - ``framing_errors``
     - 8
     - ``ev_framing``
     - saturates at 255
   * - ``erased_cus``
     - 16
     - ``ev_erased_cu``
     - saturates at 65,535
   * - ``msc_overruns``
     - 16
     - ``ev_overrun``
     - saturates at 65,535
   * - ``rs_corrected``
     - 16
     - ``ev_rs_corrected``
     - saturates at 65,535
   * - ``rs_uncorrectable``
     - 16
     - ``ev_rs_uncorrectable``
     - saturates at 65,535
   * - ``vit_steps``
     - 32
     - ``perf_step``
     - wraps
   * - ``vit_busy_cycles``
     - 32
     - ``perf_busy``
     - wraps

Each counter counts one per cycle with its input high. A snapshot is taken
on an edge where ``stat_armed`` and the synchronized ``stat_req`` are high
and ``stat_ack`` is low: ``stat_data`` takes the status in segment order
(bit 137 ``fifo_overflow`` down to bit 0) as the registers stood before the
edge, and ``stat_ack`` rises. ``stat_ack`` falls on the edge that sees the
synchronized request low. ``stat_armed`` rises the first time the
synchronized request is seen low after a reset.

Handshake timing
----------------

The figures below hold for any ``ring_clk`` up to 20 MHz, because
``cfg_sync`` answers a change within 4 Tf, less than T. Each synchronizer
adds two edges of its own clock after the first edge that sees a change, and
a third in the rare case that the first stage resolves late. Figures in
brackets are measured in the unit testbench at 20 MHz.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - time
   * - accepting strobe to ``xfer_req``
     - the strobe edge
   * - ``xfer_req`` to capture start (edge c)
     - 2 to 3 Tf (2 to 3)
   * - capture start to ``xfer_ack``
     - 4 Tf (4)
   * - ``xfer_ack`` to ``xfer_req`` low
     - third ``ring_clk`` edge after the acknowledge (2.4 to 2.6 T)
   * - accepting strobe to the first strobe that can take a table
     - 7 T at most, 6 T when T is longer than 7 Tf (7 at 20 MHz, 6 or 7 at
       12.9 MHz, 6 at 5 MHz)
   * - ``stat_req`` to snapshot
     - 2 to 3 Tf (2 to 3)
   * - snapshot to ring-side copy
     - third ``ring_clk`` edge after the snapshot
   * - copy to copy
     - 6 T (6)

Status age
~~~~~~~~~~

The ring side raises ``stat_req`` on edge R. The snapshot is taken at
R + 2 Tf at the earliest, and the copy is made on edge C = R + 3T, so the
copy is at most 3T - 2 Tf old when it is made. The next copy comes 6T later,
and a strobe on that edge still reads the old copy. A read-back is therefore
at most 9T - 2 Tf old, 8.54 T at 20 MHz (8.56 T measured). With every
synchronizer one edge late the request and the copy each take one more
cycle, a copy comes every 8T and is up to 4T old, so the bound is
12T - 2 Tf, within the 12 cycles that :doc:`interface` allows.

The bound holds while both domains are out of reset. After ``ring_rst_n``
the status reads as zero until the first copy, made on the sixth
``ring_clk`` edge after the port rises when ``clk_fec`` runs undisturbed.
After ``fec_rst_n`` the ring side keeps the last copy from before the reset
until the table has been reloaded and a new snapshot has come back, at most
21 T after the port rises (20.8 T measured).

Resets
------

``ring_rst_n`` alone clears the segment, the configuration, ``table_error``,
both requests and the status copy. A transfer that ``cfg_sync`` has not yet
committed is withdrawn or completes with the whole table, as set out under
Capture window, and the applied table is unchanged. The first strobe that
the ring takes is on the third ``ring_clk`` edge after the port rises.

``fec_rst_n`` alone clears the applied table (all rows disabled),
``pending_valid``, the counters, ``tab_gen`` and the handshake state, and
sets ``reload_req``. The ring side answers the reload when it is not busy by
sending its configuration again. The request synchronizer for ``stat_req``
resets to 1 and ``stat_armed`` to 0, so ``cfg_sync`` answers no status
request until it has seen the request low once. The ring side drops it
while it sees ``reload_req``. Without this, a request left high from before
the reset would be answered at once and ``stat_data`` would change while the
ring side, still seeing the old acknowledge through its synchronizer, copied
it. For the same reason ``reload_req`` falls only at a commit made after
``stat_armed`` has risen. A commit before that leaves it high, and the ring
side sends the same table once more, which is then discarded at the
boundary or applied once.

After a transfer acknowledged just before ``fec_rst_n``, the ring side may
see the old acknowledge and finish the exchange, and the table is then
delivered again through the reload. Neither unit needs a longer reset than
the minimum lengths of :doc:`interface`.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - signal
     - from
     - synchronizer
     - held stable
   * - ``xfer_req``
     - ``ring_clk``
     - ``sync_2ff``, reset 0
     -
   * - ``xfer_table``
     - ``ring_clk``
     - none
     - from the rise of ``xfer_req`` until the acknowledge has dropped
   * - ``xfer_ack``
     - ``clk_fec``
     - ``sync_2ff``, reset 0
     -
   * - ``reload_req``
     - ``clk_fec``
     - ``sync_2ff``, reset 0
     -
   * - ``stat_req``
     - ``ring_clk``
     - ``sync_2ff``, reset 1
     -
   * - ``stat_ack``
     - ``clk_fec``
     - ``sync_2ff``, reset 0
     -
   * - ``stat_data``
     - ``clk_fec``
     - none
     - while ``stat_ack`` is high, and through a ``clk_fec`` reset

``xfer_table`` is sampled two edges or more after the synchronized request
rises, and ``stat_data`` two ``ring_clk`` edges or more after the
acknowledge. Each bus needs a datapath delay of at most one period of the
receiving clock, and ``xfer_req`` must not lag ``xfer_table`` by more than
two ``clk_fec`` cycles (see Capture window).

Timing and size
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - unit
     - cells
     - area (um2)
     - longest register-to-register path
   * - ``ring_regs``
     - 2,701
     - 49,986
     - segment through the table check to the segment's ``busy`` bit and
       the configuration clock gate, 16 cells, 10.4 ns of 48.5 ns
   * - ``cfg_sync``
     - 2,088
     - 49,929
     - 32-bit counter increment, 12 cells, 4.7 ns of 10.9 ns, then the
       9-bit total into ``pending_total``, 3.4 ns

The figures are from a synthesis of each unit alone to the slow-corner
library (1.08 V, 125 C), flops mapped without scan, timed before placement
with the late derate of 1.113, the setup uncertainty and ideal clocks. The table check drives the 116 configuration bits and
the read-back of the whole segment, so its fanout will take buffers after
placement, and the 50 ns cycle leaves room for them. ``ring_regs`` has 519
flops and two clock gates, ``cfg_sync`` 740 flops and twelve clock gates.
