Global routing: congestion over the bank row
============================================

The first global route of the repaired clock tree database used the
platform's usual adjustment of a quarter of the tracks on every layer from M2
to M7. It ended with overflow on 112 gcell edges (120 tracks), almost all on
M6. Overall usage was only 20%, and timing on the routes was close (WNS -8.2
ps at SS before repair, +33.9 ps after). The run was on the working tree over
commit 0604197, in ``build/flow/run``.

Diagnosis
---------

The congestion report put the overflow in two horizontal bands across the
bank row, at y = 87.2 um and y = 106.6 um, with three tracks of capacity
against five of demand on each edge::

    violation type: Horizontal congestion
        srcs: net:_015726_ net:_015727_ net:_015757_ net:_015854_ net:_015855_
        comment: capacity:3 usage:5 congestion:2
        bbox = (67.2600, 87.2100) - (67.8300, 87.7800) on Layer -

Over the SRAMs, M1 to M4 belong to the macros, and the SRAM grid drops a
via stack from M5 to M8 every 3.24 um, which takes most of M6 and M7 there.
The nets in those bands are the arbiter's buses that cross the banks to reach
the pin channels. The quarter held back on M6 and M7 is meant for pin access,
which those layers do not serve, so over the banks it cut a scarce resource
further.

Fix
---

M2 to M5 keep the adjustment of 0.25, and M6 and M7 get 0.10.

=========================  =================  ==================
Figure                     0.25 on M2 to M7   0.10 on M6 and M7
=========================  =================  ==================
Overflow, first route      120 tracks         0
Overflow after repair      105 tracks         1 track (free)
Setup WNS at SS, repaired  +33.9 ps           +32.6 ps
Hold WNS at FF, repaired   +0.4 ps            +5.0 ps
=========================  =================  ==================

After repair the incremental route still left one gcell edge one track over
the adjusted capacity, with real tracks free. The router then closed with no
violation after its fifth pass. The tightest area stays over the banks near
(97, 108) um, where the global router expects 120% of what detailed routing
can fill, on 2.3% of the die.
