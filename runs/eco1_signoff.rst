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
