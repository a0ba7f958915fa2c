First routed layout and sign-off run
====================================

The design went from synthesis to a routed, filled database and GDS with
``make signoff`` in the route work area (build folder of 2026-12-25, 8
routing threads), with the stages of commit 5d74269: scan stitching, clock
trees with the SRAM clock taps (runs 003 to 005), global and detailed
routing, fill, per-corner parasitics, GDS and views. Detailed routing ended
with no violation after antenna repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3655629 um.

The flow's own report after extraction (``8_final_func_slack.txt``):

.. code-block:: text

   clock      corner     wns_ns     tns_ns  failing     whs_ns     ths_ns  failing
   clk_fec    slow        0.106      0.000        0       0.02      0.000        0
   clk_fec    typ         4.458      0.000        0      0.026      0.000        0
   clk_fec    fast         5.15      0.000        0      0.008      0.000        0

Sign-off
--------

``signoff run`` read the routed database and GDS. Its timing matches the
flow's: setup +0.106 ns at the slow corner on ``clk_fec``, hold +0.020 ns at
the slow corner and +0.008 ns at the fast one, in both modes. Passed:
lock, design, size, structure, bench, antenna, placement, grid, parasitics,
equiv, slack (39 items), corners, coverage, exceptions, constrained, macros,
gatesim (20 items: both netlists, random and all-ones starts), power,
routing, ir (static drop 0.98% on VSS, 0.05% on VDD), mutants, lvs, rtl
and drc (the kit's main and extra rules, 55 minutes).
Failed, each listed in ``signoff/pending`` with its figure:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 137 pins over; worst _41343_/B1 1.558 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst g_bank[3].u_tdi_bank.u_sram.u_macro/A_DOUT[12] 77.66 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 220.89 ps (at most 150), stat_data[126]_reg/CLK; 26 of 9118 pins over
   fail unlisted/func: 974 crossings with no [[crossing]] entry
   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

The data slew and the SRAM output capacitance need repair after routing,
with the read registers closer to the pins; the clock-pin slew at the typical
corner sits on 26 leaves; the crossing entries were drafted after this run;
the scan ports' functional delays must go. ``record`` failed because
``runs/signoff.csv`` does not exist yet. The VDD drop is far below the VSS drop, although each net is
fed over its own 46 pin shapes on TopMetal1; the cause was not looked into.

Not run on this layout: the project's own checks (clock-tree slew at every
corner and mode, trunk report, TopMetal2 spacing, scan flush, four-state
simulation), which ``make signoff`` runs after the sign-off command.

.. image:: baguala_fec_final.png
