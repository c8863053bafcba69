Release 1.3 run
===============

Release 1.3 is commit 46dcc60; the repository carries no tag for it. Its
layout is route 10 (``signoff_route10.rst``). The release run was made from a
fresh clone of that commit placed beside the project's own folder, so that
the sign-off command's lock check had the locked files to compare with, and
with ``build`` linked to an empty folder. It ran::

    make release

which laid out route 10 from the RTL, wrote its hand-off views, ran the
sign-off command with ``--release`` and then the project's own checks. The
whole run took 2,823 s and exited with 0. The sign-off runs of the earlier
release no longer exist on this branch, so there was one sign-off run.

Rebuilt layout
--------------

The flow rebuilt route 10 byte for byte. Its final DEF has the checksum of
route 10's own build in the project's folder::

    3b11e370031764f968a991f1694ad420d342ac4b8c15f77bafa0bfd462971650  build/flow/run/final.def

The stages took 492 s from synthesis to the final reports, with 97 spare
clusters and 1,940 spare cells placed as before.

Sign-off
--------

The run with ``--release`` passed, and its record check held every figure
to the run recorded for route 10::

    PASS  equiv        6 of 6 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 744 s
    PASS  gatesim      24 of 24 items passed, 1073 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  faults       2 of 2 items passed, 83 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sicd: 31 passed; not applicable: frozen, antenna, levels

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
release target. It ran on route 10 in the project's folder, on the same
layout, and every bad input failed its check (``signoff_route10.rst``).

What is open
------------

- Hold buffers: 577 on route 10, outside the 20% of the layout aim against
  route 9's count (``signoff_route10.rst``, section Hold buffers).
- The metal-only ECO's scripts are not written (``eco/README.rst``).
