Run 013: trunk rule on every layer, trunks in rounds
====================================================

Run 013 is a set of routing trials on run 008's global-route database
(``7_1_groute.odb``), made to close the two results of the trunk report
before release 1.1. The report now gives, for each trunk net, a width result
(wire below twice the layer's default width outside the 1.68 um pin window)
and a layer result (wire below Metal4 outside that window), on every layer.
The trials ran the detailed router alone and have no timing or sign-off
figures. Figures are from ``checks/trunk_report.py``. "Over 10 um" is its
layer result with the window widened to 10 um (``--pin-reach 10``).

.. list-table:: Trunk report on the trials (967 trunk nets)
   :header-rows: 1

   * - trial
     - what changed
     - width fails
     - layer fails
     - over 10 um
     - router's end
   * - run 008
     - the released layout of release 1.0
     - 488
     - 488
     - 46
     - 0 violations
   * - A
     - trunk rule at double width and spacing on Metal2 to Metal5
     - 81
     - 479
     - 51
     - 0 violations, 14 min at 8 threads
   * - B
     - A, trunks alone in one pass, Metal2 and Metal3 closed outside every
       trunk pin window
     - 45
     - 192
     - 7
     - trunk pass 0 violations; route of the other nets around the held
       trunks stopped at 14 violations (iteration 33)
   * - C
     - A, trunks alone in rounds of nets whose windows do not touch, earlier
       rounds held
     - 32
     - 52
     - 1
     - rounds 0 to 3 clean, round 4 left one trunk to the main route, round 5
       stopped at 24 violations after 30 min; 4 trunks unrouted; route of the
       other nets around them ended at 2 violations

Trial A: the rule on every layer
--------------------------------

Run 008's rule doubled width and spacing on Metal4 and Metal5 only, so every
Metal2 and Metal3 wire of a trunk was drawn at 0.2 um. That is why the width
result fails on exactly the nets where the layer result fails. With the rule
on Metal2 to Metal5 the router draws those runs at 0.4 um. The 81 width
failures left are short Metal2 pieces of 1.2 to 4.6 um at the default width,
beside pins, where the router's pin-access wire leaves the window. The layer
result barely moves, as expected: a wider Metal3 run still costs the router
less than four stacked vias. Trial A went into the flow and is release 1.1
(runs/014-release-1.1.rst).

Holding a trunk
---------------

Trials B and C need the other nets routed around finished trunks without the
router touching them. Run 011 showed that it edits the wires of nets that it
is not routing and does not check them. A held net therefore has its wire
detached from the net (OpenDB keeps it in the block), its guides cleared and
an obstruction put on every one of its shapes, vias and minimum-area
patches included. The patches are read from the raw wire, because the path
iterator leaves them out. On Metal4 and Metal5 the obstructions are grown by
the rule's extra spacing. The wire is attached again after the route. The
scripts are in the history (commit 7eb5a52).

Trial B: one trunk pass
-----------------------

The trunk pass is run 010's trial 2a with the wider rule. Every other net
loses its guides, Metal2 and Metal3 are closed outside the union of all
trunk pin windows, and the router takes 2.5 minutes at 4 threads. 192 trunks
still run below Metal4 outside their own windows, through the windows of
neighbouring trunks' pins. The route of the other nets around the held
trunks came down to 10 violations at its second pass and then stayed between
10 and 14 until it was stopped at iteration 33, about 35 minutes in::

    [INFO DRT-0199]   Number of violations = 1465.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 14.

Trial C: rounds
---------------

Trunks whose windows touch are given different rounds by a greedy colouring,
which needs seven. Each round runs in a session of its own, holds the earlier
rounds and closes Metal2 and Metal3 outside its own windows only.

.. code-block:: text

   route_trunks: round 0: 310 trunk nets, 0 held, 51702 parked, 6674 closures on Metal2 Metal3
   route_trunks: round 1: 339 trunk nets, 310 held, 51363 parked, 6122 closures on Metal2 Metal3
   route_trunks: round 2: 236 trunk nets, 649 held, 51127 parked, 4104 closures on Metal2 Metal3
   route_trunks: round 3: 71 trunk nets, 885 held, 51056 parked, 1272 closures on Metal2 Metal3
   route_trunks: round 4: 8 trunk nets, 956 held, 51048 parked, 154 closures on Metal2 Metal3
   route_trunks: round 4 saved, 2 violations, 1 trunks left to the route stage: clknet_leaf_3_clk_demod
   route_trunks: round 5: 2 trunk nets, 963 held, 51046 parked, 26 closures on Metal2 Metal3

Rounds 0 to 3 took 2.5 to 6 minutes each and ended clean. With the earlier
rounds grown by the rule's spacing, round 2 first stopped on one Metal4
spacing error against a held trunk, so the trunk stage holds its own earlier
rounds at drawn size. Round 4 ended on two Metal3 spacing errors between
``clknet_leaf_3_clk_demod`` and obstructions, and that net was left to the
main route. Round 5 routed two nets in the densest clusters and stayed at 24
violations for 30 minutes, until the time limit stopped it. Round 6 did not
run. After round 4, 52 trunks break the layer rule, most of them by less
than 1.3 um beyond their window: with the window widened to 2 um and 3 um the
report fails 32 and 2.

The other nets were then routed around the 963 held trunks of rounds 0
to 4 (4 threads). The route came down to 2 violations and stayed there to
its last iteration: a Metal2 short between ``net12273`` and a held trunk at
(3115.1, 440.5) um, where a trunk's pin stub lies over the only access to a
neighbour's pin. Five nets then broke the antenna rule, and the route after
the diodes stood at 4 violations when this record was written::

    [INFO DRT-0199]   Number of violations = 2.
    [INFO ANT-0002] Found 5 net violations.
    route: 959 trunk nets held by 66147 obstructions
    [INFO DRT-0199]   Number of violations = 4.

Outcome
-------

Trial C brings the layer result from 488 to 52. But neither B nor C has
given a routed layout that the router finished without violations: the last
rounds of C do not converge, and a trunk routed first can take the only
access to another net's pin. Release 1.1 therefore carries trial A,
and the layer result stays open in ``signoff/pending`` with release 1.1's
figure. Not run: a timing or sign-off run of B or C, the end of C's antenna
round, and any trial of tree-cell placement after clock tree synthesis.
