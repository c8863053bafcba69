Route 2: spacing between back-to-back banks
===========================================

The first layout at 32 engines (commit 75704c6 with the working tree, in
``build/flow/run``) was also the first with shift mode in the repair stages
and with the grid's M5 to M8 vias cut to eight rows. Timing on extracted wires
was clean (WNS +33.1 ps at SS, hold +2.9 ps at FF in both modes), but the
router stopped with four violations, which it could not remove in five rounds::

    [WARNING DRT-9910] 4 violations are left after 5 rounds; this layout does not close.

    violation type: Metal Spacing
        srcs: inst:u_bank0.u_mem inst:u_bank1.u_mem
        bbox = (30.1660, 77.2320) - (30.1860, 161.2320) on Layer M4

There was one such marker between the two banks of each pair, 20 nm wide and
the full height of the banks.

Cause and fix
-------------

The floorplan put every bank on a site boundary, the odd banks too. A bank is
16.72 um wide, 309.6 sites, so the odd bank of each pair was pushed a fraction
of a site away from its even neighbour, and their M4 shapes stood 20 nm
apart. At 48 engines the core was wider and the rounding happened to close the
gap, so route 1 did not show it. Only the first bank of each pair now snaps to
a site, and the odd bank abuts it exactly.

=====================  ========  ========
Figure                 Route 2   Route 3
=====================  ========  ========
Router violations      4         0
Setup WNS at SS        +33.1 ps  +31.7 ps
Hold WNS at FF         +2.9 ps   +4.3 ps
Overflow after repair  4         1
=====================  ========  ========

The floorplan check (``make flowcheck``) had only asked that the banks of a
pair stand within 0.1 um of each other, which both layouts met. It now asks
that they abut exactly.
