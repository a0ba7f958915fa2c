008 RTL freeze and the second full sign-off run
===============================================

The RTL was frozen at commit 26f4175, and ``make signoff
SIGNOFF_FLAGS=--record`` ran in a clean clone with an empty build folder (4
threads, 8 for detailed routing). The stages' inputs did not change after
that commit. The only later flow change, in the Makefile, writes the GDS log
by absolute path: with a relative ``BUILD`` the stream's log went nowhere and
the first GDS was deleted, and ``make signoff`` was started again from that
step. Synthesis to the final database took 56 minutes, and the sign-off
command and the project's checks about an hour.

Frozen design
-------------

The only RTL change since run 006 is in ``sb_fifo``. The crossing analysis
found that the FIFO entries' clock gates opened for reset on ``demod_rst_n``
alone, so every entry was rewritten on each ``clk_demod`` edge while the read
side could still take one in the two or three ``clk_fec`` cycles before its
synchronizer showed the reset. The gates now open for reset only while both
sides are in reset. The ``reset_demod`` run gained six short CIFs that catch
the old gates (a framing error from a word that must never be written).

The outline is frozen in ``flow/settings.tcl`` as the one that synthesis gave:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, bounding box
     - 3499.2 um by 2478.0 um
   * - L, corners (um)
     - (0, 0), (3499.2, 0), (3499.2, 1365.0), (2097.6, 1365.0),
       (2097.6, 2478.0), (0, 2478.0)
   * - notch
     - 1401.6 um by 1113.0 um (40% of the width, 45% of the height)
   * - area of the L
     - 7.111 mm2
   * - utilization at the floorplan
     - 51.91% (standard cells and macros over the L)

Fixes since run 006
-------------------

The read-data registers of the banks were placed in pin order one row at a
time, which pushed each one along by the widths of those before it. They now
take the free slot nearest their pin over six rows. Slew and load repair also
buffers every net over 500 um, and after global routing takes Metal4 and
Metal5 at Metal3's capacitance. Leaf buffers that the tree builder left
beside the root of their subtree, up to 900 um from their registers, are
moved to their registers (26 of them). The scan ports are timed in ``func``
at 40% of the period of their chain's clock, as an entry of the sign-off
configuration now states, and the crossing entries were judged on the
routed layout. The scan flush simulation gives the flop models a 0.1 ns
output delay, because a zero-delay Icarus run lost bits wherever a flop
was clocked three or more buffer levels after the one before it.

Flow report on the extracted final database (``8_final_func_slack.txt``):

.. code-block:: text

   clock      corner     wns_ns     tns_ns  failing     whs_ns     ths_ns  failing
   clk_fec    slow        0.488      0.000        0      0.056      0.000        0
   clk_fec    typ         4.324      0.000        0      0.056      0.000        0
   clk_fec    fast        5.089      0.000        0      0.009      0.000        0

Detailed routing ended with no violation (``DRT-0199 Number of violations =
0``), and two rounds of diodes (5, then 1) cleared the antennas.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 006
     - run 008
   * - setup slack, slow corner
     - +0.106 ns
     - +0.488 ns
   * - hold slack, slow and fast corner
     - +0.020 ns, +0.008 ns
     - +0.056 ns, +0.011 ns
   * - data pins over 1.2 ns of slew, slow corner
     - 137 (worst 1.558 ns)
     - 0
   * - SRAM outputs over 64 fF, slow corner
     - 9 (worst 77.66 fF)
     - 0
   * - register clock pins over 150 ps, typical corner
     - 26 (worst 220.89 ps)
     - 0
   * - worst clock-tree pin slew, own check (slow, typical, fast)
     - 0.383, 0.330, 0.299 ns
     - 0.275, 0.178, 0.128 ns
   * - crossings without an entry
     - 974
     - 0
   * - trunk nets partly off Metal4 and Metal5, own check
     - 53 of 821 (worst 422.9 um)
     - 46 of 967 (worst 42.4 um)
   * - scan chains that flush, own check
     - 3 of 10
     - 10 of 10
   * - static IR drop, worst rail
     - 0.98%
     - 1.03%
   * - cell area after routing
     - 1,120,546 um2
     - 1,160,819 um2
   * - wire length
     - 3,655,587 um
     - 3,514,091 um

The project's checks did run after run 006's sign-off, which its record does
not say: the trunk report and the scan flush failed there, and the other six
passed.

Sign-off
--------

In the first pass every check of the command passed except five, which
failed only because rows of ``signoff/pending`` had nothing left under them
(``nothing fails under the pending row ...: remove the row``). DRC (55
minutes) and LVS passed again. The rows were removed, ``runs/signoff.csv``
was recorded, and ``make signoff`` ran once more on the same build (commit
91fe36a), with no stage rebuilt:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS baguala_fec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone had no locked limits beside it, so ``lock`` was not applicable
there. In the project's own tree it passes (``signoff run --only lock``).

Open
----

The trunk report fails. 46 of 967 trunk nets carry 5 to 42 um of Metal2 or
Metal3 more than 10 um from a pin, mostly short nets between neighbouring
tree buffers. The global router gave them Metal4 and Metal5 guides (7.2 um
tiles), and the detailed router left the guides, for example 42 um on Metal3
beside ``clkbuf_4_13_0_u_ring_regs.config_clk``. Every trunk net is on the
double-width rule. One remedy was tried on this run's routed database, outside
the flow: the 46 nets' wires were destroyed and ``detailed_route`` run again
with the same guides (5 minutes at 8 threads, no violation). The trunk report
then found 181 nets off Metal4 and Metal5, because the router also took up
their neighbours and routed them no better, as in the ECO of run 007. The
routed database of the flow was kept.

Not checked: why the VSS drop (1.03%) is so much larger than the VDD drop.
The fast-corner hold slack of 11 ps has little margin.
