007 Repair after routing: ECO tried and dropped
===============================================

The second routed layout (stitching with the structural synchronizer rule,
leaves cut at 100 um, 30% margin on the slew repair after global routing)
still had 135 pins over the 1.2 ns slew limit at the slow corner, the worst
again on a long net from a read-data register::

   _41370_/B                               1.20    1.55   -0.35 (VIOLATED)
   bank_rdata[151]_reg/Q                   1.20    1.54   -0.34 (VIOLATED)

That net runs 830 um from ``bank_rdata[151]_reg`` beside bank 2 to a gate
east of it. After global routing it was estimated at 78 fF of wire and
0.54 ns of slew, and extracted at 175 fF and 1.55 ns: the margin could not
reach a net whose load was half estimated. The global router gives such
nets Metal5, which the platform's estimate puts at 0.086 fF/um against
0.166 to 0.183 fF/um on Metal2 to Metal4, and the detailed router moved it
lower.

An ECO on the routed database was tried first: extraction in a session of its
own, slew, load and hold repair on the extracted slow and fast corners with
every routed cell locked, new guides for the touched nets, and another
detailed route. The repair found 76 slew and 16 load violations and
inserted 24 buffers and 57 hold buffers, and the slew misses fell to one
pin. But the detailed router took every net again (14 minutes), and the
result was worse elsewhere:

.. list-table:: ``clk_fec`` after detailed routing, flow report on extracted parasitics
   :header-rows: 1

   * - layout
     - setup slow
     - hold slow
     - hold fast
     - slew over 1.2 ns
     - SRAM outputs over 64 fF
   * - routed
     - +0.045 ns
     - +0.053 ns
     - -0.005 ns (2)
     - 135
     - 4
   * - after the ECO
     - -0.027 ns (2)
     - -0.121 ns (12)
     - -0.067 ns (38)
     - 0
     - 2

The new hold misses are at ``g_bank[1]`` ``A_DIN`` and at scan inputs, and
257 drivers, most of them on clock trunk nets, were only partly annotated in
the extraction of the ECO's result, so even its better figures could not be
trusted. The ECO was dropped. The slew and load repair after global routing
now takes Metal4 and Metal5 at Metal3's capacitance (0.183 fF/um) with the
30% margin, and the timing repair that follows goes back to the platform's
values, so that hold is not repaired on pessimistic wires.

Not checked: whether a detailed router that kept the untouched nets would
have made the ECO stable. The partial annotation of the trunks was not
traced to its cause.
