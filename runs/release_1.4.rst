Release 1.4 run
===============

Release 1.4 is commit 61c4e50; the repository carries no tag for it. Its
layout is route 10, as in release 1.3 (``signoff_route10.rst``), because the
random campaign found no fault of the RTL. The ECO 2 layout of the
metal-only stage was made on a test patch and is recorded in
``eco2_stage.rst``, but it is not released, so the release run has one
sign-off run, route 10's.

The run was made from a fresh clone of that commit placed beside the
project's own folder, so that the sign-off command's lock check had the
locked files to compare with, and with ``build`` linked to an empty folder.
It ran::

    make release

which laid out route 10 from the RTL, wrote its hand-off views, ran the
sign-off command with ``--release`` and then the project's own checks. The
whole run took 3,009 s and exited with 0. For its first quarter of an hour
the metal-only stage and its own checks ran beside it in the project's
folder.

Rebuilt layout
--------------

The flow rebuilt route 10 byte for byte. Its final DEF has the checksum of
route 10's own build and of release 1.3's run::

    3b11e370031764f968a991f1694ad420d342ac4b8c15f77bafa0bfd462971650  build/flow/run/final.def

The stages took 631 s from synthesis to the final reports (492 s in release
1.3's run on a quieter machine).

Sign-off
--------

The run with ``--release`` passed, and its record check held every figure
to the run recorded for route 10. The twelve bench runs, the review run now
with the kept random seeds 76, 189 and 224, took 36.6 s of CPU time against
the budget of 40 s::

    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  bench        15 of 15 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  slack        36 of 36 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 680 s
    PASS  gatesim      24 of 24 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  mutants      2 of 2 items passed, 1370 s
    PASS  faults       2 of 2 items passed, 104 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sicd: 31 passed; not applicable: frozen, antenna, levels

Setup slack is +45.6 ps at SS, hold slack +0.85, +3.2 and +4.1 ps at FF, TT
and SS in both modes, power 69.1 mW at SS and the static drop 1.06%, as in
release 1.3. Coverage is 99.2% of lines and 97.7% of branches, and the
mutant scores are 28 of 30 and 18 of 20.

Own checks
----------

The project's own checks passed on the rebuilt layout::

    scan_shift: pass, 16 chains over all 12250 flops, lengths 765 to 767
    reset_x: pass, 40000 edges, resets from edges 1 and 20000, 18 packets out
    layout_targets: pass, SLVT share 5.1% (2648 of 51527 cells), 5.3% of the 49587 functional cells, cap 32%
    layout_targets: pass, stall path worst setup slack 290.8 ps at SS, extracted wires
    pass: every one of 49587 functional cells within 18.6 um of a complete spare cluster (reach 20 um, farthest output12389)
    check_floorplan: all passed
    sdc_compare: pass, 1686 endpoints within 0.5 ps, largest difference 0.001 ps

``reset_x`` ran on both netlists. ``make checks-faults`` is not part of the
release target. It ran afterwards in the release clone on the
rebuilt layout, with the own checks of this release (the spare check now also
reads a list of pins held at zero), and every bad input failed its check::

    FAIL: u_bank0.u_mem is MY, not R0
    FAIL: spare spare_c00_inv1 is now 'INVx1_ASAP7_75t_L 8.802 10.260 R0', the spare stage put 'INVx1_ASAP7_75t_L 8.694 10.260 R0'
    layout_targets: FAIL stall path worst setup slack -290.3 ps at SS, extracted wires
    checks-faults: every bad input failed its check

What is open
------------

- Hold buffers: 577 on route 10, outside the 20% of the layout aim against
  route 9's count (``signoff_route10.rst``, section Hold buffers).
- The bench's twelve runs take 36.6 s of the 40 s budget, so about three
  more seconds of kept seeds fit in the review run.
- The metal-only stage has run on one test patch only (``eco2_stage.rst``,
  What failed or stayed open).
