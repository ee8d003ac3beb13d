RTL freeze and outline
======================

The RTL is frozen at commit 88f0539, its last change (BRESP held between responses), with
``LANES`` = 27. The first full pass to GDS called for no RTL change at the tile. At the top it
showed one weak path, the row adder of the top row (``g_row[3].u_row_sum``), whose logic alone
takes about 680 ps at SS. That path is met by placement (the row's cone is pulled back into
its own channel), not by RTL, and stays on the list of things to watch. From now on an RTL
change needs a reason from a report, a review or a failing test, and it moves the outline
only through a new freeze.

Outline
-------

The tile's outline is derived in ``flow/scripts/tile_floorplan.tcl`` from the synthesized cell
area, every flop counted as the scan flop that replaces it, at the specified starting
utilization of 58%. The top's die follows from the tile by the floorplan of
``flow/scripts/array_floorplan.tcl`` (a 25 um west strip, a 15 um south strip, 4 um gaps between
columns, a 10 um channel above each row and 2 um at the east edge, on the 0.432 um by 0.27 um
grid). Both figures come from the floorplan stages of the build at commit fab6980, which read
the frozen RTL:

.. code-block:: text

   build/flow/signal_tile/1_floorplan.log
   floorplan: 22475 cells, 2341 flops, 3051.3 um2 with scan, core 72.63 um, die 74.79 um, utilization 0.578
   build/flow/signal_array/1_floorplan.log
   floorplan: tile 74.790 x 74.790 um, steps 78.624 x 84.780 um, die 337.824 x 354.240 um

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Derived from
   * - ``signal_tile``
     - 74.79 by 74.79 um die, 72.63 um square core
     - 3,051.3 um2 of cells at 57.8% (58% specified)
   * - ``signal_array``
     - 337.824 by 354.240 um die
     - the tile outline and the strips, gaps and channels above

``scripts/check_floorplan.tcl`` holds each level's die to these figures, and fails if a later
build moves them (see check_floorplan_bad_input.rst).
