Core straps at half the pitch
=============================

Route 5's sign-off run failed static drop on both rails (2.92% on VDD, 2.95%
on VSS, against 2%), at a clock leaf buffer on the left end of rows 350 and
351. Those rows start at x = 48.0 um, at the halo of bank 1, in the channel
between banks 1 and 2 (``signoff_route5.rst``). The core's M5 straps stood
every 10.8 um from x = 4.32 um, so the strap at 47.52 um fell inside the halo
and the channel's first strap was at 58.32 um. The rails of the channel's
rows were therefore fed from one side over up to 10.3 um of M1 and M2, and
the leaf buffer, which switches every cycle, drew its current at the far end.
Route 4 had no such cell at a row end and dropped 1.66%.

``flow/power_grid.tcl`` now sets the M5 core straps every 5.4 um, which puts
a strap within 5.4 um of every row end in the channels and at the edges of the
small SRAMs. A trial of the whole flow with only this change
(``build/flow/run`` of a separate trial checkout at commit cf27306, the
sign-off command's ``--only ir`` on its final DEF) gave:

=============================  ============  ===========
Figure                         Route 5       Trial
=============================  ============  ===========
Worst drop, VDD                2.92%         1.19%
Worst drop, VSS                2.95%         1.22%
Worst node                     row end at    row end at
                               x = 48.7 um   x = 48.6 um
Setup WNS at SS (flow, ext.)   +35.5 ps      +61.1 ps
Hold WNS at FF (flow, ext.)    -0.4 ps       +5.2 ps
Overflow at global routing     2             4
Router violations              0             0
Placed cells                   60,992        63,940
Hold buffers                   3,657         6,593
=============================  ============  ===========

The worst node is still a leaf buffer at a channel's row end, at less than
half the drop. The placement moved with the new straps, and the clock tree
that followed put the active configuration registers 17 ps (FF) behind the
shadow registers that feed them directly (shadow 167.9 ps, active 185.0 ps,
against 178.6 and 173.2 ps in route 5). Hold repair then found 2,825
endpoints before repair instead of 1,585, among them 1,024 from the shadow
to the active preamble code, and inserted 5,731 buffers instead of 3,562.
The tree builder reports keeping skew on purpose (CTS-0911). Two trials of
the clock tree stage alone, one with a skew bound of 15 ps and one that
allowed no skew on purpose, gave the same tree to the last cell, so neither
setting was kept. The count of hold buffers is therefore left as it came,
and the placed cells stay an open item.
