Run 018: release 1.3 candidate
==============================

Run 018 is the full build of the clock tree sizing of run 017 for release
1.3: ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of
commit 77e0f08 with an empty build folder, at 4 threads (the detailed router
at 8), from 18:24 to 20:18. The stages took 56 minutes: synthesis to
scan 2, clock tree 4, global routing 12, trunk stage 12, route 14, hold ECO 5,
final stage and GDS 4, views 3.
Sign-off took 58 minutes, most of it DRC.

The power goal is met: 16.19 mW in all and 6.337 mW in the clock network,
against 25.07 and 15.125 mW in release 1.2. Every check of the project's
own passes, the trunk report among them. The sign-off command failed two
checks, so the block as built here is not signed off and release 1.3 is not
made. ``clocks`` failed on the port skew of one scan chain end, and
``rebuilt`` on the Liberty views, which the repository keeps from release
1.2. Both stand in ``signoff/pending``.

Runs before it
--------------

Runs 018a to 018f were started the same way at earlier commits, and each was
stopped when it, or a trial a stage ahead of it on the same stage inputs,
showed a fault that sign-off would not pass. The trials ran the changed
stages by hand in build folders of their own. Each fix is in the
implementation document.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stopped in
     - fault
     - fix
   * - 018a
     - aeb4265
     - route
     - run 017 C, on the same inputs: two leaf nets of ``sg13g2_buf_2`` in
       violation through 54 iterations against their own input trunk's held
       keep-out, 0.52 um from the output pin
     - leaf and SRAM tap cells start at ``sg13g2_buf_4`` (15c83d2)
   * - 018b
     - 15c83d2
     - route
     - 1 violation through 64 iterations at a logic cell between two diodes
       of ``clknet_3_5_0_clk_fec``; the antenna round then took the wires of
       4 trunks, and the router had 66 violations on them after 11 iterations
     - diodes on trunk nets padded at global routing, trunk cells firm in the
       route stage (e921dfe)
   * - 018c
     - e921dfe
     - route
     - trial from its global route: the first route ended clean, but the
       antenna repair, within its 30% margin, put diodes on 5 trunks and took
       their wires, and the router stopped at 113 violations after 20
       iterations
     - trunks held during the route stage's antenna repair (df5e4f4)
   * - 018d
     - df5e4f4
     - trunk stage
     - trial of the route stage: 0 violations and no open net, but the trunk
       report failed 6 of 969 nets (6 layer, 1 width) on 1.7 to 3.8 um of
       Metal2 or Metal3 outside any single pin window: on five nets joining
       two pins across their overlapping windows, near diodes and
       ``sg13g2_buf_4`` inputs, and on ``delaynet_52_clk_fec``, which the
       router drew
     - pin windows of one net cut apart (08c7275)
   * - 018e
     - 08c7275
     - synthesis
     - trial of the new trunk stage: 0 width and layer failures, but
       ``delaynet_52_clk_fec`` left to the router after rounds 1 and 3
     - fifth trunk round (025a3a2)
   * - 018f
     - 025a3a2
     - global routing
     - trial of the fifth round: trunk report passed, but two trunks routed
       anew by rounds 3 and 4 broke the antenna rule, and the hold ECO
       stopped on them
     - antennas checked and repaired again before round 4 (77e0f08)

Flow
----

.. code-block:: text

   tree sizing round 0: 364 cells one size up
   tree sizing round 1: 129 cells one size up
   tree sizing round 2: 6 cells one size up
   tree sizing round 3: 0 cells one size up
   tree cells leaf sg13g2_buf_4: 1925
   tree cells trunk sg13g2_buf_2: 423
   tree cells trunk sg13g2_buf_4: 251
   tree cells trunk sg13g2_buf_8: 115
   tree cells trunk sg13g2_buf_16: 6
   tree cells dummy sg13g2_buf_2: 49
   [INFO RSZ-0032] Inserted 1733 hold buffers.
   8 diodes on trunk nets padded
   route_trunks: round 1 saved, 1 violations, 1 trunks left to the route stage: delaynet_52_clk_fec
   route_trunks: round 2 saved, 13 trunks break the antenna rule, 14 trunks lost their wires to diodes: ...
   route_trunks: round 3 saved, 1 violations, 1 trunks left to the route stage: delaynet_52_clk_fec
   route_trunks: round 4: 1 trunks break the antenna rule
   route_trunks: round 4: 6 trunk nets, 963 held, 51669 parked, 190 closures on Metal2 Metal3
   route_trunks: round 4 saved, 0 violations, 0 trunks left to the route stage
   route: 969 trunk nets held by 68265 obstructions, 0 routed with the other nets
   route: the router ended with 0 violations
   route_opens: PASS every net is one piece of wire that reaches each of its pins
   eco: 94 delay cells added, 187 nets routed again
   eco: the router ended with 0 violations, 0 nets break the antenna rule

The clock tree stage gave +0.980 ns of setup at the slow corner and global
routing +1.024 ns, with hold at +0.049 ns at the fast corner after repair,
against +0.983 and +1.125 ns in run 016. The trunk stage needed 14 diodes
where run 016 needed 2, since a small cell's input has a fifth to a seventh
of the gate area of ``sg13g2_buf_16`` (0.21 to 0.31 against 1.45 um2) under
the same trunk wire.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3279 s
   PASS  lvs          13 of 13 items passed, 1299 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  clocks       21 of 22 items passed, 626 s
           fail port_skew/func/slow_1p08V_125C/clk_fec: 0.58502 ns (at most 0.5), u_rs_decoder.auxiliary[6][0]_reg/CLK at 2.67, mean 3.255; 1 of 45 port registers over
   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/baguala_fec_slow.lib: 349 entries differ from build/baguala_fec/views/baguala_fec_slow.lib: baguala_fec/clk_demod/capacitance (0.1215 against 0.0928), ...
   SIGNOFF FAIL baguala_fec (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: lock, frozen, levels, faults, record

``u_rs_decoder.auxiliary[6][0]_reg`` is the last flop of scan chain 0. In
``func`` the scan ports are timed at 40% of the period, so this flop is one
of the 45 port registers of ``clk_fec``, and sign-off holds each of them
within 0.5 ns of their mean arrival. Its branch, behind the clock gate of the
decoder's auxiliary registers, arrives at 2.67 ns at the slow corner, and the
other port registers, the output registers on ungated leaves, near the mean
of 3.255 ns. In run 016 the same flop was 0.220 ns early (2.224 against
2.444 ns). The sizing slowed the ungated branches, which have more levels,
more than this gated one: the ``clk_fec`` registers now spread over 1.264 ns
at the slow corner, against 0.694 ns. The tree stage has no step that holds
port registers together, and the hold ECO does not move clock pins. A fix
needs such a step after the sizing, for example a delay cell on the early
port register's clock pin, and a new full run. None was tried in this run.

``rebuilt`` compares ``views/`` with the views of the build. The repository
keeps release 1.2's views, so the Liberty views differ, while the LEF
abstract is the same. A release commit needs the views of a run of its own
inputs committed before its full run.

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
   make signoff: failed: signoff

.. code-block:: text

   trunk_report: PASS 969 trunk nets
   clock_slew: PASS corner slow mode func: worst 0.391 ns of 0.600 ns over 15790 pins

Clock network
-------------

From the sign-off run's power of each instance (``records/clock_power.txt``):

.. code-block:: text

   by kind and cell                      cells  internal switching   leakage     total
   leaf sg13g2_buf_4                      1925     1.394     1.926     0.001     3.321
   trunk sg13g2_buf_2                      421     0.182     0.255     0.000     0.437
   trunk sg13g2_buf_4                      180     0.385     0.726     0.000     1.111
   trunk sg13g2_buf_8                      100     0.308     0.505     0.000     0.813
   trunk sg13g2_buf_16                       6     0.068     0.107     0.000     0.175
   gate sg13g2_slgcp_1                     163     0.206     0.000     0.000     0.206
   tap sg13g2_buf_4                         17     0.054     0.051     0.000     0.105
   all                                    3340     2.740     3.597     0.001     6.337

The leaves' internal power fell from 5.461 to 1.394 mW and the trunks' from
3.543 to 0.943 mW. Switching fell less, from 4.961 to 3.597 mW, since the
register clock pins and the wire stay. The estimate on this run's clock tree
stage was 6.874 mW, 8.5% above the sign-off figure.

Before and after
----------------

.. list-table:: Release 1.2 (run 016) and run 018
   :header-rows: 1

   * - figure
     - run 016
     - run 018
   * - power, bench workload, typical (mW)
     - 25.07
     - 16.19
   * - clock network, sequential, combinational (mW)
     - 15.125, 9.575, 0.352
     - 6.337, 9.481, 0.351
   * - tree cells on ``sg13g2_buf_16``
     - 2,784 of 3,331 tree cells
     - 6 of 3,340
   * - setup slack, ``func`` slow (ns)
     - +0.847
     - +0.614
   * - hold slack, slow and fast (ns)
     - +0.155, +0.021
     - +0.016, +0.034
   * - ``clk_fec`` register insertion, slow, min / mean / max (ns)
     - 2.176 / 2.444 / 2.871
     - 2.662 / 3.255 / 3.926
   * - ``clk_fec`` skew, slow / typical / fast (ns)
     - 0.694 / 0.427 / 0.289
     - 1.264 / 0.749 / 0.459
   * - port skew ``clk_fec``, slow (ns)
     - 0.220
     - 0.585
   * - worst tree pin slew, slow (ns)
     - 0.242
     - 0.391
   * - worst register clock pin, typical (ps)
     - 32
     - 80
   * - hold buffers
     - 1,692
     - 2,129
   * - standard-cell area without fill (um2)
     - 1,166,507
     - 1,085,793
   * - wire length (um)
     - 3,557,824
     - 3,499,343
   * - static drop VSS / VDD
     - 0.077% / 0.135%
     - 0.040% / 0.063%
   * - trunk nets, width / layer failures
     - 981, 0 / 0
     - 969, 0 / 0
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 27 passed, clocks and rebuilt failed
   * - own checks
     - all
     - all

Not run: ``signoff run --release``, since the command failed, and
``make views-commit``.
