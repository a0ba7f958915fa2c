Run 020: release 1.3
====================

Run 020 is release 1.3: ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a
clean clone of commit 37dadb1 with an empty build folder, at 4 threads (the
detailed router at 8), from 22:34 to 00:23. The commit holds the clock tree
balance of run 019 and the Liberty views of run 019, which was the same
flow at the same stage inputs, so that the views that the release builds
can be compared with those it ships. The stages took 54 minutes: synthesis to
scan 2, clock tree 6, global routing 13, trunk stage 11, route 13, hold ECO
5, final stage and GDS 2, views 3. The sign-off command took 50 minutes,
most of it DRC, and the project's checks 4.

The sign-off command gave SIGNOFF PASS, and every check of the project's own
passed, the trunk report among them. The power is 16.30 mW in all and
6.447 mW in the clock network, against 25.07 and 15.125 mW in release 1.2,
and the ``clk_fec`` port registers lie within 0.208 ns of the mean, against
0.585 ns in run 018. ``signoff run --release`` then passed in the project's
own tree (see below).

Flow
----

The clock tree stage, the trunk stage, the route and the hold ECO gave the
same lines as run 019:

.. code-block:: text

   balance clk_fec before: 7839 registers, 3.385 to 4.395 ns, mean 3.913 ns
   balance clk_fec after: 7839 registers, 3.740 to 4.112 ns, mean 3.891 ns
   balance: 5 delay stages dropped, 71 stages added
   tree cells moved: 937 of 3034, 4.1 um on average, 14.9 um at most
   tree sizing round 0: 9 cells one size up
   tree cells moved: 2 of 3034, 2.4 um on average, 2.4 um at most
   [INFO RSZ-0032] Inserted 1557 hold buffers.
   [INFO RSZ-0032] Inserted 314 hold buffers.
   8 diodes on trunk nets padded
   route_trunks: round 2 saved, 16 trunks break the antenna rule, 17 trunks lost their wires to diodes: ...
   route_trunks: round 3 saved, 2 violations, 1 trunks left to the route stage: clock_group_80
   route_trunks: round 4: 4 trunk nets, 1031 held, 51499 parked, 152 closures on Metal2 Metal3
   route_trunks: round 4 saved, 0 violations, 0 trunks left to the route stage
   route: 1035 trunk nets held by 70228 obstructions, 0 routed with the other nets
   route: the router ended with 0 violations
   route_opens: PASS every net is one piece of wire that reaches each of its pins
   eco: 117 delay cells added, 234 nets routed again
   eco: the router ended with 0 violations, 0 nets break the antenna rule

Its clock tree stage gave the same ``reports/6_cts_balance.txt`` as run 019,
and its synthesized netlist was the same file.

Sign-off
--------

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 481 s
   PASS  power        5 of 5 items passed, 688 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  lvs          13 of 13 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 3039 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS baguala_fec: 29 passed; not applicable: lock, frozen, levels, faults, record

.. code-block:: text

   clocks pass port_skew/func/slow_1p08V_125C/clk_fec | 0.20797 ns (at most 0.5), u_rs_decoder.auxiliary[6][0]_reg/CLK at 3.009, mean 3.217; 0 of 45 port registers over
   clocks pass port_skew/func/slow_1p08V_125C/ring_clk | 0.27238 ns (at most 1.5), u_ring_regs.g_row[1].field[14]_reg/CLK at 2.253, mean 1.981; 0 of 260 port registers over
   clocks pass port_skew/func/slow_1p08V_125C/clk_demod | 0.079171 ns (at most 0.5), u_sb_fifo.in_valid_reg/CLK at 1.422, mean 1.343; 0 of 46 port registers over
   clocks pass slew/func/typ_1p20V_25C | 78.266 ps (at most 150), u_sb_fifo.g_entry[12].word[11]_reg/CLK; 0 of 9118 pins over

The scan chain end that failed in run 018,
``u_rs_decoder.auxiliary[6][0]_reg``, is still the farthest ``clk_fec`` port
register from the mean, now 0.208 ns early instead of 0.585 ns. Its gated
branch got balance stages, and the ungated registers lost two of the
builder's delay stages.

The project's checks, run by ``make signoff`` after the command:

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

.. code-block:: text

   trunk_report: PASS 1035 trunk nets
   clock_slew: PASS corner slow mode func: worst 0.383 ns of 0.600 ns over 15925 pins

Clock network
-------------

From the sign-off run's power of each instance (``records/clock_power.txt``):

.. code-block:: text

   by kind and cell                      cells  internal switching   leakage     total
   leaf sg13g2_buf_4                      1925     1.394     1.921     0.001     3.315
   trunk sg13g2_buf_2                      483     0.253     0.275     0.000     0.528
   trunk sg13g2_buf_4                      182     0.382     0.710     0.000     1.093
   trunk sg13g2_buf_8                      101     0.308     0.494     0.000     0.801
   trunk sg13g2_buf_16                       7     0.081     0.133     0.000     0.214
   gate sg13g2_slgcp_1                     163     0.206     0.000     0.000     0.206
   tap sg13g2_buf_4                         17     0.055     0.066     0.000     0.121
   all                                    3409     2.821     3.625     0.001     6.447

The 71 balance stages and the larger trunks that the check after the spacing
made cost 0.11 mW against run 018. The estimate on the clock tree stage was
6.982 mW, 8.3% above the sign-off figure.

Clock trees
-----------

.. code-block:: text

   clock      registers  reg_min reg_mean  reg_max     skew  srams sram_min sram_mean sram_max
   clk_fec         7839    3.001    3.217    3.921    0.920     12    2.238    2.534    2.859
   clk_demod        758    1.241    1.343    1.516    0.275      0        -        -        -
   ring_clk         521    1.850    1.981    2.253    0.403      0        -        -        -

The ``clk_fec`` registers spread over 0.379 ns at the clock tree stage and
over 0.920 ns on the final database. The growth is on the late side only: 159
registers of the Viterbi traceback hang below one trunk net that is routed
round the lower survivor memory (797 um against 185 um between its pins), and
arrive 0.4 ns later than the tree stage estimated. The port registers are not
among them. Run 021 records the cause and a stopped trial of a fix.

Before and after
----------------

.. list-table:: Release 1.2 (run 016), run 018 and release 1.3 (run 020)
   :header-rows: 1

   * - figure
     - run 016
     - run 018
     - run 020
   * - power, bench workload, typical (mW)
     - 25.07
     - 16.19
     - 16.30
   * - clock network, sequential, combinational (mW)
     - 15.125, 9.575, 0.352
     - 6.337, 9.481, 0.351
     - 6.447, 9.482, 0.351
   * - clock network: leaves, trunks, gates, taps (mW)
     - 7.428, 6.347, 0.210, 0.517
     - 3.321, 2.536, 0.206, 0.105
     - 3.315, 2.636, 0.206, 0.121
   * - trunk cells on ``sg13g2_buf_2``, ``_4``, ``_8``, ``_16``
     - 0, 0, 0, 707
     - 421, 180, 100, 6
     - 483, 182, 101, 7
   * - setup slack, ``func`` slow (ns)
     - +0.847
     - +0.614
     - +0.575
   * - hold slack, slow and fast (ns)
     - +0.155, +0.021
     - +0.016, +0.034
     - +0.055, +0.020
   * - ``clk_fec`` register insertion, slow, min / mean / max (ns)
     - 2.176 / 2.444 / 2.871
     - 2.662 / 3.255 / 3.926
     - 3.001 / 3.217 / 3.921
   * - ``clk_fec`` skew, slow / typical / fast (ns)
     - 0.694 / 0.427 / 0.289
     - 1.264 / 0.749 / 0.459
     - 0.920 / 0.539 / 0.344
   * - ``clk_demod`` mean / skew, slow (ns)
     - 1.225 / 0.180
     - 1.345 / 0.266
     - 1.343 / 0.275
   * - ``ring_clk`` mean / skew, slow (ns)
     - 1.577 / 0.205
     - 1.990 / 0.592
     - 1.981 / 0.403
   * - port skew ``clk_fec``, slow (ns)
     - 0.220
     - 0.585
     - 0.208
   * - worst tree pin slew, slow (ns)
     - 0.242
     - 0.391
     - 0.383
   * - worst register clock pin, typical (ps)
     - 32
     - 80
     - 78
   * - hold buffers
     - 1,692
     - 2,129
     - 1,988
   * - standard-cell area without fill (um2)
     - 1,166,507
     - 1,085,793
     - 1,083,984
   * - wire length (um)
     - 3,557,824
     - 3,499,343
     - 3,498,109
   * - static drop VSS / VDD
     - 0.077% / 0.135%
     - 0.040% / 0.063%
     - 0.040% / 0.064%
   * - trunk nets, width / layer failures
     - 981, 0 / 0
     - 969, 0 / 0
     - 1,035, 0 / 0
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, clocks and rebuilt
     - SIGNOFF PASS, 29 checks
   * - own checks
     - all
     - all
     - all

The run 016 and run 018 figures are those of their records. The port skew
of ``clk_demod`` and ``ring_clk`` was within its limit in every run.

Release check
-------------

``signoff run signoff/baguala_fec.toml --release -j 8`` was then run in the
project's own tree at commit c6e7896, which differs from the release commit
only in records and documents, with the README's edits for this release not
yet committed and the build folder linked to run 020's. It passed from 00:35
to 01:12:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       22 of 22 items passed, 462 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  lvs          13 of 13 items passed, 1161 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS baguala_fec: 31 passed; not applicable: frozen, levels, faults

Not checked here: the worst fast-corner hold path, 20 ps on a functional path
from ``dp_soft[15]_reg`` to ``u_vit_decoder.in_soft[15]_reg``, has no more
margin than in release 1.2.
