003 Scan chains and their flush
===============================

``flow/scan.py`` stitched 8,670 scan flops into ten chains on the placement:
eight of 923 or 924 flops on ``clk_fec`` and one each on ``clk_demod`` (758)
and ``ring_clk`` (521), with 15 to 23 mm of hops a chain. A later netlist had
9,118 flops, 979 or 980 a ``clk_fec`` chain. The floorplan
check passed its chain rule on that database, and the flush simulation passed
on its netlist::

   scan_flush: scan_in[0]     scan_out[0]    clk_fec         924      924  ok
   ...
   scan_flush: PASS 10 chains

On the netlist after the clock tree, the flush failed on six of the eight
``clk_fec`` chains, each too short by 7 to 31 flops, while the chains on the
two other clocks, with shallower trees, passed::

   scan_flush: scan_in[1]     scan_out[1]    clk_fec         924      893  too short by 31
   scan_flush: FAIL 6 of 10 chains

The kit's Verilog models give ``Q`` no delay, so in Icarus a flop whose clock
comes through fewer buffers updates ``Q`` before a flop further down the tree
has sampled it, and that flop loses a bit. With a copy of the models in which
``Q`` has 50 ps of delay (a scratch copy, not in the project), all ten chains
passed on the same netlist. The chains are right, and the check needs a
delay on ``Q`` before it can judge a netlist with a clock tree.

The same netlist first did not compile at all: the stage gave the buffers it
adds to the tree the same names as the nets they drive, which Verilog
refuses. The buffers are now named with ``_buffer``.

A flop that resets to 1 is mapped inverted and loses its name in synthesis
(26 flops, among them both stages of ``u_cfg_sync.u_sync_stat_req``), so the
stage no longer finds synchronizer first stages by name alone. A flop whose
``D`` is driven through buffers and inverters by a flop of another clock, and
whose ``Q`` feeds one flop of its own clock, is kept ahead of that flop too.
Taken alone, that rule also paired the 116 table registers of ``cfg_sync``
with the registers they are copied to, and two chains grew from 21 to 40 and
46 mm of hops. Such a pair is now kept only within 50 um, which leaves 41
pairs (22 named first stages) and the chains at 21 to 24 mm.

.. list-table:: Flush results
   :header-rows: 1

   * - netlist
     - models
     - chains passing
   * - stitched placement (``5_scan.odb``)
     - kit
     - 10 of 10
   * - after the clock tree (``6_cts.odb``)
     - kit
     - 4 of 10
   * - after the clock tree (``6_cts.odb``)
     - ``Q`` delayed by 50 ps
     - 10 of 10

Not done: the flush on the final netlist with the kit's models fails for the
same cause, so ``make check-scan-flush`` fails until the check is mended.
