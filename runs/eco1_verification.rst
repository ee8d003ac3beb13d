Release 1.1 verification: VECTOR_COUNT before layout
=====================================================

Release 1.1 adds ``VECTOR_COUNT`` (interface, sections Address map and Vector count). The RTL
change and the bench change are patches in ``eco/`` that ``make eco-sources`` applies to copies in
``build/eco1``; ``rtl/`` and ``tb/`` stay those of release 1.0 and are locked. The bench change was
written from the specification, apart from the RTL change.

Bench, coverage and mutants
---------------------------

The bench's cycle model keeps its own count: a core reset clears it, an accept adds one, and a read
whose AR handshake is at AXI edge *R* must return the count just before *R + 2*. Every read of
0x0108 is compared with it, and explicit checks are folded into the existing twelve runs (sign-off
allows twelve): 24 reads during the sustained workload and a final count of 800; one vector placed
at each of *R - 3* to *R + 3* around a read's handshake, in both divider phases; the count kept
through a ``STATUS`` clear with an accept at the clear's landing edge; VECTOR_COUNT + DROP_COUNT
equal to the vectors presented over 60 vectors at random gaps; a read after each reset in
mid-traffic and in the first cycle after each reset (16 forms of that loop, 8 before); SLVERR
and no change for writes to 0x0108, with vectors arriving; and SLVERR on the addresses next to
0x0108.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/signal_array_eco1.toml --only lock,design,bench,coverage``
     - pass: 12 runs, 31.6 s of simulation (28.2 s before the change); lines 100% (284), branches
       100% (73); 3 cycles a vector, latency 16
   * - ``signoff run signoff/signal_array_eco1.toml --only mutants -j 6``
     - pass: 30 of 30, 20 of 20 in control logic; four of the drawn mutants are in the new lines
   * - ``signoff run signoff/signal_array_eco1.toml --only gatesim -j 6``
     - the synthesized patched netlist passes all 12 runs from all four starts; the final netlist's
       half could not run before the ECO's layout existed, so the check reported ERROR there
   * - ``signoff run signoff/signal_array.toml --only lock,design,bench``
     - release 1.0 still passes

Five broken copies of the patched RTL, made by hand for this record, were each caught by the bench:
the count cleared by a ``STATUS`` clear (``drops``, ``errors``, ``reset_core``, ``reset_axi``), by
an AXI reset (``reset_axi``), drops counted too (``readback`` in both phases, ``drops``,
``reset_axi``), the count one edge late (``workload``, ``readback``), and 0x010C decoded as
``VECTOR_COUNT`` (``errors``).

Wrap test
---------

No bench run reaches the counter's upper bits (review finding E2), and sign-off's bench may not
reach inside the design, so ``tests/vector_count_wrap_tb.sv`` is a test of its own
(``scripts/vector_count_wrap.sh``, Icarus). After a core reset it deposits 0xFFFF_FFF0 into the 32
counter registers (in a netlist, the internal node of each register cell, found by name), sends
vectors and reads ``VECTOR_COUNT`` over AXI across the wrap, 91 reads in all.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - patched RTL (``make vector-count-wrap``)
     - VECTOR_COUNT_WRAP PASS, 91 reads, 0 faults
   * - synthesized patched netlist, with the tile's RTL and with its synthesized netlist
     - pass both ways
   * - ECO's final netlist (``make vector-count-wrap-final``)
     - see runs/eco1_stage.rst
   * - bad input: patched RTL with the carry into bit 24 dropped
     - VECTOR_COUNT_WRAP FAIL, 16 faults, the first ``0xff000000`` read 16 vectors after
       0xFFFF_FFF0 where 0x00000000 was expected
   * - bad input: synthesized netlist with bit 24's D input tied to 0
     - FAIL, 20 faults
   * - bad input: release 1.0's final netlist
     - FAIL: 0 counter registers found, 32 expected

The deposit forces the kit model's internal node of each register for one edge, so the test
depends on the kit's models. It fails when the counter registers are not exactly 32 cells of the
two register types that it knows.

Proof of the counter
--------------------

``formal/vector_count.sby`` proves with smtbmc and z3, by k-induction from a free start state,
that the patched counter clears on ``core_reset_q``, adds one modulo 2^32 on ``accept`` (and goes
from 0xFFFF_FFFF to 0, as an assertion of its own) and holds otherwise. Four covers are reached:
the wrap, the carry into bit 24, a clear from a non-zero count and a hold at a non-zero count.
``make formal`` runs it after the hand-off proof of release 1.0; ``make formal-bad`` runs it on a
copy with the carry into bit 24 dropped, where the ``counted`` assertion fails at step 1 (DONE
FAIL, as required). By hand, a copy whose reset does not clear failed ``cleared``, and one that
saturates at 0xFFFF_FFFF failed ``counted`` and ``wrapped``. The proof covers the module alone;
its hook-up in the top and the read multiplexer are for the bench, the wrap test and sign-off's
``rtl`` and ``equiv`` checks.

Four-state simulation
---------------------

``make eco-four-state`` runs the four-state reset simulation on the patched RTL: 120 edges, no
fault, FOUR_STATE PASS. The simulation judges ports only (``score_valid`` and seven AXI outputs)
and issues no read, so it does not judge ``VECTOR_COUNT`` itself; a one-off probe beside it saw the
count register unknown after edge 0 only and 0 from edge 1 on. With the source root pointed at a
copy whose ``score_valid`` reset was removed, it failed (``unknown score_valid = x after edge 2``),
so the patched copy is what it reads. The script's netlist runs now also model the kit's empty
filler, tap and decap cells, without which a routed netlist cannot be read; on release 1.0's
routed netlists of both levels it passes (first run of it on routed netlists).
