001 Clock tree settings
=======================

The first tree was built on the stitched placement with leaf clusters of 8
registers within 60 um and a buffer every 100 um on the root. It came out 18
to 19 buffers deep on the ``clk_fec`` register tree and put 102 delay buffers
in to balance the gated branches, so the register latency at the slow corner
was about 4 ns.

::

   [INFO CTS-0018]     Created 594 clock buffers.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 18.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 19.
   [INFO CTS-0036]  inserted 102 delay buffers

Buffers 300 um apart took the path to 9 or 10 buffers and the latency down by
0.9 ns, with the spread of arrivals unchanged. That tree, however, left small
gated subtrees flat: the root of ``u_rs_decoder.syndrome_clk`` (128
registers) drove all 32 of its branch buffers, and 40 clock nets were over the
Liberty fanout limit of 8. ``-branching_point_buffers_distance`` cured the
fanout at any value from 5 to 30 um, but added a buffer at every branch of
every tree and 0.65 ns of latency. The stage now keeps 300 um and hangs the
branch buffers of such a root under buffers of its own, eight at most to
each, which touches only the nets over the limit.

.. list-table:: ``clk_fec`` register clock arrival at the slow corner, ns, placement parasitics
   :header-rows: 1

   * - settings
     - 10th percentile
     - median
     - 90th percentile
     - clock buffers
     - clock nets over fanout 8
   * - 100 um
     - 3.79
     - 4.00
     - 4.15
     - 2,685
     - (not counted)
   * - 300 um
     - 2.96
     - 3.08
     - 3.22
     - 2,069
     - 40
   * - 300 um, branch buffers at 5 um
     - 3.64
     - 3.74
     - 3.86
     - 3,067
     - 0
   * - 300 um, branch buffers grouped by the stage
     - (as 300 um, one level more on 84 to 90 nets)
     -
     -
     -
     - 0

The routed layout then showed a second fault of the builder at sign-off: 26
register clock pins had up to 221 ps of slew at the typical corner, against
150 ps. Their leaves, on the gated ``u_cfg_sync.hold_clk`` and
``u_ring_regs.status_clk`` trees, each spread five registers over about
950 um by 225 um. The stage now cuts any leaf wider than 100 um into compact
parts, each on a buffer of its own.

Not checked in this run: the arrivals above were taken with placement
parasitics, and the 100 um tree was never routed.
