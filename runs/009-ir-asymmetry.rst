009 Static IR drop: VSS ten times VDD in run 008
================================================

The sign-off ``ir`` check of run 008 passed, but the worst static drop was
1.03% on VSS against 0.11% on VDD. Both nets were given the same current:
the analysis took the same power for each instance on both nets (25.3 mW in
total), and fed each net over its 46 TopMetal1 strap pins along their whole
length. The averages were close and only the worst points differed::

   Net              : VDD                    Net              : VSS
   Average IR drop  : 9.60e-05 V             Average IR drop  : 1.05e-04 V
   Worstcase IR drop: 1.35e-03 V             Worstcase IR drop: 1.24e-02 V
   Percentage drop  : 0.11 %                 Percentage drop  : 1.03 %

The drop maps (``runs/009-ir-VDD.png`` and ``runs/009-ir-VSS.png``, drawn by
``flow/ir_map.py`` from the voltages that the sign-off analysis wrote) show
the cause. Every VSS pin above 3 mV lies in a single row along the south edge
of the notch (y 1364.58 um, x 2097 um to 3494 um), and the drop rises along it
to the east end. Outside the east part of that row the worst VSS drop is
1.34 mV, next to the 1.35 mV of VDD.

Cause
-----

The core under the notch was asked for at y 1361.22 um (the notch at
1365.0 um less one row of 3.78 um), which is not a row boundary.
``initialize_floorplan`` rounded it up, so the east leg had a row
``ROW_359_2`` from 1360.80 um to 1364.58 um. That row is MX, so its top edge
at 1364.58 um carries VSS, 0.20 um from the notch. ``pdngen`` drew no rail
there (the Metal1 spacing table asks 0.60 um beside a shape as wide as the
notch obstruction), and the TopMetal1 straps stop at 1363.36 um, 1.64 um
short of the notch. The cells of that row were therefore joined to VSS only
through their own abutted rail shapes and the fill, over 1397 um to the rail
end at x 2097.38 um. ``check_power_grid`` and the PSM connectivity check passed,
because the fill closes the chain. Before fill the chain is open, and an
analysis of the placed database stops with ``PSM-0069`` on VSS::

   [WARNING PSM-0039] Unconnected instance u_sb_fifo.in_word\[26\]_reg/VSS at location (2376.536um, 1364.277um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The grid itself is symmetric. Via counts differ by at most 2.3% between the
nets, and in both directions from one layer pair to the next. Every SRAM
supply pin is on its net (``VDDARRAY!`` and ``VDD!`` on VDD, ``VSS!`` on
VSS), and a Metal4 to Metal5 via lands on each of their Metal4 shapes. VDD
escaped only because the extra row is MX. Had it been R0, its top edge would
have carried VDD.

Fix
---

The fix puts the core edge under the notch on the row
boundary below, at 1360.80 um, 4.2 um from the notch (commit e1b6a3d, with
f4976b8). It is not in the flow now: run 011 carried it through routing, but
that run did not reach a clean layout, and the flow went back to run 008's
with the fix (runs/011-closure.rst). The released database keeps the unfed
row and the 1.03% VSS drop, which meets the 3% limit. The east leg ends
with the R0 row 358, whose VDD rail at 1360.80 um runs the full width with a
via stack at every VDD strap. The floorplan, macro, grid and placement stages
were rerun on the run 008 netlist in a separate build folder. The project's
floorplan check and its L utilization check (51.91%) pass on the result, and
placement ends with the run 008 ``clk_fec`` slack of +0.717 ns and
978,408 um2 of cells (978,165 um2 in run 008). ``flow/pdn.tcl`` did not
change.

``flow/grid_report.tcl`` counted the grid in the run 008 grid database (its
final database gives the same counts) and in the new one:

.. list-table:: Grid per net, run 008 and after the fix
   :header-rows: 1

   * - item
     - VDD, 008
     - VSS, 008
     - VDD, fixed
     - VSS, fixed
   * - vias Metal1-Metal2, Metal2-Metal3, Metal3-Metal4 (each, 5 cuts)
     - 7095
     - 6936
     - 7095
     - 6936
   * - vias Metal4-Metal5 (cuts)
     - 18435 (313395)
     - 18544 (319992)
     - 18435 (313395)
     - 18544 (319992)
   * - vias Metal5-TopMetal1 (cuts)
     - 8837 (21158)
     - 8853 (21540)
     - 8837 (21158)
     - 8853 (21540)
   * - Metal1 rails, 0.44 um
     - 633, 525283 um
     - 631, 526333 um
     - 633, 525283 um
     - 631, 526329 um
   * - Metal5 stripes, 2.2 um
     - 189
     - 193
     - 189
     - 193
   * - TopMetal1 straps and pins, 2.2 um
     - 46
     - 46
     - 46
     - 46
   * - row edges without a full rail
     - 0
     - 1 (1397.02 um)
     - 0
     - 0
   * - longest rail stretch to a via
     - 75.2 um
     - 74.0 um
     - 75.2 um
     - 74.0 um
   * - SRAM supply pins on the net, Metal4 shapes with a via
     - 18, 880 of 880
     - 9, 464 of 464
     - 18, 880 of 880
     - 9, 464 of 464

The via counts do not change, because the missing rail never had vias. The
defect shows only in the row edges.

Effect
------

The routed sign-off figure will come from the next full run. As an estimate,
``flow/ir_estimate.tcl`` placed fill, connected it, and ran
``analyze_power_grid`` on each net of a placed database (typical corner,
power from OpenSTA with the inputs at an activity of 0.1 and placement
parasitics, resistances as in sign-off). It ran on the run 008
``5_place.odb`` and on a ``5_place.odb`` that ``flow/place.tcl`` made from the
fixed floorplan. The default activity gives about four times the sign-off
power, so these figures compare with each other and not with sign-off.

.. list-table:: Static drop, worst and average
   :header-rows: 1

   * - analysis
     - power
     - VDD worst
     - VSS worst
     - VDD average
     - VSS average
   * - sign-off, run 008 final
     - 25.3 mW
     - 1.35 mV
     - 12.40 mV
     - 0.096 mV
     - 0.105 mV
   * - estimate, run 008 placement
     - 117 mW
     - 8.22 mV
     - 50.99 mV
     - 0.156 mV
     - 0.219 mV
   * - estimate, fixed placement
     - 117 mW
     - 7.41 mV
     - 13.57 mV
     - 0.158 mV
     - 0.156 mV

The worst point of the run 008 estimate sits at the east end of the unfed row
(x 3494.16 um, 4.25% of the supply). After the fix both nets peak in the same
cluster near x 1100 um to 1150 um, y 1505 um. The VSS drop is flat from its
strap at 1077 um to the next one at 1152 um and falls beyond them, and the VDD
peak lies between 1115 um and 1190 um. The cluster sits between two VSS straps
and across a VDD strap, so the ratio of the two nets depends on the placement
and is not a grid defect. Scaled to the sign-off power, both nets should stay
near or below 3 mV (0.25%).

Open points
-----------

The estimate is not the sign-off figure, and its activity and parasitics are
not those of the workload. No stage stops on a row edge without a rail,
because ``check_power_grid`` passes a row joined only through its cells.
``flow/grid_report.tcl`` shows such rows, but it is a report, not a check.
The rail ends are uneven at the block edges. The first VDD strap is 50 um
from the west core edge, and the last VSS strap is 73 um from the east core
edge. The run 008 drop there stays below 0.8 mV, and the strap offset was
left alone.
