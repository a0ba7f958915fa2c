Implementation
==============

``baguala_fec`` is laid out flat as an L on IHP SG13G2, with the nine SRAM
macros in two rows of deinterleaver banks and a logic band between them. The
flow is a chain of OpenROAD stages under make. Each stage reads the database of
the one before, writes its own database under the build folder and stops on
the first fault it finds. Settings are grouped by stage in
``flow/settings.tcl``.

Floorplan
---------

Outline
~~~~~~~

The demodulator's FFT memories take the north-east corner of the chip, so the
outline is a rectangle of width W and height H with a notch of 0.40 W by
0.45 H cut from that corner. The L covers 0.82 W H. Utilization is the area of
the standard cells and macros over the area of the L, and its target at the
floorplan is 52%.

The floorplan stage derives the outline from the synthesized netlist after scan
replacement, tie splitting and the removal of synthesis buffers. It keeps the
aspect of the first outline (3400 um by 2406 um, W/H = 1.4131) and takes

.. math::

   A_L = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   H = \sqrt{\frac{A_L}{0.82 \cdot 1.4131}}, \qquad W = 1.4131 \, H

rounded up to 4.8 um in x and 4.2 um in y. The notch corner is at 0.60 W and
0.55 H on the same grids. The south row of three banks with their two gaps and
620 um of free edge for the output pins sets a least width of 3383 um, which
the stage applies if the area gives less. Once the outline is frozen its
width and height go into ``frozen_outline`` and the derivation only reports.

.. list-table:: Macro area
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 5
     - 784.48 x 626.70
     - 2,458,168
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 702.83 x 136.97
     - 192,533
   * - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 1
     - 236.80 x 336.46
     - 79,674
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 1
     - 419.95 x 136.97
     - 57,521
   * - all
     - 9
     -
     - 2,787,896

With the 0.7 mm2 of cells that the specification assumed, the first outline gives
exactly 52%. The figures from the synthesis of 25 December 2026 (build folder
``2026-12-25``) are in the table below.

.. list-table:: Outline from the synthesized area, build folder 2026-12-25
   :header-rows: 1

   * - quantity
     - value
   * - cells at the floorplan, after scan replacement
     - 867,056 um2
   * - macros
     - 2,787,896 um2
   * - L area for 52%
     - 7,028,754 um2
   * - outline
     - 3484.8 um x 2469.6 um
   * - notch corner
     - (2092.8 um, 1356.6 um)
   * - L area
     - 7,056,766 um2
   * - utilization at the floorplan
     - 51.8%

The die and the core are both L polygons, so rows exist only in the L. The
core is inset by 4.8 um in x and 3.78 um (one row) in y. Under the notch the
core edge is moved down onto the row boundary at y 1360.80 um. One row inset
from the notch it would lie at 1361.22 um, off the row grid, and
``initialize_floorplan`` would round it up to an extra row whose top VSS rail
lies 0.2 um from the notch, where the grid places neither rail nor via. That
row was the VSS hot spot of run 008 (1.03%, runs/009-ir-asymmetry.rst), and
without it the VSS drop is 0.077% in run 016. The notch
also gets a hard placement blockage and a routing obstruction on every routing
layer, so that no cell, wire or strap of this block lands there. Tracks on Metal1 to
Metal5 have a pitch of 0.48 um in x and 0.42 um in y, on the grid of the cells.

Every flop is swapped for its scan twin by ``scan_replace`` at the floorplan,
because ``scan_replace`` crashes on IHP once the power grid exists. The chains
are stitched later, and until then the scan inputs of the flops stay open.

Macros
~~~~~~

No macro is turned by 90 degrees, so the Metal4 supply pins of every SRAM run
north-south and cross the east-west Metal5 stripes of the grid. The signal pins
of every kit SRAM lie on its bottom edge in R0, and on its top edge in MX.

.. list-table:: Macro placement
   :header-rows: 1

   * - macros
     - place
     - orientation
     - pin edge faces
   * - banks 0 and 1 (``g_bank[0]``, ``g_bank[1]``)
     - north edge of the west leg, from the west corner, 200 um apart
     - R0
     - south, the logic band
   * - banks 2 to 4
     - south edge, from the west corner, 200 um apart
     - MX
     - north, the logic band
   * - survivor memories
     - west band, one above the other, east edge 160 um from the notch
     - R0 above, MX below
     - the 120 um channel between them
   * - RS buffer (``2P_256x16``)
     - east edge, 180 um above the south edge
     - R0
     - south, the output logic and pins
   * - Forney buffer (``1P_1024x16``)
     - east edge, 120 um above the RS buffer
     - R0
     - south, the Forney logic in the channel above the RS buffer

Each macro has a keep-out of 20 um on every side, which holds a hard placement
blockage and no rows. The 200 um pockets between the banks keep their rows for
the bank port registers. Registers wired straight to a macro pin (the bank
request and read-data registers, the survivor write registers) are placed in
the six rows just outside the keep-out of that pin edge before global
placement, each in the free slot nearest its pin, read-data registers first.
The global placer ignores placement regions, which left the read-data
register of bank 0 in the south band 1.1 ns of wire away from its pins when
it was tried. Filled in pin order one row at a time, the rows pushed each
register along by the widths of those before it, so that a bank's read-data
registers stood 110 um from their pins on average and up to 300 um, and nine
``A_DOUT`` pins drove more than their 64 fF limit in run 006. With the nearest
free slot every bank register is within 40 um of its pin.

The macro stage stops on a macro that overlaps another, lies off the
manufacturing grid, outside the die or in the notch, or is turned to anything
but R0 or MX.

Pins
~~~~

.. list-table:: Pin edges
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``sb_data``, ``sb_valid``, ``sb_cif_start``, ``sb_cu_index``
     - south edge of the notch (y at the notch corner, x beyond it)
     - Metal2
   * - ``clk_demod``, ``demod_rst_n``
     - west edge of the notch (x at the notch corner, y above it)
     - Metal3
   * - ``msc_*``, ``ts_*``
     - south edge, east of bank 4
     - Metal2
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``fec_rst_n``, ``clk_fec``,
       ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_strobe``,
       ``ring_out``, ``scan_out``
     - west edge, between the two bank rows
     - Metal3

The notch edges lie inside the bounding box, so the pins there are drawn by
the macro stage on those edges of the L, 9.6 um apart and centred on each
edge. Every signal pin is one rectangle of the layer's minimum width (0.2 um)
reaching 2.0 um into the block from its edge.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - Metal1
     - east-west
     - 0.44 um
     - rows
     - cell rails
   * - Metal5
     - east-west
     - 2.2 um
     - 20 um
     - macro grid over each SRAM, to Metal4 pins and TopMetal1
   * - TopMetal1
     - north-south
     - 2.2 um
     - 75.6 um
     - over the whole block, the block's VDD and VSS pins

The rails reach TopMetal1 through via stacks at every crossing. TopMetal2 is
left to the chip. The SRAM pins ``VDD!`` and ``VDDARRAY!`` join VDD and
``VSS!`` joins VSS. ``VDD!`` reaches only 39 um up from the pin edge of a
2048x64 bank, so the 20 um stripe pitch is what gives it a via, and a coarser
pitch leaves it open. The grid stage stops on a supply pin that is on no net,
and on any shape of VDD or VSS that ``check_power_grid`` finds unconnected.
That check passes a row edge without a rail when the cells and the fill of the
row join it to a rail further on. ``flow/grid_report.tcl`` counts vias per
layer pair, straps, row edges without a full rail and SRAM pin vias for each
net of a database.

Constraints
-----------

``flow/sdc/func.sdc`` holds the mission mode and ``flow/sdc/shift.sdc`` the
scan shift mode. Both read the port budgets against the mean clock arrival of
each clock's registers (``at_mean_arrival``, a procedure that the sign-off
command installs), so
before the tree the delays count from the ideal clock. Clocks are not
propagated before clock tree synthesis.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``func`` setup uncertainty
     - ``shift`` period
     - ``shift`` setup uncertainty
   * - ``clk_fec``
     - 11.428 ns
     - 0.343 ns
     - 40.0 ns
     - 1.2 ns
   * - ``clk_demod``
     - 15.258 ns
     - 0.458 ns
     - 40.0 ns
     - 1.2 ns
   * - ``ring_clk``
     - 50.0 ns
     - 1.5 ns
     - 40.0 ns
     - 1.2 ns

Hold uncertainty is 0.05 ns on every clock. In both modes cell delays are
derated by 0.95 early and 1.113 late (5% on-chip variation times 1.06 for
end-of-life aging) and net delays by 0.95 and 1.05. The derates have no object
list, so they apply to the SRAM arcs as to the cells. Every input is driven by
``sg13g2_buf_4``, every port carries 20 fF, transitions are limited to 1.2 ns
on the design and 0.6 ns on clock paths, and fanout to 8, which is the
Liberty limit and binds the clock tree too.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``sb_*``
     - ``clk_demod``
     - input 6.9 ns
     - 16 ns, false path
   * - ``msc_*``, ``ts_*``
     - ``clk_fec``
     - input and output 4.6 ns
     - 16 ns, false path
   * - ``ring_in``, ``ring_strobe``, ``ring_out``
     - ``ring_clk``
     - 20 ns
     - 16 ns, false path
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_fec``
     - 4.6 ns
     - 16 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_demod``
     - 6.1 ns
     - 16 ns
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - 20 ns
     - 16 ns
   * - reset ports
     - own domain
     - 0 ns, bounded by 11.428 ns
     - 0 ns, bounded by 40 ns

The minimum delays are 0 ns. Scan port budgets are 40% of their clock's period,
the share that the functional outputs have. The chain of each scan port
follows the index: chains 0 to 7 are in ``clk_fec``, chain 8 in ``clk_demod``
and chain 9 in ``ring_clk``. Scan stitching must keep to this assignment.

.. list-table:: Exceptions
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``scan_en`` and ``test_mode`` held at 0
     - ``func``
     - the scan enable and the reset bypass are off in mission mode
   * - ``scan_en`` and ``test_mode`` held at 1
     - ``shift``
     - the chains shift, and the resets bypass their synchronizers
   * - ``set_max_delay -ignore_clock_latency`` between ``clk_fec`` and each
       other clock, both ways, at the shorter period (11.428 ns in ``func``,
       40 ns in ``shift``), with ``set_false_path -hold``
     - both
     - every crossing passes a synchronizer or a held handshake, so only its
       delay is bounded, and the clocks have no phase relation for hold
   * - ``set_max_delay`` from the reset ports, with ``set_false_path -hold``
     - both
     - the resets assert asynchronously and are released through
       synchronizers
   * - ``set_false_path`` from and to the functional ports
     - ``shift``
     - they carry no data while the chains shift

There is no path between ``ring_clk`` and ``clk_demod``, so no exception
names that pair.

Scan chains
-----------

The chains are stitched by place after detailed placement, by
``flow/scan.py`` on OpenDB. Every register must be one of the kit's
positive-edge scan flops, and the stage traces each flop's clock back to its
port through buffers and clock gates. An inverter or any other cell on a clock
path stops the stage, so every chain shifts on the rising edge.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - clock
     - ports
   * - 0 to 7
     - ``clk_fec``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``clk_demod``
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9
     - ``ring_clk``
     - ``scan_in[9]``, ``scan_out[9]``

The flops of a clock are cut into as many bands by height as the clock has
chains, with equal flop counts. Within a band a chain runs east along the
lower half in columns of 40 um and returns west along the upper half, so both
of its ports are reached from the west edge. Chain lengths within a clock
differ by at most two flops.

The first stage of every synchronizer (the ``meta`` flop of ``sync_2ff`` and
``reset_sync``) is placed on its chain directly ahead of its second stage.
Its output then feeds the second stage alone, and no chain ends on it. A flop
that resets to 1 loses its name in synthesis, so a flop whose ``D`` comes
through buffers and inverters from a flop of another clock, and whose ``Q``
feeds one flop of its own clock within 50 um, is treated the same way. The
stage writes the chain list (``scan_chains.txt``, one line a chain with its
ports, length and clock) and ``5_scan.odb``, in which ``scan_out`` is driven
by the last flop of each chain in place of the tie that synthesis left. Port
buffers for ``scan_in`` and ``scan_out`` and the fanout tree of ``scan_en``
are added at the start of the clock tree stage, because the floorplan check
traces each chain from port to port without buffers.

Clock trees
-----------

``flow/cts.tcl`` builds one tree for each of ``clk_fec``, ``clk_demod`` and
``ring_clk`` with ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
(the kit has no buffers made for clocks), ``sg13g2_buf_16`` at the root,
leaf clusters of at most 8 registers within 60 um, and buffers at most
300 um apart. IHP's Liberty limits every output to a fanout of 8, the tree's
too, so these settings are given to ``clock_tree_synthesis`` as flags. The
cells are sized to their loads afterwards (see Tree cell sizes).

.. list-table:: Tree settings, first tree on this netlist, slow corner
   :header-rows: 1

   * - buffer distance
     - ``clk_fec`` register latency (10th, 50th, 90th percentile)
     - buffers on the longest path
   * - 100 um
     - 3.79, 4.00, 4.15 ns
     - 19
   * - 300 um
     - 2.96, 3.08, 3.22 ns
     - 11

After the builder, three faults of its output are mended. Where it left a small
subtree flat (a gated branch of up to 128 registers), the subtree's root
drove up to 32 branch buffers, so the branch buffers are grouped by place
under buffers of their own, eight at most to each. Where it hung registers on
a net beside tree buffers, those registers get a leaf buffer of their own.
Where a leaf of a gated branch spreads its registers over more than 100 um
(up to 950 um was seen, with 221 ps of clock slew at the typical corner
against 150 ps), it is cut in halves across its longer side until each part
fits, and each part gets a buffer of its own. A leaf buffer that the
builder left near the root of its subtree, more than 100 um from the centre
of its registers (900 um in run 007, with 159 ps at the typical corner), is
moved to that centre, and the dummy loads beside it are removed. A dummy load that the builder
added to a net already at the fanout limit is removed. Every clock net is
then a trunk, which drives tree cells only, or a leaf, which drives register
or macro clock pins only.

Tree cell sizes
~~~~~~~~~~~~~~~

The builder picks ``sg13g2_buf_16`` for nearly every tree cell, although a
leaf drives at most 8 register clock pins of 2.75 fF and about 90 um of wire,
and a trunk drives up to 8 tree cells. In release 1.2 those cells took
15.1 of the block's 25.1 mW (run 016). After the builder and the mended
faults, every tree buffer is therefore sized to its net. It starts at the
smallest size of its kind and steps up one size while its output slew at the
slow corner, on placement parasitics, exceeds its net's design slew divided
by the aging derate of 1.06. The rounds repeat until no cell changes (three in
run 017). The builder's dummy loads stay at the smallest size.

Trunk cells start at ``sg13g2_buf_2``, but leaf buffers and SRAM tap cells
start at ``sg13g2_buf_4`` whatever their load. A leaf buffer's input is a
trunk, routed and held before the leaf with a doubled keep-out. The output pin
of ``sg13g2_buf_2`` lies 0.52 um from its input pin, within that keep-out, and
in run 017 the router left two such leaf nets in violation through 50
iterations. The output of ``sg13g2_buf_4`` can be reached 1.7 um from its
input.

.. list-table:: Design slews at the slow corner
   :header-rows: 1

   * - net
     - design slew
     - reason
   * - leaf
     - 0.2 ns
     - sign-off allows 150 ps at register clock pins at the typical corner,
       where these buffers switch about 1.5 times faster
   * - trunk (root, branch, split and repeater)
     - 0.15 ns
     - a cell's delay then varies little with its load, so the balance that
       the builder struck with ``sg13g2_buf_16`` survives the sizing
   * - SRAM tap chain
     - 0.3 ns
     - a chain's delay is measured and tuned, and the SRAM clock pins allow
       0.595 ns

``flow/tree_sizing.py`` derives the rule from the kit's slow Liberty. For
each buffer it finds the largest load that keeps the output within each
design slew over the derate, with the trunk's design slew at the input. Wire
capacitance per um is that extracted in run 016 at the slow corner:
0.120 fF/um on the double-width trunks and 0.172 fF/um on leaves. Trunks are
lower per um because they run on Metal4 and Metal5 at double spacing.

.. list-table:: Largest load at the slow corner, and energy per transition at the typical corner
   :header-rows: 1

   * - cell
     - input
     - leaf (0.2 ns)
     - trunk (0.15 ns)
     - tap (0.3 ns)
     - energy
   * - ``sg13g2_buf_2``
     - 2.45 fF
     - 55.7 fF
     - 40.0 fF
     - 86.1 fF
     - 0.010 pJ
   * - ``sg13g2_buf_4``
     - 3.46 fF
     - 108.3 fF
     - 76.2 fF
     - 169.8 fF
     - 0.018 pJ
   * - ``sg13g2_buf_8``
     - 8.00 fF
     - 221.6 fF
     - 158.5 fF
     - 343.4 fF
     - 0.037 pJ
   * - ``sg13g2_buf_16``
     - 15.92 fF
     - 440.6 fF
     - 314.6 fF
     - 684.0 fF
     - 0.072 pJ

A full leaf (8 registers and 240 um of wire, the 99th percentile of run 016)
loads its buffer with 63 fF and needs ``sg13g2_buf_4``. The median leaf
(about 5 registers and 81 um) would need only ``sg13g2_buf_2`` by its load. A trunk with
300 um of wire between buffers and 8 loads of ``sg13g2_buf_4`` comes to
64 fF and needs ``sg13g2_buf_4``, and the root likewise. A repeater of one
load drives 600 um of trunk wire as ``sg13g2_buf_4`` and 310 um as
``sg13g2_buf_2`` within 0.15 ns, so the builder's 300 um between buffers
holds with either. A tap stage of 400 um feeding one SRAM's two clock pins
comes to 56 fF, within ``sg13g2_buf_2`` at 0.3 ns, but the last cell of a
chain drives a leaf, so the chain is built of ``sg13g2_buf_4``. The clock gate
``sg13g2_slgcp_1`` has no larger size with a test enable and drives 19.7 fF
within 0.15 ns; the builder hangs one or two buffers on each gate, and the
gate outputs stayed within 0.10 ns in run 017.

The derivation takes the largest load of each kind, while the stage takes
each net's own load, so most trunk nets end one size below the table. In
trial C of run 017 the trunk cells came out as 432 ``sg13g2_buf_2``, 266
``sg13g2_buf_4``, 92 ``sg13g2_buf_8`` and 5 ``sg13g2_buf_16``. The sizing runs before the tree
balance, the SRAM taps and the tree-cell spacing, so that all three work with
the final cell outlines. The spacing moves cells and lengthens some trunks
(the worst ended at 0.187 ns in run 017), so the sizes are checked again
after it with the same rule, SRAM tap cells included. A cell raised then has a
new outline and is spaced again. In run 019 the check raised 9 cells, the
second spacing moved 2, and a third check raised none.

A 0.3 ns design slew on trunks (trial B of run 017) saved another 0.46 mW,
but the slower cells spread the ``clk_fec`` register arrivals over 1.46 ns
against 1.01 ns at 0.15 ns, setup after the tree fell from +0.867 to
+0.650 ns, and the tree stage added 2,029 hold buffers against 1,750.

Tree balance
~~~~~~~~~~~~

The builder strikes the balance of each tree with ``sg13g2_buf_16``, whose
delay hardly follows its load (0.016 ns from 5 to 55 fF at the slow corner,
against 0.12 ns for ``sg13g2_buf_2``). Once the cells are sized, the deep
ungated branches of ``clk_fec`` (16 levels) slow more than the shallow gated
ones (12 to 15). On run 018's clock tree stage its registers spread over
1.02 ns at the slow corner, the ungated ones 0.25 ns above the mean and whole
gated branches up to 0.44 ns below it. A register at either end that lies on
a port path breaks sign-off's limit of 0.5 ns from the mean, as
``u_rs_decoder.auxiliary[6][0]_reg`` did in run 018.

After the sizing, therefore, each clock's tree is balanced again at the slow
corner on placement parasitics, with the arrivals midway between early and
late as sign-off takes them. Macros are tapped later and take no part.

#. The builder's delay stages, buffers that drive one tree cell and nothing
   else, are dropped from the latest register's path, the one nearest the
   root first. A stage is dropped only if no register below it then arrives
   before the clock's earliest register, and at most 8 are dropped a clock.
   In run 019 four were dropped from ``clk_fec`` (0.17 to 0.27 ns each) and
   one from ``ring_clk``.
#. From the root down, a branch whose registers all arrive more than the
   window before the clock's latest register gets stages of
   ``sg13g2_buf_2`` ahead of its root, as many as keep its own latest
   register at or before the clock's. The first pass counts 0.15 ns a stage,
   more than a stage gives, so that it falls short, and a second pass fills
   the rest with the stage delay that the first one measured (0.137 ns for
   ``clk_fec`` in run 019).

The window is 0.35 ns. Sign-off holds the registers on port paths within
0.5 ns of the mean, and in run 016 the ``clk_fec`` spread grew by 0.2 ns from
the clock tree stage (0.498 ns) to sign-off (0.694 ns). With 0.35 ns at the
tree stage the same growth ends near 0.55 ns, below release 1.2's figure, and
no register can then lie more than about 0.35 ns from the mean. Every stage
adds a trunk net with its own windows and rule, so the window is no narrower
than that aim needs. On run 019's sized database a window of 0.25 ns took
325 stages for a spread of 0.285 ns, and 0.35 ns took 70 for 0.372 ns.

.. list-table:: Register arrivals at the slow corner on the clock tree stage's database, run 018 and run 019 (same inputs)
   :header-rows: 1

   * - clock
     - run 018, earliest to latest
     - run 018, mean
     - run 019, earliest to latest
     - run 019, mean
   * - ``clk_fec``
     - 3.39 to 4.41 ns
     - 3.92 ns
     - 3.75 to 4.13 ns
     - 3.90 ns
   * - ``clk_demod``
     - 1.40 to 1.67 ns
     - 1.49 ns
     - 1.39 to 1.67 ns
     - 1.49 ns
   * - ``ring_clk``
     - 2.36 to 2.88 ns
     - 2.56 ns
     - 2.46 to 2.78 ns
     - 2.53 ns

The stage writes the figures after timing repair to
``reports/6_cts_balance.txt``.

The balance, like the sizing, works on placement parasitics, which do not
see a trunk that has to go round a macro. In run 019 the builder's delay
stage ``delaybuf_43_clk_fec`` stood south of the lower survivor memory and
its loads in the channel north of it. Its net was routed over 797 um against
185 um between its pins, and 159 registers of the Viterbi traceback arrived
0.4 ns later than at the tree stage, so that the ``clk_fec`` register skew at
sign-off was 0.920 ns. The port registers stayed within 0.208 ns of the mean
(runs/021-late-branch-trial.rst).

Clock network power
~~~~~~~~~~~~~~~~~~~

``make clock-power-STAGE`` estimates the clock network power of a stage's
database (``6_cts`` or ``7_1_groute``) at the typical corner, and
``flow/clock_power.py`` groups it by kind of tree cell, by cell and by tree
level. The estimate uses placement parasitics. Every pin of a tree net takes
the activity of the net's source: the clock port's, or the clock gate
output's from ``flow/clock_activity.tsv``. That table holds the activity of
the three clock ports and the 163 gate outputs in the sign-off run of run
016, where the bench's ``workload`` run drove the final netlist.
``flow/clock_gate_activity.py`` writes it from a sign-off run's activity
file. Gate names come from synthesis, so the table holds as long as the RTL
is frozen. ``make records`` groups the sign-off run's own power of each
instance the same way.

On run 016's clock tree stage the estimate gave 15.73 mW, against 15.125 mW
in sign-off on the final database, 4.0% high. The trunks read 0.35 mW high
on placement parasitics, and the gates 0.15 mW, since their internal power
also follows their enable pins, which keep the timer's default activity in
the estimate. On run 018's clock tree stage the estimate gave 6.874 mW,
against 6.337 mW in sign-off, 8.5% high, and on run 019's 6.982 mW, against
6.447 mW, 8.3% high.

.. list-table:: Clock network power in run 016, sign-off, by kind of tree cell
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - total
   * - leaf buffers (``sg13g2_buf_16``)
     - 1,925
     - 5.461 mW
     - 1.965 mW
     - 7.428 mW
   * - trunk buffers (``sg13g2_buf_16``)
     - 707
     - 3.543 mW
     - 2.803 mW
     - 6.347 mW
   * - SRAM taps (``sg13g2_buf_16``)
     - 29
     - 0.369 mW
     - 0.148 mW
     - 0.517 mW
   * - dummy loads (buffers and inverters)
     - 417
     - 0.535 mW
     - 0
     - 0.535 mW
   * - clock gates (``sg13g2_slgcp_1``)
     - 163
     - 0.209 mW
     - 0.001 mW
     - 0.210 mW
   * - root and split buffers (``sg13g2_buf_16``)
     - 88
     - 0.043 mW
     - 0.044 mW
     - 0.088 mW

A buffer's switching power is that of the net it drives, register clock
pins included. Levels 15 and 16 of ``clk_fec``, the leaves of the ungated
registers and the buffers above them, took 9.3 mW of the 15.1.

SRAM clocks
~~~~~~~~~~~

The SRAM inputs need 0.85 to 1.0 ns of hold at the slow corner, so every
SRAM clock pin is clocked 0.8 ns ahead of the mean of its interface registers
(those wired straight to its pins). The SRAM clock pins are taken off the net
before the tree is built, and hung afterwards on a chain of
``sg13g2_buf_4`` from an earlier point of the ungated ``clk_fec`` tree. For
each macro the stage tries tree pins that can take one more load and a number
of stages (at least one for every 400 um), estimates the arrival at the macro
from the pin's arrival and the stage delay, builds the chain and measures
it, and corrects the stage delay from the measurement for the next try. It
keeps the best of five tries, and stops early within 0.08 ns of the target.
The arrivals are those that signoff takes, midway between early and late.

The offsets reached are recorded in ``reports/6_cts_sram_clocks.txt`` with
the count of hold buffers left on the macro's inputs. They are about half as
large at the fast corner, where the SRAM hold requirement is smaller too.

Tree-cell spacing
~~~~~~~~~~~~~~~~~

Below Metal4 a trunk may only run within 1.68 um of its pins (see the trunk
rule below), and where the windows of two trunk nets touch, one trunk can run
through the other's window. After the SRAM taps and before timing repair,
every cell on a trunk net (root, branch and leaf buffers, clock gates and the
builder's dummy loads, 2,980 cells in run 016) is therefore given room. Each cell is
padded on each side by as far as the windows of its trunk pins reach past that
side, in whole sites (two to three sites for ``sg13g2_buf_16``). Every pin
lies at least 0.61 um inside its row, so a window reaches 1.07 um into the
neighbouring rows and no farther than the next row. No two padded tree cells
may overlap in x in one row or in neighbouring rows. The stage takes the cells
in order of position, leaves each where it is free, and otherwise moves it to
the nearest free place within 40 um. The cells are then firm, so that no later
legalization moves them, and the padding keeps other cells out during the
stage's own legalizations.

Windows of two trunk nets then meet only at a tree cell's own input and
output. Trunk nets are numbered by tree level from the net on the clock port,
and a cell's input and output differ by one level, so nets of one parity never
have touching windows. On run 014's inputs the spacing took the pairs of
touching windows within one parity from 434 to 0 and moved 1,180 tree cells
by 5.9 um on average, with setup at the slow corner 5 ps lower after the
tree (runs/015-tree-spacing-and-trunk-rounds.rst).

Trunk rule
~~~~~~~~~~

Trunk nets carry the non-default rule ``clock_trunk``, twice the default
width and spacing on Metal2 to Metal5, and global routing takes their layers
from the clock range of ``set_routing_layers``, Metal4 to Metal5. Global
routing applies that range to trunk nets only, so leaves keep the default
rule and every signal layer. The rule covers the lower layers as well so
that a trunk wire that the detailed router takes below Metal4 is still drawn
at double width, and only the pin-access stubs stay at the default width. The
builder's own rule is turned off (``-apply_ndr none``), and the rule is
assigned only after timing repair. The ``clk_fec`` port is on the west edge
between the bank rows, and the tree's buffers stand in rows, so its trunk
runs in the logic band and the pockets, and Metal5 over the SRAMs stays with
the grid.

The detailed router treats the guides as a preference, and a stack of four
vias costs it more than a short run on Metal3 outside them, mostly between
neighbouring tree cells 5 to 45 um apart. The trunk report allows other
layers only within 1.68 um of a pin of the net, which holds what pin access
needs: a stacked via from the Metal1 pin with Metal2 and Metal3 pads at the
minimum area of 0.144 um2 (0.72 um of a 0.2 um wire), and a Metal3 jog of up
to two Metal4 pitches (0.96 um) to a track that takes a double-width wire at
double spacing. Routed with the other nets, as in release 1.1, 507 of 981
trunks broke it, and 88 had default-width Metal2 where the router tapers a
rule net near its pins, up to 2 um past the pin. The trunks are therefore
routed alone, before every other net, with Metal2 and Metal3 closed outside
their windows (see Routing).

Timing repair
~~~~~~~~~~~~~

Once the tree is built, ``::clock_tree_built`` is set and the SDC is read
again, so the port budgets count from the mean register arrival. Setup is
repaired at the slow corner and hold at both, with the slow and fast Liberty
of the cells and the SRAMs. ``scan_en`` and ``test_mode`` are set free during
repair so that the shift paths, which share the tree, get their hold repaired
too. The delay cells ``sg13g2_dlygate4sd*`` may be used for hold. A last
slew repair follows, because delay cells switch slowly and some drive SRAM
inputs, whose limit is 0.6 ns.

Routing
-------

``flow/groute.tcl`` routes globally with capacity adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, which hold for global
routing only, and stops on any overflow. It repairs slew and capacitance again on global-route parasitics, with 30%
margin and with Metal4 and Metal5 taken at Metal3's capacitance
(0.183 fF/um), then setup and hold on the platform's own values, with incremental routing after each
legalization, and puts ``sg13g2_antennanp`` diodes beside gates whose nets
break the antenna rule (five rounds, 30% ratio margin). A diode on a trunk
net is a trunk pin with a window of its own, so it is padded as the tree
cells are, and the stage legalizes and routes incrementally once more. In run
018b, two unpadded diodes on ``clknet_3_5_0_clk_fec`` stood
either side of a logic cell, whose input pin then lay in the trunk's held
window, and the route stage ended with that violation.

The trunk stage, ``flow/route_trunks.py``, routes the clock trunks in detail
before any other net, in five rounds, each in an OpenROAD session of its own.
Round 0 routes the trunk nets of even tree levels and round 1 those of odd
levels. In each, Metal2 and Metal3 are closed by obstructions outside the pin
windows of the round's nets, and every other net has its guides cleared, so
the router leaves it alone. Where two windows of one net overlap, as at two
loads or a load and its diode a few um apart, the openings are cut apart
0.42 um across the midline between the two pins. Otherwise the router joined
the pins on Metal2 or Metal3 across both windows, outside any single one,
which happened on five trunks in run 018c. The nets of earlier rounds are held: the wire is
detached from the net, its guides are cleared, and an obstruction is put on
each of its shapes, the minimum-area patches included (the path iterator
leaves those out, so they are read from the raw wire). A held net cannot be
seen or edited by the router, which in run 011 edited trunks that it was not
routing and did not check them. Round 2 checks antennas with only the trunks
routed and puts diodes on trunks within the repair's 30% margin, which takes
their wires. The repair writes the global route of every other net into the
database as wire, and that wire is removed again, since the router of the
next round took those nets for routed ones. Round 3 routes again every trunk
that has lost its wire or that runs below Metal4 outside its own windows, as
a trunk can where the window of another net of its round lies close, with
only those nets' windows open. A trunk that a round leaves with violations
loses its wire. Round 4 first checks and repairs antennas again, as round 2
does, since two trunks that rounds 3 and 4 routed anew broke the rule in the
trial of run 018f, and the hold ECO refused them.
It then routes every trunk without a wire together with every trunk whose
wire lies within a window's reach of the violations of rounds 1 and 3.
In run 018c ``delaynet_52_clk_fec`` met the held output
trunk of a clock gate at the gate's input, 1.55 um away, in both rounds. A
trunk that round 4 still leaves without a wire is routed with the other
nets.

``flow/route.py`` then routes every other net in detail, with 8 threads and
up to 64 iterations, around the held trunks, whose obstructions on Metal4 and
Metal5 are grown by the rule's extra spacing. Antennas are checked after it,
and each of up to three rounds of diodes is followed by another detailed
route with the trunks held again. The trunks are held during the repair as
well, and every cell on a trunk net is made firm first, so the repair neither
gives a trunk a diode nor moves a cell of one. The trunks had their diodes in
the trunk stage. In runs 018b and 018c the repair took the wires of four and
five trunks. In 018c every cell on a trunk was already firm, so the repair had put diodes on them, as its 30% margin allows for
trunks near the limit. The router then drew those trunks' double-width wires
with shorts and still had 66 and 113 violations after 11 and 20 iterations. A
trunk that the trunk stage leaves without a wire is routed with the other
nets, and the stage lists it. Nothing is routed above
Metal5, and TopMetal2 carries nothing of the block.

The stage then saves ``7_route.odb`` and checks it for open nets with
``flow/route_opens.py``. The script orders every wire with OpenDB's
``orderWires``, as extraction does, which rebuilds each net as trees from the
pin shapes its wire touches. Every signal and clock net of two pins or more
must then be one tree that reaches all of its pins, and supply and special
nets are left out. A net without wire, a wire in more than one piece or a pin
that no wire reaches stops the stage with the count and the first nets. The
database is then renamed ``7_route_open.odb`` for inspection, so make finds no
``7_route.odb`` and routes again on the next call. The check is needed because
the detailed router checks only the nets it routes. In run 011 a second
detailed route edited trunks that it was not routing, left a Metal5 branch of
``clknet_5_3_0_clk_fec_regs`` open and reported no error. In run 016 the check took 3.4 s and passed on
all 52,269 nets.

Hold ECO
~~~~~~~~

Global routing underestimates the clock delays of gated branches at the fast
corner. In run 016 a scan hop from a bank's write-data register into a path
metric register behind a clock gate had at least the repair margin of
0.05 ns of hold after global routing, and -0.009 ns once extracted. ``flow/eco.py`` therefore mends
hold on the routed layout. It extracts ``7_route.odb`` in a session of its own
with the final stage's rules and spread (``flow/eco_extract.tcl``), since
extraction drops the router's patches from the database it runs on. It then
reads those SPEFs at the slow and fast corners, locks every placed cell,
repairs hold with the 0.05 ns margin of the earlier stages (``scan_en`` and
``test_mode`` set free for the shift paths), and legalizes only the new delay
cells. The nets on their pins lose their wires and are routed again in a
detailed route of the whole block, with the trunks held as in the route stage,
so that the router cannot edit them. Antennas on the nets routed again are
repaired in rounds with the trunks held, as in the route stage. The stage
stops on any router violation, antenna violation left or open net.

The ECO runs twice. The first round works on ``7_route.odb`` and writes
``7_3_eco_0.odb``, and the second extracts that database and writes
``7_3_eco.odb``, which the final stage reads. Once the resizer has inserted a
cell it no longer times every net on the extraction, so the first round can
count a miss as mended that is still there on the extraction of its result.
In run 023 this left ``u_vit_decoder.in_soft[9]_reg/D``, on a plain
register-to-register wire, at -0.010 ns at the fast corner, and a second
round with the repair alone did the same. The second round therefore first
puts a ``sg13g2_dlygate4sd3_1`` in front of every pin that misses hold on the
extraction, and then repairs to the margin.

The first routed layout had 137 pins over the 1.2 ns slew limit at the slow
corner, on long nets from weak flops. One of them, 830 um from a read-data
register to its load, was estimated at 78 fF and 0.54 ns after global
routing, and extracted at 175 fF and 1.55 ns, because the detailed router
took it off Metal5, whose capacitance per um the platform puts at half that
of Metal2 to Metal4. The slew and load repair therefore takes the upper
layers at Metal3's value. An ECO on the routed database was tried instead
(run 011), before trunks were held: the detailed router then took every net
again, and trunk nets came out only partly annotated in the extraction.

Final layout
------------

``flow/final.tcl`` fills the rows with plain fill cells (the kit's decap
cells break M1.b), connects every supply pin, writes ``6_final.odb``, the DEF
and the netlist without fill, and extracts parasitics with the kit's
OpenRCX rules. The rules are nominal, so the typical SPEF is the extraction
as it is, and the slow and fast SPEFs scale its capacitance by 1.12 and 0.88,
the spread of the kit's other rule sets. ``flow/report.tcl`` then times each
mode at every corner on those parasitics.

``flow/gds.py`` streams the DEF with KLayout through the kit's layer map,
replaces each cell frame by the kit's cell and SRAM GDS, and stops on a cell
without layout, a cell outside the top, or a stream without vias. KLayout
reads the DEF's LEFs from the DEF's folder, so the stream runs there; from
another folder the signal vias are lost with only a warning.

Hand-off views
--------------

``make views`` writes what chip integration needs into ``views/`` of the
build folder, from the final database, and then runs ``check-abstract`` and
``check-views-sdc`` on it. The chip takes the block as a hard macro in an
L-shaped slot and places the demodulator's FFT memories in the notch.

.. list-table:: Views
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``baguala_fec.gds``
     - the final layout, a copy of ``6_final.gds``
     - ``flow/gds.py``
   * - ``baguala_fec.lef``
     - abstract, described below
     - ``flow/abstract.py``
   * - ``baguala_fec.v``
     - routed netlist without physical-only cells
     - ``flow/views.tcl``
   * - ``baguala_fec_physical.v``
     - routed netlist with every cell of the layout
     - ``flow/views.tcl``
   * - ``baguala_fec_CORNER.spef``
     - parasitics of the slow, typical and fast corner, copies of
       ``6_final_CORNER.spef``
     - ``flow/final.tcl``
   * - ``baguala_fec_MODE.sdc``
     - stand-alone constraints of ``func`` and ``shift``
     - ``flow/views.tcl``
   * - ``baguala_fec_CORNER.lib``
     - timing model in ``func`` at each corner
     - ``flow/views.tcl``
   * - ``trunk_report.txt``
     - the clock trunk report of ``check-trunks``, whatever its verdict
     - ``checks/trunk_report.py``
   * - ``ring_map.csv``
     - the ring register map, copied from ``doc/ring_map.csv``
     - \-

The only physical-only cells in the block are the fill cells (219,294 in run
008) and the antenna diodes ``sg13g2_antennanp`` (33). The flow places no tap
or decap cells. ``baguala_fec.v`` leaves out both fill and diodes, for
simulation, equivalence and the chip netlist. The SPEFs name the diodes, so
timing on a SPEF must read ``baguala_fec_physical.v``. Neither netlist has
supply connections.

The abstract LEF and the three Liberty files are also kept in the
repository under ``views/``, and sign-off's ``rebuilt`` check compares them
with the ones just built. ``make views-commit`` copies them there after a
full run. While ``doc/ring_map.csv`` is not in the tree, the views go without
the ring map and ``make views`` says so. ``RING_MAP_REQUIRED=1`` makes a
missing map stop the views.

Abstract
~~~~~~~~

``flow/abstract.py`` keeps the pins of OpenROAD's ``write_abstract_lef`` and
writes the obstructions itself. OpenROAD's own obstructions cannot be used:
it merges the block's shapes into rectangles that cross the notch, and writes
the notch blockage on the masterslice layers, so the abstract of run 008
covered the notch on eleven layers.

.. list-table:: Abstract
   :header-rows: 1

   * - item
     - value
   * - ``SIZE``
     - 3499.2 by 2478.0 um, the bounding box of the L
   * - ``OVERLAP``
     - (0, 0) to (3499.2, 1365.0) and (0, 1365.0) to (2097.6, 2478.0) um,
       exactly the L
   * - routing obstructions
     - Metal1 to TopMetal1 and the cuts Via1 to TopVia1 over the L, each pin
       and its spacing cut out of its own layer
   * - notch
     - no obstruction and no pin
   * - signal pins
     - Metal2 on south edges, Metal3 on west edges, as in the pin table
   * - ``VDD``, ``VSS``
     - the TopMetal1 straps of the power grid

TopMetal2 and TopVia2 are left free over the block, and the chip reaches the
TopMetal1 straps through TopVia2. The obstructions cover every routing layer
up to the highest that the block uses, so the chip routes nothing through the
block below TopMetal2. ``check-abstract`` (``checks/abstract_lef.py``) reads
the LEF, the settings and the kit's technology LEF, and holds the abstract to
these rules:

.. list-table:: Abstract rules
   :header-rows: 1

   * - rule
     - holds
   * - size
     - ``SIZE`` equals ``frozen_outline``
   * - overlap
     - two ``OVERLAP`` rectangles inside the L, not overlapping each other,
       whose area is that of the L
   * - notch
     - no obstruction or pin inside the notch or outside the outline, the
       notch corner taken from the settings as the floorplan takes it
   * - cover
     - Metal1 to Metal5 and TopMetal1 obstructed over the L, but for each pin
       and its spacing
   * - supply
     - a power and a ground pin
   * - pins
     - each signal pin on the edge and layer that the pin stage gives its
       name, one rectangle of the layer's minimum width and ``pin_length``
       deep
   * - ports
     - one pin for each port of ``baguala_fec.v``, and no other signal pin

Constraints
~~~~~~~~~~~

The mode SDCs source sign-off's ``sdc.tcl``, which places the port budgets
against the mean clock arrival of the registers. That file belongs to the
sign-off installation, so the shipped SDC of each mode is written by ``write_sdc`` after
the mode's SDC is read on the final database with the three corners and their
SPEFs loaded and the clocks propagated. Each budget then stands as a number
with a ``-reference_pin`` on the register whose clock arrival lies nearest
the mean at every corner. In run 020 these are
``u_tdi_transpose_out.column[683]_reg/CLK`` for ``clk_fec``,
``u_sb_fifo.g_entry[2].word[33]_reg/CLK`` for ``clk_demod`` and
``u_ring_regs.g_row[0].field[16]_reg/CLK`` for ``ring_clk``. The comments of the
mode SDCs do not survive, and the early derates of cells and nets are
written as one command.

``check-views-sdc`` (``checks/sdc_standalone.tcl``) fails a shipped SDC that
sources a file, names an absolute path, uses a Tcl variable or calls a
procedure of the flow, or that does not read back in ``sta`` on
``baguala_fec.v`` at the slow corner without a warning. Sign-off picks its
reference register at each corner alone, so the shipped SDC times ports a
few picoseconds apart from it. ``make records`` compares the two
(``flow/record_views.tcl``, ``records/views_CORNER.txt``). Register paths run
from a ``clk_fec`` register or SRAM clock pin to a register, SRAM or clock
gate on ``clk_fec``, input paths from every input port but the clocks, and
output paths to every output port.

.. list-table:: ``func``, worst setup and hold slack (ns) with the mode SDC and with the shipped one, run 020
   :header-rows: 1

   * - corner
     - paths
     - mode SDC
     - shipped SDC
   * - slow
     - registers
     - 0.575, 0.055
     - 0.575, 0.055
   * - slow
     - inputs
     - 2.858, 0.191
     - 2.859, 0.189
   * - slow
     - outputs
     - 4.242, 0.307
     - 4.241, 0.308
   * - fast
     - registers
     - 7.195, 0.020
     - 7.195, 0.020
   * - fast
     - inputs
     - 5.059, 0.065
     - 5.061, 0.063
   * - fast
     - outputs
     - 5.539, 0.081
     - 5.536, 0.083

Liberty
~~~~~~~

Each Liberty view is written by ``write_timing_model`` in a session with one
corner and its SPEF, because with several loaded every view takes the slow
clock-to-output. The SDC's driving cells are left out there, since the model
would count the clock port's driving cell into every arc. The models carry
no derate. In run 020 at the slow corner, ``clk_fec`` to a rising
``msc_valid`` into 20 fF is 3.604 ns in the model (timed by ``sta`` on a
wrapper, ``records/views_slow.txt``), against 3.555 ns timed on the database
without derates and 3.948 ns with the SDC's. The chip must therefore apply its
own OCV and aging derates to the block as to any cell.

Stages
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - script
     - writes
   * - ``1_synth``
     - ``flow/synth.tcl`` (Yosys), ``flow/cell_report.tcl``
     - ``1_synth.v``, ``reports/1_synth_cells.txt``
   * - ``2_floorplan``
     - ``flow/floorplan.tcl``, ``flow/constraints.tcl`` for each mode
     - ``2_floorplan.odb``, ``reports/floorplan.txt``,
       ``reports/constraints_MODE.txt``
   * - ``3_macros_pins``
     - ``flow/macros_pins.py`` (Python on OpenDB)
     - ``3_macros_pins.odb``, ``reports/macros_pins.txt``
   * - ``4_pdn``
     - ``flow/pdn.tcl``
     - ``4_pdn.odb``, ``reports/power_grid_NET.txt``
   * - ``5_place``
     - ``flow/place.tcl``, ``flow/image.py`` (KLayout)
     - ``5_1_global_place.odb``, ``5_place.odb``, ``5_place.def``,
       ``5_place.png``, ``reports/5_place_*.txt``
   * - ``5_scan``
     - ``flow/scan.py`` (Python on OpenDB)
     - ``5_scan.odb``, ``scan_chains.txt``, ``reports/scan_chains.txt``
   * - ``6_cts``
     - ``flow/cts.tcl``
     - ``6_cts.odb``, ``reports/6_cts_*.txt``
   * - ``7_1_groute``
     - ``flow/groute.tcl``
     - ``7_1_groute.odb``, ``reports/7_1_*.txt``
   * - ``7_2_trunks``
     - ``flow/route_trunks.py``, ``flow/trunks.py`` (Python on OpenDB)
     - ``7_2_trunks.odb``, ``reports/7_2_trunks_*``
   * - ``7_route``
     - ``flow/route.py``, ``flow/route_opens.py`` (Python on OpenDB)
     - ``7_route.odb`` (``7_route_open.odb`` where a net is open),
       ``reports/7_route_*``
   * - ``7_3_eco``
     - ``flow/eco.py`` (Python on OpenDB), ``flow/eco_extract.tcl``
     - ``7_3_eco_0.odb`` and ``7_3_eco.odb`` (``_open`` where a net is
       open), ``eco/7_route_CORNER.spef``, ``eco/7_3_eco_0_CORNER.spef``,
       ``reports/7_3_eco_*``
   * - ``8_final``
     - ``flow/final.tcl``, ``flow/report.tcl``, ``flow/gds.py`` and
       ``flow/final_image.py`` (KLayout)
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``,
       ``6_final_CORNER.spef``, ``6_final.gds``, ``6_final.png``,
       ``reports/8_final_*.txt``
   * - views
     - ``flow/abstract.py``, ``flow/views.tcl``
     - ``views/`` as in the views table

The OpenROAD stages share the procedures in ``flow/kit.tcl``, and those
after placement also those in ``flow/timing.tcl``. Synthesis reads
the design's files with ``read_slang``, the kit cells and the four SRAMs' slow
Liberty as black boxes, keeps every cell of the clock gate and synchronizer
modules, and maps for delay at the ``clk_fec`` period. Its cell report counts
logic, registers, clock gates, buffers and ties apart. The placement stage
places globally at a density of 0.60, buffers the ports, repairs slew,
capacitance and fanout with 10% margin and with buffers of ``sg13g2_buf_2``
and up (trees of ``sg13g2_buf_1`` cost 0.4 to 0.9 ns a level at the slow
corner), and places in detail. Every repair of slew and load, here and after
the tree and global routing, also buffers nets longer than 500 um, because
the load of a long net can come out at twice its estimate once it is routed. The case analysis on ``scan_en`` and
``test_mode`` is lifted during that repair, because the resizer leaves a
constant net unbuffered, and the 159 clock gate enables of ``scan_en`` then
had 6.6 ns of slew. The stage reports give the worst setup and hold slack and
the total negative slack of each clock at the slow corner with derates and
ideal clocks, the worst paths and the utilization over the L.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - does
   * - ``synth``, ``floorplan``, ``macros``, ``pdn``, ``place``, ``scan``,
       ``cts``, ``groute``, ``trunks``, ``route``, ``eco``, ``final``, ``views``
     - the flow up to that stage
   * - ``signoff``
     - the flow to the views, then ``signoff run`` in both modes with all
       its checks, and the own checks of ``flow/checks.mk`` with
       ``check-derate`` and ``check-floorplan``. Every one of them runs, and
       the target fails afterwards if any failed.
   * - ``views-commit``
     - the views, then the abstract and Liberty files copied to ``views/`` of
       the repository
   * - ``check-floorplan``
     - ``checks/check_floorplan.py`` on the floorplan and the stitched
       placement
   * - ``check-route-opens``
     - ``flow/route_opens.py`` on ``7_route.odb`` (``CHECK_ROUTE``), the
       route stage's own check run again
   * - ``check-derate``
     - ``checks/check_derate.tcl`` on both modes, and on the SDCs without
       derates in ``tests/cases``, which it must refuse
   * - ``signoff-early``
     - ``signoff run --early`` on the placed database
   * - ``ci-flow``
     - ``place``, ``check-floorplan``, ``check-derate`` and ``signoff-early``
   * - ``check-flow-faults``, ``check-floorplan-faults``
     - the bad inputs in ``tests/cases``, each of which must stop its stage
       or rule
   * - ``records``
     - the closure record of the final stage in ``records/``: clock trees at
       each corner, worst paths with what limits them, pins with their
       budgets, hold buffers, area, power and drop from the sign-off run's
       report, and the shipped SDC and Liberty views against the final
       database. It builds nothing.
   * - ``records-negative``
     - each record script on a bad input, which it must refuse
   * - ``test``, ``model``
     - the testbench and the reference model

``BUILD`` names the build folder (``build/baguala_fec`` by default),
``DESIGN`` the design file, ``THREADS`` the thread count (4) and
``SETTINGS_EXTRA`` a Tcl file sourced after the settings, and
``SIGNOFF_CONFIG`` and ``SIGNOFF_OUT`` the sign-off configuration and its
output folder (``build/signoff/baguala_fec``). Detailed routing uses 8
threads whatever ``THREADS`` says, and stops after ``ROUTE_TIMEOUT`` seconds
(four hours). A stage runs again
when the content of one of its inputs changes: each stage keeps a hash of its
inputs in ``stamps/`` and rewrites it only when the hash differs.

Checks in the flow
------------------

The floorplan stage reads both SDCs on the netlist. A ``get_*`` that matches
nothing stops it, as does any input without a delay, output without a delay,
unclocked register, unconstrained endpoint, loop or faulty generated clock that
``check_timing`` reports with the path exceptions left out. Scan pins that
nothing drives yet are counted and left out until the chains are stitched.

``checks/check_derate.tcl`` adds, beside the design, an instance of each of the
four SRAMs and a register, clocked from ``clk_fec`` through a buffer and each
driving a buffer over a wire of known parasitics. It reads the SDC at the slow,
typical and fast corner, takes every arc's delay from the timer's report with
the SDC's derates and again without them, and fails where a ratio is not 1.113
late and 0.95 early on cells, or 1.05 and 0.95 on nets.

``checks/check_floorplan.py`` holds the floorplan and the placement to these
rules:

.. list-table:: Floorplan rules
   :header-rows: 1

   * - rule
     - holds
   * - utilization
     - cells and macros over the L at the floorplan, 52% +/- 1
   * - outline
     - an L from the origin, notch at the north-east corner, 0.40 of the width
       by 0.45 of the height
   * - notch
     - no instance, row or supply wire in the notch, a hard blockage and an
       obstruction on every routing layer over it
   * - macros
     - nine macros of the planned masters, fixed, R0 or MX, on the grid, inside
       the die, no overlap
   * - macro places
     - banks 0 and 1 on the north edge in R0, banks 2 to 4 on the south edge in
       MX, both rows from the west corner and 200 um apart, survivors MX below
       R0 across a channel in the band, Forney and RS buffers in R0 east of the
       bank row
   * - keep-outs
     - no cell within 20 um of a macro
   * - pin sides
     - every port on its edge, on Metal1 to Metal5
   * - routing layers
     - signal layers of the flow within Metal1 to Metal5, no wire above them,
       no supply wire on TopMetal2
   * - chains
     - once stitched, ten chains from ``scan_in[k]`` to ``scan_out[k]``, each in
       its own clock, every scan flop on one

Results
-------

.. list-table:: Placement, build folder 2026-12-25, slow corner, ideal clocks
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (logic, registers, clock gates, buffers, ties)
     - 31,470 (21,130, 8,670, 159, 1,509, 2)
   * - cell area after synthesis, without buffers
     - 687,382 um2 (676,431 um2)
   * - ``clk_fec`` worst setup slack, total negative slack
     - +0.379 ns, 0 ns
   * - ``clk_fec`` worst hold slack
     - -0.678 ns
   * - ``clk_demod``, ``ring_clk`` worst setup slack
     - +7.184 ns, +10.626 ns
   * - utilization over the L after placement
     - 52.7%
   * - run time to placement and checks, 4 threads
     - 3 min 1 s (``make ci-flow``, synthesis to ``signoff run --early``)

The worst setup paths are the bank read data, 10.13 ns from the SRAM clock
with the late derate, through one wire buffer into the read-data register
beside the pin edge. The worst hold slack is at the SRAM data inputs, whose hold requirement is
0.98 ns at the slow corner. It is closed by clocking each SRAM ahead of its
interface registers when the clock tree is built, and is not repaired at
placement.
