Sign-off of ECO 1 (release 1.1)
===============================

``signoff run signoff/signal_array_eco1.toml``: the top's locked limits under the ECO's name, the
patched design (``eco/design.json``), ``files.synth`` from the patched RTL, the ``[frozen]`` table
against release 1.0's final database and the ECO's own goals. The tile's release run is its level
below.

Run 1, on the database of ECO run 6
-----------------------------------

::

    PASS  rebuilt      4 of 4 items passed
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  slack        30 of 30 items passed, 76 s
    PASS  frozen       5 of 5 items passed, 108 s
    FAIL  clocks       14 of 16 items passed, 137 s
            fail slew/func/TT: 83.807 ps (at most 60), u_vector_count.vector_count[7]$_SDFFE_PP0P_/CLK; 32 of 1977 pins over
            fail slew/shift/TT: 83.807 ps (at most 60), u_vector_count.vector_count[7]$_SDFFE_PP0P_/CLK; 32 of 1977 pins over
    PASS  gatesim      24 of 24 items passed, 186 s
    PASS  rtl          6 of 6 items passed, 267 s
    PASS  mutants      2 of 2 items passed, 356 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  lvs          7 of 7 items passed, 467 s
    PASS  drc          3 of 3 items passed, 1426 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for signal_array_eco1: run once with --record, and commit it
    SIGNOFF FAIL signal_array_eco1 (not signed off): 30 passed; failed: clocks, record; not applicable: antenna, faults

Everything else passed: setup +3.2 ps at SS and hold +1.9 ps at FF over both modes, the
equivalence of the final netlist with the synthesized patched RTL and with the patched RTL
itself, the gate-level bench on both netlists, the frozen ports, pins, pin order, outline and
placement (531 cells added, none moved, removed or resized, 1,231 nets with new wires), IR 1.02%,
74.97 mW, DRC and LVS.

Cause of the clock miss: the 32 new registers sat at their neighbours' mean place, about 30 um
from the new leaf buffer beside ``STATUS``'s leaf, so the leaf's one net ran 30 um and more to 32
clock pins. Fix (ECO run 7): the new registers are held at ``STATUS``'s registers while the other
new cells settle around them. The record check needs a row of the configuration in
``runs/signoff.csv``, written by a run with ``--record``.

Run 2, on the database of ECO run 7
-----------------------------------

``signoff run signoff/signal_array_eco1.toml --record``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  slack        30 of 30 items passed, 81 s
    PASS  frozen       5 of 5 items passed, 109 s
    PASS  clocks       16 of 16 items passed, 142 s
    PASS  gatesim      24 of 24 items passed, 152 s
    PASS  rtl          6 of 6 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 379 s
    PASS  ir           2 of 2 items passed, 400 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS signal_array_eco1: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 8)
     - Release 1.1, run 1
     - Release 1.1, run 2
   * - setup at SS
     - +6.4 ps
     - +3.2 ps
     - +5.0 ps (``vector_id[1]`` to ``vec_class[0]``, the class read)
   * - hold at FF
     - +7.5 ps
     - +1.9 ps
     - +0.005 ps (``write_data[20]`` to ``stage_data[20]``)
   * - port skew, ``clk`` in func (SS, TT, FF)
     - 40.6, 41.4, 42.5 ps
     -
     - 38.9, 40.0, 41.2 ps (limit 47.15)
   * - clock slew at TT
     - 33.0 ps
     - 83.8 ps (fail)
     - 49.7 ps at ``vector_count[9]`` (limit 60)
   * - IR drop
     - 1.01%
     - 1.02%
     - 1.02%
   * - power
     - 74.88 mW
     - 74.97 mW
     - 74.96 mW
   * - cells added, removed, resized, moved
     -
     - 531, 0, 0, 0
     - 540, 0, 0, 0
   * - nets with new wires
     -
     - 1,231
     - 1,123

Both worst paths are the release's. The hold path's capture register sits on ``STATUS``'s leaf,
whose branch net now also feeds the new leaf buffer; it had +7.5 ps in release 1.0 and keeps
+0.005 ps. The class read lost 1.4 ps of setup; which changed net costs it was not traced. The
run wrote release 1.1's rows into ``runs/signoff.csv``, so the next run compares with them.
