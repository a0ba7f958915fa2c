Run 022: best-state tree at placement
=====================================

Run 022 was ``make views`` at 4 threads from an empty build folder in the
project's tree, at commit c8e277b, the first RTL in which block tracebacks
start in the state with the smallest path metric. It was stopped in the clock
tree stage, because the placement stage's report showed the new
``vit_best_state`` tree far over the period:

.. code-block:: text

   clock          wns_ns     tns_ns     whs_ns  failing
   clk_fec        -5.179    -84.240     -0.682       33

   u_vit_decoder.u_best_state.cycle_state[1]_reg/D (sg13g2_sdfrbpq_1)   10.65   15.83   -5.18 (VIOLATED)
   u_vit_decoder.u_best_state.cycle_state[2]_reg/D (sg13g2_sdfrbpq_1)   10.65   15.82   -5.16 (VIOLATED)

All 33 failing endpoints were the registers behind the tree. The path starts
at the register of the cycle that selects the slots in ``vit_pmu``, goes
through the slot select and four levels of 11-bit modulo comparison and
select, and ends at the tree's result register. Each level took about 2.5 ns
at the slow corner on placement parasitics: an 11-bit carry of eight to ten
gates, the select, and the buffers that repair placed on the select lines,
which fan out to 17 bits.

The tree was split with a register after every second level and after the
last (commit 50f3467), two register stages at 16 units. The best state then
comes one cycle later, and a block job's first bit R + S + 6 cycles after its
step. The registers are clocked only in the steps that queue a block job,
and ``best_valid`` comes only for those steps, so that the three-stage tree
at 32 units can never hand a job the result of the step before.

.. list-table:: Placement stage, slow corner, ideal clocks
   :header-rows: 1

   * - figure
     - run 022 (one-cycle tree)
     - run 023 (two stages)
   * - ``clk_fec`` setup WNS (ns)
     - -5.179
     - +0.037
   * - failing endpoints
     - 33
     - 0
   * - worst endpoint
     - ``u_best_state.cycle_state[1]_reg``
     - ``u_cu_filter.emit_index[11]_reg``
   * - cells at synthesis
     - 33,552
     - 33,596

Nothing after the placement stage was judged in run 022.
