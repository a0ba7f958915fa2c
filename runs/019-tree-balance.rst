Run 019: clock trees balanced after the sizing
==============================================

Run 018 met the power goal but failed sign-off's port skew on ``clk_fec``
(0.585 ns against 0.5 ns). The clock tree builder strikes the balance of each
tree with ``sg13g2_buf_16``, and the sizing that follows it swaps in cells
whose delay follows their load. Over up to 17 levels the deep ungated
branches slowed more than the shallow gated ones. On run 018's clock tree
stage the ``clk_fec`` registers spread over 1.02 ns at the slow corner, the
2,766 ungated ones 0.25 ns above the mean and whole gated branches up to
0.44 ns below it.

Cause and fix
-------------

The register arrivals were grouped by clock gate on run 018's clock tree
database. Within a gated branch the spread was small (2 to 30 ps for most),
but the branches sat at different heights, and the ungated tree ran through a
chain of four of the builder's delay buffers (``delaybuf_64`` to
``delaybuf_67``, 0.21 to 0.25 ns each as ``sg13g2_buf_2``), which the builder
had put there to match the gated branches when every cell was
``sg13g2_buf_16``:

.. code-block:: text

   wire16433                 sg13g2_buf_8   in 0.365 out 0.672
   delaybuf_64_clk_fec       sg13g2_buf_2   in 0.736 out 0.983
   delaybuf_65_clk_fec       sg13g2_buf_2   in 0.992 out 1.205
   delaybuf_66_clk_fec       sg13g2_buf_2   in 1.213 out 1.425
   delaybuf_67_clk_fec       sg13g2_buf_2   in 1.434 out 1.642
   ...
   clock_part_185_buffer     sg13g2_buf_4   in 4.127 out 4.302   register 4.303 ns

The clock tree stage (commit d6e0929) now balances each tree after the sizing.
It drops the builder's delay stages from the latest register's path while no
register below them would then arrive before the clock's earliest one, and
gives each branch whose registers all arrive more than 0.35 ns before the
clock's latest register stages of ``sg13g2_buf_2`` ahead of its root. The
rule and the window are derived in the implementation document (Tree
balance). The sizes are also checked again after the tree-cell spacing, and
a raised cell is spaced again.

.. code-block:: text

   balance clk_fec before: 7839 registers, 3.385 to 4.395 ns, mean 3.913 ns
   balance clk_fec: drop delaybuf_64_clk_fec (0.247 ns), latest register 4.395 ns
   balance clk_fec: drop delaybuf_65_clk_fec (0.274 ns), latest register 4.249 ns
   balance clk_fec: drop delaybuf_59_clk_fec (0.171 ns), latest register 4.228 ns
   balance clk_fec: drop delaybuf_56_clk_fec (0.233 ns), latest register 4.244 ns
   balance clk_fec pass 0: 49 stages of 0.137 ns on average, latest register 4.113 ns
   balance clk_fec pass 1: 21 stages of 0.141 ns on average, latest register 4.112 ns
   balance clk_fec after: 7839 registers, 3.740 to 4.112 ns, mean 3.891 ns
   balance: 5 delay stages dropped, 71 stages added
   tree cells moved: 937 of 3034, 4.1 um on average, 14.9 um at most
   tree sizing round 0: 9 cells one size up
   tree cells moved: 2 of 3034, 2.4 um on average, 2.4 um at most
   tree sizing round 0: 0 cells one size up

The window was chosen on the sized database of the clock tree stage with the
balance run alone: 0.25 ns took 325 stages for a ``clk_fec`` spread of
0.285 ns, and 0.35 ns took 70 stages for 0.372 ns. Every stage adds a trunk
net, so the wider window was kept.

The first trial of the stage stopped in the second spacing pass:

.. code-block:: text

   [ERROR ODB-0359] Attempt to change the origin of FIRM instance u_sb_fifo.g_entry\[6\].u_gate.u_cell

A cell spaced in the first pass is firm, so it is set to placed again before
it is moved. The trial then ran to the end of the stage, and run 019 itself
is the whole flow at commit d6e0929 from an empty build folder at 4 threads
(the detailed router at 8), made with ``make views`` in the project's tree.
Its clock tree stage gave the same ``reports/6_cts_balance.txt`` as the
trial.

Figures
-------

Register arrivals are at the slow corner on placement parasitics, midway
between early and late, from each register clock pin. Port registers are
those that a walk from each data port through combinational cells reaches
(scan ports included, reset ports left out, since their paths to the
registers pass the test-mode bypass, which ``func`` holds off). That walk
is a scratch script of this run, not a project check, and sign-off's own
figure comes only from the release run. Power is ``make clock-power-STAGE``.
Run 018's global route has no clock network estimate.

.. list-table:: Clock tree stage and global route, run 018 and run 019 (same inputs but the clock tree stage)
   :header-rows: 1

   * - figure
     - run 018, tree stage
     - run 019, tree stage
     - run 018, global route
     - run 019, global route
   * - clock network estimate
     - 6.874 mW
     - 6.982 mW
     - n/a
     - 6.986 mW
   * - ``clk_fec`` registers, earliest / mean / latest
     - 3.393 / 3.924 / 4.413 ns
     - 3.750 / 3.903 / 4.129 ns
     - 3.396 / 3.927 / 4.417 ns
     - 3.755 / 3.907 / 4.134 ns
   * - ``clk_demod``
     - 1.399 / 1.491 / 1.671 ns
     - 1.389 / 1.486 / 1.671 ns
     - 1.399 / 1.492 / 1.671 ns
     - 1.390 / 1.486 / 1.671 ns
   * - ``ring_clk``
     - 2.362 / 2.558 / 2.878 ns
     - 2.456 / 2.534 / 2.776 ns
     - 2.366 / 2.562 / 2.882 ns
     - 2.459 / 2.538 / 2.780 ns
   * - port registers, farthest from the mean (``clk_fec``, ``clk_demod``, ``ring_clk``)
     - 0.469, 0.144, 0.320 ns
     - 0.186, 0.116, 0.242 ns
     - 0.473, 0.145, 0.319 ns
     - 0.190, 0.119, 0.242 ns
   * - worst trunk slew at slow
     - 0.189 ns
     - 0.142 ns
     -
     -
   * - setup, slow (after repair)
     - +0.980 ns
     - +0.877 ns
     - +1.024 ns
     - +0.917 ns
   * - hold, slow / fast (after repair)
     - +0.036 / +0.045 ns
     - +0.042 / +0.038 ns
     - +0.077 / +0.049 ns
     - +0.056 / +0.047 ns
   * - hold buffers added
     - 1,733
     - 1,557
     - 302
     - 314
   * - trunk nets, touching window pairs of one round
     - 969, 0
     - 1,035, 0
     -
     -
   * - global route overflow
     -
     -
     - 0
     - 0

Setup after the tree is 0.10 ns lower. The worst path now ends at the bank
multiplexer's read-data registers (``bank_rdata[193]_reg``), which are ungated
and arrive earlier since the delay stages were dropped. It stays positive.
