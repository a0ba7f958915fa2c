Run 012: sign-off of the released database
===========================================

Run 012 signs off the database that run 008 built, which is the released
layout of release 1.0. A clean clone of commit 53603cb took a copy of run
008's build folder. Every stage stamp hashed equal, because the flow of that
commit is run 008's (runs/011-closure.rst), so ``make`` rebuilt no stage up
to the final database and only redrew its picture. ``make views`` then
built the hand-off views, ``make views-commit`` copied the abstract and the
three Liberty files into ``views/``, and ``make signoff
SIGNOFF_FLAGS=--record`` ran the sign-off command and the project's checks.
The views, the trunk report at its derived window, the ring map, the scan
test run and coverage are new since run 008.

Sign-off
--------

The sign-off command's last line and its slowest checks
(``build/baguala_fec/logs/signoff.log``):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        39 of 39 items passed, 161 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  lvs          13 of 13 items passed, 1573 s
   PASS  drc          3 of 3 items passed, 4092 s
   SIGNOFF PASS baguala_fec: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` has no locked files to compare in a clone and passes in the
project's tree. ``record`` wrote its 15 figures, which equal run 008's, so
``runs/signoff.csv`` did not change, and the committed views equal the
rebuilt ones. ``make signoff`` then ran the project's checks:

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

The trunk report: ``967 trunk nets, 488 failing``. The block is not signed
off. DRC took 68 minutes of the run. Not run: ``signoff run --release``,
which allows nothing open.

Closure figures
---------------

From ``make records`` on the same database (``build/baguala_fec/records``),
all on extracted parasitics, one corner a session.

Worst setup paths at the slow corner in ``func`` (ns):

.. code-block:: text

   clk_fec    setup    0.488  other        ti_col_sel[1]_reg/Q    u_tdi_transpose_in.write_used[0]_reg/D
   clk_fec    setup    0.489  other        ti_col_sel[1]_reg/Q    u_tdi_transpose_in.write_used[1]_reg/D
   clk_fec    setup    0.518  other        ti_col_sel[1]_reg/Q    u_tdi_transpose_in.write_cif_last_reg/D
   clk_fec    setup    0.652  other        ti_col_sel[1]_reg/Q    u_tdi_transpose_in.write_offset[0]_reg/D
   clk_fec    setup    0.653  other        ti_col_sel[1]_reg/Q    u_tdi_transpose_in.g_row[0].g_column[0].held[3]_reg/D
   clk_demod  setup    5.782  port budget  sb_valid               u_sb_fifo.u_in_gate.u_cell/GATE
   clk_demod  setup    6.611  port budget  sb_data[18]            u_sb_fifo.in_word[18]_reg/D
   ring_clk   max_delay 8.911 port budget  ring_rst_n             u_rst_ring.held_reg/RESET_B

The worst ``clk_fec`` paths run from the transpose buffer's column select
into its write bookkeeping, not through the ACS recursion, the bank address
fan-out or an SRAM. In ``shift`` the worst setup slack is +20.591 ns, on the
``scan_out[0]`` budget.

Worst hold paths at the fast corner in ``func`` (ns):

.. code-block:: text

   clk_fec    hold     0.011  scan chain   stat_data[21]_reg/Q    u_tdi_transpose_in.g_row[9].g_column[3].held[0]_reg/SCD
   clk_fec    hold     0.013  port budget  scan_in[6]             u_tdi_ctrl.read_branch[1][0]_reg/SCD
   clk_fec    hold     0.018  scan chain   u_depuncture.next_gen[1]_reg/Q  u_tdi_transpose_out.column[399]_reg/SCD
   clk_fec    hold     0.018  scan chain   u_depuncture.next_data[59]_reg/Q  u_tdi_transpose_out.column[71]_reg/SCD
   clk_fec    hold     0.019  scan chain   u_vit_decoder.u_pmu.g_pair[0].slot[1][40]_reg/Q  u_vit_decoder.u_pmu.g_pair[1].g_slot[0].above[7]_reg/SCD

.. list-table:: Clock trees (insertion delay in ns at register clock pins, min / mean / max, and skew)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
     - trunk / leaf nets
   * - ``clk_fec`` (7,839 registers, 12 SRAM clock pins)
     - 2.207 / 2.636 / 2.931, 0.725
     - 1.448 / 1.710 / 1.900, 0.452
     - 1.010 / 1.194 / 1.327, 0.317
     - 801 / 1,615
   * - ``clk_demod`` (758)
     - 1.160 / 1.232 / 1.349, 0.189
     - 0.744 / 0.791 / 0.864, 0.120
     - 0.503 / 0.535 / 0.584, 0.081
     - 98 / 191
   * - ``ring_clk`` (521)
     - 1.537 / 1.595 / 1.730, 0.192
     - 0.985 / 1.032 / 1.127, 0.142
     - 0.678 / 0.714 / 0.780, 0.102
     - 68 / 120

``clk_fec`` has 10 to 19 tree levels, 2,271 buffers and 144 clock gates; its
SRAM clock pins arrive at 1.936 ns on average at the slow corner, 0.7 ns
ahead of the registers, as the SRAM hold plan asks.

.. list-table:: Area and power
   :header-rows: 1

   * - figure
     - value
   * - hold buffers
     - 1,462 ``sg13g2_dlygate4sd3_1``, 23,874 um2 (2.1% of the cell area)
   * - standard cells, without fill
     - 1,160,819 um2
   * - macros
     - 2,787,896 um2
   * - power, bench workload, typical corner
     - 25.27 mW (clock network 15.33 mW)
   * - static drop
     - VDD 0.11%, VSS 1.03%

Against run 008
---------------

The layout is run 008's, so timing, area, drop, DRC and LVS are the same
figures. What differs is what is judged: the trunk report now allows other
layers only within the 1.68 um pin-access window, so it counts 488 trunks
where run 008 counted 46, and the release adds the views' checks.
