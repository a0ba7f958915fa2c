Run 014: release 1.1
====================

Run 014 is release 1.1, built at commit 46f3fd0 at 4 threads (the detailed
router at 8) in a build folder that started empty. It carries three changes
of the flow since run 008: the trunk rule doubles width and spacing on Metal2
to Metal5 (trial A of run 013), the core edge under the notch sits on a row
boundary (the VSS fix of run 009), and the route stage fails on an open net.
The RTL is the frozen one of commit 26f4175.

Synthesis to global routing ran at 04:45 from a working tree whose stage
inputs hash equal to the commit's. A clean clone of 46f3fd0, with the same
build folder, then found those stages up to date and ran detailed routing,
the final stage, ``make views``, ``make views-commit`` and
``make signoff SIGNOFF_FLAGS="--record -j 8"`` from 06:27 to 08:05. Routing
took 25 minutes and sign-off 64, of which DRC took 62 on its own cores.

Sign-off
--------

The last lines of ``build/baguala_fec/logs/signoff.log``:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1881 s
   PASS  rtl          6 of 6 items passed, 2198 s
   PASS  drc          3 of 3 items passed, 3731 s
   SIGNOFF PASS baguala_fec: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` has no locked files in a clone and passes in the project's tree.
``record`` renewed ``runs/signoff.csv``. ``make signoff`` then ran the
project's checks:

.. code-block:: text

   check-clock-slew: pass
   check-trunks: FAIL, see build/baguala_fec/logs/check-trunks.log
   check-tm2: pass
   check-util-l: pass
   check-four-state: pass
   check-scan-flush: pass
   check-derate: pass
   check-floorplan: pass
   check-abstract: pass
   check-views-sdc: pass
   make signoff: failed: check-trunks

The route stage's own open-net check passed on all nets::

    route_opens: 52260 nets checked, 2 left out (power, special or one pin), 3.5 s
    route_opens: PASS every net is one piece of wire that reaches each of its pins

Trunk report
------------

.. code-block:: text

   trunk_report: rule: 0 of 981 fail
   trunk_report: routed: 0 of 981 fail
   trunk_report: width: 88 of 981 fail
   trunk_report: layer: 507 of 981 fail

The same report with a 10 um window (``--pin-reach 10``) fails 46 nets on
the layer result, the most being 36.4 um of Metal3 on
``clknet_6_53_0_clk_fec_regs``. The width failures are
short Metal2 pieces at the default width where the router's pin-access wire
leaves the window. The block is not signed off, and the item stays in
``signoff/pending``.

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
     - 0.734
     - 0.067
     - 4.458
     - 0.061
     - 5.145
     - 0.010
   * - ``shift``
     - 20.602
     - 0.067
     - 21.425
     - 0.061
     - 21.897
     - 0.010

Five worst setup paths of each clock at the slow corner in ``func``
(``records/paths_setup_slow_func.txt``):

.. code-block:: text

   clk_fec    setup      0.734  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.write_used[1]_reg/D
   clk_fec    setup      0.810  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.write_used[0]_reg/D
   clk_fec    setup      0.810  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.write_cif_last_reg/D
   clk_fec    setup      0.834  other        ti_col_sel[3]_reg/Q   u_cu_filter.emit_index[11]_reg/D
   clk_fec    setup      0.835  other        ti_col_sel[3]_reg/Q   u_tdi_transpose_in.write_cif_first_reg/D
   clk_demod  setup      5.632  port budget  sb_valid              u_sb_fifo.u_in_gate.u_cell/GATE
   clk_demod  setup      6.675  port budget  sb_data[20]           u_sb_fifo.in_word[20]_reg/D
   clk_demod  setup      6.685  port budget  sb_valid              u_sb_fifo.in_valid_reg/D
   clk_demod  setup      6.716  port budget  sb_data[24]           u_sb_fifo.in_word[24]_reg/D
   clk_demod  setup      6.734  port budget  sb_cu_index[7]        u_sb_fifo.in_word[39]_reg/D
   ring_clk   max_delay  9.032  port budget  ring_rst_n            u_rst_ring.held_reg/RESET_B
   ring_clk   max_delay  9.032  port budget  ring_rst_n            u_rst_ring.meta_reg/RESET_B
   ring_clk   max_delay 10.599  other        stat_data[111]_reg/Q  u_ring_regs.readback[111]_reg/D
   ring_clk   max_delay 10.600  other        _44577_/Q             u_ring_regs.u_sync_reload.meta_reg/D
   ring_clk   max_delay 10.609  other        stat_ack_reg/Q        u_ring_regs.u_sync_stat_ack.meta_reg/D

The five worst hold paths at the fast corner are all ``clk_fec`` scan hops
(``records/paths_hold_fast_func.txt``), from +0.010 ns
(``g_bank[1].u_tdi_bank.mem_wdata[54]_reg/Q`` to
``u_vit_decoder.u_pmu.g_pair[7].slot[1][41]_reg/SCD``) to +0.024 ns.

.. list-table:: Clock trees (insertion delay in ns at register clock pins, min / mean / max, and skew)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
     - trunk / leaf nets
   * - ``clk_fec`` (7,839 registers, 12 SRAM clock pins)
     - 2.187 / 2.447 / 2.864, 0.677
     - 1.434 / 1.589 / 1.857, 0.423
     - 1.001 / 1.107 / 1.292, 0.291
     - 812 / 1,621
   * - ``clk_demod`` (758)
     - 1.156 / 1.225 / 1.331, 0.175
     - 0.739 / 0.786 / 0.857, 0.118
     - 0.497 / 0.532 / 0.582, 0.085
     - 95 / 189
   * - ``ring_clk`` (521)
     - 1.502 / 1.561 / 1.701, 0.199
     - 0.963 / 1.010 / 1.108, 0.144
     - 0.662 / 0.697 / 0.766, 0.104
     - 74 / 124

The SRAM clock pins of ``clk_fec`` arrive at 1.669 ns on average at the slow
corner, 0.78 ns ahead of the registers. The worst clock-tree slew is 0.240 ns
at the slow corner (``check-clock-slew``).

Before and after
----------------

.. list-table:: Release 1.0 (run 012 on run 008's database) and release 1.1 (run 014)
   :header-rows: 1

   * - figure
     - run 008 / 012
     - run 014
   * - setup slack, ``func`` slow (ns)
     - +0.488
     - +0.734
   * - hold slack, fast (ns)
     - +0.011
     - +0.010
   * - hold buffers
     - 1,462
     - 1,617
   * - standard-cell area without fill (um2)
     - 1,160,819
     - 1,165,418
   * - wire length (um)
     - 3,514,090
     - 3,526,260
   * - power, bench workload, typical (mW)
     - 25.27
     - 25.08
   * - static drop VSS / VDD
     - 1.03% / 0.11%
     - 0.070% / 0.109%
   * - ``clk_fec`` skew, slow (ns)
     - 0.725
     - 0.677
   * - trunk nets
     - 967
     - 981
   * - trunk width failures
     - 488
     - 88
   * - trunk layer failures (over 10 um)
     - 488 (46)
     - 507 (46)
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

The VSS drop falls from 1.03% to 0.070% because the east leg no longer has a
row whose VSS rail no TopMetal1 strap reaches (runs/009-ir-asymmetry.rst).
The wider rule takes the width failures from 488 to 88 and leaves the layer
failures where they were, as trial A of run 013 predicted. The fast hold
margin stays at 10 ps, on a scan hop.

Not run: ``signoff run --release``, which allows nothing open, and any
chip-level placement of the abstract. The views and ``views/`` were renewed
from this database; the LEF abstract did not change, the three Liberty views
did.
