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

The picture is route 7, the layout that was signed off. The banks stand in a
row along the north edge, the two small SRAMs on the east edge, and the logic
fills the south.

**Status: signed off.** `make signoff`, run from a clean checkout of commit
1937729 with an empty build folder, rebuilt the layout (route 7, the same
netlist and figures to the last cell), wrote the hand-off views, gave
SIGNOFF PASS with 29 checks passed, and passed the project's own checks
(`runs/signoff_route7.rst`, Release run). The RTL has 32 lag engines and
passes every testbench run bit-exact against the reference model.

## RTL freeze

The RTL was frozen at commit 2c640d0, and the outline was fixed then: the
scan-inserted synthesized cell area (9,225.6 um2) plus the SRAMs
(12,289.2 um2) filled 55.9% of a core of 241.002 x 159.570 um (38,456.7 um2,
591 rows of 4,463 sites), in a die of 244.242 x 162.810 um (39,765.0 um2),
1.5 times as wide as it is tall. The floorplan script uses these figures, and
goals in `signoff/sicd.toml` hold the layout to them.

After the freeze, a second review of the plan found five cases (design review
rows R19 to R23). Three of them changed the RTL: the search now offers every
lag in ascending order to a rank that compares each lag with its neighbours
and with the decoded-lag list, the despreader acquires the carrier phase from
the first two preamble symbols, and the soft stream carries first-beat and
restart flags in a three-bit `soft_tuser`. Each of those commits names its
reason. The outline stayed as frozen. In route 7 the placed cells and the SRAMs fill
59.6% of the core, by the sign-off command's placement figure, against 55.9%
at the freeze, mostly because of hold buffers. Any further
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Targets and measured results

The figures come from route 7 (commit c48b62e for the flow, built in
`build/flow/run`, sign-off run `build/signoff/sicd_route7`, recorded in
`runs/signoff.csv` and `runs/signoff_route7.rst`) unless the row says
otherwise.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | met, worst setup slack +75.7 ps | route 7 |
| Hold at FF | 8 ps uncertainty | met, +10.2 ps in both modes | route 7 |
| Placed cells | about 50,000 | not met: 64,087 (52,632 synthesized, 6,498 hold buffers) | route 7 |
| ENGINES | 32 to 64, nearest 50,000 cells | 32 | `runs/first_synthesis.rst`, commit d9c3209 |
| Burst busy cycles | at most 5,000 | 1,962 | route 7's sign-off run (bench) |
| Window cycles | at most 364,000 | 86,285 | route 7's sign-off run (bench) |
| Bench | bit-exact against the model | 12 of 12 runs pass | route 7's sign-off run |
| SLVT share | at most 32% of cells | 14.6% (9,325 of 64,087 cells) | route 7, `make checks` |
| Outline | die area at most 39,766 um2 (locked limit `die_area_um2`); 1.5:1, 56% utilization, fixed at RTL freeze | frozen: die 244.242 x 162.810 um (39,765 um2), core 241.002 x 159.570 um (38,457 um2), 55.9% at the freeze | commit 8a56178, held by the goals on route 7 |
| Pin edges | smp west, soft and renc east, clock, reset and scan south | held | `make checks` (floorplan check on the routed DEF), route 7 |
| Layers | signals M1 to M7, supplies up to M9 | held | route 7 (routing check, and the floorplan check on the routed DEF) |
| Static IR drop | 2% per rail | 1.28% (estimate: SRAM power from the limits) | route 7 |
| Stall path | one cycle, no multicycle exception | no exception; worst setup slack +330.5 ps at SS, extracted | route 7, `make checks` |
| Scan | every flop on 16 balanced chains | 16 chains, 873 to 874 flops, all 13,981 flops shift | route 7, `make checks` |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.9% of branches, no exclusion | route 7's sign-off run |
| Mutants | 85% of all and 70% of control mutants caught | 96.7% (29 of 30) and 90% (18 of 20) | route 7's sign-off run |
| Clock skew, insertion | sign-off limits | 38.6 ps, 251.3 ps at SS | route 7 |
| Hand-off views | rebuilt equal to the committed ones | `views/` equal to `make handoff`'s | route 7 (rebuilt check) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | route 7, and the release run of `make signoff` from a clean checkout of 1937729 |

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
Liberty per corner, netlist, SPEF, a standalone SDC per mode and corner, and
SS setup and FF hold timing reports into `build/handoff`), `make views`
(renews the committed LEF, Liberty, SDC and timing summaries in `views/`
after a layout change), `make handoff-sdc-check` (times every port path under
the flow's SDC and under the standalone one, `runs/handoff_sdc.rst`),
`make checks` and `make checks-faults` (the project's own checks, and each of
them seen to fail on a bad input), `make signoff` (the layout, the hand-off
views, the whole sign-off run and the project's own checks). Every stage saves a database under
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
| `views/` | hand-off abstract, timing models, SDC and timing summaries (generated) |
| `checks/` | the project's own checks and their notes |

## What is closed and what is open

Closed: the specification, interface description and design review with both
reviews (rows R1 to R23); the reference model and its cases; the RTL of every
unit at full size with the engine count set from the first synthesis; the
testbench, which passes all twelve runs bit-exact and meets the mutant bars;
constraints for both modes; the flow to GDS with scan inserted, stitched and
reordered, a clock tree with the SRAMs on the register tree, and repair in
both modes; the hand-off views (abstract, timing models, a standalone SDC
per mode and corner, timing summaries), committed and held by the sign-off
command's rebuilt check; the project's own checks (scan shift through every
chain, four-state reset, SLVT share, stall path, floorplan and scan targets on
the routed DEF, the hand-off SDC against the flow's), each seen to fail on a
bad input.

Open:

- Placed cells: 64,087 against about 50,000. ENGINES is already at its
  smallest legal value (`runs/first_synthesis.rst`). Of the 11,455 cells
  that layout adds to the 52,632 synthesized, 6,498 are hold buffers, most of
  them on direct register-to-register paths between clock-gated groups that
  the tree builder puts up to 17 ps apart (`runs/ir_channel_straps.rst`).
  Their count moved between 3,657 and 6,593 with the placement, and two
  settings of the tree builder did not change the tree. The largest RTL
  candidates are the canceller's 640-flop gain store, which could live in the
  unused words of the re-encoded RAM's slots, and the re-estimation's
  four-word queue.
- The testbench's runs take 36 to 42 s together depending on machine load,
  against the 40 s that the sign-off command notes.
- The flow's own hold figure at FF (+4.8 ps, extracted) is under the sign-off
  command's (+10.2 ps), so the flow repairs a little more than sign-off needs.
  The flow's reports carry the repair's aim at sign-off, which the routed
  database keeps. With it turned off, the same database reads +79.5 ps setup
  and +10.5 ps hold (`runs/handoff_sdc.rst`).
- The Liberty views are still written with that aim on, and from an SDC read
  before the SPEF, so their port arcs count from a reference register 9.7 ps
  early of the mean at SS (`runs/handoff_sdc.rst`).

Known weaknesses of the design, found by the model, the reviews and the runs
(none is hidden by a test):

- All bursts share one data code, so two bursts whose starts are within about
  two chips of a whole number of symbols apart despread into each other.
- One subtraction removes about 7 dB of a lone burst on average over the timing
  offsets (`model/residue.py`), limited by the linear pulse of the channel
  model.
- The de-rotated symbol cannot reach its 13-bit saturation (at most 2,888).
- The tag's epoch repeats after 32 iterations, so a decoder that returns a
  packet more than about 700,000 cycles late could have it taken for a later
  burst. The interface description makes that bound a rule for the decoder.
- The lags of a cancelled burst's residue still serve as neighbours in the
  rank, so a weaker new burst within two samples of a stronger residue lag is
  not a peak while that residue stays.
- One mutant of all modules and two of the control logic survive. Each was
  shown to change nothing at the ports (`tb/README.rst`, Surviving mutants).
- RTL assertions assume the flops start from a known value or X. Started from
  random values, some fire on the first edge before reset has acted.
