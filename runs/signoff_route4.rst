Route 4 sign-off run
====================

Route 4 is the layout of the frozen RTL (the RTL of commit 2c640d0, with the
flow and testbench of commit 8a56178), built in ``build/flow/run``. The whole
sign-off run, with ``--record``, went to ``build/signoff/sicd_route4`` (``-j 4``,
about 78 minutes) and ended SIGNOFF PASS, with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable. It wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
   * - Setup WNS, SS
     - +111.0 ps
     - +102.1 ps
   * - Hold WNS, FF, func and shift
     - +10.5 ps
     - +8.5 ps
   * - Clock latency, skew, port skew
     - 234.5, 45.4, 25.5 ps
     - 234.6, 46.6, 26.4 ps
   * - Clock slew at TT
     - 40.0 ps
     - 39.7 ps
   * - Power, IR drop
     - 72.7 mW, 1.67%
     - 72.7 mW, 1.66%
   * - Placed cells, cell area
     - 60,923, 10,037 um2
     - 59,496, 9,954 um2
   * - Mutants caught
     - 80% and 90%
     - 86.7% and 90%
   * - Coverage, lines and branches
     - passed
     - 98.9% and 97.5%

The earlier failures are gone: the mutant bars are met since the testbench of
commit 2bc7c43, and the record now exists. Power and IR drop rest on the
SRAMs' estimated power, and paths through the SRAMs on their typical-only
views, so those figures are estimates. Not run here: a rebuild of every level
from a clean checkout with ``make signoff``.
