Release 1.1 run
===============

Release 1.1 is commit 79e5782; the repository carries no tag for it. Its
layout is route 9 (``signoff_route9.rst``). The release run was made from a
fresh clone of that commit placed beside the project's own folder, so that the
sign-off command's lock check had the locked files to compare with, and with
``build`` linked to an empty folder. It ran::

    make release

which synthesized and laid out the block from the RTL, wrote the hand-off
views, ran the sign-off command with ``--release`` and then the project's own
checks, whatever the sign-off gave.

The flow rebuilt route 9 to the last cell: its final DEF is byte-equal to
route 9's, with 49,821 cells, 411 hold buffers and setup +33.1 ps at SS in the
flow's extracted report. The flow's stages took 657 s. The sign-off run
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 2 s
    FAIL  gatesim      12 of 24 items passed, 1075 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sicd (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults

Every check passed but the one item group that ``signoff/pending`` lists:
the gate-level runs of the synthesized netlist from the third random start,
where the locked testbench judges soft-decision beats at power-up before the
reset synchronizer can have closed the ports (``signoff_route9.rst``). With
``--release`` nothing may be open, so the run fails on that item alone. The
record check found all 17 recorded figures equal to route 9's in
``runs/signoff.csv``, and the rebuilt check found the hand-off views equal to
the committed ones. The project's own checks gave::

    scan_shift: pass, 16 chains over all 12250 flops, lengths 765 to 767
    reset_x: pass, 40000 edges, resets from edges 1 and 20000, 18 packets out
    layout_targets: pass, SLVT share 5.5% (2742 of 49821 cells, cap 32%)
    layout_targets: pass, stall path worst setup slack 216.8 ps at SS, extracted wires
    check_floorplan: all passed
    sdc_compare: func_FF: 421 endpoints, largest difference +1.508 ps, setup at scan_out[12]
    sdc_compare: FAIL 1265 endpoints differ by more than 0.5 ps or are missing

``reset_x`` ran on both netlists. The hand-off SDC check failed as on route 9
(``checks/README.rst``, Results on route 9). The whole run took 3,030 s and
exited with the sign-off run's failure and the check's.

Release 1.1 is therefore released from commit 79e5782 without sign-off, with
the open item and the check's miss stated in the README, the release notes
and the specification (section Known limitations).
