Release 1.0 run
===============

Release 1.0 is commit ec2fdbb. The repository carries no tag for it; the
release notes name each release by its commit. Its layout is route 8
(``signoff_route8.rst``). The release run was made from a fresh clone of that
commit placed beside the project's own folder, so that the sign-off command's
lock check had the locked limits to compare with, and with ``build`` linked
to an empty folder. It ran::

    make release

which synthesized and laid out the block from the RTL, wrote the hand-off
views, ran the sign-off command with ``--release`` (nothing may be open) and
then the project's own checks. It took 2,637 s and exited 0.

The flow's figures at every stage equal route 8's (56,220 cells, 739 hold
buffers, setup +31.6 ps and hold +0.8 ps at FF in the flow's extracted
report). The sign-off run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 2 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sicd: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found all 17 figures equal to route 8's in
``runs/signoff.csv``, and the rebuilt check found the hand-off views equal to
the committed ones in ``views/``. The project's own checks gave::

    scan_shift: pass, 16 chains over all 13981 flops, lengths 873 to 874
    reset_x: pass, 40000 edges, resets from edges 1 and 20000, 18 packets out
    layout_targets: all passed
    check_floorplan: all passed
    sdc_compare: pass, 1686 endpoints within 0.5 ps, largest difference 0.311 ps

``reset_x`` ran twice, on the synthesized and on the routed netlist. The four
checks that the sign-off command leaves as not applicable are so for every
run of this block: nothing is frozen, the kit has no antenna rules, there is
no hardened sub-block, and no project fault is listed.

Second rebuild
--------------

A second rebuild was made as a new user would make it: ``make signoff`` from
a fresh clone of main at commit 1df9cac, which differs from ec2fdbb in
records and notes only, placed beside the locked files with ``build`` linked
to an empty folder. It took 38 minutes and gave SIGNOFF PASS (30 checks
passed, the lock and record checks included), the project's own checks
passed, and every figure in the README's table of targets came out equal to
route 8's.
