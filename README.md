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

The block is **not signed off**. It has been taken to a routed GDS, and the
first full sign-off run meets timing in both modes at every corner but
leaves data slew, SRAM output load, typical-corner clock slew, crossing
entries and scan-port budgets open; DRC and LVS pass
(run [006-first-signoff](runs/006-first-signoff.rst)).

## Targets

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`); "bench" is the testbench's `workload` run in sign-off's
bench check at commit 425d5b0. The block has one level, so its flat timing
is the level's own.

| target | specification | measured | status |
|---|---|---|---|
| clock `clk_fec` | 87.5 MHz (11.428 ns), slow corner, derates 1.113/0.95, 3% uncertainty | setup WNS +0.106 ns routed and extracted, both modes (run 006) | met in sign-off's slack check |
| hold | 50 ps uncertainty, fast corner too | +0.020 ns slow, +0.008 ns fast (run 006) | met |
| decoder throughput | at least 21.8 Mbit/s | 21.836 Mbit/s (bench `workload`) | met in simulation |
| size | about 32,000 instances | 32,175 at synthesis, `ACS_UNITS` = 16 (run 002) | met |
| utilization over the L | 52% at the floorplan | 51.9% (run 002) | met |
| max transition | 1.2 ns data, 0.6 ns clock | 137 data pins over 1.2 ns, worst 1.558 ns (run 006); own clock-slew check not run | open |
| clock trunks | Metal4/Metal5, double width, none on default rules | double-width rule assigned to trunk nets in `flow/cts.tcl`; trunk report not run on the layout | open |
| static IR drop | 3% per rail | 0.98% VSS, 0.05% VDD (run 006) | met |
| port budgets | 6.9 ns in, 4.6 ns out, ring 20 ns | met in sign-off's sdc check; scan ports carry functional delays without a budget | open |
| DRC, LVS | kit's deck, no waiver | both pass (run 006) | met |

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

`.ci/run` installs numpy and runs `make ci`. `make signoff` builds every
stage from a clean checkout to GDS and views, runs the sign-off command and
the own checks, and fails if any of them fails.

## Open items

The checks that CI runs all pass. Each miss of the first full sign-off run
stands in `signoff/pending` with its figure. The project's own checks (clock
tree slew, trunk report, TopMetal2 spacing, scan flush, four-state
simulation) have not yet run on the routed layout, and the RTL is not yet
frozen. Known weaknesses of the design are listed in the specification, and
the open points of verification in `doc/verification.rst`.
