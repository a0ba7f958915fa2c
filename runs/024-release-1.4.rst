Run 024: release 1.4 sign-off
=============================

Run 024 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in the project's
tree on run 023's build, whose stage inputs are those of commit e7074f4, from
15:44 to 17:45. The sign-off command gave SIGNOFF PASS with 30 checks, and
its DRC took 7,204 s. It ran the sign-off command and then the project's checks.
A rebuild of commit e7074f4 in a clean clone with an empty build folder was
started at 14:37 and stopped at 15:43 in the route stage, because it could not
have finished with its sign-off within the session, so release 1.4 has not
been rebuilt from a clean checkout after the trunk stage. Up to there the
rebuild gave byte-identical files to run 023: ``1_synth.v``,
``reports/scan_chains.txt``, ``reports/6_cts_balance.txt``,
``reports/6_cts_slack.txt``, ``reports/7_1_groute_slack.txt`` and the trunk
stage's database ``7_2_trunks.odb``. The route, the ECO and the final stage
of a clean checkout were not run.

Sign-off
--------

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 2327 s
   PASS  mutants      2 of 2 items passed, 3150 s
   PASS  rtl          6 of 6 items passed, 3339 s
   PASS  drc          3 of 3 items passed, 7204 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS baguala_fec: 30 passed; not applicable: frozen, levels, faults, record

.. code-block:: text

   clocks pass port_skew/func/slow_1p08V_125C/clk_fec | 0.21458 ns (at most 0.5), msc_data[4]_reg/CLK at 3.098, mean 3.313; 0 of 45 port registers over
   clocks pass port_skew/func/slow_1p08V_125C/ring_clk | 0.28655 ns (at most 1.5), u_ring_regs.segment[2]_reg/CLK at 2.325, mean 2.038; 0 of 260 port registers over
   clocks pass port_skew/func/slow_1p08V_125C/clk_demod | 0.11704 ns (at most 0.5), u_sb_fifo.in_word[35]_reg/CLK at 1.504, mean 1.387; 0 of 46 port registers over
   clocks pass slew/func/typ_1p20V_25C | 78.687 ps (at most 150), u_sb_fifo.g_entry[10].word[9]_reg/CLK; 0 of 9250 pins over

The project's checks, run by ``make signoff`` after the command (a run of them beside the command's DRC gave the same results):

.. code-block:: text

   check-clock-slew: pass
   check-trunks: pass
   check-tm2: pass
   check-util-l: pass
   check-four-state: FAIL, see build/baguala_fec/logs/check-four-state.log
   check-scan-flush: pass
   check-derate: pass
   check-floorplan: pass
   check-abstract: pass
   check-views-sdc: pass
   make signoff: failed: check-four-state

   clock_slew: PASS corner slow mode func: worst 0.271 ns of 0.600 ns over 16360 pins
   trunk_report: PASS 1086 trunk nets
   utilization_l: PASS utilization 52.23% within 51% to 53%

``check-four-state`` fails on the routed netlist, as run 023 found, and stands
in ``signoff/pending``. Release 1.4 is therefore not signed off.

Before and after
----------------

.. list-table:: Release 1.3 (run 020) and release 1.4 (runs 023 and 024)
   :header-rows: 1

   * - figure
     - run 020
     - runs 023 and 024
   * - cells at synthesis
     - 32,027 without buffers
     - 33,596, 31,986 without buffers
   * - power, bench workload, typical (mW)
     - 16.30
     - 16.55
   * - clock network (mW)
     - 6.447
     - 6.634
   * - setup slack, ``func`` and ``shift`` slow (ns)
     - +0.575, +20.483
     - +0.072, +20.334
   * - hold slack, slow and fast (ns)
     - +0.055, +0.020
     - +0.090, +0.050
   * - port skew ``clk_fec``, ``clk_demod``, ``ring_clk``, slow (ns)
     - 0.208, 0.079, 0.272
     - 0.215, 0.117, 0.287
   * - ``clk_fec`` register skew, slow (ns)
     - 0.920
     - 0.881
   * - worst register clock pin, typical (ps)
     - 78
     - 79
   * - ECO delay cells
     - 117
     - 126 and 7
   * - bench runs
     - 10
     - 12 (``error_free``, ``msc_stall``)

The setup margin fell from 0.575 to 0.072 ns. The worst paths end in
``tdi_transpose_in`` and ``cu_filter``, not in the new Viterbi logic, and
their cause was not traced.

Not run
-------

``signoff run --release`` was not run, since the pending row fails its bar.
The clean-clone rebuild was stopped as said above.
