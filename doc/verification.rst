Verification
============

The top-level testbench ``baguala_fec_tb`` (``tb/baguala_fec_tb.sv``) drives
``baguala_fec`` at its ports only and checks every output against vectors
that the reference model computes. It was written from :doc:`specification`
and :doc:`interface`, not from the RTL. Each run plays one case from
``tests/cases``, chosen with ``+test=NAME``, and ends with the line
``BENCH PASS`` or ``BENCH FAIL``. The same runs serve for the RTL, for gate
netlists and for mutants in sign-off, so a run never reaches inside the
design, overrides a parameter, writes a file or uses DPI.

Testbench
---------

The bench holds one instance of the design, ``dut``, and four processes that
work through the case files.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - clocks
     - ``clk_fec`` at ``+period_ns`` (11.428 ns by default), ``clk_demod`` at
       15.258 ns and ``ring_clk`` at 50 ns, started at unrelated phases
   * - power-up
     - all three resets fall 1 ns after the start and stay low together for
       8 ``ring_clk`` cycles, the minimum of :doc:`interface`
   * - input driver
     - plays the input stream on ``clk_demod``: words, idle cycles, rate
       changes, marks for the control process, and ``demod_rst_n`` and
       ``fec_rst_n`` pulses placed against the ``clk_demod`` edges
   * - rate limiter
     - a token bucket of at most 32 words refilled once every 40
       ``clk_demod`` cycles, so every window of n cycles holds at most
       32 + n/40 words of selected CUs; words of unselected CUs use no token,
       and a larger burst limit must be earned at the refill rate
   * - control process
     - plays the control stream on ``ring_clk``: ring accesses, status
       checks, ``fec_rst_n`` and ``ring_rst_n`` pulses, ``test_mode``,
       ``msc_ready`` patterns, and the marks that keep it in step with the
       input
   * - ring access
     - shifts 256 bits in, most significant first, pulses ``ring_strobe``
       for one cycle and shifts the 256-bit read-back out
   * - ring map
     - read from ``doc/ring_map.csv`` at the start of every run; the
       configuration and each status field are placed by their position and
       width there
   * - byte checker
     - compares every byte taken on ``msc_*`` with the expected stream, tag
       included, and checks that ``msc_valid``, ``msc_data`` and ``msc_tag``
       hold while ``msc_ready`` is low
   * - stream checker
     - compares every ``ts_*`` byte, with ``ts_start`` and ``ts_error``
   * - port checks
     - after power-up, no control output (``msc_valid``, ``ts_valid``,
       ``ts_start``, ``ts_error``, ``ring_out``, ``scan_out``) is unknown,
       and data is known whenever its valid is high; ``msc_valid`` and
       ``ts_valid`` stay low and ``ring_out`` stays 0 while their domain is
       in reset, up to the second edge after the port rises
   * - watchdog
     - fails a run that passes the case's time limit, or in which no input
       word, control entry or output byte has moved for 1 ms; after the
       first error a run stops 200 us later

Inputs change on the falling edge of their clock. Verilator lets a process
that resumes on a rising edge and assigns at once be seen by the design on
that same edge, which a four-state simulator does not do.

A table is offered by shifting it into the configuration fields with the
read-only bits at 0. Status is read without side effects by offering a table
that breaks the size rule in all four rows: it is refused, so the
configuration stays as it is, and the read-back holds the status. This sets
``table_error``, which the checks expect. ``+verbose`` prints every
read-back.

The ring map is the file that ships with the block, so the bench and the
model read it rather than keep their own positions. A run whose map can't be
read, lacks a status field, or holds the configuration anywhere but in the
top 116 bits ends with ``BENCH FAIL``. The model refuses a map whose fields
overlap or leave a gap. Both were seen to fail once on a bad map, with
``framing_errors`` moved from bit 128 to bit 129: ``make model`` stopped at
import with the overlap, and ``make test`` failed the five runs that read
``framing_errors`` (``r1_branches``, ``framing``, ``reset_ring``,
``reset_demod``, ``reset_fec``). The file was restored afterwards.

Expected output
~~~~~~~~~~~~~~~

Frames leave in a fixed order, but their timing is the design's own, so the
checkers compare streams, not cycles. Where the specification leaves an
outcome to timing, the case holds only what is fixed:

* After a ``fec_rst_n`` the frames still in the decoder may stop at any byte.
  The expected stream holds a mark there. The checkers accept any prefix of
  the section before it and go on with the next section.
* Words that may still wait in the FIFO when ``demod_rst_n`` is asserted
  belong to CUs whose soft values are sent as erasures, and the CIF sent
  beyond the input bound carries erasures only, so which words are lost
  changes no byte that a correct design delivers. The generator still runs
  the model once for each outcome, and would check a frame whose bytes
  differ between outcomes for its length and tag only. No frame of the
  present cases does.
* While ``msc_ready`` is held low beyond 2,048 cycles, bytes may be lost.
  The received bytes must then be the expected stream with some bytes left
  out, and the number left out must equal the rise of ``msc_overruns``.
* ``error_free`` expects the payload that the transmitter sent, not the
  model receiver's bytes, since the model shares the decoder's traceback.
* Counters that depend on the lost words are checked against the range
  over all outcomes.
* A word still in the input register when ``demod_rst_n`` falls is cleared
  with it, so it never counts. The short CIFs of ``reset_demod`` end with
  such a word of CU 1000. A FIFO entry overwritten with it during the reset
  can be read in the two or three ``clk_fec`` cycles before the read side
  sees the reset, and then counts a framing error, so ``framing_errors``
  is checked exactly there. This is a check at the ring port, not on the
  FIFO's read interface.

Counters are checked exactly against the model at the end of each case, and
after each fault in ``framing``. ``vit_busy_cycles`` must lie between 2 and
10 times ``vit_steps``, which holds for 8, 16 and 32 ACS units.

Cases
~~~~~

``tests/gen/make_cases.py`` (``make cases``) writes four files for each case,
each opened by a line that says it is generated: ``NAME.in.hex`` and
``NAME.ctl.hex`` (the input and control streams), ``NAME.msc.hex`` and
``NAME.ts.hex`` (the expected output). The stimulus comes from the model's
transmitter, written from EN 300 401 and EN 300 744 and not from the
receiver's rules. The transport stream case builds its own RS(204,188)
codewords and Forney interleaving from EN 300 744, clause 4.3.2. Every seed is
fixed, so a second run writes the same files. The generator fails when a case
would not catch the fault that it is aimed at:

* ``r1_branches``: each inverted branch must change exactly the frame that
  the standard's delays give, and the transmitter's delays in the receiver
  must give other bytes.
* ``transport``: exactly packets 2, 4, 5 and 6 must pass and two must be
  uncorrectable.
* ``overflow``: stale soft values in place of the lost ones must change
  frames that are checked exactly.
* ``reset_demod``: the word of CU 1000, read in place of the last word
  written before any one of the six short-CIF resets, must raise
  ``framing_errors`` above its value in every outcome.

Input stream entries (64 bits):

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits 63:60
     - entry
     - fields
   * - 0
     - end
     - the input stays idle
   * - 1
     - word
     - bit 45 uses a token, bit 42 ``sb_cif_start``, 41:32 CU index, 31:0
       ``sb_data``
   * - 2
     - idle
     - 31:0 cycles
   * - 3
     - mark
     - 31:0 value seen by the control process
   * - 4
     - wait
     - 31:0 value that the control process must have set
   * - 5
     - reset
     - ``demod_rst_n``, ``fec_rst_n`` or both (bits 50:48, 1 for the input
       side and 2 for the decoder) low for 31:0 cycles from 47:32 ps after
       the falling edge; the next cycles + 2 entries take one cycle each
   * - 6
     - rate
     - 31:0 refill period (0 for none), 47:32 burst limit

Control stream entries (128 bits) hold the command in bits 127:120, a field
in 119:116 and either a table in 115:0 or two bounds in 63:32 and 31:0. The
first entry is the watchdog limit in ns. Expected output entries (12 bits)
hold a kind in 11:10 (exact, length only, section mark, end), then the tag in
9:8 and the byte in 7:0 for ``msc_*``, or ``ts_error``, ``ts_start`` and the
byte for ``ts_*``.

Runs
----

``tb/run_bench.sh`` (``make test``) builds the bench with Verilator against
the RTL files of ``design.json`` and the kit's SRAM models, runs every entry
of the bench's ``plusargs`` from a random start state (``BENCH_SEED``, 7 by
default, or 0 for registers at zero), prints each verdict and a closing
count, and exits with an error if any run fails. The build goes to
``build/bench`` or to the folder in ``BENCH_BUILD``. The instance takes no
parameter, as a gate netlist needs, so the bench builds the design's default
of 16 ACS units.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - checks
     - covers
   * - ``workload``
     - 323 CUs in four rows (EEP-4B 165 CUs, UEP row 35 with 96 CUs, UEP row
       4 with 35 CUs, EEP-1B 27 CUs, not in start order) at the input bound
       for 16 CIFs, noise and 60 sign flips a CIF, ``msc_ready`` high three
       cycles in four; every byte and counter; prints the throughput figure
     - sustained rate, R3 (35 + 96 CUs, a last group of three CUs),
       protection profiles, output order by start CU, bank 4 of the
       deinterleaver, power activity
   * - ``transport``
     - an EEP-4B subchannel to the transport stream beside a byte
       subchannel: sync search through false sync bytes, lock at the third
       sync byte, one packet with 40 byte errors and one with 9 passed as
       uncorrectable, packets with 3 and 8 byte errors and one with a wrong
       sync byte corrected, three missed sync bytes in lock kept, four
       dropping it; a full burst of 32 words while the decoder is busy
     - packet sync, Forney delays, RS decoding, ``ts_start``, ``ts_error``,
       RS counters, FIFO size at the input bound
   * - ``r1_branches``
     - one 4-CU subchannel from CU 200; the 16 soft values of one branch
       are inverted in the CIF chosen so that branch b reaches the frame of
       CIF 16 + b; a lost ``sb_cif_start``, and unselected words ahead of
       the first selected one
     - R1, R2
   * - ``framing``
     - a ninth word; CU index 900 with ``sb_cif_start`` and 1000 inside a
       CIF and 1023 at its end; a CU with seven words; a CU left out, with
       the pause that the rate bound asks after the next word; a CIF with
       its first 128 CUs all sent; a CIF of one unselected word, then the
       pause for its 28 erased CUs and a full burst; a lost
       ``sb_cif_start``; counters and ``fifo_overflow`` read after each
     - C5, R2, framing rules, erasure counter
   * - ``table_change``
     - the applied table rewritten in four CIFs, ``muted`` read in the three
       where it is fixed;
       two tables accepted in one CIF, the last row's route and protection
       changed, applied while that row's frame is in the decoder
     - C1, R4, the later of two tables applied
   * - ``table_rules``
     - each table rule broken alone while two subchannels decode, the size
       rule in each of the four rows; a disabled row that keeps a start and
       size while words of its CUs are sent; a table with a disabled row
       that breaks every rule; a second strobe one and
       two cycles after the first; ``ring_rst_n`` at its minimum length in
       mid-traffic; shifting from the second edge after its release
     - R7, R8 (second strobe), ring reset alone, first access after it
   * - ``reset_ring``
     - ``ring_rst_n`` at its minimum length at 16 times from 2 ns to 242 ns
       after a strobe edge; the decoder must then apply either the old or
       the new table, never another, which the count of erased CUs in the
       next CIF tells
     - R8, C3
   * - ``reset_demod``
     - ``demod_rst_n`` at its minimum length in seven CIFs, 0 to 3 cycles
       after a word and at 0.3 ns to 6.3 ns after the edge; a reset whose
       synchronizer edges carry two ``sb_cif_start`` words, followed by a
       CIF start on the third edge; a reset that hides a CIF start; six
       short CIFs, each cut 0.23 ns before a ``clk_demod`` edge right after
       a burst of 12 words and a word of CU 1000, at phases a sixth of a
       ``clk_fec`` period apart, then ``framing_errors`` read
     - R5, R6, C2, C4, first word after the reset, FIFO entries held in a
       ``demod_rst_n`` alone
   * - ``reset_fec``
     - first with ``test_mode`` high: a ring access whose first bit comes on
       the first edge after ``ring_rst_n`` rises; after ``demod_rst_n`` a
       CIF start on the first ``clk_demod`` edge and a word of CU 1000 on
       the second; after ``fec_rst_n``, and after both, released 4 ns
       before a ``clk_demod`` edge, a CIF start on the second edge and a
       word of CU 1000 on the third; ``framing_errors`` read after each.
       Then ``test_mode`` low, the first bit after ``ring_rst_n`` and the
       words on the first two edges after ``demod_rst_n`` lost again. Then
       in six CIFs at 1 ns to 46 ns after a word: ``fec_rst_n`` at its
       minimum length alone, with ``demod_rst_n``, and all three resets for
       8 ``ring_clk`` cycles; counters cleared, table reloaded or written
       again; then ``fec_rst_n`` at 24 times from 1 ns to 208 ns after a
       strobe edge, and the last table (EEP-2B) decoded
     - reset bypass in test mode and the return from it, R5, C2, resets
       together, table reload
   * - ``overflow``
     - ``msc_ready`` low 2,048 cycles out of every 2,176 with no loss at the
       sustained input rate; a CIF
       of erasures sent at one word a cycle: ``fifo_overflow`` set, CUs
       erased, every frame exact; ``msc_ready`` low for 30,000 cycles with
       the overruns counted
     - R6, C5, output buffer rule
   * - ``error_free``
     - EEP-4B at n = 2 and n = 1 and UEP row 0 in one table, 24 CIFs of
       soft values with the right sign and magnitudes drawn from 1 to 7, so
       nine frames of each subchannel; every frame must equal the payload
       sent
     - traceback convergence at the punctured rates, energy dispersal,
       time interleaving against the transmitter
   * - ``msc_stall``
     - four EEP-2A subchannels of 8 CUs at CUs 100 to 131; twice a CIF of
       CUs 100 and 101 only, the next CIF start 40 us later and a pause for
       the 30 erased CUs, and ``msc_ready`` low for exactly 1,500 cycles
       from 589 (then 825) cycles after that CIF start, where ``msc_valid``
       is low; every byte checked exactly and ``msc_overruns`` read 0 after
       each stall
     - the 1,500-cycle rule of :doc:`interface` with the decoder at full
       speed, meant for every ``ACS_UNITS``

Run time
~~~~~~~~

Every run is bound by the input rate. A case needs 16 CIFs after each
restart before a frame is checked, and its words go in at the bound of one
every 40 ``clk_demod`` cycles, about 0.6 ms of simulated time for 1,000
words. The workload takes 40% of the bench but can't be made much shorter.
Below 273 CUs (68 groups) bank 4 of the deinterleaver is never used, and at
245 CUs the mutant that inverts the read enable of bank 4 survived. Its four
frames must also hold 9,540 data bits or more for 21.82 Mbit/s, since the
figure leaves out six tail steps a frame. ``make cases`` fails on a workload
below either bound. ``error_free`` sends 24 CIFs, the 15 that fill the time
deinterleaver and nine with checked frames, because the bench is run once
for every mutant.

.. list-table:: Run lengths
   :header-rows: 1
   :widths: 24 18 18 40

   * - run
     - input words
     - simulated
     - wall time in sign-off's bench check
   * - ``workload``
     - 41,344
     - 25 ms
     - 32.1 s
   * - ``transport``
     - 10,608
     - 7 ms
     - 7.3 s
   * - ``r1_branches``
     - 1,096
     - 0.73 ms
     - 0.8 s
   * - ``framing``
     - 4,380
     - 3 ms
     - 3.7 s
   * - ``table_change``
     - 5,440
     - 3 ms
     - 4.4 s
   * - ``table_rules``
     - 4,864
     - 3 ms
     - 4.0 s
   * - ``reset_ring``
     - 1,536
     - 2 ms
     - 2.7 s
   * - ``reset_demod``
     - 3,856
     - 3 ms
     - 3.2 s
   * - ``reset_fec``
     - 6,916
     - 5 ms
     - 6.3 s
   * - ``overflow``
     - 5,888
     - 4 ms
     - 5.1 s
   * - ``error_free``
     - 11,712
     - 7 ms
     - not measured
   * - ``msc_stall``
     - 6,176
     - 4 ms
     - not measured

Sign-off notes that the runs take 69 s together, above the 40 s that it
advises for gate simulation and mutants. This is open.

``make ci`` runs sign-off's lock, design, bench, mutants and coverage checks
in one call (``make signoff-function``, ``-j 4``). Coverage was added at the
RTL freeze. The times below were measured on the CI machine while other jobs
ran on it (load 11 to 15 on 15 cores), so they vary by a tenth or more.

.. list-table:: Function checks at ``-j 4``
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - before, each check alone (without the test-mode part)
     - after, all in one call
   * - ``bench``
     - 37 s, runs 56 s in all
     - 102 s, runs 69 s in all
   * - ``coverage``
     - 45 s, lines 95.8%, branches 91.8%
     - 115 s, lines 95.8%, branches 91.9%
   * - ``mutants``
     - 779 s, 26 of 30 and 14 of 20 caught
     - 923 s, 27 of 30 and 15 of 20 caught
   * - whole call
     - 861 s in three calls, coverage not in CI
     - 924 s

In one call the bench and coverage checks run beside the mutants, so the
call takes little more than the mutants alone. The test-mode part of
``reset_fec`` catches the two mutants of ``reset_sync`` that survived before
(a ``test_mode`` stuck at 0 in ``u_rst_fec`` and a ``rst_in_n`` stuck at 0
in the bypass of ``u_rst_ring``). The call took 924 s against 816 s for the
bench and mutants checks before, part of it from the heavier load, so CI
with coverage is expected to take about two minutes more than the 20
minutes it took without. ``.ci/run`` itself was not timed.

Other unit counts
~~~~~~~~~~~~~~~~~

Sign-off builds the bench at the default of 16 ACS units only.
``tb/run_units.sh`` builds and runs it at 8, 16 or 32 units, for example
with

    tb/run_units.sh 32 error_free msc_stall workload reset_fec

The script makes a project root in its build folder (``build/units/N``, or
the folder in ``UNITS_BUILD``) that holds a copy of ``design.json`` with the
bench runs narrowed to those named (all of them when none is named), the
design's ``tb/run_bench.sh`` unchanged, and links to ``rtl``, ``tests``,
``doc`` and ``tb/models``. Its copy of the testbench differs in the instance
line only, where ``baguala_fec dut (`` becomes ``baguala_fec
#(.ACS_UNITS(N)) dut (``. It then runs that ``run_bench.sh`` with the build
in ``BENCH_BUILD``. The script fails with a message for a unit count other
than 8, 16 or 32, for a name that is not a bench run, for a testbench in
which the instance line is not found exactly once, and for a failed run. It
was seen to fail for 12 units and for a testbench copy with the instance
renamed.

.. list-table:: Runs at other unit counts, commit 88e63d2
   :header-rows: 1

   * - units
     - ``error_free``
     - ``msc_stall``
     - ``workload``, Mbit/s
     - ``reset_fec``
   * - 8
     - pass
     - pass
     - pass, 10.918
     - pass
   * - 16
     - pass
     - pass
     - pass, 21.836
     - pass
   * - 32
     - pass
     - pass
     - pass, 43.672
     - pass

At commit d1c894a, where ``msc_out`` held 64 bytes at every unit count and
block tracebacks started in state 0, the same cases on the same testbench
gave these results. ``msc_stall`` failed at 32 units on the first stall
(``msc_overruns`` read 23, and byte 265 of the stream was wrong) and passed
at 8 and 16 units. ``error_free`` failed at 8, 16 and 32 units (byte 31 of
the stream wrong).

Throughput
~~~~~~~~~~

The ``workload`` run reads ``vit_steps`` and ``vit_busy_cycles`` after the
last byte and prints two lines:

* ``FIGURE viterbi_mbps``: the data bits delivered on ``msc_*`` (8 per byte,
  tail bits excluded) divided by ``vit_busy_cycles`` times the ``clk_fec``
  period of the run. The goal of 21.8 Mbit/s holds this figure.
* ``FIGURE viterbi_steps_mbps``: ``vit_steps`` over the same time, tail steps
  included.

Both rest on the definition of ``vit_busy_cycles`` in :doc:`interface`,
which leaves out cycles in which the branch-metric stage had no input, so
they measure the decoder and not the input rate.

Layout checks of the project
----------------------------

``make signoff`` runs these after the sign-off command, on the final
database, netlist and GDS, and fails if one of them fails. ``make
check-own-negative`` runs each on its bad input from ``tests/cases/checks``
and fails unless each fails there for the fault planted in it. It also runs
the route stage's open-net check on a copy of the build's ``7_route.odb``
from which ``tests/gen/route_open_trunk.py`` has taken the longest Metal5
segment of ``clknet_5_3_0_clk_fec_regs``, so it needs a routed build.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - run 024
   * - ``check-clock-slew``
     - ``checks/clock_slew.tcl``
     - slew at every pin of the clock trees (buffers, gates, macro and
       register clock pins) at each corner and mode, in a session each,
       against 0.6 ns
     - pass, worst 0.271 ns at the slow corner
   * - ``check-trunks``
     - ``checks/trunk_report.py``
     - rule, routed length and narrowest width of every trunk net on every
       layer, with two results outside a pin-access window of 1.68 um around
       each pin of the net (derived in the implementation document): width
       fails on wire below twice its layer's default width, and layer on
       wire off Metal4 and Metal5
     - pass, width 0 and layer 0 of 1,086 nets
   * - ``check-tm2``
     - ``checks/tm2_spacing.py``
     - the block's own TopMetal2 use and the kit's TM2.bR spacing in the GDS
     - pass, no TopMetal2 shape
   * - ``check-util-l``
     - ``checks/utilization_l.py``
     - cells and macros over the area of the L at the floorplan, 51% to 53%
     - pass, 52.23%
   * - ``check-four-state``
     - ``checks/four_state.sh``
     - Icarus runs of the RTL and of the routed netlist (``6_final.v``) from
       unknown registers: no control output unknown after reset
     - RTL pass; routed netlist fail, ``scan_out[8:1]`` unknown in all 1,247
       samples, because those chains end on registers without reset
       (``signoff/pending``)
   * - ``check-scan-flush``
     - ``checks/scan_flush.sh``
     - a marked pattern shifted through every chain of the routed netlist
       at 40 ns, each chain's length equal to its count of scan flops
     - pass, 10 chains
   * - ``check-derate``
     - ``checks/check_derate.tcl``
     - the aging derate on every cell arc in both modes' SDC
     - pass
   * - ``check-floorplan``
     - ``checks/check_floorplan.py``
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design against the settings
     - pass
   * - ``check-abstract``
     - ``checks/abstract_lef.py``
     - the abstract LEF: size, the L as two ``OVERLAP`` rectangles, nothing
       in the notch, the layers covered, and each pin's edge, layer and size
       against the settings
     - pass
   * - ``check-views-sdc``
     - ``checks/sdc_standalone.tcl``
     - each shipped SDC sources nothing, names no absolute path or variable,
       and reads back in ``sta`` on the final netlist without a warning
     - pass, both modes

The scan flush runs the kit's cell models with a 0.1 ns delay on each flop
output. Without it, a zero-delay run lost a bit wherever a flop was clocked
three or more buffer levels after the flop that feeds it, and seven chains
came out short.

Not covered
-----------

* Scan shift: ``scan_en`` is held at 0, and ``test_mode`` is high only in
  the first part of ``reset_fec``. The scan chains have their own
  simulation.
* The test-mode bypass of the read-side FIFO pointer synchronizer. With
  the bypass taken out of ``u_rst_fifo_rd`` alone, ``reset_fec`` still
  passes, because the read pointer is zero at the release either way and a
  read side that starts two ``clk_fec`` edges late shows at no port.
* Unknown values: Verilator has two states, so the port checks for unknown
  values act only in a four-state simulator, and the bench does not compile
  under Icarus Verilog 13, which rejects the method call on a function
  result in the ring map reader (``csv_column(...).atoi()``). The bench's
  unknown-value checks therefore never run. ``check-four-state`` checks the
  control outputs after reset on the RTL and the routed netlist.
* ``ACS_UNITS`` other than the default in sign-off, since a run may not
  override parameters. ``tb/run_units.sh`` builds them outside sign-off.
* Of the 64 UEP rows, rows 0, 4 and 35 are decoded. EEP levels are decoded
  at n = 1 and 2, and EEP-4B also at n = 11, not at other sizes.
* Counter saturation and wrap, the 32-bit counters' wrap in particular.
* A transport stream lock lost through a change of table generation, a new
  lock after a lost one, and RS miscorrection.
* Output timing: the bench checks order and content, not cycles.

Open points
-----------

* The status snapshot may be up to 12 ``ring_clk`` cycles old. The bench
  reads counters only while the input is paused and the decoder is idle, or
  where a count is fixed whatever the age.
* After all three resets the ring's configuration is empty, so the reloaded
  table equals the empty applied one and is discarded. The bench writes the
  table again and checks only what follows.
* The stalls of ``msc_stall`` start at a fixed time after the CIF start.
  The testbench does not check that ``msc_valid`` is low as ``msc_ready``
  falls, so the two times must be checked again when the decoder's output
  timing changes. At commit 88e63d2 the buffer was empty at both falls at
  8, 16 and 32 units. Read from the pointers of ``msc_out`` in a copy of
  the testbench, it held at most 24, 48 and 88 bytes with the port register
  in the first stall, against 65, 65 and 129 places.
