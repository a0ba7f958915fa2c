Run 023: views of release 1.4
=============================

Run 023 was ``make views`` at 4 threads (the detailed router at 8) in the
project's tree from an empty build folder, with the RTL of commit 50f3467:
block tracebacks start in the best state, found by the two-stage tree of run
022's fix, and ``msc_out`` is sized by ``ACS_UNITS`` (64 bytes at the default
16 units, so the default layout holds the same buffer as release 1.3). It
made the Liberty views and the LEF that release 1.4 ships. Its hold ECO
stopped twice, and each stop led to a change of the ECO stage that the
release carries. Synthesis to route ran once.

.. code-block:: text

   cells           33596       734899.0
   clk_fec          0.037      0.000     -0.679        0      (placement, ideal clocks)
   clk_fec    slow        0.168      0.000        0      0.036      0.000        0      (clock tree stage)
   clk_fec    slow        0.187      0.000        0      0.101      0.000        0      (global route)
   route: the router ended with 0 violations

The setup margin after the clock tree is 0.17 ns, against 0.88 ns in run 019.
The worst paths are not in the new logic: they run from the column select of
``tdi_transpose_in`` through the group count of ``cu_filter``
(``u_cu_filter.emit_index[11]_reg`` at placement,
``u_tdi_transpose_in.write_gen[1]_reg`` at the final stage). Why they lost
margin against run 019 was not traced.

ECO antennas
------------

The first ECO routed the nets of its 126 delay cells again and left one data
net over the antenna ratio:

.. code-block:: text

   Net: net10518
     Pin:   _37275_/A (sg13g2_or2_1)
       Layer: Metal3
         Partial area ratio:  219.56
         Required ratio:  200.00 (Cumulative area) (VIOLATED)
   eco: the router ended with 0 violations, 1 nets break the antenna rule
   eco: the routed ECO is not clean

The route stage repairs antennas in rounds with the trunks held, but the ECO
did not. It now does the same (commit 4919cc1). One round of diodes made the
ECO clean.

ECO hold miss
-------------

With the antennas repaired, the final stage's extraction showed one hold miss
at the fast corner, on a direct register-to-register wire into the Viterbi
input stage:

.. code-block:: text

   clk_fec    fast        5.056      0.000        0      -0.01     -0.010        1
   u_vit_decoder.in_soft[9]_reg/D (sg13g2_sdfrbpq_1)    1.45    1.44   -0.01 (VIOLATED)

The path was already at -0.010 ns on the ECO's own extraction of the routed
database, and the ECO's repair ended with a worst hold slack of +0.050 ns,
yet it put no delay cell on this net. A repair on the final database with the
final extraction found 12 endpoints and mended them with 4 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 12 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.010 |  -0.010 | u_vit_decoder.in_soft[9]_reg/D
   final |       0 |       4 |            0 |    +0.0% |   0.050 |   0.000 | u_depuncture.g_slot[0].slot_bits[65]_reg/SCD
   u_vit_decoder.in_soft[9]_reg/D (sg13g2_sdfrbpq_1)    1.436    1.506    0.070 (MET)

The ECO stage therefore runs twice: the second round extracts the first
round's result and repairs what is left. A second round with the repair alone
did the same as the first: it found 12 endpoints, inserted 4 buffers, none on
this net, and the final stage again showed ``in_soft[9]`` at -0.010 ns. Once
the resizer has changed the netlist it no longer times every net on the
extraction, so it counts such a miss as mended. The second round now first
puts a delay cell (``sg13g2_dlygate4sd3_1``) in front of every pin that misses
hold on the extraction, and then runs the repair:

.. code-block:: text

   eco: 1 hold misses on the extraction given a delay cell each: {u_vit_decoder.in_soft[9]_reg/D}
   eco: 7 delay cells added, 14 nets routed again
   eco: the router ended with 0 violations, 0 nets break the antenna rule
   route_opens: PASS every net is one piece of wire that reaches each of its pins

   clock      corner     wns_ns     tns_ns  failing     whs_ns     ths_ns  failing
   clk_fec    slow        0.072      0.000        0      0.124      0.000        0
   clk_fec    fast        5.056      0.000        0       0.05      0.000        0

That second round was run by hand on the first round's database, with the
flow's script before its message was made to print the pin without braces,
and ``make views`` then ran the final stage and the views. The release run
builds every stage again from a clean checkout.

Four-state check
----------------

``check-four-state`` now simulates the routed netlist. The RTL run passes,
and the netlist run fails: 8 of the 10 ``scan_out`` bits are unknown in every
sample after reset.

.. code-block:: text

   four_state: scan_out unknown at 375.0 ns (power-up), control outputs 0000000xxxxxxxx0
   four_state:   msc_valid  unknown in 0 samples
   four_state:   scan_out   unknown in 1247 samples
   four_state: FAIL control outputs unknown in 1247 samples

Eight chains end on registers that have no reset, such as
``g_bank[2].u_tdi_bank.mem_wdata[2]_reg`` and
``u_tdi_transpose_out.column[736]_reg``, and in mission mode the chain's last
register drives ``scan_out`` straight. The synthesized netlist that the check
read before had ``scan_out`` tied to a constant. The miss stands in
``signoff/pending``. The fix is in the scan stage, which must end every chain
on a register that its domain's reset clears, and it needs a new layout from
the scan stage on.
