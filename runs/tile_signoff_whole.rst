Whole sign-off of the tile
==========================

``signoff run signoff/signal_tile.toml`` was run whole three times on the tile rebuilt with
buffered scan ports and the ``scan_en`` tree (tile_scan_ports.rst). The last run, on the build
from commit fab6980 with the pending rows of this commit, ends in SIGNOFF PASS.

.. code-block:: text

   signoff 1.6d: signal_tile (block, asap7)
   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=3467.7 wire_length_um=1.053e+05 power_mw=4.3663 period_ns=0.943
            setup_slack_ns=0.005152 hold_slack_ns=0.000432 timed_endpoints=12301 ...
   SIGNOFF PASS signal_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - What failed
     - Next
   * - 1, first build with the scan_en tree
     - FAIL
     - every netlist check (rtl, equiv, structure, crossings, gatesim) stopped on the written
       Verilog, where a tree buffer and its net had one name; 150 nets had no parasitics for
       the same reason; ``vec_valid`` had lost its port buffer to repair
     - buffer names changed, port buffers put back after each repair; tile rebuilt
   * - 2, rebuilt tile
     - FAIL
     - only the pending rows of power and ir, under which nothing failed any more
     - rows removed
   * - 3, same build
     - PASS
     -
     -
   * - 4, same database, GDS streamed again
     - PASS
     -
     - the top's levels check reads this run

Run 4 was needed because the tile's GDS was streamed again after run 3 (a fault in the
Makefile's stamps, since fixed, reran the final stage), and the top's levels check asks for a
passing run on the very GDS. Its figures equal run 3's. The figures of run 3 are in runs/signoff.csv (written by run 2 with ``--record`` and compared
within 2% by run 3). Setup slack is 5.2 ps and hold slack 0.4 ps over every mode and corner.
Power on the workload is 4.37 mW at SS and the static drop is 0.31% on VDD and 0.29% on VSS,
within the tile's 0.5% share of the IR budget.

What the run did not judge, from its own notes: the equivalence and RTL checks compare
with ``scan_en`` at 0 and leave the ``scan_out`` ports out (the scan shift simulation covers
them), the timing checks take the scan inputs as 0 in the functional mode, the DRC deck ran on
36 of the die's 64 windows (``--seed`` draws others) and does not judge 10,180 markers in 14
rules that stock blocks break too, and ASAP7 has no LVS deck, so the GDS's metal was traced to
the cells' pins and no device was extracted. The power figure has no glitch power, because the
activity comes from a simulation without cell delays.
