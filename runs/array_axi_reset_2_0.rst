Top after the AXI reset mend
============================

The AXI slave held ``s_axi_bvalid`` and ``s_axi_rvalid`` high for one AXI cycle into an AXI
reset, because both cleared only from ``axi_reset_q``, the register of ``axi_rst_n``. AXI wants
both low during reset (AMBA AXI and ACE Protocol Specification, section A3.1.2), and with the
minimum reset of one AXI cycle a master whose ready was high at the first edge after the reset
completed a handshake for a transfer it never issued. Commit 9c485a9 clears both registers when
``axi_rst_n`` is sampled low as well; the rest of the slave still acts at *X + 2*. The tile is
unchanged, so only the top was synthesized, placed and routed again. Commit 308fa02 wrote the
slack limits of the trim and ECO stages in ps (they were in seconds, so the trim's 5 ps setup
floor let any positive slack through and the ECO stage counted any gain as an improvement).

Testbench
---------

The bench's slave model drops both expected valids at *X*, and a new task holds an OKAY and an
SLVERR response of each channel, due at *X* or waiting since *X - 4*, against AXI resets of one
and two cycles, and samples the ports after every edge from *X* through *Y*. It runs in
``reset_axi``, ``reset_both`` and ``reset_both`` with the other divider phase.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result at the top (``signoff run --only design,bench,coverage``, then ``mutants``)
   * - before the mend (d4a34df)
     - bench fails: ``reset_axi``, ``reset_both`` and its other phase, 81 mismatches each, first
       ``MISMATCH at edge 5888: s_axi_bvalid 1, expected 0``; then
       ``OKAY write response held from X - 4, 1-cycle AXI reset: s_axi_bvalid 1 after X``
   * - after the mend (9c485a9)
     - lock 3/3, design 14/14, bench 16/16, coverage 100% lines and branches; mutants 30 of 30 and
       20 of 20 (default draw), 30 of 30 and 19 of 20 (``--seed 1``, survivor 91 as before)

``make formal`` (both proofs, their bad inputs fail), ``make four-state`` on the RTL, ``make
vector-count-wrap`` on the RTL and the new synthesized netlist and the 16-lane bench passed on
9c485a9, and ``.ci/run`` passed from a fresh clone of it with an empty HOME in 1,024 s.

Layout
------

``make signoff`` was started in the working tree on 9c485a9 with an empty ``build/``. The tile
rebuilt byte for byte (``final.odb`` ba4985fb..., as in release 2.0's build) and its sign-off
ended SIGNOFF PASS with 28 checks. The top's stages, from their own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup
     - FF hold
     - Note
   * - clock tree (estimates)
     - +0.60 ps
     - +4.81 ps
     -
   * - global route
     - -6.09 ps
     - -1.72 ps
     - 0 overflow
   * - detailed route
     - -27.25 ps
     - -8.08 ps
     - 0 router markers (extracted in the ECO stage)
   * - ECO pass 1
     - -3.57 ps
     - -3.38 ps
     - 284 cells added; router stopped once on DRT-1231, then left 624 markers
   * - ECO pass 2 (kept)
     - -2.19 ps
     - +7.47 ps
     - 27 cells added; the same 624 markers
   * - trim
     - -2.19 ps
     - +7.47 ps
     - tile pins 21.2/16.8 ps to 6.5/10.3 ps (SS/FF), four swaps
   * - leakage step
     - -1.49 ps
     - +8.03 ps
     - 10,438 cells to RVT, leakage 0.2109 to 0.1019 mW

The ECO stage's markers (573 metal spacing, 22 shorts, 29 end-of-line and cut spacing) lay
almost all in the west strip, on the clock nets of the class table's byte gates, the ID buffer
and the row gates, and on new hold buffers' nets. From its fourth iteration on, each iteration
took no time and left the same 624: the router treats a net that keeps its wires and has no guide
as fixed and never rips it up, so a marker between such a net and anything else stays. Why the
first attempt's abort on DRT-1231 left them was not established. The worst setup path at the
leakage step's output was ``u_axi_slave.read_addr_q[3]`` to ``s_axi_rdata[14]`` (``axi_clk``, the
read decode across the class table through 21 load buffers).

``make signoff`` was stopped (its own process group) while the top's sign-off was running,
since the layout held router markers and negative setup. A closing stage, ``9_clean``
(``flow/scripts/array_clean.tcl``), now repairs setup on the leakage step's extraction and routes
again every net that a marker of the ECO stage names.

Closing stage and sign-off
--------------------------

The closing stage on that build (its own report, ``build/flow/signal_array/9_clean.rpt``):

.. code-block:: text

   input, extracted                   SS setup   -1.49 ps, FF hold    8.03 ps, slew violations 0, capacitance violations 0
   repaired, changed nets estimated   SS setup    8.66 ps, FF hold    8.03 ps, slew violations 0, capacitance violations 0
   repair: 0 cells added, 5 resized or moved, 13701 cells kept; 624 markers of 9_eco_pass2
   round 1: 283 nets routed again, 0 router markers
   routed, extracted                  SS setup    8.60 ps, FF hold    7.71 ps, slew violations 0, capacitance violations 0

The router converged in its own iterations (1,248, 153, 106, 0 markers). ``make handoff-views``
then wrote the array's views, which differ from the committed ones (``--only rebuilt`` failed,
seven of seven, before they were committed in 80dc7ec; the LEF only in the top edge of its
obstruction rectangles, 353.843 against 353.831 um).

Top sign-off run 2 of 2.0: ``signoff run signoff/signal_array.toml --record`` in the working tree
on the build of b067067 with the views of 80dc7ec, started 2026-12-29 22:06 UTC. Verdict:
``SIGNOFF PASS signal_array: 30 passed; not applicable: frozen, antenna, faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, run 1 (7655c8d)
     - 2.0, run 2 (b067067)
   * - ``power_mw`` (goal at most 67.4)
     - 57.256
     - 57.283
   * - top's own cells (``power_mw`` less ``macro_power_mw``)
     - 3.839
     - 3.866
   * - setup at SS
     - +11.17 ps
     - +8.60 ps
   * - hold at FF
     - +8.12 ps
     - +7.71 ps
   * - port skew, worst corner (at most 47.15 ps)
     - 31.9 ps (SS)
     - 20.7 ps
   * - clock slew at TT (at most 60 ps)
     - 43.9 ps
     - 43.5 ps
   * - static IR drop, top
     - 0.83%
     - 0.82%
   * - DRC
     - 0 violations, 1,806 s
     - 0 violations, 1,644 s (245 of 1,224 windows)
   * - cells placed, utilisation
     - 14,017, 77.6%
     - 13,811, 77.6%

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass, 30 min
   * - ``make four-state``, ``make four-state-final``
     - pass
   * - ``make check-floorplan-final``
     - pass (both levels)
   * - ``make vector-count-wrap-final``, ``make formal``
     - pass
   * - ``make flat-timing-final`` (its own scratch folder, ``CHECK_SCRATCH=build/scan_flat``)
     - pass: func setup +5.7 ps at SS (+35.6 ps across a tile edge), hold +7.7 ps at FF (+28.7 ps
       across a tile edge); shift setup +869.0 ps at SS
   * - ``make clock-arrival``
     - pass: tile pins 6.5 ps apart at SS, 10.4 ps at FF (limit 20); array mean 439.0 ps (SS),
       275.7 ps (FF)
   * - ``make ir-sum``
     - pass: tile 0.37%, top 0.82%, sum 1.19%
   * - ``make handoff``
     - pass
   * - ``make handoff-abstract-check``
     - FAIL, four groups optimistic with the guard bands measured on 7655c8d's build (below)

The checks above ``make ir-sum`` ran beside the sign-off, once its parasitics were written, rather
than after it as ``make signoff`` orders them; the last three ran after it.

.. code-block:: text

   FAIL abstract check: feature hold slow: the abstract reads 0.1 ps more slack than flat timing (40.9 against 40.8 ps)
   FAIL abstract check: scan_in hold slow: the abstract reads 1.0 ps more slack than flat timing (88.1 against 87.1 ps)
   FAIL abstract check: feature hold fast: the abstract reads 0.2 ps more slack than flat timing (37.6 against 37.4 ps)
   FAIL abstract check: scan_in setup fast: the abstract reads 14.3 ps more slack than flat timing (277.3 against 263.0 ps)

The guard bands were not measured again on this build; doing so writes the views again and needs
a new top sign-off for ``rebuilt``. The tile was not signed off again
with ``--record``: its database is byte for byte the recorded one, and its sign-off in this
build's ``make signoff`` ended SIGNOFF PASS with 28 checks.

.. image:: signal_array_clock_b067067.png
   :width: 300

The top's clock wires on the final database of the b067067 build (``flow/scripts/clock_image.tcl``),
tree cells and clock gates highlighted.
