Integrating the signal-model array
==================================

The chip carries four signal-model arrays, one per exchange feed. Each is the hardened block
``signal_array``, which holds sixteen copies of the tile ``signal_tile`` in a 4 by 4 grid, with
the input registers, class table, adder tree, output registers and AXI4-Lite slave of the top
around them. It takes one feature vector every 3 cycles of ``clk`` (943 ps) from the market-data
decoder and sends a 16-bit score with the vector's instrument ID to the order trigger 16 cycles
later, at 27 lanes. The behaviour at the ports is in :doc:`interface`, and the reasons behind the
sizes and budgets below are in :doc:`physical`.

The array is built in ASAP7 and timed at SS (0.63 V, 100 C) for setup and at FF for hold. Each
array is placed as one macro, and the chip connects to it on the west and south edges and
through bumps on its M9 straps.

Release 2.0
-----------

Release 2.0 keeps the function of release 1.1 (``VECTOR_COUNT`` is now part of the RTL) and its
pins, and recovers power at the same frequency: both levels' clock trees are designed from the
floorplan, and data-path cells take RVT where their paths keep their slack (:doc:`physical`,
sections Clock tree, Top clock trees and Leakage recovery). What changes for the chip, in order:

1. **Clock insertion.** The array's clocks reach its registers earlier than in 1.1. A chip
   balanced for 1.1 clocks the array too early and must balance again, at both corners:

   .. list-table::
      :header-rows: 1

      * - Clock
        - Corner
        - 2.0 mean
        - 1.x mean (1.0's build)
        - 2.0 views' clock tree path (min to max)
        - 1.1 views
      * - ``clk``
        - SS
        - 439.0 ps
        - 545.0 ps
        - 387.2 to 454.4 ps
        - 405.4 to 637.3 ps
      * - ``clk``
        - FF
        - 275.7 ps
        - 342.1 ps
        - 239.1 to 293.9 ps
        - 248.7 to 425.3 ps
      * - ``axi_clk``
        - SS
        - 434.7 ps
        - 568.5 ps
        - 406.8 to 427.5 ps
        - 539.2 to 561.5 ps
      * - ``axi_clk``
        - FF
        - 248.2 ps
        - 331.7 ps
        - 235.2 to 247.8 ps
        - 316.5 to 332.2 ps

   The means are over every register that each clock reaches, the tiles' flops included, from
   the port with its BUFx2 driver, derates included (``make clock-arrival`` on the build of
   commit b067067, with the extraction of the top's sign-off). The views' clock tree paths are
   without derates and without the driver; at TT they are ``clk`` 296.9 to 349.2 ps and
   ``axi_clk`` 299.3 to 314.8 ps. The tiles' ``clk`` pins are now reached within 6.5 ps at SS
   and 10.4 ps at FF of each other, so the ``clk`` span is
   set by the tiles' own trees and the top's registers. As before, every path between ``clk`` and
   ``axi_clk`` is timed as synchronous, so the two ports must stay within 20 ps of each other.

2. **Timing views.** The views are written with the slew that the SDC's BUFx2 driver gives at
   each input (``clk``, ``axi_clk`` and every data input) as the input transition, instead of an
   ideal edge, and each corner has a second view, ``signal_array_CORNER_min.lib``, whose
   clock-to-output arcs follow the early clock path. Read the pair as
   ``read_liberty -max signal_array_CORNER.lib`` and ``read_liberty -min
   signal_array_CORNER_min.lib``. A guard band is folded into the arcs: input setup +8.0 ps at
   SS and TT and +8.5 ps at FF, except ``scan_in[0]`` to ``scan_in[15]`` at FF, +23.5 ps; input
   hold +2.0 ps at SS and TT and +1.5 ps at FF; the late clock-to-output 1.0 ps later; and the
   early one 2.5 ps (SS, TT) and 2.0 ps (FF) earlier than the early path. The bands were
   measured on the layout that these views describe. The abstract check (``make
   handoff-abstract-check``) passes on them: at SS and FF every port group reads less slack in
   the views than in flat timing of the layout, by 0.5 ps at the closest (hold at SS at
   ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_out[16]``). The extra 15 ps (SS) and 10 ps
   (FF) of port uncertainty advised for 1.x's views (section Port budgets, drivers and loads)
   are not needed with these views in the functional mode at SS and FF, the scope of that
   check.

3. **Power.** On the sustained workload at SS the array draws 57.28 mW against 74.96 mW in 1.1
   (target at most 67.4 mW), of which the sixteen tiles take 53.42 mW (3.3386 mW each) and
   the top's own cells 3.87 mW. That is about 91 mA from 0.63 V for each array. Static IR drop
   is 0.82% in the top and 1.19% summed with the tile's (limit 3%).

4. **Abstract.** The LEF keeps the pins, their order, layers and shapes, the supply pins and the
   outline of 1.x. Its obstructions on M1 to M7 and the threshold implant layers now end at
   y = 353.843 um (353.903 um in 1.x), the top of the block's own shapes.

The sections below still give the figures of release 1.0's build where they do not say
otherwise; the pins, the port budgets, the resets and the routing layers are unchanged in 2.0.
Release 2.0's hand-off comes from the build named in the README's release 2.0 table.

Release 1.1
-----------

Release 1.1 adds one register for software, ``VECTOR_COUNT`` at 0x0108 (:doc:`interface`,
sections Address map and Vector count): the number of vectors accepted since the last core reset,
modulo 2^32. A read is answered as a ``STATUS`` read is, and a write gets SLVERR. Nothing changes
at the pins: the ports, their order, edges and layers, the outline, the supply pins and the port
budgets are those of release 1.0, and the array's LEF is 1.0's byte for byte. The array's Liberty
views were written again from the ECO's database, since the new cells and the rerouted nets sit
inside the block. The tile is unchanged.

Release 1.1 was built as an ECO on release 1.0's routed top, and its hand-off is rebuilt from its
own commit, 5295931. There ``make eco-handoff`` writes it into ``build/handoff_eco1`` with the same
files as below, and its Liberty views are committed under ``release/views_1_1``. The abstract check
on the 1.1 views gives, for every port group, a difference from flat timing within 0.9 ps of 1.0's,
so the margins advised below for the output groups apply unchanged (*Release 1.1* in the run
records). From release 2.0 on, ``VECTOR_COUNT`` is part of the RTL in ``rtl/``, and ``make handoff``
writes the whole hand-off from the array's own final database.

What the chip team receives
---------------------------

``make handoff`` writes everything into ``build/handoff`` from the final databases of both levels
and from the outputs of sign-off, and fails if any of them is missing. The views, netlists and
pin order in these notes come from the build of commit 356c536 (the top after the ECO stage's
fifth run), which both levels' release runs passed (*Whole sign-off of the top*, run 8, and the
tile's release run in *Release 1.0*). The manifest lists 38 files.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``gds/signal_array.gds``
     - layout of the array with the tile's layout merged under the one top cell, as sign-off
       read it (16 placements of ``signal_tile``)
   * - ``lef/signal_array.lef``
     - abstract with the outline, the signal pins, the supply pins on M9 and the obstructions
   * - ``lib/signal_array_{slow,typical,fast}.lib``
     - timing views at SS, TT and FF, each written with its corner alone
   * - ``lef/signal_tile.lef``, ``lib/signal_tile_*.lib``
     - the tile's own views, for timing the array flat
   * - ``verilog/LEVEL.v``
     - netlist of each level without supply pins and without fill and tap cells, as sign-off's
       equivalence and gate-level checks read it
   * - ``verilog/LEVEL.pg.v``
     - netlist of each level with VDD and VSS on every cell and with every fill and tap cell
   * - ``spef/LEVEL.{SS,TT,FF}.spef``
     - parasitics of each level as sign-off extracted them (the kit has one rule set, so the
       three are the same)
   * - ``sdc/LEVEL.MODE.{SS,TT,FF}.sdc``
     - constraints of each level in the ``func`` and ``shift`` modes, as sign-off read them at
       each corner, with the port budgets resolved to their reference registers
   * - ``pins/signal_array.pins``
     - every port with its edge, layer and pin shape, in the order given below
   * - ``placement/``
     - the tile's bit-slice placement script, its computed sites, the offset report of the
       routed tile and the check that all 785 registers are within 1 um of their sites and
       FIXED
   * - ``records/LEVEL.signoff.json``
     - sign-off's report of each level
   * - ``MANIFEST``
     - size and SHA-256 of every file above

The LEF and the three Liberty views of the array are also kept in the repository under
``release/views``, and sign-off checks that they equal the ones just built (``rebuilt`` passes
in run 8).

Outline and abstract
--------------------

The array is a rectangle of 337.824 um by 354.24 um with its origin at the lower left. The figures
in this section and the next are those of the abstract and the pin file written from the build of
commit 356c536. The abstract obstructs M1 to M7 over the extent of the block's own shapes,
from (0, 0) to (336.744, 353.903) um, so a strip 1.08 um wide along the east edge and 0.34 um
along the north edge stays free. On M8 only the array's 41 supply straps are obstructions, and
M9 carries nothing but the supply pins.

The Liberty views give the cell area of the array's logic (57,726.1 um2) as its area, not the
outline. Placement must take the size from the LEF.

Pins
----

Every signal pin is a 0.024 by 0.096 um shape on a routing track at the die edge. The feature
and score streams are on the west edge on M4, in the order of :doc:`interface` (section Pin
placement), from north to south, so that the decoder and the trigger connect without crossing:

.. list-table::
   :header-rows: 1

   * - Order
     - Ports
     - Dir
     - Centre y, first to last
   * - 1
     - ``feat_valid``
     - in
     - 292.140 um
   * - 2 to 17
     - ``feat_id[15]`` down to ``feat_id[0]``
     - in
     - 290.124 to 260.124 um
   * - 18 to 81
     - ``feat_data[63]`` down to ``feat_data[0]``
     - in
     - 258.108 to 132.108 um
   * - 82
     - ``rst_n``
     - in
     - 130.140 um
   * - 83
     - ``clk``
     - in
     - 128.124 um
   * - 84
     - ``score_valid``
     - out
     - 126.108 um
   * - 85 to 100
     - ``score_id[15]`` down to ``score_id[0]``
     - out
     - 124.140 to 94.140 um
   * - 101 to 116
     - ``score_value[15]`` down to ``score_value[0]``
     - out
     - 92.124 to 62.124 um

The pitch is 2 um on the M4 tracks (1.968 or 2.016 um), and the group is centred on the edge.

The AXI4-Lite slave, its clock and reset and the scan ports are on the south edge on M5, from
west to east:

.. list-table::
   :header-rows: 1

   * - Order
     - Ports
     - Centre x
     - Pitch
   * - 117 to 226
     - ``axi_clk``, ``axi_rst_n``, then the AW, W, B, AR and R channels in that order, each
       valid before its ready and each bus from its top bit down
     - 2.028 to 54.348 um
     - 0.48 um
   * - 227 to 229
     - ``scan_en``, ``scan_in[16]``, ``scan_out[16]``
     - 54.828 to 55.788 um
     - 0.48 um
   * - 230 to 237
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]`` (under column 0)
     - 69.948 to 76.668 um
     - 0.96 um
   * - 238 to 245
     - chains 4 to 7 (under column 1)
     - 148.572 to 155.292 um
     - 0.96 um
   * - 246 to 253
     - chains 8 to 11 (under column 2)
     - 227.196 to 233.916 um
     - 0.96 um
   * - 254 to 261
     - chains 12 to 15 (under column 3)
     - 305.820 to 312.540 um
     - 0.96 um

The pin file lists each port on its own line with its shape, and the script that writes it fails
if the west edge is not in the order above or if any signal pin is on the north or east edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Source
   * - ``clk``
     - 943 ps
     - 4.0 ns
     - the chip's clock controller
   * - ``axi_clk``
     - 1,886 ps, ``clk`` divided by two, rising edges aligned
     - 4.0 ns
     - the same controller, on a separate branch of the chip's tree

The array has no synchronizer, and every path between the two clocks is timed as a synchronous path
of one ``clk`` cycle. This holds only if the ``clk`` and ``axi_clk`` ports are at most 20 ps apart
at every corner, and the array's constraints add those 20 ps to the uncertainty of every path
between the two clocks (:doc:`specification`, section Clocks and resets).

Inside the array each clock reaches its registers late by the insertion delay below, measured
from the clock port with its BUFx2 driver on the routed layout of 356c536, over the top's
registers and the tiles' flops (run record *Abstract check of the array's hand-off views*,
section Third pass, ECO stage's fifth run):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
   * - ``clk``
     - SS
     - 442.8 ps
     - 545.0 ps
     - 666.0 ps
   * - ``clk``
     - FF
     - 263.7 ps
     - 342.1 ps
     - 437.6 ps
   * - ``axi_clk``
     - SS
     - 563.0 ps
     - 568.5 ps
     - 574.2 ps
   * - ``axi_clk``
     - FF
     - 326.6 ps
     - 331.7 ps
     - 336.8 ps

The registers on port paths are within 47 ps (5% of the period) of the mean at every corner,
which sign-off checks (42.5 ps at most, at FF, in run 8). The port budgets below count from the
mean, so the chip's tree should treat the array's clock pins as sinks with the mean as their
insertion delay, which means delivering ``clk`` to the array about 545 ps (SS) and 342 ps (FF)
before it reaches the decoder's and the trigger's registers. The balance has to hold at both
corners.

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` span every register that each
clock reaches, the top's own registers and the tiles' flops behind their pins, without derates
and without the port's driver, as the views' delay arcs are written. In the views of the build
of 356c536 (committed under ``release/views``) they are ``clk`` 405.4 to 637.3 ps at SS, 306.5 to
500.4 ps at TT and 248.7 to 425.3 ps at FF, and ``axi_clk`` 539.2 to 561.5, 399.7 to 417.5 and
316.5 to 332.2 ps. The wide span of ``clk`` comes from the tiles. On the build of 356c536 their ``clk``
pins are reached 263 to 449 ps after the port at SS (without derates, read on the final database
with the flow's own extraction), because the array's tree
balances the tiles' flops on their mean rather than pin to pin. With ideal clocks a timer takes
the shortest of these off the array's setup checks and the longest off its hold checks, and then
reads the ``clk`` port groups 68 to 161 ps more optimistic than the layout, so the chip has to
time the array with its clocks propagated.

Resets
------

Both resets come from the chip's reset controller, active low and already synchronous to their
own clock. Each is registered on its own clock before any use, except that ``axi_rst_n`` also
clears ``s_axi_bvalid`` and ``s_axi_rvalid`` at the first AXI edge that samples it low.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 2 ``clk`` cycles
     - the vector pipeline, the drop window, ``score_valid``, ``score_value``, ``score_id`` and
       ``STATUS``, but not the class table, the coefficient store or the configuration path
   * - ``axi_rst_n``
     - 1 ``axi_clk`` cycle
     - the AXI4-Lite slave and the configuration path into the core and the tiles, but not the
       class table, the coefficient store or the vector pipeline

``rst_n`` must last two cycles so that the AXI slave, which sees the core reset only at AXI edges,
always sees it. The class table and the coefficients hold unknown values after power-up, so
software applies both resets and writes the whole configuration before the first vector
(:doc:`interface`, section Resets).

Port budgets, drivers and loads
-------------------------------

The array was signed off with every input driven by a BUFx2_ASAP7_75t_R and every output loaded
with 4 fF, and with these budgets, counted from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``feat_*``, ``rst_n``
     - ``clk``
     - 425 ps, 0
     -
   * - ``score_*``
     - ``clk``
     -
     - 377 ps, 0
   * - ``s_axi_*``, ``axi_rst_n``
     - ``axi_clk``
     - 1,040 ps, 0
     - 1,040 ps, 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]`` in func
     - ``clk``
     - 425 ps, 0
     - 377 ps, 0
   * - ``scan_in[16]``, ``scan_out[16]`` in func
     - ``axi_clk``
     - 1,040 ps, 0
     - 1,040 ps, 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - ``clk`` (chain 16 ``axi_clk``)
     - 1,600 ps, 0
     - 1,600 ps, 0

The chip decides the real split with its own timing of the views. These are written without port
drivers, so that the chip's own drivers are timed through them, and each holds one corner. An
input pin has one capacitance and single setup and hold values, and an output arc is a table of
load from 1.44 to 92.16 fF.

The views' setup and hold values are timed again with the derates, as the tile's are
(:doc:`physical`, section Hand-off views), because ``write_timing_model`` leaves the derates out,
and each data input carries the 320 ps slew limit. The views of 356c536 were checked against the
layout timed flat, port group by port group (run record *Abstract check of the array's hand-off
views*, section Third pass, ECO stage's fifth run). Every group holds on both sides. With the
budgets counted from the same clock arrival on both sides, the views range from 6.2 ps stricter
to 7.5 ps more lenient than the layout on the inputs at SS, and from 1.6 ps stricter to 2.9 ps
more lenient at FF. The second pass's views, written without the derates, were 22 to 49 ps
optimistic there. On the outputs the views' clock-to-output is a little short, because they are
written with ideal edges at the ports, and they read 6 to 13 ps optimistic at SS and 3 to 8 ps
at FF. Time the array's port paths with 15 ps (SS) and 10 ps (FF) more setup and hold
uncertainty, or flat with the netlists and parasitics of the hand-off.

Power
-----

The supply comes from bumps over the array. VDD and VSS each have a 50 um grid of 16 um pads,
VDD from (25, 25) um and VSS from (50, 50) um in the array's coordinates, which gives 49 VDD pads
(7 by 7) and 42 VSS pads (6 columns by 7 rows). Under each pad row and column three 1.6 um
straps run on M8 and on M9, 5 um apart. The M9 straps are the array's supply pins, 21 for VDD and
18 for VSS, from y = 1.071 to 353.169 um. Sign-off feeds its static analysis at three points on
them under each pad (147 for VDD at x = 20, 25 and 30 um plus multiples of 50 um, 126 for VSS at
45, 50 and 55 um plus multiples of 50 um). Each point lies on the east edge of its strap. The chip
must place a bump over every pad position of both grids.

The static drop at SS is shared as 0.5% of the supply inside a tile and 2.5% from the bumps to
the tile pins, 3% in all:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - tile
     - 0.5% (3.15 mV)
     - 0.31%
     - 0.29%
     - the tile's release run (*Release 1.0*)
   * - top, bumps to tile pins
     - 2.5% (15.75 mV)
     - 0.86%
     - 1.01%
     - *Whole sign-off of the top*, run 8
   * - sum of the worst rails
     - 3%
     - 1.32%
     -
     - ``make ir-sum`` on the two

The analysis takes the feed points as ideal sources, so the 3% is spent from the bumps down,
and whatever drops in the package, the bumps and the chip's grid above them is the chip's own.
On the test bench's sustained workload (one vector every 3 cycles) the array draws 74.9 mW at
SS, of which the sixteen tiles take 69.9 mW (4.37 mW each, from the tile's release run) and the
top's own cells 5.0 mW (*Whole sign-off of the top*, run 8). That is about 119 mA from 0.63 V for
each array and 300 mW, about 475 mA, for the four. Dynamic drop was not analysed, and the
vectorless estimate of the placed array (1,030 mW, *Power density and static IR estimate*)
over-counts the multipliers' activity, so it is an upper bound and not a design figure.

Scan
----

Every register is a scan flop on one of 17 chains. ``scan_en`` is high for shift, in which both
clocks run at 4.0 ns (250 MHz) and every clock gate is open, and must be held low in functional
mode, where sign-off takes it as 0. Chain 4c + i (c = 0 to 3, i = 0 to 3) runs on ``clk`` through
chain i of the four tiles of column c, from south to north, then through a share of the top's own
registers, and chain 16 holds the ``axi_clk`` registers. The scan cells have only an inverted
output, so a chain of odd length delivers its pattern inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Output
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10
     - ``clk``
     - 2,455
     - inverted
   * - 3, 7, 11
     - ``clk``
     - 2,459
     - inverted
   * - 12, 13, 14
     - ``clk``
     - 2,454
     - as shifted in
   * - 15
     - ``clk``
     - 2,458
     - as shifted in
   * - 16
     - ``axi_clk``
     - 109
     - inverted

Chain c enters at ``scan_in[c]`` and leaves at ``scan_out[c]``. The lengths are those of the flow's
chain report, and every chain shifted exactly that length in the gate-level simulation of the routed
array of 356c536 (*Scan shift simulation of both levels*, section Third pass, ECO stage's fifth
run). After shifting, every register holds what was shifted in, the class table and the coefficient
store included, so both resets are applied and the configuration is written again before functional
use (:doc:`interface`, section Scan).

Routing layers
--------------

The array's signals are routed on M2 to M7, with M2 to M6 inside the tiles and in the top's strips
and channels and M7 north-south over the whole die, where the top crosses the tiles. Its clocks use
M4 to M6, and M1 carries only the cells' pins and rails. Its supply uses M1 and M2 rails, M5 and M6
straps, M7 straps over the die, and the M8 and M9 straps under the pads. Sign-off's report of the
top's run 8, among the hand-off's records, finds no net above M7 and no supply net above M9.

That leaves the chip nothing on M1 to M7 over the array, M8 between the array's straps, and M9
between the supply pins, where the bumps land.

Physical verification
---------------------

Sign-off ran its own DRC deck of 258 rules on the GDS in windows drawn at random, 245 of the
top's 1,224 windows and 36 of the tile's 64 (*Whole sign-off of the top*, run 8, and the tile's
release run). Markers in the 17 rules (the top, 130,420 markers) and 14 rules (the tile, 10,180)
that stock blocks of the kit break too are not judged. DRC passes at both levels with no
violation, and the reports, among the hand-off's records, find every wire, via, pin and cell of
the database in the GDS.

The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins at each
level and extracted no device. The reports of run 8 and the tile's release run add that it
checked the wells' taps, shapes drawn over the cells, the port labels (263 ports at the top),
shorts and opens (none of the top's 16,481 nets open), and that at the top the tiles are traced
to their pins and left to their own run. Both levels pass. The kit has no antenna rules, so
antenna was not checked (not applicable in run 8).

Open
----

- Nothing is open in sign-off. Both levels pass on the build of commit 356c536, the top in its
  release run (*Whole sign-off of the top*, run 8, 31 checks) and the tile in its own (28 checks,
  *Release 1.0*), and the clean checkout's ``make signoff`` at the same commit passes at both
  levels and rebuilds the same databases byte for byte (*Make signoff from a clean checkout*).
- The abstract check covers SS and FF in the functional mode. The typical corner, the shift mode,
  the pins' slews and capacitances against the layout and the LEF under a router are not checked.
- Dynamic drop and the chip's own grid above the bumps are not analysed here.
