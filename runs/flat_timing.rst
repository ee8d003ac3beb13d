Flat timing of the placed array
===============================

The top is timed in sign-off against the tile's Liberty views, so each level is held to its own
side of the port budgets and no path is timed whole across a tile's edge. ``make flat-timing``
times the array flat instead. ``scripts/flat_timing.tcl`` reads the tile and top netlists in
OpenSTA, links the sixteen tiles as netlists, reads the top's SPEF and the tile's SPEF under
each instance (``read_spef -path``), reads the top SDC of the mode and reports the worst setup
and hold slack against 0, over all paths and over the paths that cross a tile's pins. Each mode
(``func``, ``shift``) and corner (SS, FF) is a session of its own, and the check fails on any
negative slack or on anything it cannot read.

There is no routed database yet. This run is therefore on the placed databases, with wire
parasitics that openroad estimated from placement (``estimate_parasitics -placement``, written
as SPEF), with ideal clocks because no tree is built, and before any hold repair. Its figures
are estimates of the placed state, not sign-off figures. Once ``final.odb`` exists the target
takes it, propagates the clocks and needs the extracted SPEF of each level (``TILE_SPEF``,
``ARRAY_SPEF``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, worst
     - Setup, across a tile edge
     - Hold, worst
     - Hold, across a tile edge
   * - func, SS
     - -5.3 ps
     - 281.0 ps
     - -5.3 ps
     - 74.5 ps
   * - func, FF
     - 204.2 ps
     - 457.8 ps
     - -8.6 ps
     - 33.6 ps
   * - shift, SS
     - -292.5 ps
     - -292.5 ps
     - -5.3 ps
     - 74.5 ps
   * - shift, FF
     - 807.4 ps
     - 807.4 ps
     - -14.8 ps
     - 33.6 ps

``FLAT TIMING FAIL``. The four sessions took 9 minutes, one at a time, at 384,149 instances.
Every net with a load is annotated except the stray ``scan_out`` drivers described in the scan
shift record (81 drivers partly annotated, 24 dangling buffers not at all).

Causes
------

The functional setup miss at SS is the top's own row adder
(``g_row[3].u_row_sum.returned[3][1]`` to ``row_sum[21]``), the same -5.3 ps as the top's
placement report. The hold misses are input ports with a minimum delay of 0 straight into their
registers (``feat_data[21]`` to ``u_input.vector_data[21]``, -8.6 ps at FF) and, in shift,
``scan_en`` into the SE pins of the ``axi_clk`` registers, which pay the 28 ps hold uncertainty
between the clocks (-14.8 ps at FF). Hold has not been repaired at placement, and paths across
the tiles' edges hold by 33.6 ps or more.

The shift setup miss at SS comes from the way ``scan_en`` is distributed:

.. code-block:: text

   1600.00 1600.00 v input external delay
     34.76 1634.76 v scan_en (in)
     50.03 1684.78 v load_slew1484/Y (BUFx12_ASAP7_75t_L)
     ...                        (42 buffers in series in the top)
    130.70 3472.19 v u_tile_r0_c3/load_slew301/Y (BUFx10_ASAP7_75t_L)
     ...                        (19 buffers in series in the tile)
      2.51 4212.76 v u_tile_r0_c3/g_coef_lane[3].u_lane/u_store/g_class[1].g_slot[1].coefficient_q[4]$_DFF_P_/SE
   -292.45   slack (VIOLATED)

Timing repair buffered the ``scan_en`` net as one long string rather than a tree, in the top as
well as in the tile. After the 1.6 ns that the top's shift SDC gives the outside, the top takes
another 1.7 ns to reach tile ``u_tile_r0_c3``, although the tile's shift SDC expects its
``scan_en`` pin 1.6 ns after the edge. Either the net gets a tree of its own in both levels (a
tile needs about 0.9 ns as it is), or the budgets must be split so that the two sides add up to
the 4 ns shift period. Neither change is made here, since both belong to the flow and the
constraints.

Routed tile in the placed top
-----------------------------

The tile was routed while this record was written. We ran the target again with the routed
tile, the flow's SPEF of it (``TILE_SPEF=build/flow/signal_tile/final.spef``) and the placed top
with its estimated SPEF, still with ideal clocks. The sessions print "extracted" for this mix,
because the label covers both levels.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, worst
     - Setup, across a tile edge
     - Hold, worst
     - Hold, across a tile edge
   * - func, SS
     - -5.3 ps
     - 270.1 ps
     - -5.3 ps
     - 69.9 ps
   * - func, FF
     - 204.2 ps
     - 531.6 ps
     - -8.6 ps
     - 31.1 ps
   * - shift, SS
     - -312.5 ps
     - -312.5 ps
     - -5.3 ps
     - 69.9 ps
   * - shift, FF
     - 790.3 ps
     - 790.3 ps
     - -14.8 ps
     - 31.1 ps

The ``scan_en`` miss grows by 20 ps with the routed tile, and the other figures hardly move.
The 1,464 unannotated drivers are the tiles' clock tree load cells (90 a tile), which drive
nothing, and the 24 dangling buffers of the top. The run took 6 minutes with two sessions at a
time, at 1,537,573 instances with the tiles' filler and tap cells.

A bad input
-----------

With ``TILE_SPEF`` naming a file that does not exist, the session stops before timing:

.. code-block:: text

   FAIL flat timing: cannot read build/scan/signal_tile.slow.spef      (exit status 1)

Not checked
-----------

- Routed parasitics, the clock tree and hold repair. Each of the three will change every figure
  above.
- Slew, capacitance and fanout, which sign-off checks at each level.
- The typical corner.

Routed databases
----------------

``make flat-timing`` on the routed tile (commit fab6980, signed off) and the first routed top
(array_route.rst), each with the SPEF that its final stage extracted (one extraction read for
both corners):

.. code-block:: text

   make flat-timing TILE_DB=build/flow/signal_tile/final.odb ARRAY_DB=build/flow/signal_array/final.odb \
     TILE_SPEF=build/flow/signal_tile/final.spef ARRAY_SPEF=build/flow/signal_array/final.spef

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, worst
     - Setup, across a tile edge
     - Hold, worst
     - Hold, across a tile edge
   * - func, SS
     - -155.7 ps
     - -131.2 ps
     - -20.1 ps
     - -20.1 ps
   * - func, FF
     - 76.8 ps
     - 76.8 ps
     - -51.0 ps
     - -51.0 ps
   * - shift, SS
     - 1,303.5 ps
     - 1,303.5 ps
     - -20.1 ps
     - -20.1 ps
   * - shift, FF
     - 1,608.5 ps
     - 1,608.5 ps
     - -51.0 ps
     - -51.0 ps

FLAT TIMING FAIL. The ``scan_en`` tree cleared the shift setup miss of the placed run
(-292.5 ps, now +1,303.5 ps). Setup in func is the top's class table path, seen by sign-off
too. The worst hold paths run from the broadcast registers into the tiles' feature registers
(``g_row[0].u_broadcast.vec_feat[10]`` to ``u_tile_r0_c0/vector_feature_q[10]``, -51.0 ps at
FF), 18 ps worse than sign-off of the top reads at the tile's pin (-32.9 ps): the tile kept
only 3.3 ps of hold margin after routing, not the 4 to 6 ps that flat timing needs.

Each session reports 1,658 drivers without parasitics and 25 with partial ones. The partial
ones are the top's delay-buffer nets whose names the netlist could not hold (array_signoff_whole.rst,
run 1). The 1,658 have not been traced yet, so these figures are estimates for those nets.

Second pass of the top
----------------------

``make flat-timing`` on the routed tile (commit fab6980) and the top's second pass (build of
commit bcdd1fe, after its first ECO round), each with the SPEF that its final stage
extracted:

.. code-block:: text

   make flat-timing TILE_DB=build/flow/signal_tile/final.odb ARRAY_DB=build/flow/signal_array/final.odb \
     TILE_SPEF=build/flow/signal_tile/final.spef ARRAY_SPEF=build/flow/signal_array/final.spef

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, worst
     - Setup, across a tile edge
     - Hold, worst
     - Hold, across a tile edge
   * - func, SS
     - -103.8 ps
     - 41.1 ps
     - 11.1 ps
     - 13.1 ps
   * - func, FF
     - 235.3 ps
     - 235.3 ps
     - -12.9 ps
     - 2.1 ps
   * - shift, SS
     - 1,141.0 ps
     - 1,141.0 ps
     - 11.1 ps
     - 13.1 ps
   * - shift, FF
     - 1,474.7 ps
     - 1,474.7 ps
     - -12.9 ps
     - 2.1 ps

FLAT TIMING FAIL, on the same two misses as the top's sign-off (run 3): setup from the array
sum to the score registers and hold on three scan-in pins of the configuration registers.
Hold across the tiles' edges is now positive (2.1 ps at FF, -51.0 ps on the first routed top):
the ECO stage gives the tiles' clock pins 20 ps more hold than the SDC asks. Each session had
2,168,341 instances with the sixteen tiles linked.

The 1,627 drivers without parasitics are all clock tree load cells (``clkload*``): 95 in each
tile and 107 in the top, whose outputs drive nothing, so no net of theirs carries a load.
That was checked on both databases (every ``clkload`` output has no load pin).

Second ECO round
----------------

The same command on the top after its second ECO round (build of commit 2ef2513):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, worst
     - Setup, across a tile edge
     - Hold, worst
     - Hold, across a tile edge
   * - func, SS
     - -67.7 ps
     - 41.1 ps
     - 10.3 ps
     - 12.9 ps
   * - func, FF
     - 234.1 ps
     - 234.1 ps
     - 5.7 ps
     - 5.7 ps
   * - shift, SS
     - 1,142.2 ps
     - 1,142.2 ps
     - 10.3 ps
     - 12.9 ps
   * - shift, FF
     - 1,472.1 ps
     - 1,472.1 ps
     - 5.7 ps
     - 5.7 ps

FLAT TIMING FAIL on one miss only: setup at SS from the array sum to the score registers
(-67.7 ps), the same path as the top's sign-off. Hold passes in both modes at both corners,
across the tiles' edges too.

Third pass
----------

``make flat-timing-final`` on the third pass's final databases (top from commit 1672170 with one
ECO stage of two passes; the tile unchanged), with sign-off run 5's extracted parasitics. The
tiles' views now carry the tile's own on-chip variation in their checks, and neither the global
route nor the ECO gives the tiles' pins more hold than the SDC's 8 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, worst
     - Setup, across a tile edge
     - Hold, worst
     - Hold, across a tile edge
   * - func, SS
     - 3.8 ps
     - 99.3 ps
     - 8.5 ps
     - 15.9 ps
   * - func, FF
     - 273.7 ps
     - 273.7 ps
     - 1.5 ps
     - 1.5 ps
   * - shift, SS
     - 1,010.6 ps
     - 1,010.6 ps
     - 8.5 ps
     - 15.9 ps
   * - shift, FF
     - 1,494.4 ps
     - 1,494.4 ps
     - 1.5 ps
     - 1.5 ps

FLAT TIMING PASS (829 s, two sessions at a time). The setup miss of the second pass is gone. Hold
across the tiles' edges at FF is now +1.5 ps, against +5.7 ps with the extra 20 ps of hold that
the ECO used to give the tiles' pins: the views' checks carry the tile's variation, and the
remaining gap (the views are written with an ideal clock edge at the tile's ``clk`` pin, which
reaches the tiles with 13 to 48 ps of slew at FF) is within the ECO's 8 ps margin. 1,685 drivers
are unannotated, as before the clock load cells that drive nothing. The script writes its path
reports to ``build/scan`` whatever scratch folder it is given; this run used ``build/scan_flat``
for its netlists and logs, so that it could run beside the scan shift simulation.

Third pass, ECO stage's fourth run (build of commit b1e592e)
-----------------------------------------------------------

``make flat-timing-final CHECK_SCRATCH=build/scan_run7`` on the final databases of the build that
sign-off's run 7 judged, with run 7's extracted parasitics of the top and the tile's from its own
sign-off (the tile's databases are unchanged). The path reports now go to the scratch folder given
(commit 604c63d).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup, across a tile edge
     - Hold
     - Hold, across a tile edge
   * - func, SS
     - 5.2 ps
     - 96.8 ps
     - 11.1 ps
     - 16.8 ps
   * - func, FF
     - 274.2 ps
     - 274.2 ps
     - 1.9 ps
     - 1.9 ps
   * - shift, SS
     - 1,008.7 ps
     - 1,008.7 ps
     - 11.1 ps
     - 16.8 ps
   * - shift, FF
     - 1,494.1 ps
     - 1,494.1 ps
     - 1.9 ps
     - 1.9 ps

FLAT TIMING PASS, with 1,685 drivers unannotated as before. Flat timing reads the top's worst
setup 4.2 ps worse than sign-off's run 7 (+9.4 ps on the class read), and hold across the tiles'
edges at FF is +1.9 ps.

Third pass, ECO stage's fifth run (build of commit 356c536)
-----------------------------------------------------------

``make flat-timing-final`` on the final databases of both levels with the extracted parasitics
of the top's release run (run 8) and of the tile's release run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup, across a tile edge
     - Hold
     - Hold, across a tile edge
   * - func, SS
     - 5.2 ps
     - 97.3 ps
     - 11.3 ps
     - 16.7 ps
   * - func, FF
     - 273.8 ps
     - 273.8 ps
     - 2.2 ps
     - 2.2 ps
   * - shift, SS
     - 1,010.9 ps
     - 1,010.9 ps
     - 11.3 ps
     - 16.7 ps
   * - shift, FF
     - 1,494.0 ps
     - 1,494.0 ps
     - 2.2 ps
     - 2.2 ps

FLAT TIMING PASS, with 1,685 drivers unannotated as before. Flat timing reads the top's worst
setup 1.2 ps worse than sign-off's run 8 (+6.4 ps), and hold across the tiles' edges at FF is
+2.2 ps. ``make ir-sum`` on the two release runs: tile 0.31%, top 1.01%, sum 1.32% against 3%,
IR SUM PASS.

Release 1.1
-----------

``make eco-flat-timing-final``: release 1.0's tile with its sign-off parasitics and the ECO's top
(database of ECO run 7) with the ECO sign-off run 2's parasitics, in 9 min 32 s.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Setup across a tile edge
     - Worst hold
     - Hold across a tile edge
   * - func, SS
     - 5.0 ps
     - 93.7 ps
     - 9.8 ps
     - 16.2 ps
   * - func, FF
     - 273.7 ps
     - 273.7 ps
     - 0.0 ps
     - 2.3 ps
   * - shift, SS
     - 1,010.2 ps
     - 1,010.2 ps
     - 9.8 ps
     - 16.2 ps
   * - shift, FF
     - 1,493.9 ps
     - 1,493.9 ps
     - 0.0 ps
     - 2.3 ps

FLAT TIMING PASS, with 1,718 drivers unannotated (1,685 in release 1.0; the tile's clock load
cells as before, not traced again for the 33 more). The worst hold at FF is the release path into
``stage_data[20]`` that sign-off reads at +0.005 ps.
