Run 016: release 1.2
====================

Run 016 is release 1.2, built at commit 2942db6 at 4 threads (the detailed
router at 8) in a build folder that started empty, with the frozen RTL of
commit 26f4175. Since release 1.1 the clock tree stage spaces the tree cells,
the trunk stage routes the clock trunks alone in rounds by tree level, the
route stage routes the other nets around the held trunks, and a hold ECO on
extracted parasitics follows detailed routing (runs/015-tree-spacing-and-trunk-rounds.rst).

Synthesis to global routing ran from 09:14 to 09:55 from a working tree whose
stage inputs hash equal to the commit's. A clean clone of 8d2e4ef, with the
same build folder, then ran the trunk stage (9 minutes) and the route stage
(14 minutes), the final stage and the views, and began ``make signoff``. That
first sign-off failed on hold, as below, and was stopped during DRC. The hold
ECO of commit 2942db6 followed, in a clean clone of that commit whose earlier
stage inputs hash equal to 8d2e4ef's: ``make eco``, ``final``, ``views``,
``views-commit`` and ``make signoff SIGNOFF_FLAGS="--record -j 8"`` from
11:16 to 12:30. Sign-off took 62 minutes, most of it in DRC.

First sign-off: one hold miss
-----------------------------

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 250 s
         fail hold/func/fast_1p32V_m40C: -0.00876 ns (at least 0), g_bank[1].u_tdi_bank.mem_wdata[46]_reg/Q to u_vit_decoder.u_pmu.g_pair[7].g_slot[1].above[9]_reg/SCD; 1 of 18696 endpoints miss, by 0.00876 ns in all

The path is a scan hop with no cell between the two flops (2.4 ps of wire).
The capture flop sits behind the clock gate of the path metric pair 7, whose
branch arrives 0.25 ns after the launch flop's at the fast corner. After
global routing this endpoint had at least the repair margin of 0.05 ns, so no
delay cell was added. Run 014 had a hop of the same kind at +0.010 ns. The hold ECO
(``flow/eco.py``) extracts the routed layout as the final stage does and
repairs hold on those parasitics with every other cell locked. Its timing
before the repair matched sign-off's, -0.009 ns on the same single endpoint.

.. code-block:: text

   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 45 hold buffers.
   eco: 53 delay cells added, 106 nets routed again
   eco: 981 trunk nets held
   eco: the router ended with 0 violations, 0 nets break the antenna rule
   route_opens: PASS every net is one piece of wire that reaches each of its pins

The resizer's line counts 45 buffers, but 53 new ``sg13g2_dlygate4sd3_1``
cells named ``hold*`` are in the database, so the area record takes the
ECO's own count. The ECO took 5 minutes, most of it the detailed router's
first passes.

Trunk stage and route
---------------------

.. code-block:: text

   route_trunks: 0 pairs of trunk nets in one round with touching windows
   route_trunks: round 0: 510 trunk nets, 0 held, 51759 parked, 8714 closures on Metal2 Metal3
   route_trunks: round 0 saved, 0 violations, 0 trunks left to the route stage
   route_trunks: round 1: 471 trunk nets, 510 held, 51288 parked, 9338 closures on Metal2 Metal3
   route_trunks: round 1 saved, 0 violations, 0 trunks left to the route stage
   route_trunks: round 2 saved, 2 trunks break the antenna rule, 2 trunks lost their wires to diodes: clk_fec ring_clk
   route_trunks: round 3: 3 trunk nets, 978 held, 51288 parked, 82 closures on Metal2 Metal3
   route_trunks: round 3 saved, 0 violations, 0 trunks left to the route stage
   route: 981 trunk nets held by 67819 obstructions, 0 routed with the other nets
   [INFO ANT-0002] Found 7 net violations.
   [INFO GRT-0015] Inserted 12 diodes.
   route: the router ended with 0 violations
   route_opens: 52269 nets checked, 2 left out (power, special or one pin), 3.4 s

No trunk lost its wire in the route stage, so every trunk was routed by the
trunk stage.

Sign-off
--------

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  rtl          6 of 6 items passed, 2014 s
   PASS  drc          3 of 3 items passed, 3473 s
   SIGNOFF PASS baguala_fec: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` has no locked files in a clone. ``make signoff`` then ran the
project's checks, and every one passed:

.. code-block:: text

   check-clock-slew: pass
   check-trunks: pass
   check-tm2: pass
   check-util-l: pass
   check-four-state: pass
   check-scan-flush: pass
   check-derate: pass
   check-floorplan: pass
   check-abstract: pass
   check-views-sdc: pass
   make signoff: every check passed

The trunk report of the final database:

.. code-block:: text

   trunk_report: rule: 0 of 981 fail
   trunk_report: routed: 0 of 981 fail
   trunk_report: width: 0 of 981 fail
   trunk_report: layer: 0 of 981 fail
   trunk_report: PASS 981 trunk nets

Timing
------

Worst slack in ns from the sign-off command, on extracted parasitics with
the derates and uncertainty.

.. list-table:: Setup and hold
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - ``func``
     - 0.847
     - 0.155
     - 4.501
     - 0.097
     - 5.171
     - 0.021
   * - ``shift``
     - 20.654
     - 0.155
     - 21.450
     - 0.097
     - 21.914
     - 0.021

Five worst setup paths of each clock at the slow corner in ``func``
(``records/paths_setup_slow_func.txt``):

.. code-block:: text

   clk_fec    setup      0.847  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.write_used[1]_reg/D
   clk_fec    setup      0.852  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.g_row[2].g_column[9].held[3]_reg/D
   clk_fec    setup      0.857  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.g_row[2].g_column[9].held[1]_reg/D
   clk_fec    setup      0.861  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.g_row[2].g_column[9].held[0]_reg/D
   clk_fec    setup      0.877  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.g_row[2].g_column[9].held[2]_reg/D
   clk_demod  setup      5.599  port budget  sb_valid              u_sb_fifo.u_in_gate.u_cell/GATE
   clk_demod  setup      6.634  port budget  sb_valid              u_sb_fifo.in_valid_reg/D
   clk_demod  setup      6.691  port budget  sb_data[27]           u_sb_fifo.in_word[27]_reg/D
   clk_demod  setup      6.707  port budget  sb_data[7]            u_sb_fifo.in_word[7]_reg/D
   clk_demod  setup      6.708  port budget  sb_data[25]           u_sb_fifo.in_word[25]_reg/D
   ring_clk   max_delay  9.024  port budget  ring_rst_n            u_rst_ring.held_reg/RESET_B
   ring_clk   max_delay  9.024  port budget  ring_rst_n            u_rst_ring.meta_reg/RESET_B
   ring_clk   max_delay 10.598  other        _44577_/Q             u_ring_regs.u_sync_reload.meta_reg/D
   ring_clk   max_delay 10.613  other        stat_ack_reg/Q        u_ring_regs.u_sync_stat_ack.meta_reg/D
   ring_clk   max_delay 10.626  other        stat_data[31]_reg/Q   u_ring_regs.readback[31]_reg/D

The five worst hold paths at the fast corner (``records/paths_hold_fast_func.txt``)
run from +0.021 ns, the scan hop ``msc_data[0]_reg/Q`` to
``u_msc_out.entries[148]_reg/SCD``, to +0.051 ns. The ECO repaired to
+0.05 ns with the new nets estimated, and the final extraction gives
+0.021 ns.

.. list-table:: Clock trees (insertion delay in ns at register clock pins, min / mean / max, and skew)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
     - trunk / leaf nets
   * - ``clk_fec`` (7,839 registers, 12 SRAM clock pins)
     - 2.176 / 2.444 / 2.871, 0.694
     - 1.430 / 1.588 / 1.856, 0.427
     - 1.000 / 1.108 / 1.289, 0.289
     - 812 / 1,621
   * - ``clk_demod`` (758)
     - 1.153 / 1.225 / 1.333, 0.180
     - 0.739 / 0.787 / 0.858, 0.119
     - 0.498 / 0.533 / 0.582, 0.084
     - 95 / 189
   * - ``ring_clk`` (521)
     - 1.514 / 1.577 / 1.719, 0.205
     - 0.975 / 1.023 / 1.124, 0.150
     - 0.671 / 0.707 / 0.782, 0.110
     - 74 / 124

The SRAM clock pins of ``clk_fec`` arrive at 1.664 ns on average at the slow
corner, 0.78 ns ahead of the registers. The worst clock-tree slew is 0.242 ns
at the slow corner (``check-clock-slew``), and the worst register clock pin
at the typical corner sees 32 ps.

Before and after
----------------

.. list-table:: Release 1.1 (run 014) and release 1.2 (run 016)
   :header-rows: 1

   * - figure
     - run 014
     - run 016
   * - setup slack, ``func`` slow (ns)
     - +0.734
     - +0.847
   * - hold slack, slow and fast (ns)
     - +0.067, +0.010
     - +0.155, +0.021
   * - hold buffers
     - 1,617
     - 1,692
   * - standard-cell area without fill (um2)
     - 1,165,418
     - 1,166,507
   * - wire length (um)
     - 3,526,256
     - 3,557,824
   * - power, bench workload, typical (mW)
     - 25.08
     - 25.07
   * - static drop VSS / VDD
     - 0.070% / 0.109%
     - 0.077% / 0.135%
   * - ``clk_fec`` skew, slow (ns)
     - 0.677
     - 0.694
   * - trunk nets
     - 981
     - 981
   * - trunk width failures
     - 88
     - 0
   * - trunk layer failures (over 10 um)
     - 507 (46)
     - 0 (0)
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - own checks
     - all but the trunk report
     - all

The wire length grows by 0.9%: Metal3 lost 10.4 mm, Metal4 gained 10.1 mm
and Metal5 27.2 mm, and the vias rose from 373,028 to 376,300. The worst VDD drop, 1.61 mV, is now at
``delaybuf_37_clk_fec`` and the worst VSS drop at an SRAM tap buffer, both
tree cells, against a limit of 3%. Setup improved by 0.11 ns on the same
path as in run 014.

Release check
-------------

With nothing pending, ``signoff/pending`` was removed (commit c41bf4a,
which also renews ``views/`` and ``runs/signoff.csv``), and
``signoff run signoff/baguala_fec.toml --release -j 8`` was run in the
project's own tree on this build folder, with its own output folder. In the
project's tree the locked files are compared, and the release bars add the
goals and the comparison of ``runs/signoff.csv`` with the run's figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1014 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS baguala_fec: 31 passed; not applicable: frozen, levels, faults

The block is signed off.

Not run: any chip-level placement of the abstract. The views and ``views/``
were renewed from this database; the LEF abstract did not change, the three
Liberty views did.
