# Huesca-SICD

Huesca-SICD is the return-link burst demodulator of a satellite gateway: a
spread-ALOHA successive-interference-cancellation engine for one carrier of up
to 7.5 Mchip/s. Samples from the channelizer fill a 16,384-sample circular
window in eight SRAM banks. A bank of lag engines searches the window for
preambles, a despreader with carrier and timing loops turns each detected burst
into 6-bit soft decisions for the FEC decoder, and a canceller subtracts every
burst that the decoder returns with a good CRC, so that weaker bursts show in
the next search. The block is hardened flat on ASAP7 at 1.0 GHz with ten SRAM
macros.

![Routed layout](runs/sicd_routed.png)

The picture is an earlier routed trial layout (route 1 at 48 engines,
described in `runs/signoff_route1.rst`). The banks stand in a row along the north edge, the two small SRAMs on the
east edge, and the logic fills the south.

**Status: the sign-off command gave SIGNOFF PASS** on route 4, the layout of
the frozen RTL (commit 8a56178, RTL of 2c640d0, `build/signoff/sicd_route4`,
`runs/signoff_route4.rst`). The project's own checks (scan shift through every
chain, four-state reset, SLVT share, stall path) also pass on route 4. The
design is not yet declared signed off, because that run was made on the
working build rather than by `make signoff` from a clean checkout. The RTL has 32 lag engines and passes every
testbench run bit-exact against the reference model.

## RTL freeze

The RTL is frozen at its state of commit 2c640d0. From here on an RTL change
needs a reason from a report, a review finding or a failing test, named in its
commit message. The outline was fixed at the freeze: the scan-inserted
synthesized cell area (9,225.6 um2) plus the SRAMs (12,289.2 um2) fill 55.9% of
a core of 241.002 x 159.570 um (38,456.7 um2, 591 rows of 4,463 sites), in a die
of 244.242 x 162.810 um (39,765.0 um2), 1.5 times as wide as it is tall. The
floorplan script uses these figures, and goals in `signoff/sicd.toml` hold the
layout to them.

## Targets and measured results

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +102.1 ps | route 4, commit 8a56178, `runs/signoff_route4.rst` |
| Hold at FF | 8 ps uncertainty | met, +8.5 ps in both modes | route 4 |
| Placed cells | about 50,000 | not met: 59,496 (51,394 synthesized) | route 4 |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 1,962 | commit 331c6dc, `signoff run --only lock,design,bench` |
| Window cycles | at most 364,000 | 88,596 | commit 331c6dc, same run |
| Bench | bit-exact against the model | 11 of 11 runs pass | commit 331c6dc, same run |
| SLVT share | at most 32% of cells | 13.4% (7,971 of 59,496 cells) | route 4, `make checks` |
| Outline | 1.5:1, 56% utilization, fixed at RTL freeze | frozen: die 244.242 x 162.810 um (39,765 um2), core 241.002 x 159.570 um (38,457 um2), 55.9% | floorplan of the landing check at commit 8a56178, route 3 |
| Pin edges | smp west, soft and renc east, clock, reset and scan south | held | `make flowcheck` on the placed DEF |
| Layers | signals M1 to M7, supplies up to M9 | held (routing check of the sign-off command) | route 4 |
| Static IR drop | 2% per rail | 1.66% (estimate: SRAM power from the limits) | route 4 |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +283.2 ps at SS, extracted | route 4, `make checks` |
| Scan | every flop on 16 balanced chains | 16 chains, 847 to 849 flops, all 13,559 flops shift | route 4, `make checks` |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.5% of branches, no exclusion | commit fc8a41c, `--only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20 | commit 2bc7c43, `--only design,bench,mutants` |
| Clock skew, insertion | sign-off limits | 46.6 ps, 234.6 ps at SS | route 4 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | route 4 |

## Using it

The test command, which the landing check runs, is:

    make test

It checks the locked limits, regenerates the model's cases and compares them
with the committed ones, runs the testbench, coverage and mutants through the
sign-off command, runs
the flow through detailed placement, proves the placed netlist equal to the
RTL, runs the early sign-off on the placed DEF and holds the placed design to
the floorplan and scan targets (`make flowcheck`).

Other targets: `make cases` (regenerate `tests/cases`), `make synth`,
`make floorplan`, `make place`, `make route`, `make final` (GDS),
`make picture`, `make equivalence`, `make early`, `make handoff` (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC into `build/handoff`), `make signoff`
(the whole sign-off run on the routed design, then the project's own checks). Every stage saves a database under
`build/flow/run` and reruns only when the content of its inputs changes.

The project needs the sign-off command `signoff` on the path, which is the
project's sign-off: only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are described in `tools/README.rst`. Python 3 with numpy runs the model.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, design review |
| `rtl/` | the RTL, one module per file, top `sicd` |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (stimulus and expected packets) |
| `tb/` | self-checking testbench and the project's SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their make rules |
| `tools/` | tool commands, the synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records and the layout pictures |

## What is closed and what is open

Closed: the specification, interface description and design review; the
reference model and its cases; the RTL of every unit at full size with the
engine count set from the first synthesis; the testbench, which passes all
eleven runs and meets the mutant bars; constraints for both modes; the flow to
GDS with scan inserted and stitched, a clock tree with the SRAMs on the
register tree, and repair in both modes; the project's own checks (scan shift
through every chain, four-state reset, SLVT share, stall path), each seen to
fail on a bad input.

Open:

- `make signoff` from a clean checkout, which rebuilds the layout with the
  frozen outline in the floorplan script and runs the own checks after the
  sign-off command, has not been run yet.
- Placed cells: 60,923 against about 50,000. ENGINES is already at its
  smallest legal value (`runs/first_synthesis.rst`), so savings must come from
  the rest of the block. The largest candidates are the canceller's 640-flop
  gain store, which could live in the unused words of the re-encoded RAM's
  slots, and the re-estimation's four-word queue.
- The frozen outline stands as goals in `signoff/sicd.toml`, because the locked
  limits do not carry it yet.
- The hand-off views (`make handoff`) have been written once, and are not yet
  held to the layout by a `[[rebuilt]]` entry.
- The floorplan check (`make flowcheck`) stops in its routing-layer part on a
  routed DEF, so it runs on the placed DEF only.
- The testbench's runs took 45 s together on a loaded machine in the last
  sign-off run (37 s unloaded), against the 40 s aimed for.

Known weaknesses of the design, found by the model and the review of its
results (none is hidden by a test):

- The carrier loop starts at phase 0 with no phase estimate from the preamble,
  and its gain grows with amplitude. It pulls in from about 90 degrees at an
  amplitude of 15, 120 degrees at 20 to 39 and 150 degrees from 40, so a burst
  near 180 degrees is lost in its first window.
- Peaks within two samples of a decoded lag are dropped after the rank, so up
  to eight residue peaks can fill the rank and end a window while new bursts
  remain.
- All bursts share one data code, so two bursts whose starts are within about
  two chips of a whole number of symbols apart despread into each other.
- One subtraction removes about 7 dB of a lone burst on average over the timing
  offsets (`model/residue.py`), limited by the linear pulse of the channel
  model.
- The de-rotated symbol cannot reach its 13-bit saturation (at most 2,888).
- Three mutants of all modules and two of the control logic survive; each only
  changes bank timing or acts in one cycle that no short run reaches
  (`tb/README.rst`).
- RTL assertions assume the flops start from a known value or X. Started from
  random values, some fire on the first edge before reset has acted.
