Release 1.2 run
===============

Release 1.2 is commit 5116806; the repository carries no tag for it. Its
layouts are route 9 as released in 1.1 and route 9 with ECO 1
(``signoff_route9.rst``, ``eco1_stage.rst``). The release run was made from a
fresh clone of that commit placed beside the project's own folder, so that the
sign-off command's lock check had the locked files to compare with, and with
``build`` linked to an empty folder. It ran::

    make release

which laid out route 9 from the RTL, wrote its hand-off views, built ECO 1
into route 9's routed database, wrote the ECO layout's views, ran the sign-off
command with ``--release`` on both configurations and then the project's own
checks on both layouts. The whole run took 4,971 s and exited with an error,
because the ECO's sign-off run was killed (below).

Rebuilt layouts
---------------

The flow rebuilt route 9 byte for byte. Its final DEF has the checksum of the
release 1.1 run's and of route 9's own build::

    d1f99e819fed49aa3106de0e75306b1756718632de762181cb153a4c7fe47e79  build/flow/run/final.def

Route 9's stages took 642 s. The ECO stage then found the same 131 changed
points and 22 renamed registers, built 456 cells and removed 132, and the
ECO's steps took 365 s (synthesis 49 s, cone compare 46 s, edit 60 s, repair
91 s, fill, GDS and reports 119 s). The hand-off SDC of the ECO layout took
the same reference registers and arrivals as the committed views.

Sign-off
--------

Route 9's run with ``--release`` passed::

    PASS  gatesim      24 of 24 items passed, 1364 s
    PASS  faults       2 of 2 items passed, 166 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sicd: 31 passed; not applicable: frozen, antenna, levels

The ECO configuration's run went side by side with it, as the release target
then had it, and the kernel killed it for lack of memory when both runs
compiled their gate-level and mutant simulations at once::

    Out of memory: Killed process 22445 (python3) total-vm:11661672kB, anon-rss:6900836kB

It had printed no verdict and no report. The release and sign-off targets now
run the two sign-off runs one after the other (commit b362d2c). The ECO's run
with ``--release`` was started again alone in the same clone, on the same
build. It was killed again 549 s in, with ``frozen`` passed, when a second
sign-off run of route 9 started by mistake in the project's own folder took
the rest of the memory. A third start, alone in the same clone on the same
build and at the same commit, took 1355 s and passed::

    PASS  frozen       7 of 7 items passed, 412 s
    PASS  gatesim      24 of 24 items passed, 928 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sicd-eco1: 31 passed; not applicable: antenna, levels, faults


The ECO configuration's whole sign-off run without ``--release``, on the
layout that the project's folder had built from the same commit's patches
(``eco1_stage.rst``), passed every check but ``record``, whose figures did not
exist yet, and the following run with ``--record`` wrote them.

Own checks
----------

The project's own checks passed on both layouts:

====================================  =======================  =======================
Check                                 Route 9                  ECO 1
====================================  =======================  =======================
Scan shift                            16 chains, 12,250 flops  16 chains, 12,250 flops
Reset, synthesized and final netlist  pass, pass               pass, pass
SLVT share                            5.5% (2,742 of 49,821)   5.6% (2,784 of 50,145)
Stall path, worst setup at SS         +216.8 ps, no exception  +216.8 ps, no exception
Floorplan check on the routed DEF     all passed               all passed
Hand-off SDC check                    1,686 endpoints, 0.001   1,686 endpoints, 0.001
                                      ps at most               ps at most
====================================  =======================  =======================

What is open
------------

- The ECO configuration's release sign-off passed in a run of its own, not
  within one ``make release``.
- ``make release`` with the sequential sign-off runs of commit b362d2c has
  not run whole.
