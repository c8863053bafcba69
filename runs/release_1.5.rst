Release 1.5 run
===============

Release 1.5 is commit a84d7cf; the repository carries no tag for it. Its
layout is route 11 (``signoff_route11.rst``), laid out anew from the RTL with
the power measures of the specification (section Power). The ECO 2 layout
that the metal-only stage made on route 11 with its test patch is recorded
in ``eco2_stage.rst``, and is not released, so the release run has one
sign-off run, route 11's. The release documents were first committed at
80582f4; a84d7cf adds the ECO 2 record on route 11 and the repair's list of
used spares, which no stage of ``make release`` reads.

The run was made from a fresh clone of that commit placed beside the
project's own folder, so that the sign-off command's lock check had the
locked files to compare with, and with ``build`` linked to an empty folder,
on a machine that held no earlier build. It ran::

    make release

which laid out route 11 from the RTL, wrote its hand-off views, ran the
sign-off command with ``--release`` and then the project's own checks. The
whole run took 2,779 s and exited with 0. From its ninth minute to its end
the project's folder ran the layout to global routing (eight threads) and
then a netlist run of the testbench (one thread) beside it.

Rebuilt layout
--------------

The flow rebuilt route 11 byte for byte. Its final DEF has the checksum of
route 11's own build (``signoff_route11.rst``)::

    c651eadffdc45c98dd4f741a3356cb8f448eef90787f79592fffc269b49c79c3  build/flow/run/final.def

The stages took 522 s from synthesis to the final reports (``make
flow-times``), at eight threads.

Sign-off
--------

The run with ``--release`` passed, and its record check held every figure
to the run recorded for route 11. The twelve bench runs, the review run with
the kept random seeds 76, 189 and 224, took 38.4 s of CPU time
(``rtl_simulation_s``) against the budget of 40 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      12 of 12 items passed, 1 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  slack        36 of 36 items passed, 420 s
    PASS  lvs          7 of 7 items passed, 675 s
    PASS  gatesim      24 of 24 items passed, 975 s
    PASS  power        3 of 3 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1327 s
    PASS  ir           2 of 2 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 1347 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 73 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_burst_cycles=2602 bench_window_cycles=92043 synth_cells=46976 die_area_um2=38457 core_area_um2=37171 cell_area_um2=9021.4 wire_length_um=4.4685e+05 power_mw=43.005 period_ns=1 setup_slack_ns=0.017402 hold_slack_ns=0.004261 timed_endpoints=51768 exceptions=4 excepted_endpoints=2 max_delays_ns=0.5
    SIGNOFF PASS sicd: 31 passed; not applicable: frozen, antenna, levels

The other sixteen checks passed as well (size, structure, design,
placement, electrical, parasitics, corners, grid, crossings, rtl, routing,
macros, exceptions, constrained, clocks, sdc). Setup slack is +17.4 ps at SS,
hold slack +4.3 ps at FF in both modes, power 43.0 mW at SS on the workload
run, as in route 11's own sign-off run. The surviving mutants are 26, 94
and 101, as there. The power configuration of the real-rate run
(``signoff/sicd_realrate.toml``) is not part of the release target and was
not run here; its route 11 figures are in ``power_route11.rst``.

Own checks
----------

The project's own checks passed on the rebuilt layout::

    scan_shift: pass, 16 chains over all 12250 flops, lengths 765 to 767
    reset_x: pass, 40000 edges, resets from edges 1 and 20000, 18 packets out
    pass: every one of 49931 functional cells within 18.7 um of a complete spare cluster (reach 20 um, farthest u_canc.u_bits.current_word\[7\]$_DFF_P_)
    check_floorplan: all passed
    layout_targets: pass, SLVT share 5.0% (2608 of 51871 cells), 5.2% of the 49931 functional cells, cap 32%
    layout_targets: pass, no multicycle exception in 2 SDC files
    layout_targets: pass, stall path worst setup slack 190.8 ps at SS, extracted wires
    sdc_compare: pass, 1686 endpoints within 0.5 ps, largest difference 0.001 ps

``reset_x`` ran on both netlists. ``make checks-faults`` is not part of the
release target. It ran afterwards in the release clone on the rebuilt layout
(509 s, exit 0), and every bad input failed its check::

    FAIL: u_bank0.u_mem is MY, not R0
    FAIL: signal wire segments above M7: 1
    FAIL: spare_c00_nand2/A is not tied to spare_c00_tie_lo
    FAIL: spare spare_c00_inv1 is now 'INVx1_ASAP7_75t_L 8.802 10.260 R0', the spare stage put 'INVx1_ASAP7_75t_L 8.694 10.260 R0'
    sdc_compare: FAIL 67 endpoints differ by more than 0.5 ps or are missing
    scan_shift: FAIL chain 10 breaks, scan_out[10] stays unknown
    ERROR: /work/sicd-release-15/checks/reset_tb.sv:80: reset_x: edge 6: unknown control output (smp_tready, renc_tready, soft_tvalid, soft_tlast, soft_tuser) = 000xxxx
    layout_targets: FAIL SLVT share 100.0% (51871 of 51871 cells), 103.9% of the 49931 functional cells, cap 32%
    layout_targets: FAIL multicycle exception at func.sdc:75
    layout_targets: FAIL stall bit sub_stall is captured 660.0 ps after launch, not one period of 330.0 ps
    layout_targets: FAIL stall path worst setup slack -432.7 ps at SS, extracted wires
    checks-faults: every bad input failed its check

What is open
------------

- The bench's twelve runs took 38.4 s of the 40 s budget in this run, so
  about one and a half seconds of CPU remain for more kept seeds, and a
  slower machine may run out of them.
- Setup slack at SS is +17.4 ps, because the RVT recovery spends the slack
  that it finds (design review R64).
- The metal-only stage has run on one test patch on each base layout
  (``eco2_stage.rst``, What failed or stayed open).
- The power targets rest on the SRAM views' clock power and the limits' SRAM
  estimates (``power_route11.rst``).
