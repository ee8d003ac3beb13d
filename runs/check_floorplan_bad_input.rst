Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` holds a placed level to its floorplan and scan targets. To see
it fail, we copied the placed tile, moved the ``scan_en`` pin from the north edge to the west
edge and disconnected the SI pin of one scan flop, and ran the check on the copy:

.. code-block:: text

   LEVEL=signal_tile DB=build/flow/check_bad/bad_tile.odb openroad -no_init -exit scripts/check_floorplan.tcl
   FAIL pins on the wrong side: scan_en:west
   FAIL chain 1 does not reach scan_out[1] (broke after 526 elements)
   FAIL 59 scan flops on no chain, 0 on several
   check_floorplan signal_tile: 3 failed        (exit status 1)

On the real databases both levels pass. The top is checked on its globally routed database, so
that the route guides are held to M7. Weaknesses: the tile has no route guides yet, so its
layer check rests on the pins, the supply grid and the flow's layer setting; the check does not
prove that chain 4c + i passes the tiles of column c, only that every chain runs from its
``scan_in`` to its ``scan_out``.

Frozen outline
--------------

With RTL freeze the check also holds each level's die to the frozen outline (tile 74.79 um
square, top 337.824 by 354.240 um). To see that line fail, we ran the tile's check on the placed
top's database, whose die is the top's:

.. code-block:: text

   LEVEL=signal_tile DB=build/flow/signal_array/5_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
   FAIL die 337.824 x 354.240 um, frozen outline 74.790 x 74.790 um

The same run failed the tile's other lines on the top's database too (pin sides, grid layers,
square outline, starting utilization, chain lengths), as it should.

Vt mix and scripted registers
-----------------------------

The check also counts the SLVT share (at most 32% of the cells, taps and fillers left out) and,
in the tile, holds each scripted register within 1 um of its site and FIXED. To see both fail,
a copy of the routed tile had every second LVT cell swapped to its SLVT twin, and one scripted
register moved by 2.16 um and set PLACED:

.. code-block:: text

   LEVEL=signal_tile DB=build/flow/check_bad/bad_tile_targets.odb openroad -no_init -exit scripts/check_floorplan.tcl
   FAIL SLVT 50.2% of 25614 cells, over 32%
   FAIL 1 scripted registers beyond 1 um: {g_pair_lane\[0\].u_lane/product\[0\]$_DFF_P_:2.160}
   FAIL 1 scripted registers not fixed: {g_pair_lane\[0\].u_lane/product\[0\]$_DFF_P_}
   check_floorplan signal_tile: 3 failed

``scripts/ir_sum.py`` adds the two levels' static drops from the sign-off reports and holds the
sum to 3%. On a tile report whose ``ir`` check gave no figure it stops with
``IR SUM FAIL: the ir check in build/signoff/signal_tile/report.json gives no ir_drop_pct (open)``.
