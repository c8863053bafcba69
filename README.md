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

Route 11, the layout of release 1.5 (`make routed_picture`). The banks stand
in a row along the north edge, the two small SRAMs on the east edge, and the
logic fills the south. Clusters of spare cells stand on an 18 um grid over
the logic and in the channels.

**Status: release 1.5 (commit a84d7cf, route 11) signed off; its release run from a fresh clone rebuilt route 11 byte for byte and gave SIGNOFF PASS with `--release` (`runs/release_1.5.rst`).** Releases are named by commit, and the repository
carries no tags:

| Release | Commit | Layout | Release run |
| --- | --- | --- | --- |
| 1.0 | ec2fdbb | route 8 | `runs/release_1.0.rst`: SIGNOFF PASS with `--release` |
| 1.1 | 79e5782 | route 9 | `runs/release_1.1.rst`: not signed off, SIGNOFF FAIL with `--release` on the one open item (29 checks passed), own checks pass but the hand-off SDC check |
| 1.2 | 5116806 | route 9 with ECO 1 | `runs/release_1.2.rst`: route 9 SIGNOFF PASS with `--release` (31 checks), own checks pass on both layouts; the ECO configuration's `--release` run was killed for lack of memory beside route 9's and then gave SIGNOFF PASS run alone in the same clone |
| 1.3 | 46dcc60 | route 10 | `runs/release_1.3.rst`: route 10 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass |
| 1.4 | 61c4e50 | route 10 | `runs/release_1.4.rst`: route 10 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass; the ECO 2 test layout is recorded, not released |
| 1.5 | a84d7cf | route 11 | `runs/release_1.5.rst`: route 11 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass; the ECO 2 test layout on route 11 is recorded, not released |

Release 1.5 cuts power where the block spends its time and lays the block
out anew as route 11, in the 1.1 outline with route 10's pins and SRAM
places. A carrier of 7.5 Mchip/s keeps the block waiting for samples most of
the time, and a real-rate case now measures power there. Each SRAM is
clocked only in a cycle that reads or writes it, registers that saw every
edge while the block waits load only with work, and cells with setup slack
to spare take their RVT twins (specification, section Power). At SS the
block draws 34.3 mW on the real-rate run against 61.9 (-44.6%), 43.0 mW on
the workload run against 69.1 (-37.7%), and its logic 5.11 mW at the real
rate against 6.60 (-22.6%) (`runs/power_route11.rst`). The function at the
ports is release 1.4's, cycle for cycle.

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

The figures come from route 11 (`make final` at commit a033e7e in
`build/flow/run`, sign-off run of `signoff/sicd.toml` with `--record` at
commit 9c5fb57 in `build/signoff/sicd`, recorded in `runs/signoff.csv` and
`runs/signoff_route11.rst`) unless the row says otherwise. Route 10's
figures are those of release 1.4.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +17.4 ps (route 10: +45.6 ps) | route 11, sign-off |
| Hold at SS, TT and FF | 8 ps uncertainty; at least +2 ps at FF in both modes | met, +4.3 ps at FF, +9.9 ps at TT, +17.1 ps at SS, in both modes (route 10: +0.85 ps at FF) | route 11, sign-off |
| Power at SS, real-rate run | at least 35% below route 10's 61.87 mW | 34.28 mW, -44.6% (estimate: SRAM views typical-only, 27 mW of SRAM estimates from the limits in every figure) | route 11, `signoff run signoff/sicd_realrate.toml --only power` at commit a033e7e, `runs/power_route11.rst` |
| Power at SS, workload run | at least 20% below route 10's 69.05 mW | 43.01 mW, -37.7% (estimate) | route 11, sign-off |
| Logic power at SS, real-rate run | at least 20% below route 10's 6.60 mW | 5.11 mW, -22.6% (at TT 5.91 mW against 7.08, -16.5%) | route 11, `--only power` runs, `runs/power_route11.rst` |
| Power at TT | reported | 45.53 mW on the workload run, 35.08 mW on the real-rate run (route 10: 71.09 and 62.35) | route 11, `--only power` runs with `-D corner=TT` |
| Placed cells | about 50,000 | 49,931 functional cells and 1,940 spare cells, 51,871 in all (route 10: 49,587 and 1,940) | route 11, `final.summary` and `make checks` |
| Spare cells | clusters of the planned mix within 20 um of every functional cell (specification, Spare cells) | 97 complete clusters, 1,940 cells; farthest functional cell 18.7 um | route 11, `make check-floorplan` |
| Cell area | about 11% below release 1.0 | 9,021 um2 (route 10: 8,970 um2; release 1.0: 9,920 um2) | route 11, sign-off |
| Hold buffers | about 2,000 at most, within about 20% over the layouts that follow | 685 (route 10: 577, +19%); 3,103 and 2,035 on the two earlier attempts of this work, with other repair settings (`runs/power_route11.rst`) | route 11, `final.summary` |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 2,602 | route 11's sign-off run (bench) |
| Window cycles | at most 364,000 | 92,043 | route 11's sign-off run (bench) |
| Bench | bit-exact against the model, all runs within 40 s of CPU | 12 of 12 runs pass in 38.4 s of CPU; the review run also plays kept random seeds 76, 189 and 224 | route 11's sign-off run; CPU time from the release run at a84d7cf (`runs/release_1.5.rst`) |
| Random campaign | bit-exact against the model; every reachable coverage bin hit (plan in `tb/README.rst`) | 800 of 800 seeds pass, the same 248,660,456 cycles as release 1.4, 144 of 144 expected bins hit | `make campaign SEEDS=1-800` on the RTL of commit 5720273 |
| Metal-only ECO | frozen goals on the new base: 0 cells added, removed, resized and moved, nets rerouted within the estimate; every target held | test patch on route 11: 9 spares used and a spare buffer for shift hold, 0, 0, 0, 0, 33 nets rerouted against the goal of 45; setup +17.4 ps, hold +4.3 ps at FF; masks M2 to M7 and V1 to V6; SIGNOFF PASS, 29 checks, record written | `make eco2` and `signoff run signoff/sicd_eco2.toml --record` at commit 7ab4cbf, `runs/eco2_stage.rst` |
| Gate-level runs | every run on both netlists, from all ones and three random starts | all pass | route 11's sign-off run |
| Vt share | SLVT at most 32% of cells | SLVT 5.0% of all 51,871 cells, 5.2% of the functional cells; RVT 72.1% | route 11, `make checks`, `final.summary` |
| Outline | die area at most 38,458 um2 (locked limit `die_area_um2`); 1.5:1, 56% utilization, fixed at RTL freeze | die 240.192 x 160.110 um (38,457 um2), core 236.952 x 156.870 um (37,171 um2) | route 11, limit and goals; `make check-floorplan` |
| Pins | route 10's pins and pin order; smp west, soft and renc east, clock, reset and scan south | the abstract's 210 pins and outline equal route 10's | route 11, `views/route11/sicd.lef` |
| Layers | signals M1 to M7, supplies up to M9 | held | route 11 (routing check, and the floorplan check on the routed DEF) |
| Static IR drop | 2% per rail | 0.76% at SS on the workload's power (estimate: SRAM power from the limits) | route 11, sign-off |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +190.8 ps at SS, extracted | route 11, `make checks` |
| Scan | every functional flop on 16 chains, lengths within two flops | 16 chains, 765 to 767 flops, all 12,250 functional flops shift; spare flops on no chain | route 11, `make checks` |
| Coverage | 90% of lines and branches | 99.3% of lines, 97.8% of branches, no exclusion | route 11's sign-off run |
| Mutants | 85% of all and 70% of control mutants caught | 97% (29 of 30) and 90% (18 of 20) | route 11's sign-off run |
| Clock skew, insertion | sign-off limits | 44.3 ps, 279.5 ps at SS; port registers within 20.7 ps | route 11, sign-off |
| Hand-off views | rebuilt equal to the committed ones; standalone SDC within 0.5 ps of the project's | `views/route11/` equal to `make handoff`'s; standalone SDC within 0.001 ps on all 1,686 port endpoints | route 11 (rebuilt check, `make checks`) |
| Own checks on bad inputs | each own check fails on its bad input | every bad input fails its check (mirrored SRAM, wire above M7, untied and moved spare, shifted SDC, cut chain, cut reset, all-SLVT layout with a multicycle stall path at a 330 ps period) | route 11 rebuilt by the release run, `make checks-faults` at a84d7cf (`runs/release_1.5.rst`) |
| Sign-off command | SIGNOFF PASS | PASS, 30 checks, with the record written; PASS with `--release`, 31 checks, record held | `runs/signoff_route11.rst` (a033e7e and 9c5fb57); release run at a84d7cf, `runs/release_1.5.rst` |

## Using it

The test command, which the landing check runs, is:

    make test

It checks the locked limits, compares the model's cases with the committed
ones, runs the testbench, coverage and mutants through the sign-off command,
runs the flow through detailed placement (spare cells included), proves the
placed netlist equal to the RTL, runs the early sign-off on the placed DEF and
holds the placed design to the floorplan, spare and scan targets.
`make campaign SEEDS=1-800` runs the random campaign and sums its coverage,
and `make eco2` runs the metal-only ECO stage on route 11 with the patches
named by `ECO2_PATCHES` (by default the test patch), `make eco2-checks` the
own checks on its layout and `signoff run signoff/sicd_eco2.toml` its
sign-off.
`make signoff` builds route 11 from the RTL to GDS, writes its hand-off
views, runs the sign-off command and then the project's own checks. Single
stages run with `make synth`, `make place`, `make route`, `make eco` (timing
on the extracted routed design and repair of what fails), `make final`,
`make handoff`, `make checks`, `make checks-faults` (each own check on a bad
input) and `make release` (the sign-off run with the release bars and the own
checks). `make power-estimate` (with `POWER_TEST=realrate` for the real-rate
case) estimates the power at SS on the global-route database left by `make
global_route`, from a netlist run of the testbench.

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
| `views/` | hand-off abstract, timing models, SDC and timing summaries of route 11 (generated, `route11/`) |
| `checks/` | the project's own checks and their notes |

## What is closed and what is open

Closed: the specification, the interface description and the design reviews
(rows R1 to R68), the reference model, the RTL at full size with ECO 1
folded in, the testbench (twelve runs bit-exact, mutant bars met),
constraints for both modes, the flow to GDS with scan and spare cells, a
clock tree that hangs directly talking clock gates on one net, repair aimed
at sign-off's timing and a two-round post-route ECO stage, the hand-off
views, the project's own checks, each seen to fail on a bad input, the area
recovery of release 1.1, the skipped-window fix of release 1.2, the spare
cells of release 1.3, the random campaign and the metal-only ECO stage of
release 1.4, and the power recovery of release 1.5 with its real-rate case,
power configuration and route 11, whose power targets are met at SS.

Open:

- Setup slack at SS is +17.4 ps, against +45.6 ps on route 10, because the
  RVT recovery spends the slack that it finds. 89.5% of the register inputs
  keep the 100 ps that a metal fix is planned with (95.4% on route 9), and a
  fix in the cone of the 409 endpoints under 41.5 ps needs a functional ECO
  (design review R64).
- At TT the logic's power at the real rate falls 16.5%, less than the 20% of
  the target at SS, because leakage weighs less there.
- The clock tree's free trunk (0.89 mW at the real rate) stays: a gate over
  the whole search saved 0.05 mW and cost 24 ps of insertion delay and 1,350
  hold buffers, and was set aside (`runs/power_route11.rst`).
- The figures of the power section rest on the SRAM views' clock power and on
  the limits' SRAM estimates; a real memory's idle clock power differs.
- The spares near one place carry a fix of a few state bits. A fix of ECO
  1's size, and a fix with new gated state, still needs new cells in the base
  layers (functional ECO).
- A constant one, a re-mapping that drops a kind that runs short, a register
  named anew and a freed cell behind a hold buffer were not exercised on a
  routed ECO (`runs/eco2_stage.rst`); hold repair with a spare buffer was, on
  route 11.
- The random campaign cannot draw an overrun during a despread,
  re-estimation or subtraction, because the model's files have no clock, so
  two of the surviving mutants stay uncaught (`tb/README.rst`).
- A comment in the output stream describes the buffer flags' reset as it was
  before release 1.5 (design review R66).
- The bench's twelve runs took 38.4 s of CPU of the 40 s budget in the
  release 1.5 run, so about one and a half seconds remain for more kept seeds
  (`runs/release_1.5.rst`).
- The flow's own power estimate at global routing came after release 1.5
  and was not used to judge its measures; each attempt was judged on the
  sign-off command's power check of its routed layout. On route 11 the
  estimate reads 43.34 mW on the workload and 34.42 mW at the real rate
  against sign-off's 43.01 and 34.28, the logic 2.6 to 2.8% high
  (`runs/power_route11.rst`, commit c369ae7). A netlist run of the workload
  and its estimate take about 95 minutes on one thread.

The design's known limitations are listed in the specification, section Known
limitations.
