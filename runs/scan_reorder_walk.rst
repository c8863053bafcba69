Scan chain cut by the reorder walk
==================================

Route 6 (commit 877fd3e's flow with the 5.4 um straps of commit c406e1b)
reached GDS with setup +61.1 ps and hold +5.2 ps in the flow's extracted
report, but the project's scan shift check on its routed netlist failed::

    scan_shift: chain  5 shifts through 699 flops, inverted
    scan_shift: FAIL the chains hold 13806 flops, the netlist 13981

The floorplan check, now run on the routed DEF as well, failed in the same
place::

    FAIL: 175 of 13981 flops are on no chain
    FAIL: chain lengths 873 874 874 874 873 699 874 874 873 874 874 874 874 874 874 874 differ by more than 2

The same check on the placed DEF, and the shift check on the placed netlist,
passed with 873 and 874 flops a chain. ``flow/scan_reorder.tcl`` walks each
chain from QN to the next SI through buffers and inverters, which it knew by
the names BUF, HB and INV. Behind the clock tree, chain 5 ran from
``u_search.u_feed.newest[14]`` into ``rebuffer2245``, a CKINVDCx14 that
timing repair had used as a data inverter. The walk ended there, the
chain was taken to be 699 flops long, and the reorder moved ``scan_out[5]``'s
buffer onto the last flop that it had reordered (``u_arb.bank_addr[16]``).
The last 175 flops of the chain were left shifting into nothing. Route 5 had
the same walk and no clock inverter on a chain.

A first fix lifted the walk's limit of 64 nets, on the guess that the next
SI lay deep in a buffer tree, and made the reorder stop when its chains do
not hold every scan flop of the design. The rerun stopped at once::

    scan_reorder: the chains hold 13806 flops (873 874 874 874 873 699 874 874 873 874 874 874 874 874 874 874), the design 13981

and the walk's last flop showed the clock inverter. The walks of the scan
stitch, the reorder and the floorplan check now take CKINV cells as
inverters too. The limit stays lifted, since every net is visited once, and
the count check stays. The shift check and the floorplan check on the routed
design are part of ``make checks``.

The sign-off command passed route 6 on every check that ran before the run
was stopped (lock, rebuilt, size, structure, bench, design, crossings,
coverage, equiv, placement, grid, macros, parasitics, electrical, slack,
corners, lvs), since it does not trace scan chains.
