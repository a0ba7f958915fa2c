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

Metal4 (blue), Metal5 (green) and the TopMetal1 straps (red) of run 016's
GDS, the released layout, drawn by `flow/final_image.py`. The grey boxes are
the SRAMs.

The signed-off release is **release 1.2**. Its figures come from run 016,
made at commit 2942db6 at 4 threads (the detailed router at 8) in a build
folder that started empty, with the frozen RTL of commit 26f4175 and the
frozen outline. Release 1.2 spaces the clock tree cells so that no two trunk
nets of one tree-level parity have touching pin windows, routes the trunks
alone in rounds by tree level before every other net and holds them while the
rest is routed, and ends with a hold ECO on extracted parasitics. The layout
picture, `views/` and `runs/signoff.csv` are release 1.2's.

Release 1.2 is **signed off**. The sign-off command gives SIGNOFF PASS on it
(29 checks passed; lock is checked in the project's own tree), every check of
the project's own passes, and `signoff run --release` passes as recorded in
`runs/016-release-1.2.rst`. The trunk report shows every one of the 981 clock
trunk nets on the double-width rule and on Metal4 and Metal5 outside its
1.68 um pin windows.

The flow on main is the release 1.3 candidate, which sizes every clock tree
cell to its load to recover clock network power. Its full run (run 018,
commit 77e0f08) met the power goal, 16.19 mW in all and 6.34 mW in the
clock network, and passed DRC, LVS, timing and every check of the project's
own, the trunk report among them. It is **not signed off**: one scan chain
end, a port register of `clk_fec` in `func`, arrives 0.585 ns ahead of the
mean of the port registers against the 0.5 ns that sign-off allows, and
`views/` keeps release 1.2's Liberty views. Both stand in `signoff/pending`
with their cause (`runs/018-release-1.3-candidate.rst`). Release 1.3 is
therefore not made, and release 1.2 stays the signed-off release.

## Targets

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`); "bench" is the
testbench's `workload` run in sign-off's bench check. The block has one
level, so its flat timing is the level's own.

| target | specification | measured (run 016, release 1.2, on extracted parasitics) | status |
|---|---|---|---|
| clock `clk_fec` | 87.5 MHz (11.428 ns), slow corner, derates 1.113/0.95, 3% uncertainty | setup slack +0.847 ns in `func`, +20.654 ns in `shift` | met |
| hold | 50 ps uncertainty, fast corner too | +0.155 ns slow, +0.021 ns fast | met |
| decoder throughput | at least 21.8 Mbit/s | 21.836 Mbit/s (bench) | met in simulation |
| size | about 32,000 instances | 32,027 cells at synthesis, `ACS_UNITS` = 16 | met |
| utilization over the L | 52% at the floorplan | 51.91% | met |
| max transition, data | 1.2 ns | no pin over at any corner, worst 1.07 ns at slow | met |
| max transition, clock | 0.6 ns, and 150 ps at register clock pins at the typical corner | 0.242 ns worst tree pin at slow (own check); 32 ps worst register clock pin at typical | met |
| clock trunks | Metal4/Metal5, double width, none on default rules | all 981 on the double-width rule; none with wire below double width or off Metal4/Metal5 outside its 1.68 um pin windows (trunk report) | met |
| static IR drop | 3% per rail | 0.077% VSS, 0.135% VDD | met |
| port budgets | 6.9 ns in, 4.6 ns out, ring 20 ns | met in sign-off's sdc check | met |
| DRC, LVS | kit's deck, no waiver | both pass | met |
| TopMetal2 | left to the chip | no shape (own check) | met |
| abstract | the L as OVERLAP, nothing over the notch | two OVERLAP rectangles, no obstruction or pin in the notch (own check) | met |
| power | at most 19.5 mW, clock network at most 9.5 mW (release 1.3 goal), `workload` at the typical corner | 25.07 mW, clock network 15.125 mW | not a target of release 1.2 |

The release 1.3 candidate, run 018 (commit 77e0f08), where it differs:

| target | specification | measured (run 018, on extracted parasitics) | status |
|---|---|---|---|
| power | at most 19.5 mW, clock network at most 9.5 mW | 16.19 mW, clock network 6.337 mW | met |
| clock `clk_fec` | as above | setup slack +0.614 ns in `func`, +20.659 ns in `shift` | met |
| hold | as above | +0.016 ns slow, +0.034 ns fast | met |
| skew at port registers | 0.5 ns for `clk_fec` (sign-off) | 0.585 ns at the slow corner, one scan chain end | missed, pending |
| max transition, clock | 0.6 ns, and 150 ps at register clock pins at the typical corner | 0.391 ns worst tree pin at slow (own check); 80 ps worst register clock pin at typical | met |
| clock trunks | as above | all 969 on the double-width rule, none off Metal4/Metal5 outside its pin windows (trunk report) | met |
| static IR drop | 3% per rail | 0.040% VSS, 0.063% VDD | met |
| DRC, LVS | kit's deck, no waiver | both pass | met |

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

`signoff/pending` holds the two sign-off failures of run 018: the port skew
of `clk_fec` at the slow corner (0.585 ns against 0.5 ns) and the Liberty
views that `views/` keeps from release 1.2. The checks that CI runs all pass.
The clock tree sizing and its route fixes are recorded in
`runs/017-tree-cell-sizes.rst` and `runs/018-release-1.3-candidate.rst`, the
trunk work before them in `runs/010-trunk-routing.rst`, `runs/011-closure.rst`,
`runs/013-trunk-rule-and-rounds.rst` and
`runs/015-tree-spacing-and-trunk-rounds.rst`. After the freeze an RTL change
needs a reason from a report, a review or a failing test. Known weaknesses of
the design are listed in the specification, and the open points of
verification in `doc/verification.rst`.
