# Huesca-SICD

Huesca-SICD is the return-link burst demodulator of a satellite gateway: a
spread-ALOHA successive-interference-cancellation engine for one carrier of up
to 7.5 Mchip/s. Samples from the channelizer fill a 16,384-sample circular
window in eight SRAM banks. A bank of lag engines searches the window for
preambles, a despreader with carrier and timing loops turns each detected burst
into 6-bit soft decisions for the FEC decoder, and a canceller subtracts every
burst that the decoder returns with a good CRC, so that weaker bursts show in
the next search. The block is hardened flat on ASAP7 at 1.0 GHz with ten SRAM
macros, and the gateway die carries sixteen of them.

![Routed layout](runs/sicd_routed.png)

Route 10, the layout of release 1.3 (`make routed_picture`). The banks stand
in a row along the north edge, the two small SRAMs on the east edge, and the
logic fills the south. Clusters of spare cells stand on an 18 um grid over
the logic and in the channels.

**Status: released as 1.4, signed off.** Releases are named by commit, and the repository
carries no tags:

| Release | Commit | Layout | Release run |
| --- | --- | --- | --- |
| 1.0 | ec2fdbb | route 8 | `runs/release_1.0.rst`: SIGNOFF PASS with `--release` |
| 1.1 | 79e5782 | route 9 | `runs/release_1.1.rst`: not signed off, SIGNOFF FAIL with `--release` on the one open item (29 checks passed), own checks pass but the hand-off SDC check |
| 1.2 | 5116806 | route 9 with ECO 1 | `runs/release_1.2.rst`: route 9 SIGNOFF PASS with `--release` (31 checks), own checks pass on both layouts; the ECO configuration's `--release` run was killed for lack of memory beside route 9's and then gave SIGNOFF PASS run alone in the same clone |
| 1.3 | 46dcc60 | route 10 | `runs/release_1.3.rst`: route 10 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass |
| 1.4 | 61c4e50 | route 10 | `runs/release_1.4.rst`: route 10 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass; the ECO 2 test layout is recorded, not released |

Release 1.4 keeps route 10 as the released layout and adds the
verification campaign and the metal-only ECO stage. A constrained-random
campaign of 800 seeds (249 million cycles) held the RTL bit-exact against
the reference model with 144 of 144 reachable coverage bins hit and found no
fault of the RTL (`tb/README.rst`, Random campaign). `make eco2` makes a fix
metal-only on route 10's spare cells, and on a test patch of one new state
bit (`tests/cases/eco2_test.patch`) it used 9 spares, added, removed, resized
and moved no cell and gave SIGNOFF PASS under its frozen table
(`runs/eco2_stage.rst`). That layout is a record of the stage and is not
released.

Release 1.3 is a base layout ready for metal-only fixes. ECO 1 of release
1.2 is folded into the RTL and testbench, whose synthesized netlist equals
the ECO's reference netlist (`eco/README.rst`). The block is laid out anew
as route 10 in the 1.1 outline, with route 9's SRAM places and pins (the
abstract equals release 1.2's byte for byte), and with 97 clusters of 20
spare cells placed by `flow/spares.tcl` (specification, section Spare
cells). The run record is `runs/signoff_route10.rst`. Release 1.2's ECO
targets, patches and views stay at its commit.

## Targets and measured results

The figures come from route 10 (`make final` at commit e1bd395 in
`build/flow/run`, sign-off run of `signoff/sicd.toml` in
`build/signoff/sicd`, recorded in `runs/signoff.csv` and
`runs/signoff_route10.rst`) unless the row says otherwise.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +45.6 ps (route 9: +39.1 ps) | route 10, sign-off |
| Hold at SS, TT and FF | 8 ps uncertainty | met, +0.85 ps at FF, +3.2 ps at TT, +4.1 ps at SS, in both modes | route 10, sign-off |
| Placed cells | about 50,000 | 49,587 functional cells and 1,940 spare cells, 51,527 in all (route 9: 49,821; route 9 with ECO 1: 50,145) | route 10, sign-off and `final.summary` |
| Spare cells | clusters of the planned mix within 20 um of every functional cell (specification, Spare cells) | 97 complete clusters, 1,940 cells, 213.6 um2; farthest functional cell 18.6 um; every input tied, none moved | route 10, `make check-floorplan` |
| Cell area | about 11% below release 1.0 | 8,970 um2 with 213.6 um2 of spares (route 9: 8,798 um2; release 1.0: 9,920 um2) | route 10, sign-off |
| Hold buffers | about 2,000 at most, within about 20% over the layouts that follow | 577 (576 after the clock tree); 372 to 828 after the tree over the five layouts of this work, so not within 20% | route 10, `runs/signoff_route10.rst` |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 2,602 | route 10's sign-off run (bench) |
| Window cycles | at most 364,000 | 92,043 | route 10's sign-off run (bench) |
| Bench | bit-exact against the model, all runs within 40 s of CPU | 12 of 12 runs pass; the review run also plays kept random seeds 76, 189 and 224; 36.6 s | release 1.4's run (`runs/release_1.4.rst`) |
| Random campaign | bit-exact against the model; every reachable coverage bin hit (plan in `tb/README.rst`) | 800 of 800 seeds pass, 248,660,456 cycles, 144 of 144 expected bins hit (157 bins, 11 unreachable and 2 not drawn, each with its reason); the four surviving mutants survive seeds 1 to 400 | `make campaign SEEDS=1-800` at commit 62bf572, `tb/README.rst` |
| Metal-only ECO | frozen goals: 0 cells added, removed, resized and moved, nets rerouted within the estimate; every target held | test patch: 9 spares used, 0, 0, 0, 0, 32 nets rerouted against the goal of 44 (46 in the recorded run at 3feaf71, before design review R57); setup +45.6 ps, hold +1.1 ps at FF; masks M2 to M7 and V1 to V6; SIGNOFF PASS, 29 checks, record written | `make eco2` and `signoff run signoff/sicd_eco2.toml --record` at commit 3feaf71, `runs/eco2_stage.rst` |
| Gate-level runs | every run on both netlists, from all ones and three random starts | all pass | route 10's sign-off run |
| SLVT share | at most 32% of cells | 5.1% of all 51,527 cells, 5.3% of the 49,587 functional cells | route 10, `make checks` |
| Outline | die area at most 38,458 um2 (locked limit `die_area_um2`); 1.5:1, 56% utilization, fixed at RTL freeze | die 240.192 x 160.110 um (38,457 um2), core 236.952 x 156.870 um (37,171 um2), 55.7% at the freeze, spares add 0.57 points | route 10, limit and goals; `make check-floorplan` |
| Pins | route 9's pins and pin order; smp west, soft and renc east, clock, reset and scan south | abstract equal to release 1.2's byte for byte | route 10, `views/route10/sicd.lef` |
| Layers | signals M1 to M7, supplies up to M9 | held | route 10 (routing check, and the floorplan check on the routed DEF) |
| Static IR drop | 2% per rail | 1.06% at SS (estimate: SRAM power from the limits) | route 10, sign-off |
| Power at SS | reported | 69.1 mW: 55.4 mW SRAMs, 13.6 mW logic (estimate) | route 10, sign-off |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +290.8 ps at SS, extracted | route 10, `make checks` |
| Scan | every functional flop on 16 chains, lengths within two flops | 16 chains, 765 to 767 flops, all 12,250 functional flops shift; spare flops on no chain | route 10, `make checks` |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.7% of branches, no exclusion | route 10's sign-off run |
| Mutants | 85% of all and 70% of control mutants caught | 93% (28 of 30) and 90% (18 of 20) | route 10's sign-off run |
| Clock skew, insertion | sign-off limits | 50.2 ps, 239.5 ps at SS; port registers within 25.2 ps | route 10, sign-off |
| Hand-off views | rebuilt equal to the committed ones; standalone SDC within 0.5 ps of the project's | `views/route10/` equal to `make handoff`'s; standalone SDC within 0.001 ps on all 1,686 port endpoints | route 10 (rebuilt check, `make checks`) |
| Own checks on bad inputs | each own check fails on its bad input | every bad input failed its check: a mirrored bank, a signal wire on M8, an untied spare input, a moved spare, a cut chain, a cut reset, all cells SLVT, a third of the period with a multicycle stall, and a hand-off budget 5 ps longer; on the ECO 2 test layout, an untied freed cell and a used-spare list without its flop | route 10, `make checks-faults` in release 1.4's clone; ECO 2, `make eco2-checks-faults` at commit 61c4e50 |
| Sign-off command | SIGNOFF PASS | PASS with `--release`, 31 checks, in release 1.4's run (and 1.3's); PASS, 30 checks, when the record was written | `runs/release_1.4.rst`, `runs/release_1.3.rst`, `runs/signoff_route10.rst` |

## Using it

The test command, which the landing check runs, is:

    make test

It checks the locked limits, compares the model's cases with the committed
ones, runs the testbench, coverage and mutants through the sign-off command,
runs the flow through detailed placement (spare cells included), proves the
placed netlist equal to the RTL, runs the early sign-off on the placed DEF and
holds the placed design to the floorplan, spare and scan targets.
`make campaign SEEDS=1-800` runs the random campaign and sums its coverage,
and `make eco2` runs the metal-only ECO stage on route 10 with the patches
named by `ECO2_PATCHES` (by default the test patch), `make eco2-checks` the
own checks on its layout and `signoff run signoff/sicd_eco2.toml` its
sign-off.
`make signoff` builds route 10 from the RTL to GDS, writes its hand-off
views, runs the sign-off command and then the project's own checks. Single
stages run with `make synth`, `make place`, `make route`, `make eco` (timing
on the extracted routed design and repair of what fails), `make final`,
`make handoff`, `make checks`, `make checks-faults` (each own check on a bad
input) and `make release` (the sign-off run with the release bars and the own
checks).

The sign-off command `signoff` must be on the path, and only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.
Python 3 with numpy runs the model. The landing check (`.ci/run`) installs
make, Python 3 with pip, numpy, Verilator and Yosys where they are missing,
and stops with a message when a command that no package provides is missing
(`make tool-check`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, integration notes, release notes, design review |
| `rtl/` | the RTL, one module per file, top `sicd` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (stimulus and expected packets), the kept random seeds and the metal-only ECO's test patch |
| `eco/` | notes on the ECO stages and the cone-planning script |
| `tb/` | self-checking testbench, the random campaign's scripts and probe, and the project's SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their make rules |
| `tools/` | tool commands, the synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records and the layout pictures |
| `views/` | hand-off abstract, timing models, SDC and timing summaries of route 10 (generated, `route10/`) |
| `checks/` | the project's own checks and their notes |

## What is closed and what is open

Closed: the specification, the interface description and the design reviews
(rows R1 to R58), the reference model, the RTL at full size with ECO 1
folded in, the testbench (twelve runs bit-exact, mutant bars met),
constraints for both modes, the flow to GDS with scan and spare cells, a
clock tree that hangs directly talking clock gates on one net, repair aimed
at sign-off's timing and a two-round post-route ECO stage, the hand-off
views, the project's own checks, each seen to fail on a bad input, the area
recovery of release 1.1, the skipped-window fix of release 1.2, the spare
cells of release 1.3, and the random campaign with functional coverage and
the metal-only ECO stage of release 1.4.

Open:

- Hold buffers move with each layout of the same logic: 372 to 828 after the
  clock tree over the five layouts of release 1.3's work (route 10: 576,
  route 9: 396), more than the 20% of the layout aim. The cause and two
  tries at it are in `runs/signoff_route10.rst`.
- Hold slack at sign-off is +0.85 ps at FF, since repair stops at zero.
- The spares near one place carry a fix of a few state bits. A fix of ECO
  1's size, and a fix with new gated state, still needs new cells in the base
  layers (functional ECO).
- The metal-only stage has run on one test patch. Hold repair with spare
  buffers, a constant one, a re-mapping that drops a kind that runs short,
  a register named anew and a freed cell behind a hold buffer were not
  exercised on a routed ECO (`runs/eco2_stage.rst`).
- A metal ECO can move the port-budget reference register and with it the
  hold of the sample ports by about a picosecond, and the west-edge clusters
  hold few spare buffers to repair it (design review R52).
- The random campaign cannot draw an overrun during a despread,
  re-estimation or subtraction, because the model's files have no clock, so
  two of the four surviving mutants stay uncaught (`tb/README.rst`).

The design's known limitations are listed in the specification, section Known
limitations.
