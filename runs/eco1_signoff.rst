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

Both worst paths are the release's. The run wrote release 1.1's rows into ``runs/signoff.csv``,
so the next run compares with them.

What the two worst paths lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both paths were read again in release 1.0's run 8 and in the release run of 1.1, each on its own
run's database, parasitics and Liberty, with every clock pin shown (``eco/trace_path.tcl``, a
diagnostic that reads a finished sign-off run's folder; the 1.1 figures equal the run's
reports). The hold path, ``write_data[20]`` to ``stage_data[20]`` at FF, had +9.78 ps in
release 1.0 (run 8's worst hold, +7.5 ps, is another path) and has +0.005 ps in 1.1: its data
arrives 0.45 ps later, its capture clock 10.14 ps later. Excerpt of the capture clock, 1.0 then
1.1 (fanout, cap fF, slew ps, delay ps, time ps)::

    1.0:  22  28.2215  19.3787  44.6062  373.7608 ^ wire7584/Y (BUFx16f_ASAP7_75t_SL)
          10  10.8412  11.8653  29.9406  403.7014 ^ clkbuf_leaf_3_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       12.1161   0.9512  404.6526 ^ u_cfg_bus.stage_data[20]$_DFF_P_/CLK
    1.1:  23  32.6277  20.1346  46.5935  376.2218 ^ wire7584/Y (BUFx16f_ASAP7_75t_SL)
          10  11.2264  12.5758  37.5765  413.7983 ^ clkbuf_leaf_3_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       12.8467   0.9926  414.7909 ^ u_cfg_bus.stage_data[20]$_DFF_P_/CLK

``wire7584`` drives ``net7567``, the branch net of ``clkbuf_leaf_3_clk_regs`` and of the new
leaf buffer ``eco1_clkbuf``. The new pin adds 4.4 fF to the net (+2.0 ps at ``wire7584``), and
because the stage takes out a changed net's wires and routes the whole net again, the net's new
route reaches ``clkbuf_leaf_3_clk_regs`` by a longer wire: the leaf's stage (its input wire and
its own delay) went from 29.9 to 37.6 ps. The other 0.5 ps come from the clock root (``clk``
port net and ``wire7567``, below). The cost is the stage's whole-net reroute of a clock branch,
not the new leaf's load alone; routing only a new branch onto the kept wires of ``net7567`` was
not tried.

The class read at SS (setup +6.4 ps in 1.0, +5.0 ps in 1.1) has the same cells on its path in
both runs. Its launch clock is 2.3 ps later, its data 0.6 ps slower and its capture clock 1.3 ps
later (1.5 ps with the pessimism removal):

- 1.4 to 1.6 ps at the clock root, shared by launch and capture: the ``clk`` port net carries
  5.61 fF against 5.38 and ``wire7567``'s net 5.73 fF against 5.40; both nets are release nets
  whose wires the router changed beside the ECO's wires (below). Being shared, this costs the
  path only the derates' difference on it.
- 0.7 ps on the launch branch of ``clk_regs`` (``clkbuf_1_1_0``, ``clkbuf_1_1_1`` and
  ``clkbuf_2_3__f``, loads up by 0.07 to 0.40 fF) and 0.6 ps of data at ``class_index_drive4950``
  (20.56 to 21.05 fF). Those nets' own wires did not change; their extracted capacitance rose,
  which points at new wires beside them (not checked wire by wire).

The ``[frozen]`` table's reason
-------------------------------

After the release commit, the ``[frozen]`` table gained a ``reason`` that says why it has no
filler exception (the check counts no filler cell, and an exception that matches nothing fails).
``signoff run signoff/signal_array_eco1.toml --only frozen`` with it, on the same build:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 71 s

Sign-off runs 1 and 2 and the release run ran without that line; the clean ``make signoff`` at
the release commit (5295931, runs/make_signoff.rst) ran with it. No other key changed.
