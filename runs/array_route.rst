Top from placement to GDS
=========================

The first pass of the top (``signal_array``) from placement to GDS, with the views of the
signed-off tile. Stages and their scripts are in the physical design document, sections Top
clock trees and Routing. This record gives what each trial showed and what followed.

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What the run showed
     - Fix
   * - the builder's own tree over tiles, gates and registers
     - the top's registers clocked from 310 to 694 ps, 500 ps apart, because the clock gates
       sat on the builder's macro trunk with no insertion delay
     - two sessions: the top's own tree with the tiles cut off, then the tiles' tree from a
       root at the port; delay buffers balance the groups
   * - the tiles' tree built in the same session
     - CTS-0065 (normalized values out of range) on the second ``clock_tree_synthesis``
     - a second session, started by the stage itself
   * - ``axi_clk`` balanced to ``clk`` at SS
     - 123 ps apart at FF, hold -59 ps from ``u_axi_slave.write_data`` to ``u_cfg_bus.stage_data``
     - balanced at FF (the hand-off has 600 ps of setup slack at SS)
   * - one hold pass after the tree
     - RSZ-0064, -53 ps left on the west edge's input registers; a second pass cleared them
       (636 buffers) on the trial
     - two passes
   * - the top row's adder as placed
     - -150.5 ps after the tree: part of the cone sat in the channel of row 2, 80 um away
     - the row's cone is moved back into its channel before the tree (143 of 715 cells in
       row 3); an inclusive region was tried first and failed legalization (DPL-0036)
   * - port buffers held dont_touch through the placer
     - RSZ-3006 in the placer's own repair
     - buffers put back after each repair instead
   * - repair at global route on global-route parasitics
     - after 10 minutes the second hold pass was still in the router's
       ``updateDirtyRoutes`` (seen with gdb)
     - repair on placement parasitics, then a whole global route

Results
-------

From the flow's own sessions of the build after commit 1c104d2 (SS for setup, hold the worse
of SS and FF; the groups' clock arrival from ``6_cts_skew.rpt``):

.. code-block:: text

   before balancing: gated registers 420.7 ps (1404), ungated 422.2 ps (368)
   before balancing: top registers 421.0 ps, tile flops 540.5 ps (pins plus 193.7 ps)
   after 5 delay buffers at the clk root: top registers 544.2 ps, tile flops 540.0 ps
   hand-off at FF before balancing: clk 347.7 ps, axi_clk 71.1 ps
   hand-off after 20 delay buffers at the axi_clk root: clk 347.7 ps, axi_clk 351.6 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold SS, FF
     - Overflow
     - Router violations
   * - placement, ideal clocks
     - -32.09 ps
     - -115.15 ps
     - -23.07 ps
     -
     -
   * - clock trees, repaired (1,595 hold buffers)
     - -22.38 ps
     - -69.92 ps
     - 5.47, -1.59 ps
     -
     -
   * - global route, repaired on placement parasitics, timed on the global routes
     - -149.61 ps
     - -2,865 ps
     - -13.61, -49.71 ps
     - 0
     -
   * - routed, filled, extracted (first routed top)
     - -155.67 ps
     - -3,342 ps
     - -23.81, -32.92 ps
     - 0
     - 0

At global route the worst setup paths run from ``u_input.vector_id[0]`` through the class
table to ``vec_class`` of the broadcast registers of rows 2 and 3 (-149.6 ps), and the worst
hold paths end on the tiles' input pins (-49.7 ps at FF, from the broadcast and configuration
registers). Repair on placement parasitics did not see either: its estimate of the long wires
to the upper rows is short of the global routes'. Both need an ECO on the routed top, on
extracted parasitics.

Detailed routing converged to 0 violations (4,440 after the first pass). Global routing used
at most 18% of any layer and left no overflow. The GDS merges the tile's GDS for the sixteen
instances (``[INFO] All LEF cells have matching GDS/OAS cells``). After routing, setup at SS
is -155.7 ps on the class table path and hold at FF -32.9 ps on the tiles' inputs, as the
global routes predicted. Sign-off of this build is run 1 in array_signoff_whole.rst.

.. image:: signal_array_routed.png
   :width: 300

The first routed top: sixteen tiles with the M7 straps over them, the west and south strips
and the channels.

Second pass
-----------

Run 2 of the top's sign-off (array_signoff_whole.rst) left setup on the class table's read,
``scan_out`` in the functional mode, hold into the tiles' inputs, slews, clock slew, port skew,
the static drop on VDD, and the equivalence and RTL checks on the rewired tile scan inputs. The
second pass rebuilt the top from its power grid with the changes below (commits 7c57721 to
559f55a); the physical design document gives each in full.

.. list-table::
   :header-rows: 1

   * - Trial
     - What the run showed
     - Fix
   * - run 2's grid, tiles' halo 1.08 um above and below
     - each channel's lowest rail (VDD) had one via stack, at its west end; 72 mV (11.48%)
       of drop along those rails in run 2
     - halo 0.9 um: 55 via stacks on each such rail
   * - class table registers and read moved into the west strip alone
     - -107 ps at placement: the placer's buffers on the index nets still served the table's
       old place, 140 um south
     - those buffers taken out, the index and write decode moved with the table
   * - the same, with the index nets left to repair_design
     - -133 ps at placement: each index bit became a chain of 15 buffers
     - trees by location on every table net of more than 16 loads, a BUFx8 at each index
       register
   * - table at half density, broadcast registers where the placer put them
     - global route still overflowing after 50 congestion iterations: the table's corner of the
       west strip, and the buses from the input registers across column 0's tiles to the
       broadcast registers, which sat in the channels of rows 1 (for row 0) and 2 (for row 3)
     - table at a quarter's density; each row's broadcast registers at the west end of its
       channel
   * - configuration row registers at the east end of their channels
     - the AXI domain's reset reached the write enables of rows 2 and 3 66 ps late at placement
     - the row copies of the configuration bus at the west end too, with the gates that feed
       only them
   * - second global route after repair, as before
     - GRT-0116: 506 overflow on M6 in three GCells of the table's corner (555 repair cells)
     - that pass leaves small overflow to the detailed router
   * - table cells scaled linearly from their placed extent
     - the 512 registers in 20 of the target's 74 um; global routing detoured the read's nets
       (87 fF, -3,253 ps on the AXI read before repair)
     - each cell placed by its rank in x and in y
   * - shares cut from one serpentine of the top's flops; the output block where the placer
       put it
     - on global-route parasitics, chain 0's ``scan_out`` in func -152 ps (its share wholly in
       the north, 350 um from its port) and the array sum to the score registers -106 ps (the
       adder across tile r1_c1)
     - the top's flops dealt north to south over the 16 chains, the southernmost ending them;
       the output block moved into the west strip
   * - shares split by tile column
     - placement stopped on an empty share: the top's flops now sit in the west strip and at
       the channels' west ends
     - dealt over all 16 chains instead
   * - the output block (array sum, score registers) moved into the west strip
     - the row sums to the array sum -293 ps on global-route parasitics, -181 ps after the
       tree: the array sum's gated branch 126 ps before the row sums' branches, and the
       adder's inputs from all four channels
     - left where the placer puts it; the ECO stage repairs setup on extracted parasitics

Second pass, results
~~~~~~~~~~~~~~~~~~~~

From the flow's own sessions of the build of commit bcdd1fe (placement to routing of commit
b1b2522, whose placement, tree and routing scripts are the same), SS for setup, hold the worse
of SS and FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold SS, FF
     - Overflow
     - Router violations
   * - placement, ideal clocks
     - -29.92 ps
     - -108.31 ps
     - -23.07 ps
     -
     -
   * - clock trees, repaired
     - -22.51 ps
     - -81.90 ps
     - 5.55, 5.01 ps
     -
     -
   * - global route, repaired on placement parasitics, timed on the global routes
     - -101.55 ps
     - -2,015 ps
     - -6.33, -40.60 ps
     - 0, 0
     -
   * - routed, extracted (ECO stage's start)
     - -138.52 ps
     -
     - -41.58, -33.62 ps
     -
     - 0

The tree's balancing (6_cts_skew.rpt): gated registers 435.5 ps and free ones 452.3 ps before
balancing, one delay buffer at the gates' branch; top registers 560.1 ps against the tiles'
flops 557.3 ps after 4 delay buffers at the clk root; ``axi_clk`` 337.5 ps against ``clk``
341.7 ps at the hand-off at FF after 19. Global routing converged in both passes (14
congestion iterations in all, against 45 and a stop for the first placement of this pass),
and detailed routing took 46 minutes on 8 threads to 0 violations. On the routed top 132 pins
are over the slew limit, and the ECO's setup repair starts from the path into
``u_score_out.score_value[10]`` (-119.6 ps after its slew repair; run 2's array sum to score
registers path), 75 endpoints in all.

The second ECO round (commit 2ef2513) ran the first round's script on its routed database: 56
cells added, 51 resized or moved, 214 nets routed again, 0 router violations. After it, the
final stage's extraction reads setup -67.73 ps at SS (the score registers, and -57.4 ps from the
row sums into the array sum), hold +10.32 ps at SS and +7.87 ps at FF. Sign-off of that build is
run 4 in array_signoff_whole.rst.
