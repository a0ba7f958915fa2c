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

Metal4 (blue), Metal5 (green) and the TopMetal1 straps (red) of run 020's
GDS, the released layout, drawn by `flow/final_image.py`. The grey boxes are
the SRAMs.

The signed-off release is **release 1.3**. Its figures come from run 020,
made at commit 37dadb1 at 4 threads (the detailed router at 8) in a clean
clone with a build folder that started empty, with the frozen RTL of commit
26f4175 and the frozen outline. Release 1.3 sizes every clock tree cell to
its load, which took the power from 25.07 to 16.30 mW, and balances each
tree again after the sizing, so that the port registers stay within sign-off's
skew limit. The layout picture, `views/` and `runs/signoff.csv` are release
1.3's.

Release 1.3 is **signed off**. The sign-off command gives SIGNOFF PASS on it
(29 checks passed; lock is checked in the project's own tree), every
check of the project's own passes, and `signoff run --release` passes as
recorded in `runs/020-release-1.3.rst`. The trunk report shows every one of
the 1,035 clock trunk nets on the double-width rule and on Metal4 and Metal5
outside its 1.68 um pin windows. Release 1.2 (run 016, commit 2942db6) is
the release before it.

## Targets

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`); "bench" is the
testbench's `workload` run in sign-off's bench check. The block has one
level, so its flat timing is the level's own.

| target | specification | measured (run 020, release 1.3, on extracted parasitics) | status |
|---|---|---|---|
| clock `clk_fec` | 87.5 MHz (11.428 ns), slow corner, derates 1.113/0.95, 3% uncertainty | setup slack +0.575 ns in `func`, +20.483 ns in `shift` | met |
| hold | 50 ps uncertainty, fast corner too | +0.055 ns slow, +0.020 ns fast | met |
| decoder throughput | at least 21.8 Mbit/s | 21.836 Mbit/s (bench) | met in simulation |
| size | about 32,000 instances | 32,027 cells at synthesis, `ACS_UNITS` = 16 | met |
| utilization over the L | 52% at the floorplan | 51.91% | met |
| max transition, data | 1.2 ns | no pin over at any corner, worst 1.102 ns at slow | met |
| max transition, clock | 0.6 ns, and 150 ps at register clock pins at the typical corner | 0.383 ns worst tree pin at slow (own check); 78 ps worst register clock pin at typical | met |
| skew at port registers | 0.5 ns for `clk_fec` and `clk_demod`, 1.5 ns for `ring_clk` (sign-off) | 0.208, 0.079 and 0.272 ns at the slow corner | met |
| clock trunks | Metal4/Metal5, double width, none on default rules | all 1,035 on the double-width rule; none with wire below double width or off Metal4/Metal5 outside its 1.68 um pin windows (trunk report) | met |
| static IR drop | 3% per rail | 0.040% VSS, 0.064% VDD | met |
| port budgets | 6.9 ns in, 4.6 ns out, ring 20 ns | met in sign-off's sdc check | met |
| DRC, LVS | kit's deck, no waiver | both pass | met |
| TopMetal2 | left to the chip | no shape (own check) | met |
| abstract | the L as OVERLAP, nothing over the notch | two OVERLAP rectangles, no obstruction or pin in the notch (own check) | met |
| power | at most 19.5 mW, clock network at most 9.5 mW, `workload` at the typical corner | 16.30 mW, clock network 6.447 mW (release 1.2: 25.07 and 15.125 mW) | met |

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

Nothing stands in `signoff/pending`. The `clk_fec` register skew at the slow
corner is 0.920 ns in release 1.3, against 0.694 ns in release 1.2, because
one trunk net runs round the lower survivor memory and its 159 Viterbi
traceback registers arrive 0.4 ns late. The port registers stay within
0.208 ns of the mean. The cause is recorded in
`runs/021-late-branch-trial.rst`, with a trial that sizes the tree cells again
on global-route parasitics. It brought the skew to 0.623 ns on the route
stage's extraction but stopped at the hold ECO on one trunk that broke the
antenna rule, so it is not in the flow. The fast-corner hold slack is 20 ps.
The clock tree sizing and balance are recorded in
`runs/017-tree-cell-sizes.rst`, `runs/018-release-1.3-candidate.rst` and
`runs/019-tree-balance.rst`, the trunk work before them in
`runs/010-trunk-routing.rst`, `runs/011-closure.rst`,
`runs/013-trunk-rule-and-rounds.rst` and
`runs/015-tree-spacing-and-trunk-rounds.rst`. After the freeze an RTL change
needs a reason from a report, a review or a failing test. Known weaknesses of
the design are listed in the specification, and the open points of
verification in `doc/verification.rst`.
