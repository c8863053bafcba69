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

![Routed layout](runs/sicd_eco1_routed.png)

Route 9 with ECO 1, the layout of release 1.2 (`make eco1-picture`). It is
route 9 of release 1.1 with the skipped-window fix built into its routed
database. The banks stand in a row along the north edge, the two small SRAMs
on the east edge, and the logic fills the south.

**Status: released as 1.2, signed off on both layouts.** Releases are named by commit, and the
repository carries no tags:

| Release | Commit | Layout | Release run |
| --- | --- | --- | --- |
| 1.0 | ec2fdbb | route 8 | `runs/release_1.0.rst`: SIGNOFF PASS with `--release` |
| 1.1 | 79e5782 | route 9 | `runs/release_1.1.rst`: not signed off, SIGNOFF FAIL with `--release` on the one open item (29 checks passed), own checks pass but the hand-off SDC check |
| 1.2 | 5116806 | route 9 with ECO 1 | `runs/release_1.2.rst`: route 9 SIGNOFF PASS with `--release` (31 checks), own checks pass on both layouts; the ECO configuration's `--release` run was killed for lack of memory beside route 9's and then gave SIGNOFF PASS run alone in the same clone |

Release 1.2 signs off release 1.1's layout as it stands, now that the
testbench judges no soft beat before the ports have closed after power-up
(`runs/signoff_route9.rst`, section Release 1.2), and fixes a lost window
(design review R25) by a functional ECO on route 9's routed database. The
RTL of 1.1 stays frozen, and the fix is a patch in `eco/` that make applies
to a copy, synthesizes, and builds into the routed database by query
(`eco/README.rst`, `runs/eco1_stage.rst`). The hand-off views come from the
ECO layout (`views/eco1/`), and route 9's stay in `views/route9/`. The ECO
configuration's whole sign-off run passed every check but the record, whose
figures it then wrote (`runs/eco1_stage.rst`), but its run with `--release`
in the release run was killed for lack of memory, because the two sign-off
runs went side by side. Run alone in the same clone, on the same build, it
gave SIGNOFF PASS. The release target now runs the two one after the other.

## Targets and measured results

The figures come from the ECO layout (route 9 with ECO 1, built by
`make eco1` at commit 9af4b8a in `build/eco1/run`, sign-off run of
`signoff/sicd_eco1.toml` in `build/signoff/sicd-eco1`, recorded in
`runs/signoff.csv` and `runs/eco1_stage.rst`) unless the row says otherwise.
Route 9's own figures, as signed off in release 1.2, are in
`runs/signoff_route9.rst`.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +24.9 ps (route 9: +39.1 ps) | ECO 1 |
| Hold at SS, TT and FF | 8 ps uncertainty | met, +2.2 ps at FF, +6.3 ps at TT, +10.6 ps at SS, in both modes | ECO 1 |
| Placed cells | about 50,000 | 50,145 (route 9: 49,821; 411 hold buffers) | ECO 1 |
| ECO goals | at most 700 cells added, 300 removed, 200 resized, 100 moved, 1,500 nets rerouted (`eco/README.rst`) | 478, 154, 0, 0 and 978 | ECO 1 (goals and frozen checks) |
| Frozen | pins, pin order, outline, placement and clock tree of route 9 kept | kept, with the 132 removed cells and 22 renamed registers excepted | ECO 1 (frozen check) |
| Cell area | about 11% below release 1.0 | 8,827 um2 (route 9: 8,798 um2; release 1.0: 9,920 um2) | ECO 1, sign-off figures |
| Hold buffers | about 2,000 at most, within about 20% over the layouts that follow | 411; 396 to 1,050 after clock repair over the layouts of 1.1, so not within 20% | route 9, `runs/clock_structure.rst` |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 2,602 | ECO 1's sign-off run (bench) |
| Window cycles | at most 364,000 | 92,043 | ECO 1's sign-off run (bench) |
| Bench | bit-exact against the model | 12 of 12 runs pass on the patched RTL and bench, and on release 1.1's | both sign-off runs |
| Gate-level runs | every run on both netlists, from all ones and three random starts | all pass, on both layouts | both sign-off runs |
| SLVT share | at most 32% of cells | 5.6% (2,784 of 50,145 cells) | ECO 1, `make checks-eco1` |
| Outline | die area at most 39,766 um2 (locked limit `die_area_um2`); 1.5:1, 56% utilization, fixed at RTL freeze | die 240.192 x 160.110 um (38,457 um2), core 236.952 x 156.870 um (37,171 um2), 55.8% at the freeze | commit 7277b00, held by the limit and the goals on both layouts |
| Pin edges | smp west, soft and renc east, clock, reset and scan south | held, abstract unchanged by the ECO | ECO 1, `make checks-eco1` |
| Layers | signals M1 to M7, supplies up to M9 | held | ECO 1 (routing check, and the floorplan check on the routed DEF) |
| Static IR drop | 2% per rail | 1.06% at SS (estimate: SRAM power from the limits) | ECO 1 |
| Power at SS | reported | 69.3 mW: 55.4 mW SRAMs, 13.9 mW logic | ECO 1 |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +216.8 ps at SS, extracted | ECO 1, `make checks-eco1` |
| Scan | every flop on 16 balanced chains | 16 chains, 765 to 767 flops, all 12,250 flops shift | ECO 1, `make checks-eco1` |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.7% of branches, no exclusion | ECO 1's sign-off run |
| Mutants | 85% of all and 70% of control mutants caught | 93% (28 of 30) and 90% (18 of 20) on the patched RTL; 97% and 90% on route 9's | both sign-off runs |
| Clock skew, insertion | sign-off limits | 42.2 ps, 257.8 ps at SS; port registers within 26.1 ps | ECO 1 |
| Hand-off views | rebuilt equal to the committed ones; standalone SDC within 0.5 ps of the project's | `views/eco1/` equal to `make eco1-handoff`'s; standalone SDC within 0.001 ps on all 1,686 port endpoints (1.51 ps in release 1.1, `runs/handoff_sdc.rst`) | ECO 1 (rebuilt check, `make checks-eco1`) |
| Sign-off command | SIGNOFF PASS | route 9: PASS with `--release`, 31 checks (release run); ECO 1: PASS with `--release`, run alone after the release run's side-by-side run was killed for lack of memory | `runs/release_1.2.rst`, `runs/eco1_stage.rst` |

## Using it

The test command, which the landing check runs, is:

    make test

It checks the locked limits, compares the model's cases with the committed
ones, runs the testbench, coverage and mutants through the sign-off command,
applies the ECO's patches to copies of the RTL and testbench and runs the
ECO configuration's lock, design and bench checks, runs the flow through
detailed placement, proves the placed netlist equal to the RTL, runs the
early sign-off on the placed DEF and holds the placed design to the floorplan
and scan targets. `make signoff` builds route 9 from the RTL to GDS, builds
ECO 1 into its routed database, writes the hand-off views of both layouts,
runs the sign-off command on both configurations, one after the other, and the
project's own checks on each. Single stages run with `make synth`,
`make place`, `make route`, `make eco` (timing on the extracted routed
design and repair of what fails), `make final`, `make handoff`, `make eco1`
(the functional ECO on route 9's routed database), `make eco1-handoff`,
`make checks`, `make checks-eco1` and `make release` (both layouts, their
hand-off views, the sign-off runs with the release bars and the own checks).

The sign-off command `signoff` must be on the path, and only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.
Python 3 with numpy runs the model, and the ECO's cone compare uses z3.
The landing check (`.ci/run`) installs make, Python 3 with pip, numpy,
Verilator and Yosys where they are missing, and stops with a message when
a command that no package provides is missing (`make tool-check`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, integration notes, release notes, design review |
| `rtl/` | the RTL, one module per file, top `sicd` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (stimulus and expected packets) |
| `tb/` | self-checking testbench and the project's SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their make rules |
| `tools/` | tool commands, the synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records and the layout pictures |
| `views/` | hand-off abstract, timing models, SDC and timing summaries (generated), one folder for each layout (`route9/`, `eco1/`) |
| `checks/` | the project's own checks and their notes |

## What is closed and what is open

Closed: the specification, the interface description and the design reviews
(rows R1 to R31), the reference model, the RTL at full size, the testbench
(twelve runs bit-exact, mutant bars met), constraints for both modes, the flow
to GDS with scan, a clock tree that hangs directly talking clock gates on one
net, repair aimed at sign-off's timing and a two-round post-route ECO stage,
a functional ECO stage that builds an RTL patch into the routed database, the
hand-off views (abstract, timing models, a standalone SDC per mode and
corner, timing summaries) of both layouts, the project's own checks, each
seen to fail on a bad input, the area recovery of release 1.1 and the
skipped-window fix of release 1.2.

Open:

- Hold buffers moved between 396 and 1,050 after clock repair over the
  layouts of 1.1, more than the 20% of the layout aim.
- Hold slack at sign-off is +2.2 ps at FF, since repair stops at zero.
- ECO 1 takes 14.2 ps of setup slack at SS, on the patch's compare of window
  numbers into the decoded-lag list.
- The ECO configuration's sign-off with `--release` passed in a run of its
  own after the release run's was killed for lack of memory
  (`runs/release_1.2.rst`); `make release` with the two runs in sequence has
  not run whole.
- `make checks-faults` was not run again on either layout of release 1.2.

The design's known limitations are listed in the specification, section Known
limitations.
