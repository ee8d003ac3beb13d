Tile rebuilt with buffered scan ports and a scan_en tree
========================================================

The first routed tile missed only on its scan ports in sign-off: no buffer between the scan
ports and the flops (``port_buffers``), and hold in shift from ``scan_en`` to SE pins by up to
-37.8 ps. ``scan_en`` was untimed in the flow's own sessions, so hold repair never saw it, and
repair_design had strung its 2,521 loads on a chain of buffers, which also gave flat shift
timing -292.5 ps.

What changed
------------

Stitching now deletes each ``scan_out`` port's old tie cell and buffer through the timer,
buffers every scan port, and builds ``scan_en`` as a tree by location (168 BUFx8 in two
levels). The flow's sessions give ``scan_en`` the shift budget, written for the 943 ps cycle as
an input delay of -1,457 ps with a minimum of 0. The physical design document has the details.
Several tries were needed on the way, each stopped and read:

.. list-table::
   :header-rows: 1

   * - Try
     - What the run showed
     - Fix
   * - ``scan_en`` at 600 ps max in the flow
     - placement -74.5 ps: the placer's own repair had already chained the net, 16 buffers deep
     - the net is kept from the placer's repair and left out of its timing until the tree is built
   * - ``scan_en`` at 200 ps max
     - the tile's clock-gate SE paths drew setup repair (834 endpoints at the tree), and the
       top's ``scan_en`` paths were 440 ps short at global route
     - the shift budget, -1,457 ps
   * - tree buffer and tree net of one name
     - sign-off's netlist checks stopped on the written Verilog (a cell and a wire named
       ``scan_en_tree_l01730``), and 150 nets lost their parasitics
     - buffers are named ``scan_en_tree_buffer_l*``
   * - port buffers held dont_touch
     - one port (``vec_valid``) had lost its buffer to repair before; held, they stopped hold
       repair (RSZ-3009) in the tile and repair_design (RSZ-3006) at the top
     - a buffer is put back on any bare port after every repair
   * - incremental global routing during repair
     - GRT-0228 (an edge usage of 65,535) stopped the tile's global route stage
     - repair, then a whole global route again

Hold keeps 10 ps at the tree and 18 ps at global routing, because the routed tile came out
9.4 ps short of the 10 ps kept at global routing in the first try, and flat timing of the
array needs 4 to 6 ps inside a tile.

Results
-------

From the flow's own sessions at commit fab6980 (SS for setup, the worse of SS and FF for
hold; the routed figures from the extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold SS, FF
     - Overflow
     - Router violations
     - Cell area
   * - placement, ideal clock
     - -4.30 ps
     - -4.96 ps
     - -0.26 ps
     -
     -
     - 3,061 um2 (58%)
   * - clock tree, repaired
     - +0.14 ps
     - 0
     - 20.63, 7.86 ps
     -
     -
     - 3,391 um2
   * - global route, repaired
     - -6.14 ps
     - -19.33 ps
     - 25.95, 16.49 ps
     - 0
     -
     - 3,491 um2
   * - routed, filled, extracted
     - +5.15 ps
     - 0
     - 3.74, 3.32 ps
     - 0
     - 0 (6,435, 799, 628, 11, 0 by pass)
     - 3,491 um2 (66%)

The scripted registers stay FIXED at 0.000 um from their sites, and the scan shift simulation
passes on the routed tile (chains of 585, 585, 585 and 586 flops).

Routing still takes 13 of the 16.5 ps of hold margin at FF (16.49 ps at global route, 3.32 ps
routed). The 4 to 6 ps wanted for flat timing is therefore not kept, and the flat timing run
of the array is the check on it.
