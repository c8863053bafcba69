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

Route 12, the layout of this line (`make routed_picture`). The banks stand
in a row along the north edge, the two small SRAMs on the east edge, and the
logic fills the south. Clusters of spare cells stand on an 18 um grid over
the logic and in the channels.

**Status: route 12, release 1.5's design with four RTL faults repaired, signed off: SIGNOFF PASS with 30 checks and the record written, at commit d940e1a (`runs/signoff_route12.rst`). It is not a release. Release 1.5 (commit a84d7cf, route 11) is the last release, signed off with `--release` from a fresh clone (`runs/release_1.5.rst`).** Releases are named by commit, and the repository
carries no tags:

| Release | Commit | Layout | Release run |
| --- | --- | --- | --- |
| 1.0 | ec2fdbb | route 8 | `runs/release_1.0.rst`: SIGNOFF PASS with `--release` |
| 1.1 | 79e5782 | route 9 | `runs/release_1.1.rst`: not signed off, SIGNOFF FAIL with `--release` on the one open item (29 checks passed), own checks pass but the hand-off SDC check |
| 1.2 | 5116806 | route 9 with ECO 1 | `runs/release_1.2.rst`: route 9 SIGNOFF PASS with `--release` (31 checks), own checks pass on both layouts; the ECO configuration's `--release` run was killed for lack of memory beside route 9's and then gave SIGNOFF PASS run alone in the same clone |
| 1.3 | 46dcc60 | route 10 | `runs/release_1.3.rst`: route 10 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass |
| 1.4 | 61c4e50 | route 10 | `runs/release_1.4.rst`: route 10 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass; the ECO 2 test layout is recorded, not released |
| 1.5 | a84d7cf | route 11 | `runs/release_1.5.rst`: route 11 rebuilt byte for byte, SIGNOFF PASS with `--release` (31 checks), own checks pass; the ECO 2 test layout on route 11 is recorded, not released |

Route 12 repairs four faults of release 1.5's RTL, each shown at the ports
with legal input. A re-encoded packet is taken only after the decoder has
taken the whole soft packet that it answers, which drops an answer owed from
before a reset. Tags are issued at least 23,334 cycles apart, so that an
epoch comes back only after the decoder's bound of 700,000 cycles at any
engine count (at 32 engines a search alone takes longer, so nothing changes
there). The decoder time-out counts only the iteration's own soft packets, a
failed answer accepted in the cycle of an overrun is counted, and the
decoded-lag list is a map without a limit in the soft RAM's free words.
Each fault has a test that fails on route 11's RTL, one of them at 64
engines (`make bench-engines`). The design review of the repairs (rows R69
to R72) found one more fault, in the map's clear, which is repaired and
tested too. The block is laid out anew as route 12 in the 1.1 outline with
route 11's pins and SRAM places, and every target holds (table below).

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

The figures come from route 12 (`make final` on the RTL of commit 73ffdf1
in `build/flow/run`, sign-off run of `signoff/sicd.toml` with `--record` at
commit d940e1a in `build/signoff/sicd`, recorded in `runs/signoff.csv` and
`runs/signoff_route12.rst`) unless the row says otherwise. Route 11's
figures are those of release 1.5, and route 10's those of release 1.4.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +19.4 ps (route 11: +17.4 ps) | route 12, sign-off |
| Hold at SS, TT and FF | 8 ps uncertainty; at least +2 ps at FF in both modes | met, +4.7 ps at FF, +9.9 ps at TT, +17.0 ps at SS, in both modes (route 11: +4.3 ps at FF) | route 12, sign-off |
| Power at SS, real-rate run | at least 35% below route 10's 61.87 mW | 34.22 mW, -44.7% (route 11: 34.28 mW; estimate: SRAM views typical-only, 27 mW of SRAM estimates from the limits in every figure) | route 12, `signoff run signoff/sicd_realrate.toml --only power` at commit d940e1a, `runs/signoff_route12.rst` |
| Power at SS, workload run | at least 20% below route 10's 69.05 mW | 42.93 mW, -37.8% (route 11: 43.01 mW; estimate) | route 12, sign-off |
| Logic power at SS, real-rate run | at least 20% below route 10's 6.60 mW | 5.05 mW, -23.5% (at TT 5.85 mW against 7.08, -17.4%; route 11: 5.11 mW) | route 12, `--only power` runs, `runs/signoff_route12.rst` |
| Power at TT | reported | 45.45 mW on the workload run, 35.03 mW on the real-rate run (route 11: 45.53 and 35.08) | route 12, `--only power` runs with `-D corner=TT` |
| Placed cells | about 50,000 | 48,657 functional cells and 1,940 spare cells, 50,597 in all (route 11: 49,931 and 1,940) | route 12, `final.summary` and `make checks` |
| Spare cells | clusters of the planned mix within 20 um of every functional cell (specification, Spare cells) | 97 complete clusters, 1,940 cells; farthest functional cell 18.6 um | route 12, `make check-floorplan` |
| Cell area | about 11% below release 1.0 | 8,772 um2 (route 11: 9,021 um2; release 1.0: 9,920 um2) | route 12, sign-off |
| Hold buffers | about 2,000 at most, within about 20% over the layouts that follow | 447 (route 11: 685, -35%); 1,083 on route 12's first layout, whose tree balanced the gated branches differently (`runs/signoff_route12.rst`) | route 12, `final.summary` |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 2,602 | route 12's sign-off run (bench) |
| Window cycles | at most 364,000 | 92,043 | route 12's sign-off run (bench) |
| Bench | bit-exact against the model, all runs within 40 s of CPU | 12 of 12 runs pass in 19.3 s of CPU with the cases of the four repairs and of R69; the review run also plays kept random seeds 76, 189 and 224; `make bench-engines` passes the wrap and owed cases at 64 engines | route 12's sign-off run; `make bench-engines` at commit d940e1a |
| Random campaign | bit-exact against the model; every reachable coverage bin hit (plan in `tb/README.rst`) | 800 of 800 seeds pass, the same 248,660,456 cycles as releases 1.4 and 1.5, 144 of 144 expected bins hit | `make campaign SEEDS=1-800` on the RTL and model of commit d940e1a |
| Metal-only ECO | frozen goals on the new base: 0 cells added, removed, resized and moved, nets rerouted within the estimate; every target held | test patch on route 11: 9 spares used and a spare buffer for shift hold, 0, 0, 0, 0, 33 nets rerouted against the goal of 45; setup +17.4 ps, hold +4.3 ps at FF; masks M2 to M7 and V1 to V6; SIGNOFF PASS, 29 checks, record written | `make eco2` and `signoff run signoff/sicd_eco2.toml --record` at commit 7ab4cbf, `runs/eco2_stage.rst` |
| Gate-level runs | every run on both netlists, from all ones and three random starts | all pass | route 12's sign-off run |
| Vt share | SLVT at most 32% of cells | SLVT 5.0% of all 50,597 cells, 5.2% of the functional cells; RVT 73.0% | route 12, `make checks`, `final.summary` |
| Outline | die area at most 38,458 um2 (locked limit `die_area_um2`); 1.5:1, 56% utilization, fixed at RTL freeze | die 240.192 x 160.110 um (38,457 um2), core 236.952 x 156.870 um (37,171 um2) | route 12, limit and goals; `make check-floorplan` |
| Pins | route 10's pins and pin order; smp west, soft and renc east, clock, reset and scan south | the abstract is byte for byte route 11's (210 pins, route 10's outline and pins) | route 12, `views/route12/sicd.lef` |
| Layers | signals M1 to M7, supplies up to M9 | held | route 12 (routing check, and the floorplan check on the routed DEF) |
| Static IR drop | 2% per rail | 0.72% at SS on the workload's power (estimate: SRAM power from the limits) | route 12, sign-off |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +187.6 ps at SS, extracted | route 12, `make checks` |
| Scan | every functional flop on 16 chains, lengths within two flops | 16 chains, 736 to 738 flops, all 11,787 functional flops shift; spare flops on no chain | route 12, `make checks` |
| Coverage | 90% of lines and branches | 99.3% of lines, 97.8% of branches, no exclusion | route 12's sign-off run |
| Mutants | 85% of all and 70% of control mutants caught | 100% (30 of 30, two set aside by rule) and 90% (18 of 20) | route 12's sign-off run |
| Clock skew, insertion | sign-off limits | 30.3 ps, 264.0 ps at SS; port registers within 15.0 ps | route 12, sign-off |
| Hand-off views | rebuilt equal to the committed ones; standalone SDC within 0.5 ps of the project's | `views/route12/` equal to `make handoff`'s; standalone SDC within 0.001 ps on all 1,726 port endpoints | route 12 (rebuilt check, `make checks`) |
| Own checks on bad inputs | each own check fails on its bad input | every bad input fails its check (mirrored SRAM, wire above M7, untied and moved spare, shifted SDC, cut chain, cut reset, all-SLVT layout with a multicycle stall path at a 330 ps period) | route 12, `make checks-faults` (`runs/signoff_route12.rst`) |
| Sign-off command | SIGNOFF PASS | PASS, 30 checks, with the record written (route 11 of release 1.5: PASS with `--release`, 31 checks, record held) | `runs/signoff_route12.rst`, commit d940e1a; release run of route 11 at a84d7cf, `runs/release_1.5.rst` |

## Using it

The test command, which the landing check runs, is:

    make test

It checks the locked limits, compares the model's cases with the committed
ones, runs the testbench, coverage and mutants through the sign-off command,
plays the wrap and owed cases at 64 engines, runs the flow through detailed
placement (spare cells included), proves the
placed netlist equal to the RTL, runs the early sign-off on the placed DEF and
holds the placed design to the floorplan, spare and scan targets.
`make campaign SEEDS=1-800` runs the random campaign and sums its coverage,
and `make eco2` runs the metal-only ECO stage on the built layout with the patches
named by `ECO2_PATCHES` (by default the test patch), `make eco2-checks` the
own checks on its layout and `signoff run signoff/sicd_eco2.toml` its
sign-off. `make bench-engines` builds the testbench at 64 engines and plays
the wrap and owed cases there, which the sign-off bench cannot, since it
keeps the design's parameters.
`make signoff` builds route 12 from the RTL to GDS, writes its hand-off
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
| `views/` | hand-off abstract, timing models, SDC and timing summaries of route 12 (generated, `route12/`) |
| `checks/` | the project's own checks and their notes |

## What is closed and what is open

Closed: the specification, the interface description and the design reviews
(rows R1 to R72), the reference model, the RTL at full size with ECO 1
folded in, the testbench (twelve runs bit-exact, mutant bars met),
constraints for both modes, the flow to GDS with scan and spare cells, a
clock tree that hangs directly talking clock gates on one net, repair aimed
at sign-off's timing and a two-round post-route ECO stage, the hand-off
views, the project's own checks, each seen to fail on a bad input, the area
recovery of release 1.1, the skipped-window fix of release 1.2, the spare
cells of release 1.3, the random campaign and the metal-only ECO stage of
release 1.4, the power recovery of release 1.5 with its real-rate case and
power configuration, and route 12 with the repairs of the re-encoded tag, the
decoded-lag list, the time-out start and the failed count at an overrun,
whose targets are met, power at SS included.

Open:

- Setup slack at SS is +19.4 ps on route 12 (+17.4 ps on route 11), against
  +45.6 ps on route 10, because the RVT recovery spends the slack that it
  finds. On route 11 89.5% of the register inputs kept the 100 ps that a
  metal fix is planned with (95.4% on route 9), and a fix in the cone of an
  endpoint under 41.5 ps needs a functional ECO (design review R64). Route
  12's share was not measured.
- At TT the logic's power at the real rate falls 17.4%, less than the 20% of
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
- The metal-only ECO stage's figures in the table are route 11's. On route
  12, `make eco2` with the test patch stops in its edit step (`eco2: source
  cell _052714_ Y of eco2_cell_9 is not in the database`): a cone input comes
  from an OR3 of the synthesized netlist that the layout's repair removed
  before detailed placement. The stage was not mended or signed off on
  route 12.
- The random campaign cannot draw an overrun during a despread,
  re-estimation or subtraction, because the model's files have no clock, so
  two of the surviving mutants stay uncaught (`tb/README.rst`).
- A comment in the output stream describes the buffer flags' reset as it was
  before release 1.5 (design review R66).
- The bench's twelve runs took 19.3 s of CPU in route 12's sign-off run and
  now play 2,961,999 cycles, 25% more than route 11's 2,370,715. The release
  1.5 run measured route 11's bench at 38.4 s on its machine, so a release run
  there could pass the 40 s budget. No release run was made on route 12.
- The repairs' tests leave some edges unplayed: the wrap case runs at 64
  engines only, not 40, 48 or 56; no run places a re-encoded header at the
  edge that takes its soft packet's last beat or the edge after; no run lists
  more than 32 lags within one window; the race pass places answers around an
  overrun of the decoder wait only; and the cleared pass guards starts under
  121 cycles apart, where the fault it covers needs under about 90
  (`runs/signoff_route12.rst`, `tb/README.rst`).
- The random generator draws some late answers more than 700,000 cycles
  after their packets (seeds 13, 21 and 95 of 1 to 120), which the interface
  does not allow the decoder. They pass, and the decoder's bound is checked
  in the wrap run only.
- The decoded-lag map's 31 registers run on the free clock (0.029 mW at the
  real rate).
- `doc/view_tables.py` still reads route 10's views, which are not on this
  line, so the integration notes' generated tables come from route 10 (route
  12's abstract has route 10's outline and pins).
- The flow's own power estimate at global routing came after release 1.5
  and was not used to judge its measures; each attempt was judged on the
  sign-off command's power check of its routed layout. On route 11 the
  estimate reads 43.34 mW on the workload and 34.42 mW at the real rate
  against sign-off's 43.01 and 34.28, the logic 2.6 to 2.8% high
  (`runs/power_route11.rst`, commit c369ae7). A netlist run of the workload
  and its estimate take about 95 minutes on one thread.

The design's known limitations are listed in the specification, section Known
limitations.
