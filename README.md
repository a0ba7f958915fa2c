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

Metal4 (blue), Metal5 (green) and the TopMetal1 straps (red) of run 014's
GDS, the released layout, drawn by `flow/final_image.py`. The grey boxes are
the SRAMs.

This is **release 1.1**. Its figures come from run 014, made at commit
46f3fd0 at 4 threads in a build folder that started empty, with the frozen
RTL of commit 26f4175 and the frozen outline. The stages up to global routing
ran first, from a working tree whose stage inputs hash equal to that
commit's, and `make views` and `make signoff` then built the rest in a clean
clone of the commit. Since release 1.0 the
trunk rule doubles width and spacing on Metal2 to Metal5, the core edge under
the notch sits on a row boundary (the VSS fix of run 009), the route stage
fails on an open net, and the trunk report gives width and layer as two
results.

The block is **not signed off**. The sign-off command gives SIGNOFF PASS on
it (29 checks passed; lock is checked in the project's own tree), and every
check of the project's own passes except the trunk report. Of 981 clock
trunk nets, all on the double-width rule, 507 carry Metal2 or Metal3 wire
more than 1.68 um (the pin-access window derived from the kit) from a pin of
the net, 46 of them more than 10 um, and 88 have default-width pin-access
pieces outside that window. Five remedies for the layer were tried and
missed (runs 010, 011 and 013), and the item stands in `signoff/pending`.

## Targets

Figures name the run that made them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`); "bench" is the
testbench's `workload` run in sign-off's bench check. The block has one
level, so its flat timing is the level's own.

| target | specification | measured (run 014, release 1.1, on extracted parasitics) | status |
|---|---|---|---|
| clock `clk_fec` | 87.5 MHz (11.428 ns), slow corner, derates 1.113/0.95, 3% uncertainty | setup slack +0.734 ns in `func`, +20.602 ns in `shift` | met |
| hold | 50 ps uncertainty, fast corner too | +0.067 ns slow, +0.010 ns fast | met |
| decoder throughput | at least 21.8 Mbit/s | 21.836 Mbit/s (bench) | met in simulation |
| size | about 32,000 instances | 32,027 cells at synthesis, `ACS_UNITS` = 16 | met |
| utilization over the L | 52% at the floorplan | 51.91% | met |
| max transition, data | 1.2 ns | no pin over at any corner | met |
| max transition, clock | 0.6 ns, and 150 ps at register clock pins at the typical corner | 0.240 ns worst tree pin at slow (own check); no register clock pin over 150 ps | met |
| clock trunks | Metal4/Metal5, double width, none on default rules | all 981 on the double-width rule; layer: 507 with Metal2/Metal3 more than 1.68 um from a pin, 46 more than 10 um (up to 36.4 um of it on one net); width: 88 with default-width pin-access pieces outside the window | open |
| static IR drop | 3% per rail | 0.070% VSS, 0.109% VDD | met |
| port budgets | 6.9 ns in, 4.6 ns out, ring 20 ns | met in sign-off's sdc check | met |
| DRC, LVS | kit's deck, no waiver | both pass | met |
| TopMetal2 | left to the chip | no shape (own check) | met |
| abstract | the L as OVERLAP, nothing over the notch | two OVERLAP rectangles, no obstruction or pin in the notch (own check) | met |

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
    make views       # hand-off views of the final database, checked
    make views-commit         # views/ of the repository from the build
    make check-own-negative   # every own check on its bad input
    make records     # clock trees, worst paths, pins, area and power of
                     # the final stage, in build/baguala_fec/records
    make records-negative     # every record script on its bad input

`.ci/run` installs numpy and runs `make ci`. `make signoff` builds every
stage from a clean checkout to GDS and views (about an hour at 4 threads),
runs the sign-off command and the own checks (another hour), and fails if any
of them fails. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. `make records` reads the final stage and the report of
that sign-off run and builds nothing; the integration notes take their
figures from it.

## Open items

The checks that CI runs all pass. What is open stands in `signoff/pending`
with its figure: the trunk report. Its cause and the remedies that missed are
in `runs/010-trunk-routing.rst`, `runs/011-closure.rst` and
`runs/013-trunk-rule-and-rounds.rst`. After the freeze an RTL change needs a
reason from a report, a review or a failing test. Known weaknesses of the
design are listed in the specification, and the open points of verification
in `doc/verification.rst`.
