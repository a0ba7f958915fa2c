002 SRAM clock taps
===================

The SRAM inputs need 0.85 to 1.0 ns of hold at the slow corner, so every
SRAM clock pin is to be clocked about 0.8 ns ahead of its interface
registers. The stage takes the SRAM clock pins off ``clk_fec`` before the
tree is built and hangs them on the tree afterwards.

The first version hung each macro on one ``sg13g2_buf_8`` beside its clock
pin, fed from the tree pin within 250 um whose arrival best matched. Near
banks 0 and 1 in the north-west corner the tree has only late pins, so those
banks were clocked 0.04 ns ahead of their registers, and hold repair put 58
and 64 buffers on their inputs. Widening the search to 800 um with the buffer
beside the tree pin brought bank 1 to 0.75 ns, but left bank 0 at 0.35 ns and
bank 2 at 0.57 ns.

::

   tap g_bank\[0\].u_tdi_bank.u_sram.u_macro try 0: clknet_3_2_1_clk_fec_regs, 588 um, tree 2.541 ns, macro 2.761 ns, target 2.292 ns

The stage now builds a chain of ``sg13g2_buf_16`` from an earlier tree pin to
the macro, with at least one stage for every 400 um. It chooses the pin and
the number of stages from the arrivals and a stage delay, measures the
result, corrects the stage delay and tries again, and keeps the best of five
tries. Every macro then came within 0.1 ns of its target.

::

   tap g_bank\[0\].u_tdi_bank.u_sram.u_macro try 4: clknet_1_0_1_clk_fec, 1813 um, 4 stages, tree 1.594 ns, macro 2.332 ns, target 2.360 ns

.. list-table:: SRAM clock lead over the mean of its interface registers, slow corner, and hold buffers left on its inputs
   :header-rows: 1

   * - macro
     - one buffer, 250 um
     - hold buffers
     - chain
     - hold buffers
   * - bank 0
     - 0.042 ns
     - 58
     - 0.792 ns
     - 43
   * - bank 1
     - 0.046 ns
     - 64
     - 0.829 ns
     - 3
   * - bank 2
     - 0.300 ns
     - 52
     - 0.834 ns
     - 50
   * - bank 3
     - 0.626 ns
     - 25
     - 0.741 ns
     - 7
   * - bank 4
     - 0.838 ns
     - 22
     - 0.783 ns
     - 25
   * - Forney buffer
     - 0.310 ns
     - 1
     - 0.771 ns
     - 10
   * - RS buffer
     - 0.816 ns
     - 5
     - 0.807 ns
     - 5
   * - survivor, high
     - 0.737 ns
     - 23
     - 0.851 ns
     - 8
   * - survivor, low
     - 0.733 ns
     - 32
     - 0.842 ns
     - 24

Before repair, in the mission mode at the slow corner, the worst
``clk_fec`` hold slack went from -0.73 ns (312 endpoints failing, the worst at
``g_bank[1]`` ``A_DIN[50]``) to -0.25 ns (155 endpoints), and the hold
buffers of the whole design from 1,381 to 1,105. The RTL changed between the
two columns, so the counts compare only roughly. Banks 0, 2 and 4 keep 25 to
50 hold buffers although they lead by 0.8 ns: the late derate on the macro's
own branch and the early one on the register's branch, about 2 ns each below
the point where they part, take back about 0.3 ns.

At the fast corner the lead is 0.29 to 0.49 ns, and the hold requirement of
the SRAM inputs is smaller there too. The offsets were measured with
placement parasitics, and the routed values are in the sign-off timing
reports.
