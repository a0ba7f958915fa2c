Run 010: clock trunks routed first
==================================

Run 008 left 46 of 967 clock trunk nets with 5 to 42 um of Metal2 or Metal3
more than 10 um from a pin. Run 010 is a set of routing trials on run 008's
global-route database (``7_1_groute.odb``, commit 91fe36a), made to find the
cause and to try a remedy before it went into the flow. The trials ran the
detailed router alone, with 4 or 8 threads. They are not a full run and have
no timing or sign-off figures.

Cause
-----

The worst nets are short nets between neighbouring tree cells. For
``u_depuncture.table_clk`` the clock gate's output (``GCLK``, x = 2271.6 um)
and the buffer's input (``A``, x = 2282.6 um) are 11 um apart, two GCells of
7.2 um. The global router gave the net Metal1 to Metal4 in the two pin GCells
and Metal5 across all three. The detailed router went up one via at each pin
and ran 11.2 um of Metal3 at the default width (0.2 um) through the middle
GCell, where the net had no Metal3 guide.

.. figure:: 010-trunk-net-run008.png

   ``u_depuncture.table_clk`` in run 008 (made by ``flow/net_image.py``).
   Outlined: the guides (purple Metal5, blue Metal4, red Metal3, green
   Metal2). Filled: the routed wire (red Metal3, green Metal2, black vias) and
   the two pins (orange). Grey: other nets' wires on Metal2 to Metal5.

``clknet_4_13_0_u_ring_regs.config_clk`` is the same case over a longer
distance: 42.4 um of Metal3 runs beside its Metal5 guide between two buffers.
The router treats guides as a preference, and a stack of four vias at each
end costs it more than a short run outside them. Crowding is not the cause.
With every other net left out (trial 2a below), the router still put 9 trunks
more than 10 um off Metal4 and Metal5, and 195 more than 1.68 um.

Whether a legal Metal4 landing exists within 1.68 um of every pin is not
settled. With only one net's windows open near any pin (trials 2e and 2f),
two rounds routed cleanly, and the third left three nets open each time.

Pin-access allowance
--------------------

Run 008's report allowed other layers within 10 um of a pin. That figure had
no derivation and is dropped. The window is now 1.68 um around each pin of
the net, from the kit's geometry: a stacked via from the Metal1 pin with
Metal2 and Metal3 pads at the minimum area of 0.144 um2 (0.72 um of a
0.2 um wire), and a Metal3 jog of two Metal4 pitches (2 x 0.48 um) to a track
that takes the double-width wire at double spacing. The same window bounds
the trunk pass and the report. Run 008's layout has 488 trunks outside it.

Trials
------

Counts are trunk nets with wire below Metal4 outside the window (1.68 um)
and more than 10 um from a pin of the net.

.. list-table:: Trunk nets off Metal4 and Metal5
   :header-rows: 1

   * - trial
     - what changed
     - over 1.68 um
     - over 10 um
     - router's end
   * - run 008
     - the flow as it was
     - 488
     - 46
     - 0 violations
   * - 1 (run 008 record)
     - the 46 nets rerouted on the routed database
     - not counted
     - 181
     - 0 violations
   * - 2a
     - trunks alone, one round, Metal2 and Metal3 obstructed outside the
       windows of every trunk pin
     - 195
     - 9
     - 0 violations
   * - 2b
     - 2a, then every net routed with the trunks' guides kept
     - 359
     - 173
     - 0 violations
   * - 2c
     - 2a, then every net routed with the trunks' guides removed
     - not counted
     - not counted
     - 567 violations, stalled
   * - 2d
     - 2c with the trunk rule's spacing at the layer's own
     - 216
     - 26
     - 0 violations, two nets open
   * - 2e
     - run 011's global route, trunks in five rounds of nets whose windows
       stay 0.3 um apart, earlier rounds keeping their guides
     - not reached
     - not reached
     - round 2: 485 violations, then DRT-0206 (tap net open)
   * - 2f
     - 2e with earlier rounds' guides removed and the rule's spacing at the
       layer's own
     - not reached
     - not reached
     - round 2: 8 minimum-area errors on Metal4 and Metal5, then DRT-0206
       (three nets open)

In trial 2a a trunk still ran through the window of another trunk's pin (a
gate's output through the window of the buffer that it drives), because an
obstruction holds for every net. In 2b the router took up 173 trunks again in
the second pass, up to 225 um on Metal3 (``clknet_leaf_11_clk_fec``). In 2c
the router kept the trunks, but held nothing at the rule's double spacing
from them, and 139 Metal4 and 424 Metal5 spacing errors stayed. In 2d the
antenna repair after the route put diodes on the ``clk_fec`` and ``ring_clk``
port nets and took the wires of two buffered port nets (``net16375``,
``net16377``), which then had no guides and stayed open.

Lines from the tools::

    trunk pass: 967 trunk nets, 51045 nets parked, 21621 obstructions on Metal1 Metal2 Metal3
    [INFO DRT-0199]   Number of violations = 571.
    [INFO DRT-0199]   Number of violations = 567.
    Viol/Layer      Metal2 Metal4 Metal5
    Metal Spacing        0    139    424
    [ERROR DRT-1231] Pin _32549_/A1 does not have access point

The last line came from a trial that repaired trunk antennas and routed in
the same session. It stopped the router on pins that the repair had not
touched, so the trunk pass leaves antennas to the route stage.

Into the flow and out again
---------------------------

The one-pass trunk stage (2a with the rule's spacing at the layer's own) and
the second route of 2d went into the flow and were built in run 011
(runs/011-closure.rst). There the trunk pass left 197 of 981 trunks outside
the window and 5 more than 10 um from a pin, and after the second route 210
and 13. But the second route had edited trunks that it was not routing: the
Metal5 branch of ``clknet_5_3_0_clk_fec_regs`` from x 748.6 to 817.2 um was
gone and its Metal4 jog moved, and the router, which does not check nets
without guides, reported no error. A hold ECO on that layout found seven such
trunks open (DRT-0206). Both stages were taken out of the flow again, and the
settings and scripts of the trials are in the history (commits 0ee0455 for
the rounds, 20594aa for the one-pass stage).

The rounds of 2e and 2f needed two findings that a later try can reuse: each
round in a session of its own, because a second ``detailed_route`` in one
session kept the first one's obstructions and ran ten times slower (5,175
violations in round 1), and earlier rounds' pin stubs left open by 0.95 um,
because the path iterator does not return the router's minimum-area patches
(2,737 shorts with the obstructions before that).

What is left to try: keep the trunks as special wiring while the other nets
are routed (the router treats special nets as fixed), or route the other
nets first and the trunks last, each with its windows. Neither was run.
Marking the other nets special, as a way to leave them out of the trunk
pass, stopped the router with a crash (signal 11 in
``updateDbAccessPoints``), so the first needs the trunks' wires copied to
special wiring rather than the nets marked.
