Integration
===========

``baguala_fec`` is delivered as one hard block on IHP SG13G2, an L-shaped
outline with the notch at its north-east corner, nine SRAMs inside and every
port on an edge of the L on Metal2 or Metal3. Its supply reaches it over
TopMetal1 straps, and TopMetal2 is left to the chip. It has three
asynchronous clocks, three active-low resets and ten scan chains. The ports
and their behaviour are given in :doc:`interface`, and the floorplan with its
derivation in :doc:`implementation`.

The figures below are those of release 1.4 (commit e7074f4) in its default
build of 16 ACS units. The layout and its records are those of run 023, and
run 024 is the sign-off run on that build. Each table is one output of
``make records`` or of the sign-off report, named with its run in the
caption, so that it can be renewed from the next run.

Outline
-------

.. list-table:: Outline, run 023
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 3499.2 um by 2478.0 um, origin at the south-west corner
   * - corners of the L (um)
     - (0, 0), (3499.2, 0), (3499.2, 1365.0), (2097.6, 1365.0),
       (2097.6, 2478.0), (0, 2478.0)
   * - notch
     - 1401.6 um by 1113.0 um, from (2097.6, 1365.0) to (3499.2, 2478.0)
   * - area of the L
     - 7.111 mm2
   * - core inset from the outline
     - 4.8 um in x, and in y 3.78 um at the south edge, 5.88 um at the north
       edge and 4.2 um under the notch

The notch belongs to the chip on every layer. The block has no shape there,
and its abstract gives the L as OVERLAP shapes, so that a placer sees the
notch as free. Over the L the abstract obstructs Metal1 to TopMetal1 apart
from the pins, and TopMetal2 is free. The block asks for no halo outside its
outline. Inside it, the core inset and a 20 um keep-out around every SRAM
hold no cells.

Pins
----

Signal pins are 0.2 um wide and reach 2 um into the block from its edge.
Positions are pin centres, x on the south edges and y on the west edges. The
notch south edge is the horizontal edge of the notch (y = 1365.0, facing
north) and the notch west edge its vertical one (x = 2097.6, facing east).
Buses run in index order from the first position. Pins are 9.6 um apart on
the south edges and 9.24 to 9.66 um on the west edges, on the track grid.
``records/pins.txt`` lists every pin.

.. list-table:: Signal pins, ``records/pins.txt``, run 023
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
     - clock
     - budget in ``func`` (ns)
   * - notch south
     - Metal2
     - ``sb_data[31:0]``
     - 2592.00 to 2889.60
     - ``clk_demod``
     - input 6.9
   * - notch south
     - Metal2
     - ``sb_valid``, ``sb_cif_start``
     - 2899.20, 2908.80
     - ``clk_demod``
     - input 6.9
   * - notch south
     - Metal2
     - ``sb_cu_index[9:0]``
     - 2918.40 to 3004.80
     - ``clk_demod``
     - input 6.9
   * - notch west
     - Metal3
     - ``clk_demod``, ``demod_rst_n``
     - 1916.88, 1926.12
     - ``clk_demod``
     - clock, reset
   * - south
     - Metal2
     - ``msc_data[7:0]``
     - 3033.12 to 3100.32
     - ``clk_fec``
     - output 4.6
   * - south
     - Metal2
     - ``msc_ready``
     - 3109.92
     - ``clk_fec``
     - input 4.6
   * - south
     - Metal2
     - ``msc_tag[1:0]``, ``msc_valid``
     - 3119.52 to 3138.72
     - ``clk_fec``
     - output 4.6
   * - south
     - Metal2
     - ``ts_data[7:0]``
     - 3148.32 to 3215.52
     - ``clk_fec``
     - output 4.6
   * - south
     - Metal2
     - ``ts_error``, ``ts_start``, ``ts_valid``
     - 3225.12 to 3244.32
     - ``clk_fec``
     - output 4.6
   * - west
     - Metal3
     - ``scan_in[7:0]``
     - 1104.60 to 1171.80
     - ``clk_fec``
     - input 4.6
   * - west
     - Metal3
     - ``scan_in[8]``, ``scan_in[9]``
     - 1181.46, 1191.12
     - ``clk_demod``, ``ring_clk``
     - input 6.1, 20.0
   * - west
     - Metal3
     - ``scan_en``, ``test_mode``
     - 1200.78, 1210.02
     -
     - held at 0
   * - west
     - Metal3
     - ``fec_rst_n``, ``clk_fec``
     - 1219.68, 1229.34
     - ``clk_fec``
     - reset, clock
   * - west
     - Metal3
     - ``ring_clk``, ``ring_rst_n``
     - 1239.00, 1248.66
     - ``ring_clk``
     - clock, reset
   * - west
     - Metal3
     - ``ring_in``, ``ring_strobe``
     - 1258.32, 1267.98
     - ``ring_clk``
     - input 20.0
   * - west
     - Metal3
     - ``ring_out``
     - 1277.22
     - ``ring_clk``
     - output 20.0
   * - west
     - Metal3
     - ``scan_out[7:0]``
     - 1286.88 to 1354.08
     - ``clk_fec``
     - output 4.6
   * - west
     - Metal3
     - ``scan_out[8]``, ``scan_out[9]``
     - 1363.74, 1373.40
     - ``clk_demod``, ``ring_clk``
     - output 6.1, 20.0

Port timing
~~~~~~~~~~~

A budget is the largest input or output delay of the port, counted from the
clock edge as it arrives at the block's registers on average (the mean
insertion delay of that clock in the clock table below). An input must
therefore arrive at the pin within its budget after that edge, and an output
leaves the block no later than the period minus its budget. The least delay
is 0 ns on every port, so an input may change right after the edge, and an
output does not change before it. Every input is timed as driven by
``sg13g2_buf_4`` and every port with a 20 fF load.

The resets assert asynchronously. Each reset port is bounded by 11.428 ns to
every register it reaches in ``func`` (40 ns in ``shift``) and has no hold
check, since its release is synchronized inside. In ``shift`` the scan ports
have 16 ns (40% of the shift period) and the functional ports are false
paths. The clocks have no phase relation to each other, and every crossing
between them is inside the block.

Supply
------

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 straps, which run
north-south over the whole L. The chip connects to them with TopMetal2
stripes and TopVia2.

.. list-table:: Supply pins, ``records/pins.txt``, run 023
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - x of the first and last strap
     - pitch
     - y in the west leg
     - y east of the notch corner
   * - ``VDD``
     - TopMetal1
     - 46
     - 2.2 um
     - 55.10, 3457.10 um
     - 75.6 um
     - 3.56 to 2472.75 um
     - 3.56 to 1363.36 um
   * - ``VSS``
     - TopMetal1
     - 46
     - 2.2 um
     - 17.30, 3419.30 um
     - 75.6 um
     - 3.15 to 2472.34 um
     - 3.15 to 1363.36 um

x is the west edge of a strap.

.. list-table:: Grid layers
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
     - over each SRAM, to its Metal4 supply pins
   * - TopMetal1
     - north-south
     - 2.2 um
     - 75.6 um
     - over the whole block, the block's pins
   * - TopMetal2
     -
     -
     -
     - none, left to the chip

Signal routing stays on Metal2 to Metal5. The block draws nothing on
TopMetal2, so the kit's rule TM2.bR binds only the chip's own lines over it:
two TopMetal2 lines must be 5 um apart where one of them is wider than 5 um
and they run side by side for more than 50 um.

Static drop
~~~~~~~~~~~

Each rail may lose 3% of the supply between the chip's pads and the cells.
The block's share is its static drop at the power below, with the supply held
ideal at its 46 pin straps of each net. The chip keeps the rest for its own
grid.

.. list-table:: Static drop at the typical corner (1.2 V), sign-off run 024
   :header-rows: 1

   * - rail
     - block
     - left to the chip
   * - ``VDD``
     - 0.062% (0.738 mV)
     - 2.94% (35.3 mV)
   * - ``VSS``
     - 0.041% (0.496 mV)
     - 2.96% (35.5 mV)

On ``VDD`` the largest drop is at ``u_sb_fifo.flush_gray[4]_reg`` at
(2080.37, 1443.47) um. On ``VSS`` it is at the hold buffer ``hold18441`` at
(218.12, 661.29) um in the west leg. Fill cells beside them show the same drop. The east leg's
core ends on a row boundary 4.2 um below the notch, and the straps reach the
rails of its top row as well.

Clocks
------

Insertion delay is the clock arrival at a clock pin, measured from the
port, midway between the early and the late arrival with the derates of the
SDC. Skew is the spread of the insertion delay over the register clock pins
of a clock. Every SRAM clock pin is tapped ahead of its interface registers
on purpose, so it is given apart and is not part of the skew.

.. list-table:: Clock insertion delay (ns), ``records/clock_tree_CORNER.txt``, run 023
   :header-rows: 1

   * - clock
     - corner
     - registers (min, mean, max)
     - skew
     - SRAM clock pins (min, mean, max)
   * - ``clk_fec``
     - slow
     - 2.974, 3.313, 3.854
     - 0.881
     - 2.324, 2.612, 2.862
   * - ``clk_fec``
     - typ
     - 1.842, 2.034, 2.356
     - 0.514
     - 1.432, 1.602, 1.757
   * - ``clk_fec``
     - fast
     - 1.205, 1.316, 1.509
     - 0.304
     - 0.924, 1.039, 1.138
   * - ``clk_demod``
     - slow
     - 1.284, 1.387, 1.526
     - 0.242
     -
   * - ``clk_demod``
     - typ
     - 0.792, 0.854, 0.937
     - 0.145
     -
   * - ``clk_demod``
     - fast
     - 0.509, 0.549, 0.600
     - 0.090
     -
   * - ``ring_clk``
     - slow
     - 1.909, 2.038, 2.325
     - 0.416
     -
   * - ``ring_clk``
     - typ
     - 1.187, 1.253, 1.412
     - 0.225
     -
   * - ``ring_clk``
     - fast
     - 0.756, 0.809, 0.898
     - 0.142
     -

.. list-table:: Clock trees, ``records/clock_tree_CORNER.txt``, run 023
   :header-rows: 1

   * - clock
     - register clock pins
     - SRAM clock pins
     - levels
     - buffers
     - clock gates
     - trunk nets
     - leaf nets
     - port load (slow, typ, fast)
   * - ``clk_fec``
     - 7,971
     - 12
     - 10 to 19
     - 2,432
     - 151
     - 915
     - 1,669
     - 127.8, 117.8, 107.8 fF
   * - ``clk_demod``
     - 758
     - 0
     - 6 to 9
     - 293
     - 17
     - 107
     - 204
     - 102.6, 94.8, 87.0 fF
   * - ``ring_clk``
     - 521
     - 0
     - 9 to 11
     - 188
     - 2
     - 64
     - 127
     - 120.7, 111.4, 102.2 fF

Levels count the buffers and clock gates from the port to a clock pin. A
trunk net drives further tree cells and a leaf net only register and SRAM
clock pins. The trees also hold 327, 90 and 57 dummy loads of the tree
builder, which are not counted as buffers. The port load is the pin and
wire capacitance that the chip's clock driver sees.

Every trunk net carries the rule ``clock_trunk``, which doubles width and
spacing on Metal2 to Metal5, and runs on Metal4 and Metal5. Narrower wire
and other layers are allowed only within 1.68 um of a pin of the net. The
trunk report (``trunk_report.txt``) passes, with none of the 1,086 trunk nets
failing the width or the layer check.

The chip must give each clock port:

* the period and waveform of the SDC, with a 50% duty cycle: ``clk_fec``
  11.428 ns, ``clk_demod`` 15.258 ns and ``ring_clk`` 50 ns in ``func``, and
  40 ns on all three in ``shift``;
* a drive at least as strong as ``sg13g2_buf_4`` into the port load above, so
  that the transition stays within the 0.6 ns limit on clock paths;
* jitter within the setup uncertainty of the clock (0.343 ns, 0.458 ns and
  1.5 ns in ``func``, 1.2 ns in ``shift``) and 50 ps for hold, which is all
  that the block's timing allows for the source;
* for the interface registers of the chip, clock edges aligned with the
  block's mean register insertion delay, since the port budgets count from
  it.

Resets
------

The resets, their effects and their minimum low times are specified in
:doc:`interface` (Resets). The clocks run during a reset. At power-up the
chip holds all three resets low together for at least 8 ``ring_clk``
cycles. This also gives ``demod_rst_n`` and ``fec_rst_n`` the overlap of at
least 4 ``clk_demod`` cycles that clears the FIFO pointers, which a shorter
overlap can leave unequal. Afterwards each reset may be pulsed alone, for at
least 4 ``clk_demod`` cycles (``demod_rst_n``), 8 ``clk_fec`` cycles
(``fec_rst_n``) or 4 ``ring_clk`` cycles (``ring_rst_n``). A reset may be
released in any order, and each is released two rising edges of its clock
after its port rises. With ``test_mode`` high the reset
ports act directly on the registers.

Data interfaces
---------------

The soft-bit input has no backpressure. The demodulator must keep to the
rate contract of :doc:`interface` (Soft-bit input), at most 32 + n/40 words
in every window of n ``clk_demod`` cycles, and a word that finds the input
FIFO full is dropped and sets ``fifo_overflow``. Audio and data bytes leave
with a valid and ready handshake in ``clk_fec``, and the sink may hold
``msc_ready`` low for 1,500 cycles without loss (Audio and data bytes). The
transport stream has no backpressure, and the register ring runs at up to
20 MHz (Transport stream, Register ring). The ring's register map is the
view ``doc/ring_map.csv``.

Scan
----

The ten chains shift on the rising edge of their own clock. In ``shift``
every clock runs at 25 MHz (40 ns), and ``scan_en`` and ``test_mode`` are
both 1. In mission mode both are 0. ``test_mode`` also bypasses the reset
synchronizers, so the reset ports must be held high while the chains shift.

.. list-table:: Scan chains, ``scan_chains.txt``, run 023
   :header-rows: 1

   * - chains
     - input and output
     - clock
     - flops
   * - 0, 2, 5
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk_fec``
     - 997 each
   * - 1, 3, 4, 6, 7
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk_fec``
     - 996 each
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_demod``
     - 758
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - 521

The SRAMs are not on the chains. Their BIST inputs are tied off inside the
wrappers.

Timing
------

.. list-table:: Worst setup slack at the slow corner (ns), ``records/paths_setup_slow_MODE.txt``, run 023
   :header-rows: 1

   * - mode
     - ``clk_fec``
     - ``clk_demod``
     - ``ring_clk``
   * - ``func``
     - +0.072
     - +5.625
     - +8.555
   * - ``shift``
     - +20.334
     - +20.987
     - +21.075

The worst hold slack at the fast corner is +0.050 ns in both modes, on
``clk_fec`` (``records/paths_hold_fast_MODE.txt``, run 023). The five worst
``clk_fec`` setup paths start at the column select ``ti_col_sel[1]_reg``.
Four of them end in ``u_tdi_transpose_in`` and one in ``u_cu_filter``
(``emit_index[11]_reg``). The worst ``clk_demod`` and ``ring_clk`` paths in
``func``, and every worst path in ``shift``, are port paths. Two hold paths
share the worst slack in ``func``. One is a scan hop from
``u_depuncture.copy_form[1]_reg`` into the scan data input of
``u_depuncture.g_slot[0].slot_bits[65]_reg``, and the other the functional
path from ``rs_data[4]_reg`` to ``ts_data[4]_reg``, which has 0.051 ns in
``shift``. The next three are at 0.051 ns: a scan hop on ``clk_demod``, a
scan hop on ``clk_fec`` and a path from a bank write data register to the
data pin of its SRAM. The record names what limits each of the five worst
paths by a rule on its start and end points, which is printed with it.

Area and power
--------------

Power is the sign-off run's. Its bench runs the testbench's ``workload``
test on the final netlist at the signed-off periods and counts the toggles
of every pin, and the power follows from that activity at the typical corner
with the extracted parasitics.

.. list-table:: Area, final database of run 023
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, without fill and decap cells
     - 1,116,443.9 um2
   * - macro area
     - 2,787,895.6 um2
   * - hold buffers (``sg13g2_dlygate4sd3_1``)
     - 2,253, 36,790.6 um2 (3.3% of the cell area)

.. list-table:: Power, sign-off report, run 023
   :header-rows: 1

   * - figure
     - value
   * - power, typical corner, ``func``, 25.29 ms of ``workload``
     - 16.549 mW
   * - internal, switching, leakage
     - 12.578, 3.948, 0.024 mW
   * - clock network, sequential, combinational, macros
     - 6.634, 9.535, 0.363, 0.018 mW

Hold buffers are the instances named ``hold<N>`` by the timing repair and
the hold ECO. The record checks their count against the repair logs of the
clock tree stage, global routing and both rounds of the hold ECO.

Hand-off views
--------------

``make views`` fills ``build/baguala_fec/views``. The chip team gets:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed layout with fill, the kit's cells and SRAMs merged
   * - netlist
     - without physical-only cells, for simulation and timing
   * - netlist with every instance
     - physical-only cells included, for LVS at the chip
   * - SPEF
     - slow, typ and fast; typ is extracted with the kit's rules, and slow
       and fast scale its capacitance by 1.12 and 0.88
   * - SDC
     - ``func`` and ``shift``, each standing alone
   * - LEF abstract
     - the L as OVERLAP shapes, the pins, and obstructions on Metal1 to
       TopMetal1 over the L
   * - Liberty
     - slow, typ and fast in ``func``, timing models written from the final
       database with its extracted parasitics
   * - ring register map
     - ``doc/ring_map.csv``
   * - trunk report
     - every clock trunk net with its layers, widths and result
   * - scan chains
     - ``scan_chains.txt``, one line a chain with its ports, length and clock

The SDCs in ``flow/sdc`` set each port budget against the mean register
arrival through the sign-off command's SDC helper, so they do not stand
alone. The views give each mode's constraints in one file that reads without
it.

Rebuilding
----------

From a clean checkout with the tools of the README:

.. code-block:: text

   make signoff      # every stage to the GDS and the views, the sign-off
                     # command and the project's checks
   make records      # the closure record of the final stage
   make records-negative

The stages of ``make signoff`` took 54 minutes at 4 threads in run 020, and
the sign-off command and the project's checks took another 55 minutes.
``make records`` reads the final database, its SPEFs, both SDCs, the repair
logs and the sign-off report, builds nothing and takes about 4 minutes.
``BUILD`` and ``SIGNOFF_OUT`` move the build and sign-off folders.

Open points
-----------

* In a simulation of the routed netlist, 8 of the 10 ``scan_out`` bits are
  unknown after reset, because their chains end on registers without reset
  (for example ``g_bank[2].u_tdi_bank.mem_wdata[2]_reg``) and in mission
  mode the last register of a chain drives ``scan_out`` directly. The
  chip's simulation must therefore not expect a known value on ``scan_out``
  while ``test_mode`` is 0. ``check-four-state`` fails for this reason and
  is listed in ``signoff/pending``, so release 1.4 is not signed off. The
  fix must end every chain on a register that its domain's reset clears,
  and it needs a new layout from the scan stage on.
* The ``clk_fec`` register skew at the slow corner is 0.881 ns. The port
  registers stay within 0.215 ns of the mean (0.117 ns on ``clk_demod`` and
  0.287 ns on ``ring_clk``), and sign-off allows 0.5 ns (1.5 ns on
  ``ring_clk``). A trial fix of a late trunk branch round the lower survivor
  memory is recorded in the run record "Run 021: the late branch behind the
  survivor memory (trial, stopped)" and is not in the flow.
* The drop is static, at the average power of one bench run. Dynamic drop
  is not analysed.
* The SRAMs add 0.018 mW by the kit's Liberty, which looks low for nine
  macros and is not checked against another source. Glitch power is not
  counted, since the activity comes from a run without cell delays.
* There is no capture mode in the constraints. Functional paths are timed in
  ``func`` at full speed with ``test_mode`` at 0, and the paths that
  ``test_mode`` opens only in ``shift``.
* The ``clk_fec`` and ``ring_clk`` port nets run about 1 mm inside the block
  to their first buffer, and that wire is most of their port load.
