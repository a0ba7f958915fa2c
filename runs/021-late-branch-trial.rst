Run 021: the late branch behind the survivor memory (trial, stopped)
====================================================================

Run 019's final database met sign-off's port skew with room (0.208 ns on
``clk_fec`` against 0.5 ns), but its ``clk_fec`` register skew at the slow
corner was 0.920 ns against the 0.379 ns of its clock tree stage, and against
release 1.2's 0.694 ns. The spread grew on the late side only: the earliest
register stood at 3.001 ns and the mean at 3.217 ns, while 159 registers
arrived after 3.6 ns, all of them in the Viterbi traceback and index
branches (``u_vit_decoder.u_traceback.g_job[*]``, ``issue_clk``,
``index_clk``).

Cause
-----

All of them hang below ``delaybuf_43_clk_fec``, a builder's delay stage sized
to ``sg13g2_buf_2`` for the load that placement showed. It stands at
(1635, 1013) um, just south of the lower survivor memory, and its loads, the
next delay stage and the survivor memories' clock taps, stand in the channel
between the two survivor memories at y = 1198 um. The trunk may not cross the
memory (Metal4 is the memory's own, and Metal5 over it is the grid), so it
runs round the memory's end.

.. list-table:: ``delaynet_43_clk_fec`` in run 019, slow corner
   :header-rows: 1

   * - figure
     - clock tree stage (placement parasitics)
     - final (extracted)
   * - length
     - 185 um between driver and loads
     - 797 um of routed wire
   * - load
     - 34.8 fF
     - 116.8 fF
   * - slew at ``delaybuf_43_clk_fec/X``
     - 0.125 ns
     - 0.378 ns

.. code-block:: text

   2    0.117    0.378    0.448    2.686 ^ delaybuf_43_clk_fec/X (sg13g2_buf_2)
   2    0.020    0.089    0.338    3.024 ^ delaybuf_44_clk_fec/X (sg13g2_buf_2)

The two stages take 0.786 ns at the slow corner where the tree stage counted
about 0.3 ns. Run 018 had the same net at 119.3 fF and its latest registers
at the same 3.926 ns, so the tree balance did not cause it, and neither the
sizing after the spacing nor the balance can see it, since both work on
placement parasitics. Of the tree cells on extracted parasitics, 7 are over
their design slew: ``delaybuf_43_clk_fec`` and 6 trunk cells within 8 ps of
it (0.142 to 0.149 ns against 0.1415 ns).

Trial
-----

The tree sizing rule of the clock tree stage was run once more in the global
routing stage, on global-route parasitics, in a scratch copy of the flow
from run 019's clock tree database. It raised 11 cells, among them
``delaybuf_43_clk_fec``, and the cells were then legalized and routed again.
Five tries were made: with OpenDB's ``swapMaster`` and with the resizer's
``replace_cell``, before the repair of slew and load (with no new route,
within an incremental global route, and with a complete new global route)
and after it. Each stopped at the next repair command, ``repair_design`` or,
after it, ``repair_timing -hold``:

.. code-block:: text

   tree cells raised at global route: 11
   [ERROR EST-0104] inconsistent parasitics state

The step was then run in a session of its own on run 019's clock tree
database: global routing, the sizing on global-route parasitics (the same 11
cells, ``delaybuf_43_clk_fec`` to ``sg13g2_buf_8``), legalization, and a new
``6_cts.odb``. The flow's global routing stage, trunk stage, route stage and
hold ECO then ran on it unchanged, at 4 threads.

.. code-block:: text

   tree cells raised at global route: 11
   route_trunks: round 4 saved, 0 violations, 0 trunks left to the route stage
   route: the router ended with 0 violations
   route_opens: PASS every net is one piece of wire that reaches each of its pins
   eco: 85 delay cells added, 170 nets routed again
   eco: the router ended with 0 violations, 1 nets break the antenna rule
   eco: the routed ECO is not clean

.. list-table:: Run 019 (as released in run 020) and the trial, slow corner
   :header-rows: 1

   * - figure
     - run 019
     - trial
   * - ``delaybuf_43_clk_fec`` slew, global-route parasitics
     - 0.293 ns (``sg13g2_buf_2``)
     - 0.090 ns (``sg13g2_buf_8``)
   * - ``clk_fec`` registers at global route, min / mean / max
     - 2.919 / 3.126 / 3.658 ns
     - 2.919 / 3.121 / 3.435 ns
   * - setup and hold after repair at global route
     - +0.917, +0.056 ns
     - +0.958, +0.129 ns
   * - hold buffers at global route, and delay cells of the ECO
     - 314, 117
     - 300, 85
   * - ``clk_fec`` registers on the route stage's extraction, min / mean / max
     - 3.001 / 3.217 / 3.921 ns
     - 3.000 / 3.196 / 3.623 ns
   * - ``clk_fec`` register skew there
     - 0.921 ns
     - 0.623 ns
   * - setup, and hold at slow and fast, in the ECO stage's report
     - +0.575, +0.054 / +0.051 ns
     - +0.564, +0.096 / +0.050 ns

The register figures at global route come from a fresh global route of each
stage database, those on the extraction from the ECO stage's own SPEF of
the routed database. The skew falls below release 1.2's 0.694 ns, and the
hold margin at the slow corner grows. The trial stopped at the ECO, where the trunk
``clock_group_80`` broke the antenna rule after the ECO's route (cumulative
ratio 324 against 200 on Metal4, at a ``ring_clk`` tree buffer's input). That
trunk had been left to the route stage by rounds 1 and 3 and rerouted by
round 4, as in runs 019 and 020, where it ended clean. Nothing of the trial is in the flow, and release 1.3 (run 020)
is built without it.

Next step
---------

Put the sizing on global-route parasitics at the end of the clock tree stage,
after its last repair, where no repair follows it in the session, and find
why ``clock_group_80`` breaks the antenna rule after the ECO in this layout.
Then a full run and a new release.
