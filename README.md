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

![placed layout](runs/baguala_fec_placed.png)

The block is **not signed off**. It has been synthesized and placed on its
L-shaped floorplan; clock tree, routing and GDS are the next work.

## Targets

Figures name the run that made them; "placed" is run
[002-ci-placement](runs/002-ci-placement.rst) at commit 425d5b0, "bench" the
testbench's `workload` run in sign-off's bench check at the same commit.

| target | specification | measured | status |
|---|---|---|---|
| clock `clk_fec` | 87.5 MHz (11.428 ns), slow corner, derates 1.113/0.95 | WNS +0.379 ns placed, ideal clocks | open until routed and signed off |
| hold | 50 ps uncertainty, fast corner | -0.680 ns placed at SRAM inputs (R11, answered at the clock tree) | open |
| decoder throughput | at least 21.8 Mbit/s | 21.836 Mbit/s (bench) | met in simulation |
| size | about 32,000 instances | 32,175 at synthesis, `ACS_UNITS` = 16 | met |
| utilization over the L | 52% at the floorplan | 51.9% | met |
| max transition | 1.2 ns data, 0.6 ns clock | no data violation placed; clock tree not built | open |
| clock trunks | Metal4/Metal5, double width, none on default rules | tree not built | open |
| static IR drop | 3% per rail | not measured | open |
| port budgets | 6.9 ns in, 4.6 ns out, ring 20 ns | in the SDC; `signoff --early` passes | open until signed off |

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
| `doc/` | specification, interface, unit documents, review, verification |
| `runs/` | run records, table of runs, layout pictures |

The documents start with [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst).

## Tools

The project needs the `signoff` command, which is its sign-off; only
`SIGNOFF PASS` from it is signed off. It also needs OpenROAD, Yosys (with
`read_slang`), OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, the IHP SG13G2 kit at `$PDK_ROOT` and the ORFS platform files at
`$FLOW_HOME`, Python 3.11 with numpy.

## Commands

    make ci          # the test command: model self-test, sign-off's lock,
                     # design, bench and mutants, flow through placement,
                     # floorplan, derate and fault checks, signoff --early
    make test        # the testbench alone (BENCH_SEED=0 starts from zeros)
    make model       # the model's self-test
    make cases       # regenerate tests/cases from the model
    make place       # synthesis to detailed placement under build/
    make check-own-negative   # every own check on its bad input

`.ci/run` installs numpy and runs `make ci`. The block has one level, so its
flat timing is the level's own.

## Open items

The checks that CI runs all pass. The clock tree, routing, GDS, hand-off
views and the full `signoff run` are not done, nor are scan stitching,
coverage and gate-level simulation, so `signoff/pending` does not exist yet:
it will hold each miss of the first full run with its figure. Known
weaknesses of the design are listed in the specification, and the open
points of verification in `doc/verification.rst`.
