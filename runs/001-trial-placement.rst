Trial placement of the full design
==================================

The first synthesis of the complete RTL, with every unit and all nine macros,
was placed on the designed L-shaped floorplan. The run used the flow through
detailed placement (``make place``) at four threads, in the build folder
``runs/2026-12-25`` of the flow work area, on the RTL of 2026-12-25 before
the integration fixes of commit aba9093 (which add the table slots in the
depuncturer and the clock-gate reset term, a few hundred cells).

Size
----

``ACS_UNITS`` is 16. The cell report of synthesis (``flow/cell_report.tcl``):

.. code-block:: text

   kind            cells       area_um2
   logic           21130       246778.7
   registers        8670       424732.9
   clock_gates       159         4904.3
   buffers          1509        10951.7
   ties                2           14.5
   macros              9      2787895.7
   cells           31470       687382.2

31,470 instances come nearest the planned 32,000 at 16 units. From the
Viterbi decoder's own synthesis, 8 units would give about 30,200 and 32
units about 33,900, so the setting stays at 16.

The outline is derived from the synthesized area after scan replacement
(867,056 um2 of cells) and the macros (2,787,896 um2) at 52% over the L:
3484.8 um by 2469.6 um, notch above y = 1356.6 um and east of x = 2092.8 um.
Utilization over the L was 51.8% at the floorplan and 52.7% after placement.

Timing
------

Slow corner, derates 1.113 and 0.95 on cells, ideal clocks, both modes'
SDC as written:

.. code-block:: text

   clock          wns_ns     tns_ns     whs_ns  failing
   clk_fec         0.379      0.000     -0.678        0
   clk_demod       7.184      0.000      0.323        0
   ring_clk       10.626      0.000      0.452        0

The worst setup paths are the bank read data, from the SRAM's A_DOUT into
the read register beside the pin edge:

.. code-block:: text

   bank_rdata[150]_reg/D (sg13g2_sdfrbpq_1)   10.74   10.37    0.38 (MET)

The worst hold is at the SRAM data inputs, which need 0.98 ns of hold:

.. code-block:: text

   u_vit_decoder.u_survivor.u_low.u_macro/A_DIN[16]   0.98   0.30   -0.68 (VIOLATED)

That is review finding R11, which the clock tree answers by tapping every
SRAM clock ahead of its interface registers; placement does not repair it.

Fixes that led here
-------------------

Three earlier placements of the same netlist missed timing, each for a cause
read from its worst paths and the layout picture:

.. list-table::
   :header-rows: 1

   * - cause
     - clk_fec WNS before
     - fix
   * - the placer put bank 0's read register in the south band, far from
       its macro
     - -0.46 ns
     - the macro stage places the 845 registers wired straight to macro pins
       in the rows outside each keep-out, in pin order
   * - repair built fanout trees of ``sg13g2_buf_1``
     - -2.08 ns
     - repair uses ``sg13g2_buf_2`` and larger
   * - case analysis on ``scan_en`` and ``test_mode`` left their nets
       unbuffered, so the 159 clock-gate enables saw 6.6 ns of slew
     - not timed
     - case analysis is lifted during repair, and the ports get buffers

Placed timing is within 5% of the period (the target was no worse than
-0.57 ns). Global placement is not timing-driven. Not checked in this run:
clock tree, routing, parasitics, scan stitching.

.. image:: baguala_fec_placed.png
