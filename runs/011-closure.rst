Run 011: closure attempt with the trunk pass
============================================

Run 011 built the flow of the closure work in a clean clone (4 threads, 8 for
detailed routing), from commit 20594aa, whose stages up to global routing
have the same inputs as commit a846025, where they were built: the floorplan with the core edge under the notch on a row
boundary (runs/009-ir-asymmetry.rst), the stages to global routing as before,
then a trunk pass that routed the clock trunks alone with Metal2 and Metal3
obstructed outside their pin windows, a second detailed route that was to
keep them, and a hold ECO on the routed layout. It reached a routed and
extracted layout but no clean one, and no sign-off ran on it. The released
database stays run 008's (run 012).

Figures
-------

Placement and global routing came out as in run 008, so the floorplan fix
cost nothing there. ``reports/7_1_groute_slack.txt``:

.. code-block:: text

   clock      corner     wns_ns     tns_ns  failing     whs_ns     ths_ns  failing
   clk_fec    slow        1.173      0.000        0      0.055      0.000        0
   clk_fec    fast        4.964      0.000        0       0.05      0.000        0

The trunk pass (``7_2_trunks``) ended with no violation, and the second route
with none after three rounds of diodes (8 nets). The flow report on the
extracted layout (``8_final_func_slack.txt``, before any ECO):

.. code-block:: text

   clk_fec    slow        0.804      0.000        0      0.063      0.000        0
   clk_fec    fast        5.135      0.000        0     -0.078     -0.496       14

.. list-table:: Against run 008
   :header-rows: 1

   * - figure
     - run 008
     - run 011
   * - placed setup slack, slow
     - +0.717 ns
     - +0.717 ns
   * - setup slack after routing, slow
     - +0.488 ns
     - +0.804 ns
   * - hold slack after routing, fast
     - +0.009 ns
     - -0.078 ns (14 endpoints, ``u_vit_decoder`` input registers)
   * - trunk nets outside the 1.68 um window
     - 488 of 967
     - 210 of 981
   * - trunk nets more than 10 um from a pin
     - 46
     - 13
   * - detailed route, first pass
     - 28 min
     - 4 min for the trunks, then 19 min

What failed
-----------

The trunks moved the clock arrivals after the hold repair on global-route
parasitics, and 14 endpoints missed hold at the fast corner. A hold ECO on
the routed layout (80 delay cells) was tried three times:

- With extraction in the same session, the router read 52 wires as
  diagonals and stopped (``DRT-1010 Unsupported non-orthogonal wire``).
  Extraction drops the router's patches and leaves branch wires that no
  longer start at their junction.
- With extraction in a session of its own, the router stopped with
  ``DRT-0206 checkConnectivity error`` on seven trunks, also when the tree's
  cells were held in place and when the trunks got their global-route
  guides back.

The seven trunks were already open before the ECO. The second detailed
route, which had no guides for them and so was not to route them, had
edited them anyway: ``clknet_5_3_0_clk_fec_regs`` lost its Metal5 branch from
x 748.6 to 817.2 um, and its Metal4 jog moved by 6.2 um. The router does not
check the connectivity of nets that it does not route, so the route stage
reported nothing. The layout would have failed LVS.

Decision
--------

The trunk pass, the second route and the ECO were taken out of the flow, and
with them the floorplan fix, since no full run carries it yet. The flow is
run 008's again, so ``make`` rebuilds run 008's database, and the release is
signed off on it (run 012). The trunk report stays open in
``signoff/pending`` with run 008's figure, after three attempts
(runs/008-rtl-freeze-signoff.rst, runs/010-trunk-routing.rst and this run).
Not run: the sign-off command, DRC, LVS and the project's checks on run
011's layout.
