Run 015: tree cells spaced, trunks routed by tree level
=======================================================

Run 015 is a set of trials on run 014's inputs (its ``5_scan.odb``, commit
46f3fd0), made to close both results of the trunk report. The clock tree
stage ran with the tree-cell spacing of commit b00ea27, then global routing.
The trunk stage's first two rounds and the route stage then ran with the
detailed router alone, and the last two rounds of commit 8d2e4ef, written
after what the route showed, ran on the output of the first two. Threads were
4, and 8 for the router (4 in the last two rounds). Window counts are from
``flow/trunk_windows.py``, trunk results from ``checks/trunk_report.py``.
There is no sign-off of this run: release 1.2 (run 016) is the whole flow
from an empty build folder.

.. list-table:: Trunk report (981 trunk nets)
   :header-rows: 1

   * - layout
     - width fails
     - layer fails
     - router's end
   * - run 014, released (release 1.1)
     - 88
     - 507
     - 0 violations
   * - 015, trunks in two rounds by tree level
     - 0
     - 1
     - both rounds 0 violations
   * - 015, the other nets routed around the held trunks, diodes added
     - 0
     - 5
     - 0 violations, no open net
   * - 015, trunk stage with a diode round and a last round
     - 0
     - 0
     - every round 0 violations

Tree cells spaced
-----------------

The records of runs 010 and 013 trace every trunk failure to tree cells packed
together, so that the pin windows of different trunk nets touch. Trunk nets
are numbered by tree level from the net on the clock port (levels 0 to 17).
A tree cell's input and output nets then differ by one level, so they fall in
different rounds when even and odd levels are routed apart, and any other
pair of touching windows can put one trunk inside another trunk's window.

The clock tree stage now places the 2,980 cells on trunk nets (2,766
``sg13g2_buf_16``, 163 ``sg13g2_slgcp_1`` and 51 inverters) after the SRAM
taps and before timing repair. Each cell is padded on each side by as far as
the windows of its trunk pins reach past that side, rounded up to sites. For
``sg13g2_buf_16`` the A pin lies 0.56 um inside the right side and X 0.77 um
inside the left, so a window reaches 1.12 um and 0.91 um past them, three and
two sites. Every pin lies at least 0.61 um inside its row, so a window reaches
1.07 um into the rows above and below, and two windows meet across at most one
row boundary. No two padded tree cells may overlap in x in one row or in
neighbouring rows. Cells are taken in order of position, keep their place
where it is free, and otherwise go to the nearest free place within 40 um.
They are then firm, so no later legalization moves them, and the padding
keeps other cells away during the stage's legalizations: no other cell stands
in a padding at the end of the stage. The padding is not set in later stages,
and in the routed layout 133 cells from the repairs after global routing and
the diodes stand in one. They do not bring trunk windows together, since the
tree cells stay where the spacing put them.

.. list-table:: Clock tree stage on run 014's inputs
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - touching window pairs of different trunk nets
     - 1,764
     - 978
   * - of these within one round (same level parity)
     - 434 (530 nets)
     - 0
   * - tree cells moved against run 014's places
     -
     - 1,180 of 2,980, mean 5.9 um, median 3.78 um (one row)
   * - moved more than 10 um, 20 um
     -
     - 135, 4
   * - setup, ``clk_fec``, slow corner
     - +0.988 ns
     - +0.983 ns
   * - hold, slow and fast corners
     - +0.014, +0.028 ns
     - +0.031, +0.043 ns
   * - hold buffers
     - 1,390
     - 1,424
   * - setup skew, ``report_clock_skew`` (clock gate checks included)
     - 1.76 ns
     - 1.76 ns
   * - global route: overflow, setup, hold slow, hold fast
     - 0, +1.172, +0.051, +0.050 ns
     - 0, +1.125, +0.148, +0.050 ns

The 978 pairs left are each a tree cell's own input and output. The three
largest moves (505, 487 and 142 um) are SRAM tap buffers, which the tap
chain sets down off the rows: the spacing step now gives them their first
legal place, nearest the chain's point, where run 014's legalization had put
them much farther. The legalization after spacing moved the other 47,098
cells 0.9 um on average and 49.7 um at most::

    2980 tree cells, windows of 1.68 um meet up to 1 rows away
    tree cells moved: 1173 of 2980, 5.8 um on average, 456.2 um at most

Trunks by tree level
--------------------

The trunk stage runs each round in an OpenROAD session of its own, with run
013's way of holding finished trunks: wires detached, guides cleared and an
obstruction on every shape. In each round Metal2 and Metal3 are closed
outside that round's pin windows, and the nets of later rounds and every
other net have their guides cleared.

.. code-block:: text

   route_trunks: 0 pairs of trunk nets in one round with touching windows
   route_trunks: round 0: 510 trunk nets, 0 held, 51759 parked, 8714 closures on Metal2 Metal3
   route_trunks: round 0 saved, 0 violations, 0 trunks left to the route stage
   route_trunks: round 1: 471 trunk nets, 510 held, 51288 parked, 9338 closures on Metal2 Metal3
   route_trunks: round 1 saved, 0 violations, 0 trunks left to the route stage

The two rounds took 3 and 4 minutes. One trunk broke the layer result:
``clknet_6_37_0_clk_fec_regs`` ran 4.7 um of Metal3 inside the window of
``clknet_6_34_0_clk_fec_regs``, a net of the same level whose window lies
1.65 um from its own. The closures cannot tell one net's window from
another's in the same round.

The other nets were then routed around the 981 held trunks in 14 minutes,
with no violation left, and the open-net check passed on 52,269 nets::

    [INFO DRT-0199]   Number of violations = 12050.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 8 net violations.
    [INFO GRT-0015] Inserted 13 diodes.
    route: 977 trunk nets held by 67608 obstructions

Eight nets broke the antenna rule, ``clk_fec`` and ``ring_clk`` among them,
whose port nets run from the west edge to the first buffer. The diodes took
the wires of four trunks (those two and the next nets, ``net16432`` and
``net16434``), and the route after the diodes routed them with the other
nets, without closures. They and the trunk above are the five layer failures
of the routed layout, with up to 170 um of Metal3 on ``net16434``.

A further trial: diodes and a last round
-----------------------------------------

Two rounds follow in the trunk stage. The diode round checks and repairs
antennas with only trunks routed, at the repair's 30% margin, so that the
route stage finds no trunk to repair. The last round routes again every trunk
that has wire outside its own windows or has lost its wire to a diode, with
only those nets' windows open and every other trunk held.

Run in one session, the last round stopped with 79 pins without access points
(DRT-1231) all over the block, on nets it was not routing. The antenna repair
had turned the global route of every other net into wire (48,377 nets had a
wire after it, against 981 before), and the router took those nets as routed,
with pins that it could not reach under the closures. Finding the pin access
again before the closures did not help. The diode round now removes the wire
it added, and runs in a session of its own::

    route_trunks: round 2 saved, 2 trunks break the antenna rule, 2 trunks lost their wires to diodes: clk_fec ring_clk
    route_trunks: round 3: 3 trunk nets, 978 held, 51288 parked, 82 closures on Metal2 Metal3
    route_trunks: round 3 saved, 0 violations, 0 trunks left to the route stage

The trunk report then passes on the trunk stage's database (rule, routed,
width and layer 0 of 981), and ``check_antennas`` finds no trunk over the
rule. The full route of this flow is release 1.2's run.

Width result
------------

Run 014's 88 width failures are 99 pieces of Metal2 at the default width of
0.20 um, 94 beside the A pin of ``sg13g2_buf_16`` and 5 beside the CLK pin of
``sg13g2_slgcp_1``. Each starts on the pin and runs across it, 88 of them
2.3 um long, and ends 1.72 to 2.04 um past the pin's box. The A pin is only
0.33 um tall, so a Metal2 run across it leaves its 1.68 um window before it
ends. The detailed router draws a net with a non-default rule at the default
width in a box around each pin, and these pieces fit a box reaching about
2 um past the pin, so the taper is their source. The router's source was not
read, and the size of its box is inferred from the pieces. With the rounds,
Metal2 outside the windows is closed, and the width result is 0.

Not run
-------

No sign-off, extraction or timing after global routing was run on these
trials, and no trial other than these.
