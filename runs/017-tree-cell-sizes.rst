Run 017: clock tree cells sized to their loads
==============================================

Run 017 is a set of trials of the clock tree sizing for release 1.3. Each
trial ran the flow from synthesis in a build folder of its own, at 4 threads,
from the release 1.2 inputs (commit 8ddd147) with the sizing of commit
aeb4265 and a settings override. Trial A stopped after the clock tree stage,
B after global routing, and C in the route stage. Power figures
are from ``make clock-power-STAGE`` (placement parasitics, typical corner,
clock gate activity of run 016's bench). Clock figures are register clock
arrivals at the slow corner on placement parasitics, midway between early
and late, as ``flow/record_clocks.tcl`` takes them. There is no sign-off of
these trials: release 1.3 (run 018) is the whole flow from an empty build
folder.

Baseline
--------

Run 016's sign-off put the clock network at 15.125 mW of 25.07 mW. Grouped
by ``flow/clock_power.py`` from the sign-off run's power of each instance:

.. code-block:: text

   by kind and cell                      cells  internal switching   leakage     total
   leaf sg13g2_buf_16                     1925     5.461     1.965     0.003     7.428
   trunk sg13g2_buf_16                     707     3.543     2.803     0.001     6.347
   tap sg13g2_buf_16                        29     0.369     0.148     0.000     0.517
   dummy sg13g2_buf_16                      35     0.410     0.000     0.000     0.410
   gate sg13g2_slgcp_1                     163     0.209     0.001     0.000     0.210
   all                                    3331    10.159     4.961     0.004    15.125

The estimate on run 016's clock tree stage gave 15.730 mW, 4.0% above the
sign-off figure: trunks 6.697 mW (placement parasitics), gates 0.356 mW
(enable pins at the timer's default activity), leaves 7.490 mW.

Trials
------

A and B differ only in what the builder is given. A gave it
``sg13g2_buf_2``, ``_4`` and ``_8``, ``sg13g2_buf_8`` at the root and
``sg13g2_buf_4`` for the sinks, so that it would balance with cells near the
final sizes. B left the builder as in release 1.2. Both then sized every
tree buffer to a design slew of 0.2 ns on leaves and 0.3 ns on trunks. The
builder made the same topology in both (508 buffers for ``clk_fec_regs``, 9
at least on each path), and the sizing took both to nearly the same cells, so
A's balancing gained nothing.

The worst setup path in B ran from a register at 5.51 ns of clock to one at
4.52 ns. The clock tree's balance had been struck with ``sg13g2_buf_16``,
whose delay hardly follows its load. At the slow corner, from 5 to 55 fF,
``sg13g2_buf_16`` slows by 0.016 ns and ``sg13g2_buf_2`` by 0.12 ns, and up to
17 levels add that up. C therefore kept B's builder and tightened the trunk design
slew to 0.15 ns, which takes most trunk cells to ``sg13g2_buf_4`` and up.

.. list-table:: Clock tree stage
   :header-rows: 1

   * - figure
     - run 016
     - A
     - B
     - C
   * - clock network estimate
     - 15.730 mW
     - 5.699 mW
     - 5.686 mW
     - 6.154 mW
   * - ``clk_fec`` registers, mean / skew
     - 3.120 / 0.498 ns
     - 4.748 / 1.336 ns
     - 4.655 / 1.460 ns
     - 3.920 / 1.010 ns
   * - ``clk_demod``, mean / skew
     - 1.385 / 0.258 ns
     - 1.580 / 0.256 ns
     - 1.598 / 0.277 ns
     - 1.562 / 0.338 ns
   * - ``ring_clk``, mean / skew
     - 2.127 / 0.366 ns
     - 2.855 / 0.468 ns
     - 2.924 / 0.604 ns
     - 2.559 / 0.489 ns
   * - setup, ``clk_fec`` at slow
     - +0.983 ns
     - +0.498 ns
     - +0.650 ns
     - +0.867 ns
   * - hold, slow / fast
     - +0.031 / +0.043 ns
     - +0.021 / +0.040 ns
     - +0.022 / +0.038 ns
     - +0.028 / +0.041 ns
   * - hold buffers added
     - 1,424
     - 1,889
     - 2,029
     - 1,750
   * - same-round touching windows
     - 0 of 981 trunk nets
     - 0 of 981
     - 0 of 977
     - 0 of 977

Tree cells after sizing, from the stage's log:

.. code-block:: text

   B: leaf sg13g2_buf_2 1909, leaf sg13g2_buf_4 16, trunk sg13g2_buf_2 713, trunk sg13g2_buf_4 79, trunk sg13g2_buf_8 3
   C: leaf sg13g2_buf_2 1909, leaf sg13g2_buf_4 16, trunk sg13g2_buf_2 432, trunk sg13g2_buf_4 266, trunk sg13g2_buf_8 92, trunk sg13g2_buf_16 5
   C: tree sizing round 0: 372 cells one size up
   C: tree sizing round 1: 104 cells one size up
   C: tree sizing round 2: 5 cells one size up
   C: tree sizing round 3: 0 cells one size up

.. list-table:: Global route, after repair
   :header-rows: 1

   * - figure
     - run 016
     - B
     - C
   * - clock network estimate
     - n/a
     - 5.692 mW
     - 6.157 mW
   * - setup, ``clk_fec`` at slow
     - +1.125 ns
     - +0.723 ns
     - +0.955 ns
   * - hold at fast
     - +0.050 ns
     - -0.025 ns (3 endpoints)
     - +0.047 ns
   * - hold buffers added
     - 215
     - 239
     - 393
   * - overflow
     - 0
     - 0
     - 0
   * - global route wire length
     - 4,576,096 um
     - 4,489,920 um
     - 4,491,770 um

Before repair at global route, C's worst hold miss was 0.495 ns at
``u_vit_decoder.u_survivor.u_high.u_macro/B_ADDR[4]``, against 0.107 ns in
run 016. The SRAM taps are now chains of ``sg13g2_buf_2``, and a chain's
delay was set on placement parasitics. The repair closed it with delay cells
on the macro inputs.

C was kept. Its estimate is 6.15 mW, and 0.46 mW more than B buys back
0.22 ns of setup at the tree stage and 0.23 ns at global route, 279 fewer
hold buffers at the tree stage, and a B-side hold miss at global route. The
hold buffers that C adds over run 016 (504 at these two stages) are delay
cells on data paths and take little power: run 016's 1,692 took 0.004 mW.

Route of C
----------

C's trunk stage ended clean (977 trunk nets in four rounds, 0 violations in
each). The route stage then stopped improving at 7 to 9 violations after
its 10th iteration and held 8 at the 54th, when it was stopped:

.. code-block:: text

   violation type: Short
   	srcs: net:clknet_leaf_185_clk_fec_regs obstruction:
   	bbox = (753.7400, 1108.1800) - (753.8000, 1108.3150) on Layer Metal2
   violation type: Short
   	srcs: obstruction:  net:clknet_leaf_369_clk_fec_regs
   	bbox = (2910.3800, 163.1800) - (2910.4400, 163.3150) on Layer Metal2
   violation type: Short
   	srcs: net:_18727_ net:net11059
   	bbox = (2787.2600, 625.2800) - (2787.4600, 625.4200) on Layer Metal2

The first two lie on the output pin of a leaf buffer, ``sg13g2_buf_2``
(``clkbuf_leaf_185_clk_fec_regs`` at x 752.64 um, the violation 1.10 um into
the cell). The obstruction is the cell's own input trunk, held with the
rule's doubled spacing. The cell's output pin ends 0.52 um from its input
pin, and every way to it passes the trunk's keep-out. ``sg13g2_buf_16`` had
3 um between them. The third lies on a logic cell's input between two
diodes on the trunk ``clknet_3_5_0_clk_fec``. C had 16 diodes on trunk nets
after global routing, where run 016 had 2, since its loads are smaller cells
with less gate area against the same trunk wire.

Fix (commit 15c83d2): cells that drive a leaf net, the last SRAM tap stage
among them, start at ``sg13g2_buf_4``, whose output pin can be reached
1.7 um from its input. Their inputs add about 1.9 pF to the trunks (1,909
cells at 1.0 fF more each), and their larger gate area should lower the
antenna ratio of the trunks above them.
A release run of commit aeb4265 (run 018a) had been started in parallel and
was stopped in its route stage.

Not checked here: the route of the fixed sizing, extraction and sign-off,
and the trunk report. Release 1.3 (run 018) covers them.
