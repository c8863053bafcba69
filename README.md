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

Route 8, the layout that was signed off. The banks stand in a row along the
north edge, the two small SRAMs on the east edge, and the logic fills the
south.

**Status: released as 1.0.** Releases are named by commit, and the
repository carries no tags:

| Release | Commit | Layout | Release run |
| --- | --- | --- | --- |
| 1.0 | ec2fdbb | route 8 | `runs/release_1.0.rst` |

`make release` from a fresh clone of ec2fdbb rebuilt route 8 to the last cell,
gave SIGNOFF PASS with `--release` (30 checks passed, nothing open) and
passed the project's own checks (`runs/release_1.0.rst`). Route 8's own
sign-off run is recorded in `runs/signoff_route8.rst`, and the release in
`doc/release_notes.rst`. The RTL was frozen at commit 2c640d0 with 32 lag engines, and the outline was
fixed from it (specification, section Floorplan). The second design review's
rows R19 to R23 changed the RTL after the freeze, within the frozen outline.

## Targets and measured results

The figures come from route 8 (flow of commit e5803cb, hand-off views of
commit 46cd9de, built in `build/flow/run`, sign-off run
`build/signoff/sicd_route8`, recorded in `runs/signoff.csv` and
`runs/signoff_route8.rst`) unless the row says otherwise.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +34.3 ps | route 8 |
| Hold at SS, TT and FF | 8 ps uncertainty | met, +1.3 ps at FF, +4.5 ps at TT, +5.2 ps at SS, in both modes | route 8 |
| Placed cells | about 50,000 (estimate) | 56,220 (52,632 synthesized, 739 hold buffers), with ENGINES already at its smallest legal value, 32 | route 8 |
| Hold buffers | layout aim: about 2,000 at most, within 20% between layouts | 739; 658 to 739 over trials D and E and route 8 | route 8, `runs/clock_structure.rst` |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 1,962 | route 8's sign-off run (bench) |
| Window cycles | at most 364,000 | 86,285 | route 8's sign-off run (bench) |
| Bench | bit-exact against the model | 12 of 12 runs pass, 30.8 s of CPU time | route 8's sign-off run |
| SLVT share | at most 32% of cells | 5.9% (3,294 of 56,220 cells) | route 8, `make checks` |
| Outline | die area at most 39,766 um2 (locked limit `die_area_um2`); 1.5:1, 56% utilization, fixed at RTL freeze | die 244.242 x 162.810 um (39,765 um2), core 241.002 x 159.570 um (38,457 um2), 55.9% at the freeze | commit 8a56178, held by the limit and the goals on route 8 |
| Pin edges | smp west, soft and renc east, clock, reset and scan south | held | route 8, `make checks` (floorplan check on the routed DEF) |
| Layers | signals M1 to M7, supplies up to M9 | held | route 8 (routing check, and the floorplan check on the routed DEF) |
| Static IR drop | 2% per rail | 1.26% (estimate: SRAM power from the limits) | route 8 |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +240.1 ps at SS, extracted | route 8, `make checks` |
| Scan | every flop on 16 balanced chains | 16 chains, 873 to 874 flops, all 13,981 flops shift | route 8, `make checks` |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.9% of branches, no exclusion | route 8's sign-off run |
| Mutants | 85% of all and 70% of control mutants caught | 96.7% (29 of 30) and 90% (18 of 20) | route 8's sign-off run |
| Clock skew, insertion | sign-off limits | 34.9 ps, 266.0 ps at SS; port registers within 9.9 ps | route 8 |
| Hand-off views | rebuilt equal to the committed ones | `views/` equal to `make handoff`'s; the standalone SDC times 1,686 port endpoints within 0.311 ps of the project's | route 8 (rebuilt check, `make checks`) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; with `--release`, 30 passed | route 8; release 1.0 run from a fresh clone of ec2fdbb |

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
| `views/` | hand-off abstract, timing models, SDC and timing summaries (generated) |
| `checks/` | the project's own checks and their notes |

## What is closed and what is open

Closed: the specification, the interface description and both design reviews
(rows R1 to R23), the reference model, the RTL at full size, the testbench
(twelve runs bit-exact, mutant bars met), constraints for both modes, the flow
to GDS with scan, a clock tree that hangs directly talking clock gates on one
net, repair aimed at sign-off's timing and a post-route ECO stage, the
hand-off views (abstract, timing models,
a standalone SDC per mode and corner, timing summaries) and the project's own
checks, each seen to fail on a bad input.

Open:

- Placed cells: 56,220 against the estimate of about 50,000. ENGINES is at its
  smallest legal value, and the layout adds 3,588 cells to the 52,632
  synthesized (739 of them hold buffers, the rest clock tree and repair).
- Hold slack at sign-off is +1.3 ps at FF, since repair now stops at zero
  (`runs/clock_structure.rst`).

The design's known limitations are listed in the specification, section Known
limitations.
