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

Route 9, the layout of release 1.1. The banks stand in a row along the north
edge, the two small SRAMs on the east edge, and the logic fills the south.

**Status: released as 1.1, not signed off.** Releases are named by commit,
and the repository carries no tags:

| Release | Commit | Layout | Release run |
| --- | --- | --- | --- |
| 1.0 | ec2fdbb | route 8 | `runs/release_1.0.rst`: SIGNOFF PASS with `--release` |
| 1.1 | 79e5782 | route 9 | `runs/release_1.1.rst`: not signed off, SIGNOFF FAIL with `--release` on the one open item (29 checks passed), own checks pass but the hand-off SDC check |

Release 1.1 recovers area: 49,821 placed cells against 56,220 in 1.0, with
the function at the ports and every target held (`runs/area_1.1.rst`). Its
sign-off run passed every check but one item group of the gate-level runs:
on the synthesized netlist, from one of the three random starts, the locked
testbench sees a soft-decision beat at edges 2 and 3 after power-up, before
the reset synchronizer can have closed the ports. That item stands in
`signoff/pending`, so the run gives SIGNOFF OPEN, and with `--release`,
where nothing may be open, SIGNOFF FAIL (`runs/signoff_route9.rst`). The RTL
was frozen again for 1.1 at commit 2e55852 and the outline fixed from it
(specification, section Outline); the design review's fix R24 followed within
that outline.

## Targets and measured results

The figures come from route 9 (flow of commit 6d75298, views of commit
10d2bf9, built in `build/flow/run`, sign-off run `build/signoff/sicd_route9`,
recorded in `runs/signoff.csv` and `runs/signoff_route9.rst`) unless the row
says otherwise.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +39.1 ps | route 9 |
| Hold at SS, TT and FF | 8 ps uncertainty | met, +2.2 ps at FF, +6.3 ps at TT, +12.0 ps at SS, in both modes | route 9 |
| Placed cells | about 50,000 | 49,821 (46,994 synthesized, 411 hold buffers); 56,220 in release 1.0 | route 9; `runs/area_1.1.rst` |
| Cell area | about 11% below release 1.0 | 8,798 um2, 11.3% below 9,920 um2 | route 9 and route 8, sign-off figures |
| Hold buffers | about 2,000 at most, within about 20% over the layouts that follow | 411; 396 to 1,050 after clock repair over the layouts of 1.1, so not within 20% | route 9, `runs/clock_structure.rst` |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 2,602 | route 9's sign-off run (bench) |
| Window cycles | at most 364,000 | 92,043 | route 9's sign-off run (bench) |
| Bench | bit-exact against the model | 12 of 12 runs pass, 31.8 s of CPU time | route 9's sign-off run |
| Gate-level runs | every run on both netlists, from all ones and three random starts | final netlist: all pass; synthesized netlist: one random start fails every run at power-up (open, see above) | route 9's sign-off run |
| SLVT share | at most 32% of cells | 5.5% (2,742 of 49,821 cells) | route 9, `make checks` |
| Outline | die area at most 39,766 um2 (locked limit `die_area_um2`); 1.5:1, 56% utilization, fixed at RTL freeze | die 240.192 x 160.110 um (38,457 um2), core 236.952 x 156.870 um (37,171 um2), 55.8% at the freeze | commit 7277b00, held by the limit and the goals on route 9 |
| Pin edges | smp west, soft and renc east, clock, reset and scan south | held | route 9, `make checks` (floorplan check on the routed DEF) |
| Layers | signals M1 to M7, supplies up to M9 | held | route 9 (routing check, and the floorplan check on the routed DEF) |
| Static IR drop | 2% per rail | 1.06% at SS (estimate: SRAM power from the limits) | route 9 |
| Power at SS | reported | 69.3 mW: 55.4 mW SRAMs, 13.9 mW logic (70.5, 55.7 and 14.8 mW for route 8) | route 9; route 8 from `build/signoff/r8_power_ss` |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +216.8 ps at SS, extracted | route 9, `make checks` |
| Scan | every flop on 16 balanced chains | 16 chains, 765 to 767 flops, all 12,250 flops shift | route 9, `make checks` |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.5% of branches, no exclusion | route 9's sign-off run |
| Mutants | 85% of all and 70% of control mutants caught | 90% (27 of 30) and 85% (17 of 20) | route 9's sign-off run |
| Clock skew, insertion | sign-off limits | 42.2 ps, 257.6 ps at SS; port registers within 26.3 ps | route 9 |
| Hand-off views | rebuilt equal to the committed ones; standalone SDC within 0.5 ps of the project's | `views/` equal to `make handoff`'s; the standalone SDC within 0.001 ps of the project's on every port path (1.51 ps in release 1.1, `runs/handoff_sdc.rst`) | route 9 (rebuilt check, `make handoff-sdc-check`) |
| Sign-off command | SIGNOFF PASS | not met: 28 checks passed, gatesim open (SIGNOFF OPEN with the pending row) | route 9 |

## Using it

The test command, which the landing check runs, is:

    make test

It checks the locked limits, compares the model's cases with the committed
ones, runs the testbench, coverage and mutants through the sign-off command,
runs the flow through detailed placement, proves the placed netlist equal to
the RTL, runs the early sign-off on the placed DEF and holds the placed design
to the floorplan and scan targets. `make signoff` builds everything from the
RTL to GDS, writes the hand-off views into `build/handoff` and runs the whole
sign-off and the project's own checks. Single stages run with `make synth`,
`make place`, `make route`, `make eco` (timing on the extracted routed
design and repair of what fails), `make final`, `make handoff`,
`make checks` and `make release` (the layout, the hand-off views, the
sign-off run with the release bars and the own checks).

The sign-off command `signoff` must be on the path, and only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.
Python 3 with numpy runs the model.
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
(rows R1 to R26), the reference model, the RTL at full size, the testbench
(twelve runs bit-exact, mutant bars met), constraints for both modes, the flow
to GDS with scan, a clock tree that hangs directly talking clock gates on one
net, repair aimed at sign-off's timing and a two-round post-route ECO stage,
the hand-off views (abstract, timing models, a standalone SDC per mode and
corner, timing summaries), the project's own checks, each seen to fail on a
bad input, and the area recovery of release 1.1.

Open:

- Sign-off: the gate-level runs of the synthesized netlist fail from one
  random start at power-up, where the locked testbench judges the soft stream
  before reset has acted (`signoff/pending`, `runs/signoff_route9.rst`).
  Release 1.1 is therefore not signed off.
- Hold buffers moved between 396 and 1,050 after clock repair over the
  layouts of 1.1, more than the 20% of the layout aim.
- Hold slack at sign-off is +2.2 ps at FF, since repair stops at zero.

The design's known limitations are listed in the specification, section Known
limitations.
