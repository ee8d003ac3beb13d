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

Views measured again and make signoff on the same build
-------------------------------------------------------

The abstract check failed above because the guard bands of the array's views had been measured
on 7655c8d's layout. Taken out of the check's first run on this build, what each port group
reads in the views above flat timing before any band (the "counted" difference plus the band
then in force):

.. list-table::
   :header-rows: 1

   * - Band
     - SS
     - FF
     - Then (SS, FF)
     - Now (SS, FF)
   * - input setup, ``scan_in[15:0]``
     - 6.8 ps
     - 22.8 ps
     - 8.0, 8.5 ps
     - 8.0, 23.5 ps
   * - input setup, other inputs
     - 2.0 ps (``axi_in``, ``scan_in[16]``)
     - 1.5 ps (``axi_in``)
     - 8.0, 8.5 ps
     - kept
   * - input hold
     - 1.5 ps (``scan_in``)
     - 0.7 ps (``feature``)
     - 0.5, 0.5 ps
     - 2.0, 1.5 ps
   * - late clock-to-output (output setup)
     - 0.4 ps (``score``)
     - 0.4 ps (``score``)
     - 1.0, 1.0 ps
     - kept
   * - early clock-to-output (output hold)
     - 2.0 ps (``scan_out``, ``scan_out[16]``)
     - 1.4 ps (``scan_out[16]``)
     - 2.5, 1.5 ps
     - 2.5, 2.0 ps

A band that left a group less than 0.5 ps below flat timing became the least multiple of 0.5 ps
that leaves 0.5 ps; the others were kept. The scan inputs into the tiles get a setup band of
their own (``scan_setup`` in ``flow/scripts/handoff_liberty.tcl``, commit 30c55d2), so that the
other inputs do not take their 23.5 ps at FF. On 7655c8d's layout the same part was about 8 ps;
why it grew to 22.8 ps on this one was not established. Its worst flat path at FF runs from
``scan_in[13]`` through a port buffer and a repair buffer on the top and a hold buffer of 81.8 ps
(wire included) inside ``u_tile_r0_c3``.

``make handoff-views`` then ``make handoff-abstract-check`` on the same build (2026-12-30):
every port group at most 0.05 ps more slack in the views than flat, closest -0.5 ps. The LEF is
unchanged; the six Liberty views differ from 80dc7ec's only in the moved arcs and were committed
in 30c55d2.

``make signoff SIGNOFF_FLAGS=--record`` in the working tree at 30c55d2, on this build, started
2026-12-30 02:08 UTC (during the run the tree also held edits to documents and to comments of
``flow/scripts/handoff_liberty.tcl``, committed in the next commit): 92 minutes, ``make signoff:
every step passed``, exit 0. No flow stage ran
again (each stamp held), the views were written again equal byte for byte to the committed
ones, and:

- Tile: ``SIGNOFF PASS signal_tile: 27 passed``, recorded; ``runs/signoff.csv`` unchanged.
- Top, sign-off run 3 of 2.0: ``SIGNOFF PASS signal_array: 30 passed; not applicable: frozen,
  antenna, faults, record``, recorded; ``runs/signoff.csv`` unchanged. Its figures equal run 2's:
  ``power_mw`` 57.283 (top's own cells 3.866), setup +8.60 ps at SS, hold +7.71 ps at FF, port
  skew 20.7 ps, clock slew 43.45 ps at TT, IR 0.82%, DRC 0 violations (2,194 s, 245 of 1,224
  windows), 13,811 cells placed. The worst data slew, read from its ``electrical`` check: 298.5 ps
  at SS and 301.6 ps at TT, at ``scan_en_leaf5567/A`` (at most 320 ps).
- Own checks, all pass: scan shift (4 tile chains, 17 top chains), four-state on the RTL and on
  both final netlists, floorplan and targets of both levels (SLVT 0.6% of the tile's cells, 0.7%
  of the top's 13,811), the wrap test on the final netlist, both SBY proofs and the cover, flat
  timing (func setup +5.7 ps at SS, hold +7.7 ps at FF; +35.6 and +28.7 ps across a tile edge;
  shift setup +869.0 ps at SS), IR sum (0.37% + 0.82% = 1.19%), clock arrival (tile pins
  6.5 ps at SS and 10.4 ps at FF; array mean 439.0 and 275.7 ps), the hand-off (41 files) and
  the abstract check.

Flat timing reported 157 drivers without parasitics in each session. Which drivers they are was
not read on this build; on earlier builds they were clock tree load cells that drive nothing
(flat timing's run record).

Abstract check of that run (``build/handoff_check/compare.txt``):

.. code-block:: text

   group        check corner     flat    moved  differs  counted  differs    ideal  differs
   feature      setup slow      133.0    159.4     26.4    126.7     -6.3    204.8     71.8
   feature      hold  slow       40.8     72.1     31.3     39.4     -1.4     94.7     53.9
   score        setup slow      180.1    146.8    -33.3    179.5     -0.6    169.5    -10.6
   score        hold  slow      118.5     85.1    -33.4    117.8     -0.7    130.5     12.0
   axi_in       setup slow      269.9    290.9     21.0    263.9     -6.0    300.2     30.3
   axi_in       hold  slow       66.3     89.9     23.6     62.9     -3.4    103.4     37.1
   axi_out      setup slow      171.0    141.6    -29.4    168.6     -2.4    155.0    -16.0
   axi_out      hold  slow      126.0     98.4    -27.6    125.4     -0.6    107.6    -18.4
   scan_in      setup slow      100.8    132.3     31.5     99.6     -1.2    177.7     76.9
   scan_in      hold  slow       87.1    119.3     32.2     86.6     -0.5    141.9     54.8
   scan_out     setup slow       75.1     41.4    -33.7     74.1     -1.0     64.1    -11.0
   scan_out     hold  slow      148.6    115.4    -33.2    148.1     -0.5    160.8     12.2
   scan_in_16   setup slow      592.5    613.5     21.0    586.5     -6.0    622.8     30.3
   scan_in_16   hold  slow       52.5     76.1     23.6     49.1     -3.4     89.5     37.0
   scan_out_16  setup slow      558.0    528.3    -29.7    555.3     -2.7    541.7    -16.3
   scan_out_16  hold  slow      220.2    192.7    -27.5    219.7     -0.5    202.0    -18.2
   all          setup slow        5.7                                         64.1     58.4
   all          hold  slow       24.4                                         89.5     65.1
   feature      setup fast      285.4    297.2     11.8    277.5     -7.9    333.7     48.3
   feature      hold  fast       37.4     56.3     18.9     36.6     -0.8     75.0     37.6
   score        setup fast      387.1    366.8    -20.3    386.5     -0.6    385.6     -1.5
   score        hold  fast       36.2     15.1    -21.1     34.8     -1.4     51.6     15.4
   axi_in       setup fast      552.8    560.7      7.9    545.8     -7.0    565.5     12.7
   axi_in       hold  fast       21.5     33.7     12.2     18.8     -2.7     42.3     20.8
   axi_out      setup fast      435.2    418.3    -16.9    433.2     -2.0    426.9     -8.3
   axi_out      hold  fast       58.9     43.3    -15.6     58.2     -0.7     48.1    -10.8
   scan_in      setup fast      263.0    282.0     19.0    262.3     -0.7    318.5     55.5
   scan_in      hold  fast       39.5     56.9     17.4     37.2     -2.3     75.6     36.1
   scan_out     setup fast      305.7    285.0    -20.7    304.7     -1.0    303.8     -1.9
   scan_out     hold  fast       52.0     31.0    -21.0     50.7     -1.3     67.5     15.5
   scan_in_16   setup fast      696.4    704.2      7.8    689.3     -7.1    709.1     12.7
   scan_in_16   hold  fast       25.3     37.4     12.1     22.5     -2.8     46.0     20.7
   scan_out_16  setup fast      680.2    662.9    -17.3    677.8     -2.4    671.5     -8.7
   scan_out_16  hold  fast      111.3     95.8    -15.5    110.7     -0.6    100.6    -10.7
   all          setup fast      263.0                                        303.8     40.8
   all          hold  fast        7.7                                         42.3     34.6
   abstract check: every port group at most 0.05 ps more slack in the views than flat, SS and FF
