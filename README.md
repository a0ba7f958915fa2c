# Baguala-FEC

Baguala-FEC is the channel decoder of a DAB/T-DMB car-radio receiver, built on
IHP SG13G2 for 87.5 MHz at the slow corner with end-of-life derates. It takes
soft bits from the OFDM demodulator, keeps the capacity units of up to four
subchannels, undoes the 16-frame time interleaving in five 2048x64 SRAMs,
depunctures the UEP and EEP profiles, decodes the K=7 code with a 16-unit
Viterbi decoder, removes the energy dispersal and delivers audio and data
bytes. One subchannel can go through the Forney deinterleaver and the
RS(204,188) decoder to an MPEG-2 transport stream. It is one flat level,
`baguala_fec`, of about 32,000 instances and nine SRAM macros.

![routed layout](runs/baguala_fec_final.png)

Metal4 (blue), Metal5 (green) and the TopMetal1 straps (red) of run 023's
GDS, the released layout, drawn by `flow/final_image.py`. The grey boxes are
the SRAMs.

The current release is **release 1.4**. Its block tracebacks start in the
state with the smallest path metric, so that frames without channel errors
decode exactly at the punctured rates of up to 8/9, and `msc_out` is sized
by `ACS_UNITS` (64 bytes at the default 16 units, 128 at 32). The RTL is
that of commit 50f3467, the outline is the frozen one, and the hold ECO runs
in two rounds. Its figures come from run 023 (`make views` in the project's
tree from an empty build folder, at 4 threads with the detailed router at
8), whose stage inputs are those of commit e7074f4, and from run 024, the
sign-off command and the project's checks on that build
(`runs/024-release-1.4.rst`). A rebuild in a clean clone gave files
identical to run 023's up to the trunk stage and was stopped in the route
stage for lack of time, so release 1.4 has not been rebuilt whole from a
clean checkout. The layout picture, `views/` and
`runs/signoff.csv` are release 1.4's.

Release 1.4 is **not signed off**. In run 024 the sign-off command gives SIGNOFF PASS (30 checks passed, DRC and LVS among them), but the project's
four-state check fails on the routed netlist, which it reads since this
release: 8 of the 10 `scan_out` bits are unknown after reset, because those
scan chains end on registers without reset. The miss stands in
`signoff/pending`. Release 1.3 (run 020, commit 37dadb1) is the last release
that signed off, and it decodes some error-free frames wrongly at EEP-B
level 4 and UEP row 0.

## Targets

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`); "bench" is the
testbench's `workload` run in sign-off's bench check. The block has one
level, so its flat timing is the level's own.

| target | specification | measured (run 023 layout, run 024 sign-off, on extracted parasitics) | status |
|---|---|---|---|
| clock `clk_fec` | 87.5 MHz (11.428 ns), slow corner, derates 1.113/0.95, 3% uncertainty | setup slack +0.072 ns in `func`, +20.334 ns in `shift` | met |
| hold | 50 ps uncertainty, fast corner too | +0.090 ns slow, +0.050 ns fast | met |
| decoder throughput | at least 21.8 Mbit/s | 21.836 Mbit/s (bench, run 024) | met in simulation |
| error-free frames | decoded exactly | 27 frames at EEP-B level 4 (n = 1, 2) and UEP row 0 equal the payload (bench `error_free`) | met in simulation |
| size | about 32,000 instances | 33,596 cells at synthesis, 31,986 without buffers, `ACS_UNITS` = 16 | met |
| utilization over the L | 52% at the floorplan | 52.23% (own check) | met |
| max transition, data | 1.2 ns | no pin over at any corner (sign-off) | met |
| max transition, clock | 0.6 ns, and 150 ps at register clock pins at the typical corner | 0.271 ns worst tree pin at slow (own check); 79 ps worst register clock pin at typical | met |
| skew at port registers | 0.5 ns for `clk_fec` and `clk_demod`, 1.5 ns for `ring_clk` (sign-off) | 0.215, 0.117 and 0.287 ns at the slow corner | met |
| clock trunks | Metal4/Metal5, double width, none on default rules | all 1,086 on the double-width rule; none with wire below double width or off Metal4/Metal5 outside its 1.68 um pin windows (trunk report) | met |
| static IR drop | 3% per rail | 0.041% VSS, 0.062% VDD (0.50 and 0.74 mV) | met |
| port budgets | 6.9 ns in, 4.6 ns out, ring 20 ns | met in sign-off's sdc check | met |
| DRC, LVS | kit's deck, no waiver | both pass | met |
| TopMetal2 | left to the chip | no shape (own check) | met |
| abstract | the L as OVERLAP, nothing over the notch | two OVERLAP rectangles, no obstruction or pin in the notch (own check) | met |
| power | at most 19.5 mW, clock network at most 9.5 mW, `workload` at the typical corner | 16.55 mW, clock network 6.634 mW (release 1.3: 16.30 and 6.447 mW) | met |
| four-state check | no control output unknown after reset, RTL and routed netlist | RTL passes; routed netlist fails, `scan_out[8:1]` unknown after reset (own check) | missed, in `signoff/pending` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and its runner |
| `model/` | bit-exact Python model and transmitter |
| `tests/` | generated cases (`tests/gen/`), bad inputs of the project's checks |
| `flow/` | constraints by mode and the OpenROAD/Yosys stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, unit documents, review, verification, integration |
| `runs/` | run records, table of runs, layout pictures |

The documents start with [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst). What the chip needs to place,
connect, time and test the block is in
[doc/integration.rst](doc/integration.rst).

## Tools

The project needs the `signoff` command, which is its sign-off; only
`SIGNOFF PASS` from it is signed off. It also needs OpenROAD, Yosys (with
`read_slang`), OpenSTA, tclsh, Verilator, Icarus Verilog, KLayout with its Python
module, the IHP SG13G2 kit at `$PDK_ROOT` and the ORFS platform files at
`$FLOW_HOME`, Python 3.11 with numpy.

## Commands

    make ci          # the test command: model self-test, sign-off's lock,
                     # design, bench, mutants and coverage, flow through
                     # placement, floorplan, derate and fault checks,
                     # signoff --early
    make test        # the testbench alone (BENCH_SEED=0 starts from zeros)
    tb/run_units.sh 32 msc_stall error_free
                     # bench runs at 8, 16 or 32 ACS units
    make model       # the model's self-test
    make cases       # regenerate tests/cases from the model
    make place       # synthesis to detailed placement under build/
    make route       # on to the trunk stage and detailed routing
    make views       # hand-off views of the final database, checked
    make views-commit         # views/ of the repository from the build
    make check-own-negative   # every own check on its bad input
    make records     # clock trees, worst paths, pins, area, power and the
                     # shipped views of the final stage, in
                     # build/baguala_fec/records
    make records-negative     # every record script on its bad input
    make clock-power-6_cts    # clock network power estimate of a stage

`.ci/run` installs numpy and runs `make ci`. `make signoff` builds every
stage from a clean checkout to GDS and views (about an hour at 4 threads),
runs the sign-off command and the own checks (another hour), and fails if any
of them fails. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. `make records` reads the final stage and the report of
that sign-off run and builds nothing; the integration notes take their
figures from it.

## Open items

`signoff/pending` holds one row, the four-state check on the routed netlist:
eight scan chains end on registers without reset, which drive `scan_out[8:1]`
straight in mission mode, so those bits are unknown after reset. The fix
belongs in the scan stage, which must end every chain on a register that its
domain's reset clears, and it needs a layout from the scan stage on
(`runs/023-release-1.4-views.rst`). Release 1.4 was not rebuilt in a clean
clone, and `signoff run --release` was not run on it, since its pending row
would fail that bar.

The setup margin is 0.072 ns, on paths into `tdi_transpose_in` and
`cu_filter`, against 0.575 ns in release 1.3. Why these paths lost margin was
not traced. The `clk_fec` register skew at the slow corner is 0.881 ns,
because one trunk net runs round the lower survivor memory
(`runs/021-late-branch-trial.rst`); the port registers stay within 0.215 ns
of the mean. The best-state traceback and its timing are recorded in
`runs/022-best-state-timing.rst`, the two-round hold ECO in
`runs/023-release-1.4-views.rst`. The clock tree sizing and balance are
recorded in `runs/017-tree-cell-sizes.rst`, `runs/018-release-1.3-candidate.rst`
and `runs/019-tree-balance.rst`, the trunk work before them in
`runs/010-trunk-routing.rst`, `runs/011-closure.rst`,
`runs/013-trunk-rule-and-rounds.rst` and
`runs/015-tree-spacing-and-trunk-rounds.rst`. No ECO script or patch outside
the flow exists, so none is kept for an older commit. Known weaknesses of the
design are listed in the specification, and the open points of verification
in `doc/verification.rst`.
