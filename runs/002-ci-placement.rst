Placement of the integrated RTL in CI
=====================================

``.ci/run`` was run in a clean clone of commit 425d5b0 with an empty HOME,
the way CI runs it. It took 19 minutes on four threads while other jobs
shared the machine, 14 of them in sign-off's mutant check. Every step
passed: the model's 49 self-tests, sign-off's design, bench (ten runs) and
mutants (all 26 of 30 and control 14 of 20 or better), the flow through
detailed placement, the floorplan, derate and fault checks, and
``signoff run --early`` on the placed database (sdc, constrained and
exceptions). The lock check was not applicable in the clone, which had no
locked files beside it.

The RTL is that of the trial placement plus the integration fixes (table
slots in the depuncturer, clock gates open in reset, the control path
complete), 705 more cells:

.. code-block:: text

   kind            cells       area_um2
   logic           21352       251418.0
   registers        9118       446679.9
   clock_gates       163         5027.7
   buffers          1540        11176.7
   macros              9      2787895.7
   cells           32175       714316.8

The derived outline grew to 3499.2 um by 2478.0 um, notch corner at
(2097.6, 1365.0). Utilization over the L was 51.9% at the floorplan and 52.8%
after placement.

.. code-block:: text

   clock          wns_ns     tns_ns     whs_ns  failing
   clk_fec         0.379      0.000      -0.68        0
   clk_demod       6.939      0.000      0.324        0
   ring_clk       10.671      0.000      0.464        0

.. list-table::
   :header-rows: 1

   * - figure
     - 001 trial
     - 002 CI
   * - cells after synthesis
     - 31,470
     - 32,175
   * - clk_fec WNS placed (ns)
     - +0.379
     - +0.379
   * - worst hold placed (ns)
     - -0.678
     - -0.680
   * - utilization over the L, placed
     - 52.7%
     - 52.8%

The worst setup path is still the bank read into its read register, and the
worst hold the survivor macro's data input, which the clock tree answers
(review finding R11). The layout picture ``baguala_fec_placed.png`` is from
this run.
