Route 5 sign-off run
====================

Route 5 is the first layout of the RTL that carries the fixes of design review
rows R19 to R23: the search offers lags in ascending order to a rank that
compares each lag with its four neighbours and with the decoded-lag list, the
despreader acquires the carrier phase from the preamble, and the soft stream
has first-beat and restart flags in TUSER. It was built in ``build/flow/run``
from commit 136ce73, whose synthesized netlist is byte for byte that of commit
877fd3e (the later RTL edits change a name and an assertion only). The whole
sign-off run went to ``build/signoff/sicd_route5`` and ended SIGNOFF FAIL, with
27 checks passed and two failed::

    FAIL  ir           0 of 2 items passed, 1920 s
            fail drop/VDD: 2.9249 % (at most 2), 20.5 mV at clkbuf_leaf_6__015186_ (48.708, 96.39)
            fail drop/VSS: 2.95 % (at most 2), 20.7 mV at clkbuf_leaf_6__015186_ (48.708, 96.66)
    FAIL  record       11 of 17 items passed, 0 s

The record failed because the figures moved with the RTL (synthesized cells
52,632 against 51,394, setup +79.4 ps against +102.1 ps), as expected until
the record is renewed.

The drop is new. Route 4's worst node dropped 10.7 mV, in the middle of the
engine array. In route 5 the worst node is the left end of rows 350 and 351,
which start at x = 48.0 um, at the halo of bank 1, in the channel between
banks 1 and 2. A clock leaf buffer sits there. The core's M5 straps stand
every 10.8 um from x = 4.32 um, so the one at 47.52 um falls in the halo and
the channel's first strap is at 58.32 um. The rails of these rows are fed
from one side over 10.3 um, and the buffer's current at their far end makes
the drop. The average drop, 2.4 mV, is close to route 4's 2.1 mV.

The fix halves the strap pitch on M5 to 5.4 um, so that no row end in a
channel lies more than 5.4 um from a strap (``runs/ir_channel_straps.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Route 5
   * - Setup WNS, SS
     - +102.1 ps
     - +79.4 ps
   * - Hold WNS, FF, func and shift
     - +8.5 ps
     - +5.6 ps
   * - Clock latency, skew, port skew
     - 234.6, 46.6, 26.4 ps
     - 269.2, 37.0, 19.0 ps
   * - Power, IR drop
     - 72.7 mW, 1.66%
     - 73.4 mW, 2.95%
   * - Synthesized cells, placed cells, cell area
     - 51,394, 59,496, 9,954 um2
     - 52,632, 60,992, 10,309 um2
   * - Mutants caught
     - 86.7% and 90%
     - 93.3% and 90%
   * - Coverage, lines and branches
     - 98.9% and 97.5%
     - 98.9% and 97.5%
   * - Bench window cycles
     - 88,596
     - 86,285

Power and IR drop rest on the SRAMs' estimated power, and paths through the
SRAMs on their typical-only views, so those figures are estimates.
