Viterbi decoder
===============

``vit_decoder`` decodes the rate-1/4, K=7 mother code of one logical frame
after another. It computes one trellis step every 64 / ``ACS_UNITS`` cycles
with ``ACS_UNITS`` add-compare-select units, keeps the 64 path metrics in
flops, writes the 64 decisions of each step into two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros and traces back one step per cycle
in blocks of 64 steps. Decoded bits leave in order, at most one a cycle. The
code, the metrics and the traceback schedule are those of the specification
(section "Convolutional code and Viterbi decoder"), and the decoded bits agree
with it bit for bit. This document gives the microarchitecture and the timing
that the specification leaves to the unit. ``ACS_UNITS`` may be 8, 16 or 32,
and the figures below are for 16 unless stated.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - function
     - storage
   * - ``vit_decoder``
     - input stage, step sequencing, frame position, survivor flow control,
       performance pulses
     - 66 flops
   * - ``vit_bmu``
     - branch metrics of a step and their selection per unit and cycle
     - 104 flops
   * - ``vit_acs`` (x ``ACS_UNITS``)
     - one add-compare-select, combinational
     -
   * - ``vit_pmu``
     - the 64 path metrics, the shuffle between units, frame start values
     - 704 flops
   * - ``vit_best_state``
     - state with the smallest path metric after a block job's step
     - 113 flops
   * - ``vit_survivor``
     - decisions of a step, survivor write, survivor read port
     - 64 flops, two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``vit_traceback``
     - traceback jobs, start states, read pipeline, order reversal, bit output
     - 371 flops

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_fec`` and its synchronized reset, active low
   * - ``scan_en``
     - in
     - test enable of every clock gate
   * - ``step_valid``, ``step_ready``
     - in, out
     - one trellis step moves on an edge where both are high
   * - ``step_soft[15:0]``
     - in
     - soft value of mother-code bit i in bits 4i+3 to 4i, 0 for an erasure
   * - ``step_first``, ``step_last``
     - in
     - first and last (tail) step of a logical frame
   * - ``step_subch``, ``step_route``, ``step_gen``
     - in
     - frame sideband, taken from the last step of each traceback job
   * - ``bit_valid``, ``bit_value``
     - out
     - one decoded data bit, tail bits removed, no backpressure
   * - ``bit_first``, ``bit_last``
     - out
     - first and last data bit of a logical frame
   * - ``bit_subch``, ``bit_route``, ``bit_gen``
     - out
     - sideband of the frame that the bit belongs to
   * - ``perf_step``
     - out
     - one-cycle pulse for every trellis step started
   * - ``perf_busy``
     - out
     - high in every cycle counted as decoder busy time

Every output comes from a register. ``step_ready`` is the inverse of the
input-stage valid flag and does not depend on ``step_valid`` or on the step
data.

Step timing
-----------

A step is taken on an edge with ``step_valid`` and ``step_ready`` high. If the
ACS array is idle, or in the last cycle of a step, and the step may start (see
Flow control), it goes straight into the branch-metric register on that edge
and its first ACS cycle is the next cycle. Otherwise it is held in the input
stage, ``step_ready`` falls, and the step starts on the edge that ends the
current step. With steps offered back to back the ACS array therefore works in
every cycle, across frame boundaries too, and ``step_ready`` rises once in
every step.

.. list-table:: Cycles of step n with 16 units, steps back to back
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - activity
   * - 4n - 1
     - step n is taken (or leaves the input stage), branch metrics are
       registered, ``perf_step`` is set for the next cycle
   * - 4n to 4n + 3
     - ACS cycles 0 to 3, 16 decisions registered in each
   * - 4n + 3
     - a traceback job ending at step n is queued on the edge that ends
       this cycle
   * - 4n + 4
     - survivor write of step n (first ACS cycle of step n + 1)

``perf_step`` is high in ACS cycle 0 of every step. ``perf_busy`` is high in
the cycle after each cycle in which the ACS array works, a step waits in the
input stage, or a step is offered but cannot start. Cycles in which no step is
offered and none is held are not counted, so ``vit_steps`` /
``vit_busy_cycles`` is exactly ``ACS_UNITS`` / 64 whenever the decoder itself
never stalls.

Branch metrics
--------------

``vit_bmu`` computes, when a step starts, the metric B(w) of each of the eight
codewords w = {x2, x1, x0} (x3 = x0) from the costs of the specification, and
D(w) = B(~w) - B(w) = 56 - 2 B(w). Both are registered for the duration of the
step (6 and 7 bits). The transitions into states S and S + 32 from the
predecessors 2S mod 64 and 2S mod 64 + 1 form a butterfly j = S mod 32. The
codeword of the transition from the even predecessor into {y, j} is

    x0 = j3 ^ j2 ^ j0 ^ y,   x1 = j4 ^ j3 ^ j2 ^ y,   x2 = j4 ^ j1 ^ y

and the transition from the odd predecessor has the complement. Each unit
receives B(w), B(~w) and D(w) through a multiplexer on the cycle number.

Butterfly schedule
------------------

The units form P = ``ACS_UNITS`` / 2 pairs. Unit u belongs to pair
p = u mod P and computes the states with top bit y = u / P. In cycle c of a
step, pair p serves butterfly j = {bitreverse(c), p}, where c has
log2(64 / ``ACS_UNITS``) bits and p has log2(P) bits, so both units of a pair
read the same two old metrics and write the metrics of states j and j + 32.

This order makes the traffic between pairs fixed. Pair p's new metrics are
read in the next step by exactly two pairs, {0, p >> 1} and {1, p >> 1}, and
each of those reads one metric from pair p in every cycle, in the order in
which pair p produced them.

.. list-table:: Butterflies by cycle, 16 units
   :header-rows: 1

   * - cycle
     - pair p serves j
     - states written
   * - 0
     - p
     - p, p + 32
   * - 1
     - p + 16
     - p + 16, p + 48
   * - 2
     - p + 8
     - p + 8, p + 40
   * - 3
     - p + 24
     - p + 24, p + 56

Path-metric storage
-------------------

Each pair owns 2 x 64 / ``ACS_UNITS`` registers of 11 bits (8 at 16 units),
which hold two first-in first-out queues. The lower queue feeds pair
{0, p >> 1} and is read at slot 0, the upper queue feeds pair {1, p >> 1} and
is read at the top slot. In every cycle both heads are read and both queues
shift towards their heads. In the first half of a step the pair's two new
metrics join the lower queue, in the second half the upper queue, so the
boundary between the queues moves by one slot each cycle and the 64 registers
hold exactly the 64 metrics that are still to be read. Pair p reads its even
metric from pair {p mod P/2, 0} and its odd metric from pair {p mod P/2, 1},
at slot 0 if p < P/2 and at the top slot otherwise. The reads are plain
wires, and the only multiplexers are the write selects below.

.. list-table:: Source of each slot by cycle, 16 units
   :header-rows: 1

   * - slot
     - cycle 0
     - cycle 1
     - cycle 2
     - cycle 3
   * - 0 to 2
     - slot + 1
     - slot + 1
     - slot + 1
     - slot + 1
   * - 3
     - state j
     - slot 4
     - slot 4
     - slot 4
   * - 4
     - state j + 32
     - state j
     - slot 5
     - state j + 32
   * - 5
     - slot 4
     - state j + 32
     - state j + 32
     - state j
   * - 6
     - slot 5
     - slot 5
     - state j
     - slot 5
   * - 7
     - slot 6
     - slot 6
     - slot 6
     - slot 6

In general the lower queue holds C + c entries at the start of cycle c for
c <= C/2 and 2C - c after that, with C = 64 / ``ACS_UNITS``. All registers of a
pair load in every ACS cycle, so each pair has one clock gate enabled by the
ACS activity.

In the first step of a frame the stored metrics are ignored. Every read then
gives 256, except the read of state 0 (pair 0, even metric, cycle 0), which
gives 0.

ACS unit
--------

``vit_acs`` forms m0 = PM(P0) + B(w) and m1 = PM(P1) + B(~w) for y = 0, or
with the two metrics exchanged for y = 1, all modulo 2048. It takes m1 when
(m1 - m0) mod 2048 is 1024 or more, so a tie keeps m0 and decision 0. The
difference is formed as PM(P1) - PM(P0) + D in carry-save form beside the two
adders, and only its top bit is resolved.

Best state
----------

``vit_best_state`` finds the state with the smallest path metric after each
step that queues a block job, which is where that job's traceback starts. In
the cycle after each ACS cycle, ``vit_pmu`` gives the ``ACS_UNITS`` metrics
written on the edge before, which stay in their slots for that cycle. They are
taken in unit order, which is rising state order, through a tree of
modulo-2048 comparisons in which a tie keeps the left input. One comparison
takes about 2.5 ns at the slow corner, so the tree has a register after every
second level and after its last, which makes S = 2 register stages at 8 and
16 units and 3 at 32. In the cycle after the tree, its result is merged with
the best of the step's earlier cycles, comparing metric and then state. The
best state of step t is therefore given as ``best_valid`` and ``best_state``
in cycle S + 1 after the last ACS cycle of step t. The registers are clocked
only in the steps of block jobs, one step in 64.

Survivor memory
---------------

The decisions of cycle c are registered in slice c, a bank of ``ACS_UNITS``
bits with its own clock gate. The decision of state s lands in bit s mod 32
of the first macro for s < 32 and of the second otherwise. The word is written
in the cycle after the last ACS cycle, while slice 0 takes the next step's
first decisions on the same edge. Steps carry a 9-bit index that counts every
step written, and a step is stored at the address given by the low 8 bits.

Traceback
---------

Traceback work is queued as jobs. A job names its end step t (9-bit index),
the number of steps R to read, whether it is the final job of a frame, whether
it delivers the first bit of the frame, and the frame sideband.

.. list-table:: Jobs
   :header-rows: 1
   :widths: 18 42 20 20

   * - job
     - queued when
     - R
     - bits kept
   * - block
     - step t is decided, t + 1 a multiple of 64, t >= 127, t not the last
     - 128
     - 64
   * - final
     - the last step is decided and at least 7 steps are undelivered
     - 7 to 128
     - R - 6

The decoder counts the undelivered steps of the open frame. The count is 1
after the first step, rises by one per step, and falls to 64 when a block job
is queued at a count of 128, so a block job is exactly the case t + 1 >= 128
with t + 1 a multiple of 64, and a final job reads back to the first
undelivered step.

A job runs as one or two passes. Every pass starts at step t and reads R
steps back, one per cycle, and keeps the decoded bits of its last reads. A
block job starts in its best state, which is written into its queue entry
when ``best_valid`` comes, S + 1 cycles after the job is queued, and the job
cannot start before then. A final job starts in state 0 and can start at
once. A final job that keeps more than 64 bits (R > 70) is run twice. The
first pass reads R steps and keeps the oldest 64 bits, and the second reads
R - 64 steps and keeps the remaining R - 70. Both passes follow the same path,
so the bits equal those of one traceback from t, and every pass fits one
64-bit reorder bank.

.. list-table:: Read pipeline
   :header-rows: 1
   :widths: 16 84

   * - stage
     - activity
   * - issue
     - ``read`` and ``read_addr`` leave registers, the macros capture them on
       the edge that ends the cycle, addresses count down by one a cycle
   * - data
     - the word of step i is on the macro outputs, the state register holds
       S(i), the decision bit of S(i) is selected by a 64-to-1 multiplexer,
       S(i)[5] is the decoded bit of step i, and S(i - 1) = {S(i)[4:0], d}
       is registered

The state register takes the pass's start state on the edge that ends the
issue cycle of its first read, so passes follow each other without a gap. A pass starts
when a job waits, the issue stage is idle or issuing its last read, and the
pass's reorder bank is free.

The decoded bits of a pass are pushed into its reorder bank, a 64-bit shift
register, newest step first. Banks are used by passes in turn. When a bank is
complete it is emptied from the other end, oldest step first, one bit a
cycle, while the next pass fills the other bank. ``bit_first`` is set on the
first bit of a frame's first pass and ``bit_last`` on the last bit of its
final pass.

A pass of R reads that finds the engine and its bank free puts its first bit
on ``bit_valid`` R + S + 6 cycles after the last ACS cycle of step t for a
block job (136 cycles at 16 units) and R + 5 cycles for a final job.

Flow control
------------

The traceback keeps ``oldest_step``, the index of the oldest step that any
pass still has to read. On the edge that ends the issue of a pass's last read
it becomes t - R + 1 + K for a pass that keeps K bits, or t + 1 for the last
pass of a frame. A step may start only when its own index minus
``oldest_step`` is at most 255, so the survivor write never reaches a step
that is still to be read, and never the address being read.

A step that would queue a job may start only when the job queue has room for
it, counting a job queued on the same edge. The queue holds four jobs.

``step_ready`` is therefore low only in these cases:

* A step waits in the input stage for the current step to end. This is the
  normal pacing and lasts at most 64 / ``ACS_UNITS`` - 1 cycles.
* The survivor memory holds 256 steps that are still to be read.
* The step would queue a fifth traceback job.

Survivor depth
~~~~~~~~~~~~~~

Every pass reads from its end step t down to ``oldest_step``, at most 128
steps. While a pass runs, the slots in use are the steps that it reads and the
steps started since its job was queued. With 16 units and steps back to back:

* A block job finds the engine free, because the block jobs of a frame are
  256 cycles apart and a block pass takes 128. Its last read is issued 132
  cycles after the job is queued. In that time at most 33 steps start, so at
  most 128 + 33 = 161 slots are in use.
* A final job queued j steps after a block job of its frame reads the
  64 + j steps above the block's release point. For j = 1 to 32 it waits for
  the block pass and is done 197 - 3j cycles after it was queued, so at most
  64 + j + (197 - 3j) / 4 + 1 < 130 slots are in use. For j = 33 to 64 the
  block pass has issued its last read when the job comes, the job is done
  66 + j cycles after it was queued, and at most 64 + j + (66 + j) / 4 + 1,
  at most 162 at j = 64, are in use. DAB frames have j = 6. A final job with no
  block job before it finds the engine free and reads at most 128 steps,
  which again gives 161.
* The second pass of a split final job reads at most 64 steps above a release
  point that has moved up by 64.
* A frame queues its first job 4 min(N, 128) cycles after the previous frame
  ended. For frames of at least 50 steps the previous frame's passes, at most
  128 + 64 + 5 cycles, are done by then.

At most 162 of the 256 slots are in use, so the survivor memory never stops a
stream of steps at 16 units. Runs of shorter frames can make jobs wait for
each other. With frames of 1 to 30 steps mixed with long ones, at most 174
slots were used.

At 8 units a block pass holds at most 128 + 17 slots. At 32 units it holds
128 + 67, and the traceback engine is busy for about 2N - 64 of the 2N cycles
of a frame of N steps, so it keeps up with frames of a few hundred steps.

Job queue
~~~~~~~~~

The engine needs at most 128 + 64 + 5 cycles for the jobs at the end of one
frame. The queue fills only if more than four frames end in that time, which
takes frames of 12 steps or fewer at 16 units and of about 25 steps or fewer
at 32 units. A frame of the smallest
DAB protection profile has 198 steps.

Frames
------

``step_first`` starts a frame, and so does any step that follows a step with
``step_last``. A ``step_first`` in the middle of a frame abandons the open
frame. Its undelivered steps are never traced back, and no ``bit_last`` is
given for it. A frame of 6 steps or fewer has no data bits and queues no job.
The sideband of the bits of a job is that of the step that queued it.

Reset
-----

``rst_n`` clears the input stage, the ACS sequencing, the frame position, the
step index, the job queue pointers and the wait for a start state, the
best-state pipeline flags, the traceback pipeline, both reorder bank states,
``oldest_step`` and all outputs. Path metrics, decisions, branch metrics, the
best-state tree and running best, queued job fields and start states and
reorder bits have no reset, because every read
of them is preceded by a write after reset. While ``rst_n`` is low,
``step_ready`` is 1, and ``bit_valid``, ``perf_step`` and ``perf_busy`` are 0.

Timing
------

.. list-table:: Longest paths, 16 units
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - contents
     - levels
   * - ACS recursion
     - metric register, frame start select, carry-save stage, 11-bit carry,
       select of 11 bits, queue write select
     - about 15
   * - branch metric to ACS
     - cycle counter, 4-to-1 metric select, then as above
     - about 16
   * - traceback
     - macro read data (5.85 ns derated), 64-to-1 multiplexer, state register
     - about 10
   * - step to branch metrics
     - ``step_soft``, input select, costs, 4-term sum, register
     - about 13
   * - step start
     - ``step_last``, undelivered count compare, queue and survivor checks
     - about 8
   * - best state
     - metrics in ``vit_pmu``'s slots, slot select by cycle, two levels of
       11-bit modulo comparison and select, register
     - about 24

The counter and the frame start flag fan out to every unit, so they must be
buffered. With the slow Liberty views (1.08 V, 125 C), a late derate of 1.113,
0.343 ns of uncertainty, ideal wires and buffering by ``repair_design``, the
traceback path arrives at 7.1 ns and the ACS recursion at 3.7 to 5.5 ns
against 10.9 ns. In the same conditions the longest path into the best-state
registers arrives at 6.6 ns. It starts at the cycle register that selects the
slot in ``vit_pmu`` and ends at the first stage of the tree. These are synthesis
estimates, and the shuffle wiring between pairs must be kept short by placing
the pairs and ``vit_pmu`` as one cluster.

The synthesis figures below were made by Yosys with the flow's synthesis recipe
on the unit alone, slow Liberty view, and ``ACS_UNITS`` set at elaboration.

.. list-table:: Synthesis with Yosys, slow Liberty view
   :header-rows: 1

   * - ``ACS_UNITS``
     - cells
     - flops
     - clock gates
     - standard-cell area (um2)
     - with macros (um2)
   * - 8
     - 5,676
     - 1,354
     - 34
     - 113,800
     - 306,300
   * - 16
     - 7,377
     - 1,377
     - 34
     - 132,200
     - 324,700
   * - 32
     - 10,630
     - 1,460
     - 41
     - 165,000
     - 357,600

Cell counts include the two macros, the clock gates and the buffers that
``abc`` inserts when it maps for delay at the ``clk_fec`` period. Flops that
hold equal values (such as the even low bits of the branch-metric register, or
the state bits that a tree node of ``vit_best_state`` leaves fixed) are merged
by synthesis.

.. list-table:: Units at 16 units, each synthesized alone
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``vit_acs``, one of 16
     - 157
     - 1,750
   * - ``vit_bmu``
     - 771
     - 12,160
   * - ``vit_pmu``
     - 2,013
     - 48,810
   * - ``vit_best_state``
     - 955
     - 13,330
   * - ``vit_survivor``
     - 78
     - 3,330 and 192,530 of macros
   * - ``vit_traceback``
     - 1,084
     - 27,420

The ``vit_bmu`` figures include 228 buffers (1,650 um2) on output ports that
carry equal values. Inside ``vit_decoder`` these ports are plain nets and need
no buffers.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - value
     - derivation
   * - path-metric registers
     - 64 x 11 bits
     - one per state, the specification's metric width
   * - slots per pair
     - 128 / ``ACS_UNITS``
     - two new metrics a cycle, two read a cycle
   * - branch-metric register
     - 8 x 6 + 8 x 7 bits
     - B and D of every codeword
   * - decision slices
     - 64 / ``ACS_UNITS`` x ``ACS_UNITS`` bits
     - one slice per ACS cycle
   * - step index, ``oldest_step``
     - 9 bits
     - survivor addresses plus one bit to tell a full memory from an empty
       one
   * - undelivered count
     - 8 bits
     - 1 to 128
   * - job queue
     - 4 x 24 bits, and 4 x 6 bits of start state
     - see Job queue
   * - best-state registers
     - 4 x 17 and 2 x 17 bits at 16 units
     - metric and state after the second and fourth tree levels, and the
       running best
   * - reorder banks
     - 2 x 64 bits
     - one pass keeps at most 64 bits
