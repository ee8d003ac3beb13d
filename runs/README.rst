Runs
====

Runs of the physical flow at SS (0.63 V, 100 C), 943 ps. WNS and TNS are setup at SS from the
flow's own session of the stage named; up to placement the clocks are ideal and hold is not
repaired, and from the clock tree on hold is the worst of SS and FF. Overflow is from global
routing, and DRC is the detailed router's own count of violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - tile, first synthesis (RVT gate not loaded)
     - synthesis, failed
     -
     -
     -
     -
     -
     -
     - tile_synthesis_rvt_gate.rst
   * - tile at 16, 20 and 27 lanes
     - synthesis
     -
     -
     -
     -
     -
     - 2,153, 2,519 and 2,881 um2 of cells
     - lane_count.rst
   * - tile, 20 lanes
     - placement
     - -5.06 ps
     - -7.67 ps
     - -9.48 ps
     -
     -
     - 2,678 um2 in 70.2 um square
     - tile_placement.rst
   * - tile, 27 lanes
     - placement
     - -4.36 ps
     - -12.03 ps
     - -9.49 ps
     -
     -
     - 3,064 um2 in 74.79 um square
     - tile_placement.rst
   * - top, first grid (no M6)
     - power grid, failed
     -
     -
     -
     -
     -
     -
     - array_pdn_channels.rst
   * - top, scan ports false in func
     - global route
     - -3.74 ps
     - -9.69 ps
     - -8.48 ps
     - 0
     -
     - 337.8 by 354.2 um die
     - array_placement.rst
   * - top, current
     - global route
     - -5.33 ps
     - -14.01 ps
     - -8.58 ps
     - 0
     -
     - 337.8 by 354.2 um die
     - array_placement.rst
   * - tile, clock tree and repair
     - clock tree
     - -1.83 ps
     - -3.61 ps
     - 3.06 ps
     -
     -
     - 3,343 um2
     - tile_route.rst
   * - tile, global route and repair
     - global route
     - -0.46 ps
     - -0.46 ps
     - 5.00 ps
     - 0
     -
     - 3,352 um2
     - tile_route.rst
   * - tile, routed, filled, extracted
     - GDS and views
     - 6.88 ps
     - 0
     - 0.39 ps
     - 0
     - 0
     - 3,352 um2 in 74.79 um square
     - tile_route.rst
   * - tile, sign-off of timing and layout
     - check
     - 6.9 ps
     -
     - -0.8 ps (func), -37.8 ps (shift)
     -
     -
     -
     - tile_signoff.rst
   * - tile, netlists of three stages in the bench
     - check, failed
     -
     -
     -
     -
     -
     -
     - tile_signoff.rst
   * - floorplan check, bad database
     - check
     -
     -
     -
     -
     -
     -
     - check_floorplan_bad_input.rst
   * - early sign-off, both levels
     - check
     -
     -
     -
     -
     -
     -
     - signoff_early.rst
   * - IR estimate, both levels
     - analysis
     -
     -
     -
     -
     -
     -
     - ir_estimate.rst
   * - tile, stitching only, before and after the tie-net fix
     - gatesim on the stitched database
     -
     -
     -
     -
     -
     -
     - scan_stitch_netlist.rst
   * - tile, rebuilt with the stitching fix
     - GDS and views
     - +6.88 ps
     - 0
     - 0.39 ps SS, 3.01 ps FF
     - 0
     - 0
     - 3,352 um2 of cells, 64%
     - scan_stitch_netlist.rst
   * - tile, scan_en at 600 ps in the flow (stopped)
     - placement
     - -74.5 ps
     - -46,461 ps
     - -9.49 ps
     -
     -
     - 3,075 um2
     - tile_scan_ports.rst
   * - tile, buffered scan ports and scan_en tree
     - clock tree
     - +0.14 ps
     - 0
     - 7.86 ps
     -
     -
     - 3,391 um2
     - tile_scan_ports.rst
   * - tile, same
     - global route
     - -6.14 ps
     - -19.33 ps
     - 16.49 ps
     - 0
     -
     - 3,491 um2
     - tile_scan_ports.rst
   * - tile, same (commit fab6980)
     - GDS and views
     - +5.15 ps
     - 0
     - 3.32 ps
     - 0
     - 0
     - 3,491 um2 in 74.79 um square (66%)
     - tile_scan_ports.rst
   * - tile, whole sign-off, runs 1 to 3
     - check
     - +5.2 ps
     -
     - 0.4 ps
     -
     - DRC pass
     - 3,468 um2 of cells
     - tile_signoff_whole.rst
   * - floorplan check on bad databases (outline, Vt, offsets)
     - check
     -
     -
     -
     -
     -
     -
     - check_floorplan_bad_input.rst
   * - top, first routed (rebuilt at commit 45cf235)
     - GDS
     - -155.67 ps
     - -3,342 ps
     - -32.92 ps FF
     - 0
     - 0
     - 337.8 by 354.2 um die
     - array_route.rst
   * - top, whole sign-off, runs 1 and 2
     - check, failed
     - -155.7 ps
     -
     - -32.0 ps FF
     -
     - DRC pass
     -
     - array_signoff_whole.rst
   * - top, second pass, placement (commit b1b2522)
     - placement
     - -29.92 ps
     - -108.31 ps
     - -23.07 ps
     -
     -
     - design area 91,314 um2 with the tiles, 77%
     - array_route.rst
   * - top, second pass, tree and global route
     - global route
     - -101.55 ps
     - -2,015 ps
     - -40.60 ps FF
     - 0
     -
     - design area 91,612 um2, 78%
     - array_route.rst
   * - top, second pass, routed, first ECO round (commit bcdd1fe)
     - GDS
     - -103.82 ps
     - -1,431 ps
     - -12.93 ps FF
     - 0
     - 0
     - design area 91,709 um2, 78%
     - array_route.rst
   * - top, whole sign-off, run 3
     - check, failed
     - -103.8 ps
     -
     - -12.9 ps FF
     -
     - DRC pass
     - 2,103 um2 of the top's own cells
     - array_signoff_whole.rst
   * - top, second ECO round (commit 2ef2513)
     - GDS
     - -67.73 ps
     - -1,055 ps
     - 7.87 ps FF
     - 0
     - 0
     - design area 91,713 um2, 78%
     - array_route.rst
   * - top, whole sign-off, run 4
     - check, open
     - -67.7 ps
     -
     - +4.2 ps
     -
     - DRC pass
     - 2,108 um2 of the top's own cells
     - array_signoff_whole.rst
   * - top, third pass, first placement of the output stage change
     - placement
     - -37.07 ps
     - -172.88 ps
     - -22.74 ps
     -
     -
     - design area 91,621 um2, 78%
     - rtl_output_stage.rst
   * - top, third pass, synthesis without the generic ABC pass (commit b23e4f6)
     - placement
     - +55.90 ps
     - 0
     - -23.20 ps
     -
     -
     - design area 91,399 um2, 77%
     - array_output_path.rst
   * - top, third pass, tree and global route (commit 3babe9e)
     - global route
     - -19.00 ps
     - -76.49 ps
     - -40.69 ps FF
     - 0
     -
     - design area 91,687 um2, 78%
     - array_output_path.rst
   * - top, third pass, routed, first ECO run (commit 3babe9e)
     - GDS
     - +2.20 ps
     - 0
     - +0.09 ps FF
     - 0
     - 0
     - design area 91,835 um2, 78%
     - array_eco_stage.rst
   * - top, sign-off timing group on that build
     - check, failed
     - +2.2 ps
     -
     - +5.8 ps
     -
     -
     -
     - array_eco_stage.rst
   * - top, third pass, routed, second ECO run (commit 1672170)
     - GDS
     - +3.78 ps
     - 0
     - +5.34 ps FF
     - 0
     - 0
     - design area 91,859 um2, 78%
     - array_eco_stage.rst
   * - top, whole sign-off, run 5
     - check, failed
     - +3.8 ps
     -
     - +5.8 ps
     -
     - DRC pass
     - 2,253 um2 of the top's own cells
     - array_signoff_whole.rst
   * - tile, whole sign-off, run 5 (commit e7bc854)
     - check
     - +5.2 ps
     -
     - 0.4 ps
     -
     - DRC pass
     - 3,468 um2 of cells
     - tile_signoff_whole.rst
   * - make signoff in a clean clone
     - check
     -
     -
     -
     -
     -
     -
     - make_signoff.rst
   * - top, third pass, third ECO run (commit e4d7b22)
     - GDS
     - +8.01 ps
     - 0
     - +3.84 ps FF
     - 0
     - 0
     -
     - array_eco_stage.rst
   * - top, whole sign-off, run 6
     - check, failed
     - +8.0 ps
     -
     - +3.8 ps
     -
     - DRC pass
     - 2,224 um2 of the top's own cells
     - array_signoff_whole.rst
   * - top, third pass, fourth ECO run (commit b1e592e)
     - GDS
     - +9.38 ps
     - 0
     - +5.30 ps FF
     - 0
     - 0
     -
     - array_eco_stage.rst
   * - top, whole sign-off, run 7
     - check, failed
     - +9.4 ps
     -
     - +5.3 ps
     -
     - DRC pass
     - 2,227 um2 of the top's own cells
     - array_signoff_whole.rst
   * - make signoff in a clean clone at 604c63d, once
     - check
     -
     -
     -
     -
     - DRC pass
     - tile SIGNOFF PASS, top SIGNOFF OPEN
     - make_signoff.rst
   * - top, third pass, fifth ECO run (commit 19940ab, the build of 356c536)
     - GDS
     - +6.35 ps
     - 0
     - +7.17 ps FF
     - 0
     - 0
     -
     - array_eco_stage.rst
   * - top, release run (run 8), 356c536
     - check
     - +6.4 ps
     -
     - +7.5 ps
     -
     - DRC pass
     - 2,232 um2 of the top's own cells; SIGNOFF PASS
     - array_signoff_whole.rst
   * - tile, release run, 356c536
     - check
     - +5.2 ps
     -
     - +0.4 ps
     -
     - DRC pass
     - SIGNOFF PASS
     - release_1_0.rst
   * - make signoff in a clean clone at 356c536, once
     - check
     - +6.4 ps
     -
     - +7.5 ps
     -
     - DRC pass
     - tile and top SIGNOFF PASS, own checks pass
     - make_signoff.rst

   * - ECO 1 stage, runs 1 to 5 (release 1.1)
     - ECO route, failed
     - -149.08 ps (run 2) to +5.39 ps (run 5)
     -
     - -40.50 ps (run 2) to -9.72 ps (run 5)
     - 0
     - 0
     - each run's cause and fix in the record
     - eco1_stage.rst
   * - ECO 1 stage, run 6
     - ECO route and final stage
     - +3.21 ps
     - 0
     - +1.90 ps
     - 0
     - 0
     - 531 cells added, 718 nets routed
     - eco1_stage.rst
   * - ECO 1 stage, run 7 (release 1.1)
     - ECO route and final stage
     - +4.99 ps
     - 0
     - 0.00 ps
     - 0
     - 0
     - 540 cells added, 727 nets routed
     - eco1_stage.rst
   * - ECO 1 sign-off, run 1 (database of ECO run 6)
     - check
     - +3.2 ps
     -
     - +1.9 ps
     -
     - DRC pass
     - SIGNOFF FAIL: clock slew at TT 83.8 ps on the 32 new registers, no record row
     - eco1_signoff.rst
   * - ECO 1 sign-off, run 2 (database of ECO run 7)
     - check
     - +5.0 ps
     -
     - +0.005 ps
     -
     - DRC pass
     - SIGNOFF PASS, 31 checks
     - eco1_signoff.rst
   * - ECO 1 release run (database of ECO run 7)
     - check
     - +5.0 ps
     -
     - +0.005 ps
     -
     - DRC pass
     - SIGNOFF PASS, 32 checks
     - release_1_1.rst
   * - make signoff in a clean clone at 5a96e22 (release 1.1 as first tagged)
     - check, failed, stopped
     - +5.0 ps (ECO)
     -
     - +0.005 ps (ECO)
     -
     - DRC pass
     - tile and 1.0 top SIGNOFF PASS with their own checks; ECO SIGNOFF FAIL on nine checks
       (bench patch never applied by the target); every database equal to the working tree's
     - make_signoff.rst
   * - make signoff in the same clone at 5295931 (release 1.1)
     - check
     - +5.0 ps (ECO)
     -
     - +0.005 ps (ECO)
     -
     - DRC pass
     - tile, 1.0 top and ECO SIGNOFF PASS, every own check passes
     - make_signoff.rst

   * - release 2.0 tile, spine runs 1 to 3 and leakage step
     - GDS, whole sign-off
     - +5.7 ps
     -
     - +12.0 ps
     -
     - 0
     - SIGNOFF PASS, 27 checks, 3.3386 mW
     - tile_clock_2_0.rst, tile_leakage_2_0.rst
   * - release 2.0 top, attempt 1 (tree nets on M4 to M7; tile views without the RVT logic)
     - GDS
     - +10.1 ps
     -
     - +8.1 ps
     - 0
     - 0
     - tile pins spread 20.4 ps at SS; not signed off
     - array_clock_2_0.rst, array_leakage_2_0.rst
   * - release 2.0 top, 44af200 (clock nets on M5 to M7, corrected tile views)
     - ECO stage
     - +13.3 ps
     -
     - +4.9 ps
     - 0
     - 0
     - tile pins spread 28.7 ps at SS after routing, 30.1 ps after the ECO stage
     - array_clock_2_0.rst
   * - release 2.0 top, 7655c8d (clock trim stage)
     - GDS
     - +11.2 ps
     -
     - +8.1 ps
     - 0
     - 0
     - tile pins spread 13.1 ps (SS) and 16.6 ps (FF); top sign-off run 1 of 2.0
     - array_clock_2_0.rst, array_leakage_2_0.rst, array_signoff_2_0.rst
   * - development, a buffer beside each tile pin, with the trim
     - trim stage, stopped
     -
     -
     -
     - 0
     - 0
     - tile pins spread 30.6 ps at SS after routing, 10.1 ps (SS) and 14.0 ps (FF) after its trim (seven swaps); not adopted
     - array_clock_2_0.rst
   * - release 2.0 top after the AXI reset mend, 9c485a9 (ECO stage to leakage step)
     - GDS, sign-off stopped
     - -1.49 ps
     -
     - +8.0 ps
     - 0
     - 624 (ECO stage)
     - router markers no iteration changed; tile pins 6.5 ps (SS) and 10.3 ps (FF) after the trim
     - array_axi_reset_2_0.rst
   * - the same, with the closing stage (b067067)
     - GDS, whole sign-off
     - +8.60 ps
     -
     - +7.71 ps
     - 0
     - 0
     - 283 nets routed again; top sign-off run 2 of 2.0; views measured again (30c55d2) and run 3 of 2.0 in one ``make signoff``, every step passed
     - array_axi_reset_2_0.rst

.. image:: signal_array_placed.png
   :width: 300

The placed top: sixteen tiles, the west and south strips, and the channels above each row,
with the M7 to M9 grid drawn over them.

.. image:: signal_tile_routed.png
   :width: 300

The routed tile, 74.79 um square, with the M6 supply straps drawn across it.
