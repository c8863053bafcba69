Layout runs
===========

Every run below started from the flow's own synthesis and ran in
``build/flow/run`` unless a trial folder is named. Setup is at SS and hold at
FF, both in functional mode, from the flow's reports: estimated wires up to
global routing, extracted ones after detailed routing. Sign-off figures are
given where a sign-off run was made. Overflow counts tracks over the global
router's adjusted capacity, and DRC counts the router's own markers, then the
sign-off deck's markers outside the stock classes. Area is the standard-cell
area without fillers. Hold buffers are the cells that hold repair added, in
all stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Hold buffers
     - Commit, folder
   * - First clock tree, 48 engines (``clock_tree_hold.rst``)
     - clock repair
     - +18.0 ps
     - 0
     - 0.0 ps
     -
     -
     - 76,400 cells
     - 8,725
     - 0604197 and working tree
   * - Second clock tree, timed SRAM taps
     - clock repair
     - +18.1 ps
     - 0
     - -0.1 ps
     -
     -
     - 79,821 cells
     - 12,104
     - 0604197 and working tree
   * - Scan chains reordered by clock leaf
     - clock repair
     - +5.4 ps
     - 0
     - +3.4 ps
     -
     -
     - 72,313 cells
     - 4,740
     - 0604197 and working tree
   * - Tree slew aim 75 ps (dropped)
     - clock repair
     - -0.5 ps
     - -0.5 ps
     - +5.0 ps
     -
     -
     - 72,861 cells
     - 5,184
     - 0604197 and working tree, ``build/flow/trial_cts``
   * - Global routing, quarter adjustment (``global_route_congestion.rst``)
     - global route
     - +33.9 ps
     - 0
     - +0.4 ps
     - 120
     -
     - 73,255 cells
     - not recorded
     - 0604197 and working tree
   * - Route 1, 48 engines (``signoff_route1.rst``)
     - sign-off
     - +49.1 ps (sign-off +109.7)
     - 0
     - +5.1 ps (sign-off +12.0, shift -31.3)
     - 1
     - 0, then 133
     - 73,859 cells, 12,188 um2
     - not recorded
     - 0604197 and working tree, ``build/signoff/sicd_route1``
   * - Route 2, 32 engines, shift mode in repair, grid vias in eight rows
     - GDS
     - +33.1 ps
     - 0
     - +2.9 ps (shift +2.9)
     - 4
     - 4
     - 62,263 cells
     - not recorded
     - 75704c6 and working tree
   * - Route 3, banks abutting exactly (``signoff_route3.rst``)
     - sign-off
     - +31.7 ps (sign-off +111.0)
     - 0
     - +4.3 ps (sign-off +10.5 in both modes)
     - 1
     - 0, then 0
     - 60,923 cells, 10,037 um2
     - 5,061
     - 331c6dc and working tree, ``build/signoff/sicd_route3``
   * - Route 4, no hold padding (``hold_padding.rst``, ``signoff_route4.rst``)
     - sign-off, PASS
     - +15.2 ps (sign-off +102.1)
     - 0
     - +3.0 ps (sign-off +8.5 in both modes)
     - 1
     - 0, then 0
     - 59,496 cells, 9,954 um2
     - 3,678
     - 8a56178 (RTL of 2c640d0), ``build/signoff/sicd_route4``
   * - Search rewrite alone (order-free rank, both phases a pass), trial
     - GDS
     - +28.7 ps
     - 0
     - +5.7 ps
     - 3
     - 0
     - 62,698 cells
     - not recorded
     - 7409357, a separate trial checkout
   * - Route 5, RTL with design review rows R19 to R23 (``signoff_route5.rst``)
     - sign-off, FAIL (IR drop, record)
     - +35.5 ps (sign-off +79.4)
     - 0
     - -0.4 ps (sign-off +5.6 in both modes)
     - 2
     - 0, then 0
     - 60,992 cells, 10,309 um2
     - 3,657
     - 136ce73, ``build/signoff/sicd_route5``
   * - M5 core straps every 5.4 um, trial (``ir_channel_straps.rst``)
     - GDS, sign-off IR drop only (1.22%)
     - +61.1 ps
     - 0
     - +5.2 ps
     - 4
     - 0
     - 63,940 cells
     - 6,593
     - cf27306 and the new grid, a separate trial checkout
   * - Route 6, M5 core straps every 5.4 um (``scan_reorder_walk.rst``)
     - GDS; scan check FAIL (chain 5 cut), sign-off stopped
     - +61.1 ps
     - 0
     - +5.2 ps
     - 4
     - 0
     - 63,940 cells
     - 6,593
     - c406e1b, ``build/signoff/sicd_route6`` (stopped)
   * - Route 7, chain walk mended (``signoff_route7.rst``)
     - sign-off, PASS
     - +47.1 ps (sign-off +75.7)
     - 0
     - +4.8 ps (sign-off +10.2 in both modes)
     - 5
     - 0, then 0
     - 64,087 cells, 10,478 um2
     - 6,498
     - c48b62e, ``build/signoff/sicd_route7``
   * - Release run, ``make signoff`` from a clean checkout (``signoff_route7.rst``)
     - sign-off, PASS, own checks pass
     - +47.1 ps (sign-off +75.7)
     - 0
     - +4.8 ps (sign-off +10.2 in both modes)
     - 5
     - 0, then 0
     - 64,087 cells, 10,478 um2
     - 6,498
     - 1937729, a clean clone with an empty build folder
   * - ECO stage on route 7's database, no change (``eco_stage.rst``)
     - GDS, identical to the build without the stage
     - +47.1 ps
     - 0
     - +4.8 ps
     - 5
     - 0
     - 64,087 cells
     - 6,498
     - b3e2f66, a copy of the main build of d2a6963
   * - No repair at global routing, then the ECO stage (``eco_stage.rst``)
     - GDS; sign-off slack and electrical only, PASS (FAIL on slew before the ECO)
     - +36.3 ps (sign-off +68.6)
     - 0
     - +0.2 ps (sign-off +9.2 in both modes)
     - 5
     - 0
     - 63,351 cells
     - 5,778 (all from clock repair)
     - b9ef5b1, ``build/flow/norepair``, ``build/signoff/eco_norepair_slack``
   * - Hand-off SDC and timing reports, route 7 rebuilt (``handoff_sdc.rst``)
     - hand-off views, SDC check pass, sign-off slack and clocks PASS
     - +79.5 ps with the aim off (sign-off +75.7)
     - 0
     - +10.5 ps with the aim off (sign-off +10.2)
     - 5
     - not run
     - 64,087 cells
     - 6,498
     - layout of d2a6963, hand-off from 7cfa9df, ``build/handoff``
   * - Trial A, repair aim at table timing (``clock_structure.rst``)
     - GDS; sign-off slack, clocks and electrical only, FAIL (hold -1.3 ps)
     - +43.1 ps (sign-off +45.0)
     - 0
     - +0.3 ps (sign-off -1.3)
     - 2
     - 0
     - 56,179 cells
     - 723
     - 35c3dbe and working tree, ``build/signoff/aim_slack`` in that tree
   * - Trial B, gates at their sinks and shared branches (dropped)
     - clock repair
     - +23.0 ps
     - 0
     - +4.4 ps
     -
     -
     - 56,728 cells
     - 852
     - 35c3dbe and working tree
   * - Trial C, shared branches, 3 ps hold margin (dropped)
     - GDS
     - +38.4 ps
     - 0
     - +5.5 ps
     - 2
     - 0
     - 58,220 cells
     - 2,772
     - a117ac1 and working tree
   * - Trial D, shared branches (``clock_structure.rst``)
     - GDS; sign-off slack and clocks only, FAIL (hold -4.5 ps)
     - +60.6 ps
     - 0
     - -1.3 ps (sign-off -4.5)
     - 6
     - 0
     - 56,176 cells
     - 658
     - a117ac1, ``build/signoff/final3_slack`` in that tree
   * - Trial E, SDCs read again on the wires
     - GDS
     - +31.6 ps
     - 0
     - -0.8 ps
     - 4
     - 0
     - 56,219 cells
     - 738
     - 077f06c
   * - Route 8, repair at table timing, shared branches, ECO stage (``signoff_route8.rst``)
     - sign-off, PASS
     - +31.6 ps (sign-off +34.3)
     - 0
     - +0.8 ps (sign-off +1.3 in both modes)
     - 4
     - 0, then 0
     - 56,220 cells, 9,920 um2
     - 739
     - e5803cb, ``build/signoff/sicd_route8``
   * - Release 1.0, ``make release`` from a fresh clone (``release_1.0.rst``)
     - sign-off with ``--release``, PASS, own checks pass
     - +31.6 ps (sign-off +34.3)
     - 0
     - +0.8 ps (sign-off +1.3 in both modes)
     - 4
     - 0, then 0
     - 56,220 cells, 9,920 um2
     - 739
     - ec2fdbb, a fresh clone beside the project's folder
   * - Trial A of 1.1: 1.0 RTL, synthesis at high effort, no placement repair buffers (``area_1.1.rst``)
     - global route
     - +30.3 ps
     - 0
     - +3.2 ps
     - 0
     -
     - 54,923 cells
     - 789
     - 1.0 RTL with working tree, ``/var/cache/sicd-exp-a``
   * - Trial B of 1.1: trial A with scan enable leaves of 48
     - global route
     - +19.0 ps
     - 0
     - +4.6 ps
     - 1
     -
     - 55,705 cells
     - 1,621
     - 1.0 RTL with working tree, ``/var/cache/sicd-exp-a``
   * - Trial of the merged 1.1 RTL in the 1.0 outline
     - global route
     - +26.9 ps
     - 0
     - -0.0 ps
     - 0
     -
     - 50,768 cells
     - 635 after clock repair
     - 25e9a7c, a trial folder
   * - Route 1 of 1.1, new outline (``signoff_route9.rst``)
     - sign-off, FAIL: IR drop 3.07% at the re-encoded RAM (seven VDD straps)
     - +37.3 ps (sign-off +42.9)
     - 0
     - +2.8 ps (sign-off +2.6)
     - 0
     - 0, then 0
     - 50,624 cells, 8,855 um2
     - 1,051
     - 7d9f62e, ``/var/cache/sicd-b11``
   * - Trial 2 of 1.1: shared-branch setup floor 5 ps
     - global route
     - +26.7 ps
     - 0
     - +5.0 ps
     - 0
     -
     - 50,621 cells
     - 1,040 after clock repair
     - 7d9f62e with working tree, a trial folder
   * - Route 9, release 1.1 (``signoff_route9.rst``)
     - sign-off, 28 passed, gatesim open (power-up beat of the locked testbench)
     - +33.1 ps (sign-off +39.1)
     - 0
     - +0.7 ps after the second ECO round (sign-off +2.2)
     - 0
     - 0, then 0
     - 49,821 cells, 8,798 um2
     - 411
     - 6d75298, ``build/flow/run``
   * - Release 1.1, ``make release`` from a fresh clone (``release_1.1.rst``)
     - sign-off with ``--release``, FAIL on the open gatesim item, 29 passed; own checks pass but the hand-off SDC check
     - +33.1 ps (sign-off +39.1)
     - 0
     - +0.7 ps (sign-off +2.2)
     - 0
     - 0, then 0
     - 49,821 cells, 8,798 um2
     - 411
     - 79e5782, a fresh clone beside the project's folder
   * - Hand-off SDC of route 9 taken in OpenROAD (``handoff_sdc.rst``)
     - hand-off views, SDC check pass (0.001 ps at most), rebuilt check PASS
     - +33.1 ps with the aim off
     - 0
     - +1.4 ps under the standalone SDC
     - 0
     - not run
     - 49,821 cells, 8,798 um2
     - 411
     - layout of 6d75298, hand-off from 134f3a9, ``build/handoff``
   * - Route 9 with the corrected testbench (``signoff_route9.rst``, Release 1.2)
     - sign-off PASS, 31 passed
     - +33.1 ps (sign-off +39.1)
     - 0
     - +0.7 ps (sign-off +2.2)
     - 0
     - 0, then 0
     - 49,821 cells, 8,798 um2
     - 411
     - layout of 6d75298 from ``build/flow/run``, sign-off on 6cf5c36
   * - ECO 1 on route 9, skipped windows (``eco1_stage.rst``)
     - sign-off of the ECO configuration, 30 passed, then the record
     - +12.0 ps (sign-off +24.9)
     - 0
     - +0.8 ps (sign-off +2.2)
     - 0
     - 0, then 0
     - 50,145 cells, 8,827 um2
     - 411
     - 9af4b8a, ``build/eco1/run``
   * - Release 1.2, ``make release`` from a fresh clone (``release_1.2.rst``)
     - route 9 SIGNOFF PASS with ``--release``; ECO 1 killed for lack of memory beside it, then SIGNOFF PASS with ``--release`` alone; own checks pass on both
     - +33.1 ps and +12.0 ps (sign-off +39.1 and +24.9)
     - 0
     - +0.7 and +0.8 ps (sign-off +2.2 on both)
     - 0
     - 0, then 0
     - 49,821 and 50,145 cells
     - 411
     - 5116806, a fresh clone beside the project's folder
   * - Folded RTL, no spares, pin placer's pins (``signoff_route10.rst``)
     - final reports
     - +26.4 ps
     - 0
     - 0.0 ps
     - 0
     - 0
     - 49,590 cells
     - 563
     - b6b467d, ``build/flow/run``
   * - Spares, 84 clusters, pin placer's pins (trial)
     - clock repair
     - +18.4 ps
     - 0
     - +4.4 ps
     - 0
     -
     - 50,131 and 1,680 spare cells
     - 828 after the tree
     - working tree over 743d857, ``build/flow/run_sp``
   * - Trial 1 of route 10, 84 clusters, pins from release 1.2's abstract
     - final reports
     - +38.3 ps
     - 0
     - +2.9 ps
     - 0
     - 0
     - 50,467 and 1,680 spare cells
     - 1,088
     - 241b6be, ``build/flow/run``
   * - Route 10, 97 clusters, tie nets named after their cells
     - sign-off stopped at the netlist reader (``rtl``, ``structure``, ``crossings``)
     - +40.8 ps
     - 0
     - +0.3 ps
     - 0
     - 0
     - 49,587 and 1,940 spare cells
     - 577
     - 7cd4d64, ``build/flow/run``
   * - Route 10 (``signoff_route10.rst``)
     - sign-off PASS, 30 passed, record written
     - +40.8 ps (sign-off +45.6)
     - 0
     - +0.3 ps (sign-off +0.85)
     - 0
     - 0, then 0
     - 51,527 cells (49,587 and 1,940 spare), 8,970 um2
     - 577
     - e1bd395, ``build/flow/run``
   * - Release 1.3, ``make release`` from a fresh clone (``release_1.3.rst``)
     - SIGNOFF PASS with ``--release``, 31 passed; own checks pass
     - +40.8 ps (sign-off +45.6)
     - 0
     - +0.3 ps (sign-off +0.85)
     - 0
     - 0, then 0
     - 51,527 cells (49,587 and 1,940 spare), 8,970 um2
     - 577
     - 46dcc60, a fresh clone beside the project's folder
   * - Release 1.4, ``make release`` from a fresh clone (``release_1.4.rst``)
     - SIGNOFF PASS with ``--release``, 31 passed; own checks pass
     - +40.8 ps (sign-off +45.6)
     - 0
     - +0.3 ps (sign-off +0.85)
     - 0
     - 0, then 0
     - 51,527 cells (49,587 and 1,940 spare), 8,970 um2
     - 577
     - 61c4e50, a fresh clone beside the project's folder
   * - ECO 2, metal-only on route 10, test patch, first build (``eco2_stage.rst``)
     - sign-off FAIL on the goals cells_added 9 and cells_removed 9 (renamed spares) and the record
     - +40.8 ps (sign-off +45.6)
     - 0
     - +0.4 ps
     - -
     - 0, then 0
     - 51,527 cells (49,596 and 1,931 spare, 9 used)
     - 577
     - working tree over 6b0cb75, ``build/eco2/run``
   * - ECO 2, metal-only on route 10, test patch (``eco2_stage.rst``)
     - SIGNOFF PASS, 29 passed, record written; 0 cells added, removed, resized, moved; 32 nets rerouted
     - +40.8 ps (sign-off +45.6)
     - 0
     - +0.4 ps (sign-off +1.1)
     - -
     - 0, then 0
     - 51,527 cells (49,596 and 1,931 spare, 9 used), 8,970 um2
     - 577
     - 3feaf71, a clean checkout beside the project's folder, ``build/eco2/run``
   * - Release 1.5 attempt 1: SRAM gates, arbiter registers, 2.5 ps hold aim at the tree and global routing (``power_route11.rst``)
     - final, ``--only power`` on both runs
     - +37.2 ps
     - 0
     - +9.1 ps
     - 1
     - 0
     - 52,670 and 1,940 spare cells
     - 3,103
     - working tree over c0890a4, ``build/flow/run``
   * - Release 1.5 attempt 2: held request, gate over the search, ICGx3 SRAM gates, hold aim only after routing (``power_route11.rst``)
     - final, ``--only power`` on both runs
     - +8.6 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 51,484 and 1,940 spare cells
     - 2,035
     - working tree over c0890a4, ``build/flow/run``, six threads
   * - Release 1.5 RVT trial on attempt 1's inputs (``power_route11.rst``)
     - final, ``--only power`` on both runs, ``--only timing`` PASS
     - +13.1 ps (sign-off +19.0)
     - 0
     - +10.7 ps (sign-off +10.1)
     - 1
     - 0
     - 51,766 and 1,940 spare cells
     - 2,694
     - working tree over c0890a4, a copy of the build
   * - Route 11 (``signoff_route11.rst``)
     - SIGNOFF PASS, 30 passed, record written
     - +11.0 ps (sign-off +17.4)
     - 0
     - +4.4 ps (sign-off +4.3)
     - 1
     - 0, then 0
     - 51,871 cells (49,931 and 1,940 spare), 9,021 um2
     - 685
     - a033e7e, ``build/flow/run``
   * - ECO 2, metal-only on route 11, test patch (``eco2_stage.rst``)
     - SIGNOFF PASS, 29 passed, record written; 0 cells added, removed, resized, moved; 33 nets rerouted
     - +11.0 ps (sign-off +17.4)
     - 0
     - +4.4 ps (sign-off +4.3)
     - -
     - 0, then 0
     - 51,871 cells (49,941 and 1,930 spare, 10 used), 9,021 um2
     - 685
     - 7ab4cbf, ``build/eco2/run``
   * - Release 1.5, ``make release`` from a fresh clone (``release_1.5.rst``)
     - SIGNOFF PASS with ``--release``, 31 passed; own checks pass; route 11 rebuilt byte for byte
     - +11.0 ps (sign-off +17.4)
     - 0
     - +4.4 ps (sign-off +4.3)
     - 1
     - 0, then 0
     - 51,871 cells (49,931 and 1,940 spare), 9,021 um2
     - 685
     - a84d7cf, a fresh clone beside the project's folder
   * - Route 12, first layout, the four repairs on route 11's flow (``signoff_route12.rst``)
     - final; sign-off without the function checks, every layout check PASS
     - +12.1 ps (sign-off +14.2)
     - 0
     - +2.6 ps (sign-off +5.4)
     - 0
     - 0, then 0
     - 51,278 cells (49,338 and 1,940 spare), 8,829 um2
     - 1,083
     - 23b8e14, ``build/flow/run``
   * - Route 12 trial, a header's epoch copied while it waits in the output register (``signoff_route12.rst``)
     - clock tree, stopped: u_bank4's SRAM clocked 10.0 ps after the registers' mean at FF
     - +45.5 ps (placement)
     - 0
     - -14.5 ps (placement)
     - 0
     - -
     - 47,964 cells at placement
     - -
     - working tree over 2ed6835, ``build/flow/run``
   * - Route 12 (``signoff_route12.rst``)
     - SIGNOFF PASS, 30 passed, record written
     - +13.1 ps (sign-off +19.4)
     - 0
     - +3.7 ps (sign-off +4.7)
     - 0
     - 0, then 0
     - 50,597 cells (48,657 and 1,940 spare), 8,772 um2
     - 447
     - d940e1a (layout from 73ffdf1's RTL), ``build/flow/run``
