Physical design of the signal-model array
=========================================

The array is built in two levels. ``signal_tile`` is hardened once and placed sixteen times,
all in one orientation, in a 4 by 4 grid under ``signal_array``. Both levels are synthesized
by OpenROAD-flow-scripts (ORFS) at the SS corner and then go through our own openroad stages
in ``flow/scripts``: floorplan, power grid, scan flop swap, bit-slice register placement (tile
only), placement with timing repair at SS and FF, and for the tile the clock tree, global and
detailed routing, fill, GDS and the hand-off views. ``Makefile.flow`` runs them and reruns a
stage only when the content of one of its inputs changes. This document derives the main sizes
and margins. The figures quoted are those of the 27-lane tile (``LANES`` = 27, FOLD = 3).

Tile
----

Outline
~~~~~~~

The outline follows from the synthesized cell area at the specified starting utilization of
58%. We count every flop at the area of the scan flop that replaces it, because the swap comes
after the floorplan and would otherwise raise the utilization by about 3 points. The core is
square and a whole number of 0.27 um rows on each side, and the die adds four rows of margin
all round.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after synthesis (27 lanes)
     - 22,475, of which 2,341 flops and 180 clock gates
   * - cell area with scan flops
     - 3,051 um2
   * - core side at 58%
     - 72.63 um (269 rows), 57.8% used
   * - die side
     - 74.79 um

A flop grows from 0.292 um2 (DFFHQNx1) to 0.365 um2 (SDFHx1) in the swap.

Pins
~~~~

All pins are on the north edge on M5, on its routing tracks, spread evenly from 2 um in from
each corner. From west to east they are ``scan_in``, ``rst_n``, ``vec_valid``, ``vec_class``,
``vec_feat``, then ``clk`` near the middle above the central column group, ``member_score``
beside it, then ``scan_en``, the configuration bus and ``scan_out``. The order follows the data
flow: the broadcast and configuration buses come along the channel from the west strip, and the
member score leaves from the central group towards the return register above it.

Bit-slice columns
~~~~~~~~~~~~~~~~~

``tile_bitslice.tcl`` places 785 registers at computed sites and fixes them before global
placement. Every lane is one north-south column. Bit b of every register lies in the same band
of rows, bit 0 at the south, so the columns line up as bit slices across the tile. With 24 bits
in the widest register and 269 rows, a band is 11 rows (2.97 um) high. Within a column the
registers of one lane sit 0, 2, 4 and 6 rows apart in each band.

.. list-table::
   :header-rows: 1

   * - Columns, west to east
     - Registers, in row order within a band
   * - pair unit p = 0 to 5: pair lane p, then coefficient lane p
     - ``product``, ``narrow_q``; ``operand_q``, ``term``
   * - central group, three columns
     - ``tree_q``, ``accumulator_q``; ``member_q``, ``member_score``; ``weight_q``
   * - linear lanes m = 0 to 2
     - ``feature_q``, ``stage_q``, ``operand_q``, ``term``
   * - pair unit p = 6 to 11: coefficient lane p, then pair lane p
     - as the west units

That is 30 columns at 2.42 um. The lane counts are found from the netlist, so the same script
serves 16 and 20 lanes. A site that falls on a tap cell moves to the nearest free site in its
row. The script writes the sites to ``bitslice_sites.txt``, and the placement stage reports
each register's offset from its site (``5_place_bitslice.rpt``). At placement every offset is 0.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows. M5 straps (0.12 um) and M6 straps (0.288 um) run at a 5.4 um
pitch for each VDD and VSS pair, and the M6 straps are the block's supply pins, where the top's
M7 straps land. The tile routes on M2 to M6 and has nothing above M6.

Top
---

Outline
~~~~~~~

The top is built around the tile's measured size. Steps between tiles are rounded down to the
placement and track grid, so neither gap grows past its figure.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - column step, gap
     - 78.624 um (a multiple of 0.432 um, so tile pins fall on the top's M5 tracks), 3.83 um
   * - row step, channel above each row
     - 84.78 um (a multiple of 0.27 um), 9.99 um
   * - west strip, south strip
     - 25 um, 15 um (to the tile edges)
   * - die
     - 337.8 um by 354.2 um

The die is about 7% wider and 6% higher than the plan's estimate because the tile grew from the 69 um
of the 20-lane estimate to 74.8 um at 27 lanes.

Rows stop 2 um short of the tiles at the sides and 1.08 um above and below them, so the column
gaps hold no cells and each channel keeps 29 rows for the return registers and row adders.

Pins
~~~~

The west edge carries, from north to south, ``feat_valid``, ``feat_id[15:0]``,
``feat_data[63:0]``, ``rst_n``, ``clk``, ``score_valid``, ``score_id[15:0]`` and
``score_value[15:0]`` on M4 at a 2 um pitch, centred on the edge. On the south edge the AXI4-Lite
ports, ``axi_clk``, ``axi_rst_n``, ``scan_en`` and chain 16 lie under the west end of the south
strip at 0.48 um, and the chains of column c (4c to 4c + 3) lie under column c.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The strips and channels repeat the tile's rails and M5 and M6 straps. M7 straps 0.544 um wide
run north-south over the whole die at 10.8 um for each VDD and VSS pair and land on the tiles'
M6 straps through V6 arrays at a 0.078 um cut pitch (pdngen's default arrays break V6 spacing).
The tiles' macro grid keeps a halo of 2 um at the sides and 0.9 um above and below, inside
the 1.08 um that the rows keep from a tile, so that the channels' M5 straps reach past the
lowest rail of each channel. With a halo of 1.08 um the straps stopped on that rail's centre
line, the rail (VDD) got vias only at the west end of its channel, and sign-off read 72 mV
(11.5%) of drop along it (run 2 of the top).
Each rail has its own 50 um grid of 16 um bump pads, VDD from (25, 25) and VSS from (50, 50) um.
Under every pad row and column three 1.6 um straps run on M8 and on M9, 5 um apart, so all three
lie inside the pad's footprint. V8 is cut at a 0.114 um pitch. The M9 straps are the top's
supply pins, and the sign-off IR analysis is fed at three points on them under each pad.

Constraints
-----------

Each level has one SDC per mode in ``flow/sdc``, in ps and fF, arranged by clock and interface.
Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``), so they stay right once the tree is built. Cells and nets carry 5%
derates early and late, and ports are driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty, setup and hold
   * - ``clk``
     - 943 ps
     - 4.0 ns
     - 28 ps, 8 ps
   * - ``axi_clk`` (top only)
     - generated from ``clk`` on its port, divided by 2
     - generated from ``clk``, divided by 1
     - 28 ps, 8 ps
   * - between ``clk`` and ``axi_clk``, both ways
     -
     -
     - 48 ps, 28 ps

The clock controller drives ``clk`` and ``axi_clk`` through separate branches of the chip's
tree, and the integration requirement is that the two ports are at most 20 ps apart at every
corner. Those 20 ps are added to the uncertainty of every path between the two clocks, so the
block's timing holds for any skew within the requirement. We chose 20 ps because two matched
branches of a balanced tree on a die of this size differ by a few tens of ps at SS, and a
larger figure would cost the configuration hand-off paths more than they can spare in one core
cycle. OpenSTA replaces, rather than adds, the clock's own uncertainty for an inter-clock
pair, so the SDC states the sums.

Top port budgets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max, min)
     - Output (max, min)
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
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - ``clk`` (chain 16 ``axi_clk``)
     - 1,600 ps, 0
     - 1,600 ps, 0

In functional mode the scan ports take the feature and score budgets (chain 16 the AXI
budget), and in shift mode the functional ports keep their functional budgets.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input comes straight from a top register and goes straight into a tile register
(the input register for the broadcast bus and the configuration input register for the
configuration bus), and ``member_score`` leaves a tile register for the return register beside
the tile. The broadcast register of a row sits at the west end of its channel, so its farthest
tile pin is about 3.5 column steps away (about 300 um). The top's side of that path is the
clock-to-output of the register, about 60 ps at SS, and a repeated wire of 300 um, about 200 ps
at SS on M4 with buffers every 60 to 80 um, plus the uncertainty. We give the top 600 ps of the
cycle. The tile keeps 943 - 600 - 28 = 315 ps for its input buffer and the register's setup,
which needs under 100 ps. ``rst_n`` follows the same budget, since inside the tile it drives
only the slot sequencer.

The member score travels from a register in the central column group to the north edge, at
most about 75 um, and the return register is in the channel directly above. We give the outside
500 ps, which leaves the tile 415 ps for the clock-to-output and the route to the pin.

At the placed top, the row 3 broadcast register reaches the farthest pin
(``u_tile_r3_c3/vec_feat[5]``) at 387 ps, against the 600 ps given to the top, and the tile's
view needs 27 ps of setup at that pin. A member score reaches its return register 79 ps after
the clock edge. Both budgets therefore hold with margin on the two sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (max, min)
   * - ``rst_n``, ``vec_*``, ``cfg_*``, and the scan ports in func
     - input 600 ps, 0
   * - ``member_score``, and ``scan_out`` in func
     - output 500 ps, 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - 1,600 ps, 0

Exceptions
~~~~~~~~~~

The only exception is the case analysis that holds ``scan_en`` at 0 in functional mode. Shift
mode holds nothing constant, so ``scan_en`` is timed there. The scan ports keep delays in both
modes rather than false paths, since with ``scan_en`` at 0 no path from ``scan_in`` remains to
cut. The flow's own sessions
read the functional SDC with ``scan_en`` free, so that its net is buffered and the shift paths
get hold repair.

The tile's timing views for the top are written from the functional SDC without port drivers,
one corner per session, because ``write_timing_model`` would count the driver into every arc.

Channel use
-----------

Global routing of the placed top on M2 to M7, with the real grid, finished without overflow.
At the west end of each channel (the GCell boundary at x = 26.22 um) the nets crossing are:

.. list-table::
   :header-rows: 1

   * - Channel above row
     - M2
     - M4
     - M6
     - Nets
   * - 0
     - 125
     - 89
     - 57
     - 270
   * - 1
     - 55
     - 59
     - 28
     - 142
   * - 2
     - 68
     - 36
     - 21
     - 125
   * - 3
     - 39
     - 20
     - 9
     - 68

A 10 um channel has 208 raw tracks of M4 and 156 of M6. Channels 1 to 3 match the plan's 145
signals. Channel 0 carries more because the placer draws configuration and AXI read logic
from the south strip into it.

Class table in the west strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan keeps the class table in the west strip. The placer put its 512 registers in the
channel above row 0 instead, between the AXI read logic in the south strip and the
configuration bus, and spread its 256-entry read over 60 um there; the read of a vector's
class then crossed the die twice on its way to the broadcast registers of rows 2 and 3 and
missed setup by 156 ps on the routed top (run 2). After global placement, the top's placement
script moves the table's registers and clock gates, every gate that their outputs reach before
a register (the class read and the AXI read), and every gate between registers and the table's
inputs (the decode of the index and of the write's word and strobes) into the west strip,
midway between the channels above rows 0 and 3, at a quarter's density, in their placed order
and spread evenly: each cell takes the place of its rank in x and in y (about 2,700 cells in
21 by 74 um). At half density the read's wiring overflowed global routing; scaled linearly from
the placed extent, the registers came out in 20 of the 74 um and global routing detoured the
read's nets (a net of 87 fF, -3,253 ps before repair). The placer's timing repair had buffered the nets into the
table for its old place: those buffers are taken out. The few loads of the index bits outside
the table (the ID buffer) are split off behind a buffer of their own, every net of the table
with more than 16 loads gets a tree by location (left to repair_design, an index bit became a
chain of 15 buffers), and each index register gets a BUFx8 beside it. At placement the class
read then reaches the broadcast registers at -21.2 ps with ideal clocks, where it was -107 ps
with the table moved alone.

The plan also puts each row's broadcast registers, and with them the row copies of the
configuration bus, at the west end of the channel above the row. The placer drew them towards the input registers instead (row 0's into channel 1, row 3's
into channel 2), so that the buses ran across the tiles of column 0, where only M7 is free to
the top, and global routing overflowed there once the table had moved. Each row's broadcast
registers and clock gate, and its configuration registers (``cfg_we``, ``cfg_addr``,
``cfg_data``, ``cfg_strb``), now go to the west end of their channel, over the west strip, in
their placed order; the gates and buffers between them and the tiles' pins are pulled into the
channel, and those that feed only them follow them. Left at the east end of their channels, the
write enables of rows 2 and 3 took the AXI domain's reset 66 ps late at placement. With three congestion iterations, global routing of the placed top then leaves 4,570
overflow against 11,713 for run 2's placement (3,567 with the configuration registers
moved too).

The output block is placed by the same script, from its data flow, and nothing of it is left
to the placer. The score registers go to the west edge at the height of their own pins, with
the logic that serves only them (the saturation select and the ID buffer's read) in a column
beside them. The rounding stage (the rounded sum's 21 registers, their clock gate and the
carry-propagate add) fills the strip east of the ``score_value`` pins at a third's density, and
the array sum (the sum and carry words, their clock gate and the two full-adder levels) lies
just north of it, where channel 0 meets the strip and the row sums of rows 1 to 3 come down
it. A stage's cone is the logic that serves only its registers, and the placer's buffers in a
cone are taken out for repair to redo. Before this, the placer had left the array sum in the
channel above row 1, with a wire across tile r1_c1 to the score registers (-67.7 ps at
sign-off in run 4); a first try that moved the old single-stage block into the strip took the
row sums 293 ps late, because that stage still held the four-row carry chain. With the sum in
carry-save form the long wires from the row sums meet only two full-adder levels, and the
output block's worst path at global route is the rounding stage's add, +112 ps
(see the output path's run record).

Power density and IR split
--------------------------

The 3% static drop at SS is split into 0.5% (3.15 mV) inside the tile and 2.5% (15.75 mV) from
the bumps to the tile pins. Until the testbench's workload gives activity, we have only a
vectorless estimate (inputs at 0.2 toggles per cycle), which puts the placed tile at 63.7 mW,
or 11.4 W/mm2, with 94% of it in the multipliers and adder trees. That is 8 to 10 times the
1.05 to 1.4 W/mm2 on which the split was set, and at that power the tile's grid drops 4.4% and
the top's 23% (VDD) and 11% (VSS). Scaled to 1.4 W/mm2 the tile would drop about 0.54% and the
top about 3.2%, so the split does not yet hold even at the plan's density. The tile grid needs
a closer M5 pitch (2.7 um) and the top's north channel its own look, and both figures must be
measured again with the workload's activity. The run record on the IR estimate has the
details.

Scan
----

Synthesis maps every flop to DFFHQN (DFFHQx4 is kept out), and ``scan.tcl`` replaces each with
the SDFH of the same drive, pin for pin, with SE on ``scan_en``. OpenROAD's ``scan_replace``
crashes on ASAP7, so the swap is done in odb. After global placement the chains are stitched
by location along a serpentine over 16 vertical bands, west to east. The tile has four chains
of 585 or 586 flops. At the top, chain 4c + i first passes chain i of the four tiles of column c
from south to north, as the RTL wires it, then a sixteenth of the top's own ``clk`` flops, and
chain 16 holds the ``axi_clk`` flops. The tiles come first so that their scan pins stay as the
RTL and the synthesized netlist have them (with the top's flops first, stitching rewired the 16
tile ``scan_in`` pins, and the equivalence and RTL checks of run 2 failed on them). The top's
``clk`` flops, sorted north to south, are dealt in turn to the 16 chains, and the 16
southernmost, west to east, end the chains in the order of their ports. Each share so runs from
the north, where its column's tiles end, to the south edge, where its port is, and the chain's
last flop, the one that the functional mode times to the port, is near the port. In run 2 the
chains returned from row 3 to the south edge (-113.5 ps); shares cut from one serpentine, tried
first in this pass, could lie wholly in the north (-152 ps on global-route parasitics). The top's own placement
script (``array_place.tcl``) stitches in this order, and cuts each ``scan_out`` port from the
row 3 tile that the RTL joins it to, with the buffers that the placer's timing repair had put
between them. SDFH has only QN, so every stage inverts. The order of each chain is written
to ``build/flow/LEVEL/scan_chains.txt``.

Stitching cuts each ``scan_out`` port from its RTL tie-off, and the old tie cell and its buffer
are then deleted through the timer. Every scan port then gets a BUFx2 of its own, like the other
ports, which need one each for sign-off. Timing repair removes buffers that it finds useless,
port buffers included (one tile lost the buffer of ``vec_valid`` that way), so each repair
stage ends by putting a buffer back on any bare port. Marking port buffers dont_touch was tried
first, and it stops repair_design and hold repair on the port's own net (RSZ-3006, RSZ-3009).

``scan_en`` reaches every SE pin and every clock gate's test enable: 2,521 loads in the tile.
Left to repair_design it became a chain of 16 or more buffers, so it gets a tree of its own
after placement. In the tile the loads are split by recursive bisection across the longer side
of their bounding box into groups of 16, each group gets a BUFx8 at its centre, and the buffers
are grouped the same way until the port buffer drives 16 or fewer (168 buffers in two levels).
Until the tree is built the placer's repair is kept off the net and its paths are left out of
the placer's timing.

At the top the same bisection left three buffers with wires across the array and 23 pins over
the slew limit at SS (run 4), so the top's tree follows the floorplan. Its loads are grouped by
band (the west strip, or a tile column with the gap east of it) and by height (the south strip,
or a tile row with the channel above it), and each group of up to 16 gets a leaf buffer at its
centre. Each band has a spine of repeaters from the south strip north, one at each height, each
driving its height's leaves and the next repeater, and the spines' roots are chained along the
south strip from the port outwards. No wire of the tree then runs much more than a channel's
pitch (85 um). Each buffer is sized for its pins and its wire: the load is estimated as 0.7 fF
a pin and 0.173 fF a um of the half-perimeter, and a BUFx4 takes up to 10 fF, a BUFx8 up to
24 fF, and a BUFx12 more. The top's tree has about 140 leaves and 25 repeaters.

The flow's own sessions leave ``scan_en`` free and give it the shift mode's budget, so that
its tree is timed and hold repair covers it. Shift allows 2,400 ps after an input delay of
1,600 ps in the 4 ns cycle, which in the 943 ps functional cycle is an input delay of
-1,457 ps, with a minimum of 0. Sign-off holds ``scan_en`` at 0 in the functional mode and
times it in shift.

Clock tree
----------

Release 1.x left the tile's tree to the tree builder, with BUFx12 throughout. It split the sinks
into a trunk for the 180 clock gates and one for the 819 free flops, balanced the two with delay
buffers, and hung about three BUFx12 under every gate of eight registers. On the routed tile
that came to 709 BUFx12 and 95 dummy-load inverters, the registers 214 to 244 ps after the pin
at SS, and 1.65 mW of the tile's 4.37 mW in the clock network (runs/baseline_2_0.rst). Release 2.0
replaces it with a spine that follows the floorplan (``flow/scripts/tile_clock.tcl``). The tree
builder is not used: given the ribs' and gates' nets it built three buffers under every 8-register
gate and left the gated registers 60 to 90 ps after the free ones, and without the gates' nets it
left 66 registers on one gate at 260 ps of slew.

The tile's sinks are 819 free flops and 180 ICGx1 gates: 176 store gates of 8 registers, and the
gates of the vector (66), weighted (24), member (16) and weight (8) registers. The tree is built
in stages from the ``clk`` pin on the north edge above the central column group. Each stage's
delay below is from the LVT Liberty at SS for the load given, with 30 to 40 ps of input slew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells and sites
     - Load
     - Delay at SS
   * - trunk
     - the pin to the spine buffer at mid-height (row 134), 36 um on M5
     - 6 fF of wire and one BUFx16f
     - about 35 ps in the port's driving cell
   * - spine
     - BUFx16f on the spine column (the middle of the central column group, x = 33.8 um)
     - 8 register taps, up to 6 gate taps, 64 um of spine: about 30 fF
     - 37 ps, slew 32 ps
   * - taps
     - in each of 8 bands of 33 rows, at the band's middle row on the spine: a BUFx8 register tap
       and, where the band has gates, a BUFx16f gate tap
     - 2 ribs and at most one large gate (3 to 6 fF); up to 7 gate ribs (up to 16 fF)
     - 35 ps and 30 to 33 ps
   * - ribs
     - one register rib each side, one site from the spine; gate ribs in the rib row at the
       middle of their gates, one for up to 12 gates cut along x
     - the leaves, and the wire to the farthest (1 to 12 fF); 12 gates and their wire (about
       30 fF)
     - sized for the load (BUFx2 below 4 fF, BUFx4 below 8, BUFx5 below 14, BUFx8 above):
       40 to 45 ps; BUFx16f: 37 ps
   * - leaves
     - at the centre of each run of registers along x, PLACED
     - at most 18 fF of register pins (39 SDFHx1) and 30 um of span, sized as the ribs
     - 43 to 49 ps, slew at most 46 ps
   * - store gates
     - ICGx2 as placed (synthesis gives ICGx1), driving their 8 registers directly
     - 3.7 fF of pins and about 2 fF of wire
     - about 45 ps, slew about 41 ps
   * - large gates
     - the four gates of more than 12 registers or of the central column group, moved beside
       the spine at their registers' mean row, sized up to ICGx4, on their band's register tap
     - leaves of at most 9 fF of pins
     - ICGx4 about 50 ps, leaves about 40 ps

A band with fewer than 12 free flops on one side joins the nearest band on that side, since a
rib and a leaf with a light load are fast even as BUFx2 and would clock their flops early. A free
flop is then trunk, spine, tap, rib and leaf after the pin, about 190 ps at SS and 105 ps at FF,
and a store register trunk, spine, gate tap, gate rib and gate, about 10 ps later on average. The
stores launch only into the lanes' operand registers, which have about 300 ps of slack, and
capture from the configuration registers, so being late costs hold buffers on those paths and no
setup. Spine, tap and rib buffers are FIXED at their sites and the leaves and moved gates are
legalized with the rest. Every buffer is LVT, because RVT's larger spread between corners would
show as skew. The tree routes on M4 to M6 like the rest of the tile, with default width and
spacing.

The slowest clock pin edge is a store register's behind its gate. The first routed run kept
the gates at ICGx1, whose 70 ps of slew at SS came to 77 ps at TT on the routed tile, against
sign-off's 60 ps, so the store gates are ICGx2, which has the same clock pin load. The same run
had the gate ribs' buffers beside the spine, and their current made a hot spot of 0.55% static
drop against the tile's 0.5%, so they stand at the middle of their gates. The tree has 85 buffers, and the gates are resized.
With the tile's placement and the estimated wires, ``report_power`` at default activity gave
0.995 mW for the clock group of the new tree against 1.81 mW for 1.x's tree built on the same
placement, so the clock network should come to about 0.9 mW of the tile's power on the bench's
workload, 0.75 mW less than in 1.1.

At placement, with estimated wires, the free registers arrived 181 to 195 ps after the pin at SS,
the registers of the central column group's gates 169 to 181 ps, and the store registers 165 to
200 ps (1.x: 239 to 268 ps on the same placement and estimate). Setup at SS before repair was
+1.2 ps on the accumulator (-13.2 ps with 1.x's tree) and -37 ps on the adder tree's registers
(-40 ps).

On the routed tile, with sign-off's extraction, the registers arrive 147.6 to 184.5 ps after the
pin at SS (mean 170.9 ps) and 81.4 to 107.6 ps at FF (mean 97.8 ps), the worst clock slew at TT
is 48.4 ps, and the clock network draws 0.90 mW of the tile's 3.62 mW (runs/tile_clock_2_0.rst).
The arrivals are about 20 ps earlier than derived, because the short rib and leaf wires extract
faster than the M5 estimate.

Once the tree exists, the SDC is read again with ``::clock_tree_built`` set, so that every port
delay counts from the register nearest the mean clock arrival (``at_mean_arrival``). Setup is
then repaired at SS, and hold at SS and FF with a margin of 5 ps. We keep that margin because
flat timing of the array reads hold inside a tile 4 to 6 ps worse than the tile alone. The same
repair runs again on the global routes' parasitics.

Top clock trees
~~~~~~~~~~~~~~~

Release 1.x let the tree builder make the top's trees in two sessions: the top's own registers
first, then the sixteen tile pins from a BUFx12 at the ``clk`` port, balanced on the tiles'
Liberty insertion. The pins came 262 to 448 ps after the port at SS, a spread of 186 ps, and
the routed ECO stage then moved port registers between clock nets on stale parasitics
(runs/baseline_2_0.rst). Release 2.0 builds the ``clk`` tree from the floorplan
(``flow/scripts/array_tree.tcl``) in one session, and the ECO stage no longer moves registers.

Every branch from the root to a tile pin has the same buffers in the same order. All tree
buffers are BUFx12f in LVT, placed FIRM at sites computed from the tiles, their pins, the rows
and the core, all found by query. A BUFx12f line on M5 costs 0.56 ps/um at SS with a repeater
every 100 um, with 52 ps of slew, and no less at any other spacing, so no net of the tree is
longer than 100 um on a side.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Wire
   * - port buffer and one repeater
     - west strip, from the ``clk`` port (y = 128.1 um) north
     - 94 um
   * - root
     - west strip, y = 222 um, midway between the middle two channels
     -
   * - south and north
     - west strip, one row pitch (84.8 um) either way, at the midpoints of the channel pairs
     - 84.8 um each
   * - channel ends
     - west strip, half a pitch (42.4 um) on, at each row channel's west end
     - 42.4 um each
   * - repeater and channel centre
     - in each row channel, east to the gap between tile columns 1 and 2 (x = 179.9 um)
     - about 155 um in two nets
   * - column pairs
     - one column pitch (78.6 um) east and west, at the midpoints of the column pairs
     - 78.6 um each
   * - tile pins
     - the column-pair buffer drives both tiles' pins, half a pitch (39.3 um) either way
     - 39.3 um each

From the port to a pin is eight BUFx12f and about 500 um of wire, so at 0.56 ps/um the pins are
reached about 280 ps after the port plus the port's own driver, and within a few ps of each
other, since every branch is the same. The tree's nets get a non-default rule of double
spacing at the default width on M4 to M7: OpenROAD's extraction of a 100 um M6 wire read
1,188 ohm at 32 nm and 64 nm alike (the rules hold one width per layer), and double width at
equal spacing only raised the coupling (14.0 fF against 12.7 fF), while one free track either
side halved the wire's capacitance (12.7 fF against 26.7 fF).

The top's own ``clk`` registers and clock gates join the nearest channel tap, registers and
gates on separate nets (14 in all). Each local net hangs from its tap through a chain of BUFx2
delay buffers fixed beside the tap, balanced so that each net's mean arrival at SS meets the
tiles' flops (a tile pin's arrival plus the middle of the tile view's minimum and maximum
``clock_tree_path``, read at run time). The tree builder then makes the local nets, the gated
nets and ``axi_clk`` in one run (BUFx8 root, BUFx4 buffers). Three row-sum gates that placement
put 85 to 170 um from their registers move to their registers' centre. ``axi_clk`` is then
delayed at its root to meet ``clk`` at the hand-off registers at FF, as in 1.x.

At the clock tree stage, with 1.x's placement of the folded RTL and estimated wires, the tree
gave these figures (1.x's in brackets, same measure):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - tile pins
     - 324.4 to 325.5 ps (281.0 to 424.2)
     - 253.8 to 254.7 ps
     - 213.7 to 214.8 ps
   * - top registers, mean
     - 462.1 ps (555.5)
     - 340.7 ps
     - 271.4 ps
   * - top mean minus the tiles' flops
     - -0.4 ps
     - -16.0 ps
     - -26.5 ps
   * - port registers, spread
     - 20.4 ps (197.1)
     - 14.8 ps
     - 12.3 ps
   * - worst clock slew
     - 68.8 ps
     - 50.9 ps (69.0)
     - 47.4 ps
   * - clock group power, default activity
     - 1.55 mW (2.22)
     -
     -

The delay chains scale with the corner faster than the tiles' insertion, so the top's registers
come early against the tiles' flops at TT and FF.

Routed, the branches are no longer equal. On the first routed build the channel runs took M4
(20.3 ohm/um in the platform's RC, against 11.9 on M6), and runs of equal length from a channel's
centre buffer to its two column buffers differed by 4 to 7 ps at SS; the pins spread by 20.4 ps
at SS after the ECO stage. Clock nets are therefore kept to M5 to M7 at the top, which put the
channel runs on M6. The column nets stayed on the signal layers, M2 and M4: the global router
gives its clock layers only to clock nets that reach no register clock pin, and a tile's ``clk``
pin is one in the tile's view. That build spread by 28.7 ps at SS after routing, though its
global-route estimate read 15.5 ps, so the spread can be judged only after detailed routing. A
development build with a buffer beside each tile pin, so that the column nets reach no register
pin, spread by 30.6 ps after routing, with the same pattern by row and column.

The top therefore trims its tree on the routed, extracted database in a stage of its own
(``9_trim``, ``flow/scripts/array_trim.tcl``, after the ECO stage and before the leakage step).
The two tree buffers above the earliest and latest pins of each corner may take the RVT or SLVT
BUFx12f, whose size and pin shapes are the LVT cell's (the stage checks them), so no wire changes
and the extraction stays exact. One step at a time, the stage takes the swap that narrows the
larger of the SS and FF spreads most, until none narrows it by 0.1 ps, and no step may take
setup at SS below 5 ps. A swap at a column buffer moves its two pins by +13.3 ps (RVT) or
-7.6 ps (SLVT) at SS and by about 40% of that at FF, where the routed spread, which comes mostly
from wires, is nearly as large as at SS. Hold is repaired after it in the leakage step. The runs
and their figures are in runs/array_clock_2_0.rst.

Registers on port paths must be clocked within 5% of the period (47 ps) of the mean arrival.
Release 1.x put the output block's three clock gates on one net and delayed each branch in front
of its gate. With the 2.0 tree the three groups come within 11 ps of each other, and that loop
only added buffers (40, with arrivals up to 806 ps), so it is gone. A clock gate whose port
registers are more than 20 ps early on average still gets BUFx4 delay buffers at its output.

The placer spread the top row's adder over two channels, and the path from the return
registers to the row sum picked up two long wires (-150 ps after the tree). The placement
stage moves each row's return and sum registers and the adder between them into the row's
own channel before timing repair, keeping x. An inclusive region over each channel was tried
first, and the detailed placer could not legalize the repair buffers that joined it
(DPL-0036).

Routing
-------

In the tile, signals route on M2 to M6 and the clock on M4 to M6; at the top, signals on M2 to
M7 and clock nets that reach no register on M5 to M7 (see Top clock trees). M1 carries only the
cells' pins and the rails. Global routing keeps 25% of every layer for the detailed router. After detailed routing
the empty sites are filled with plain FILLER cells of all three threshold flavours (decap cells
added after routing can break spacing to wires). The database and DEF are written before
parasitics are extracted with the platform's OpenRCX rules, because extraction drops the
router's patches from the database.

The top's global route stage repairs slew, capacitance and setup on the global route's own
parasitics, inside an incremental global route, with 20% of slew and capacitance in hand and
wires cut at 150 um. On placement parasitics it had left BUFx2 drivers on 34 fF of wire, and on
the routed top of run 2, 551 pins were over the 320 ps slew limit. Hold is repaired on placement
parasitics with 5 ps of margin, because every hold buffer on global-route parasitics made the
router update its neighbourhood and the second pass did not end in 10 minutes. The tiles' views
now carry the tile's own on-chip variation in their setup and hold checks and a 320 ps slew
limit at their inputs (see Hand-off views below), so the top repairs hold into the tiles against
the SDC's 8 ps alone. Before, it kept 40 ps more at global route and 20 ps more at the ECO for
the variation that the views left out.

The top then has one ECO stage on the routed database (``array_eco.tcl``, ``9_eco.odb``).
Every extraction runs in a session of its own, because extraction drops the router's patches
from the database in memory. The repair session reads placement estimates first and the
extracted SPEF over them in both corners, so that a net that the repair changes is timed with a
Steiner wire rather than none (EST-0027). It repairs slew and capacitance with
wires cut at 115 um, setup, and hold at FF and SS with 8 ps of margin, inside an incremental
global route. 115 um is what an x1 driver (an INVx1, or the QN of an SDFHx1, which repair cannot
resize) takes to the 320 ps slew limit at SS with routed wire (126 um), less the 10% by which the
top's long nets route longer than the span that repair measures. Cells that kept their master
and place are locked while new, resized and moved ones are legalised, the wires of every net whose pins changed
or moved are taken out, and the detailed router connects them again (if it stops with
DRT-1231, a pin without access point, on a net that the repair did not touch, that net's wires
are taken out too and it runs again, at most three times). The pass is then extracted and
timed. A second pass runs only if setup, hold, slew or capacitance still miss, and the stage
keeps the last pass unless it improved none of them. The summary report names the passes taken
and the state after each.

Release 1.x also balanced the port registers in this stage, before the repair: registers more
than 25 ps early got BUFx4 delay buffers, late ones stronger leaf drivers, and ones still more
than 45 ps late moved their clock pins up one level of the tree. A moved register was timed on
its net's old extraction with a pin added, which read it 12 to 15 ps early, and the moves left
16 registers on one long net at 60.1 ps of clock slew until its driver moved too. From release
2.0 the tree meets the port skew itself, and no register moves after routing.

The GDS is streamed by KLayout from the DEF with the platform's technology file, its layer map
and the cells' GDS, and the cells stay instances. The technology file is written beside the DEF,
because KLayout reads its LEF paths relative to the DEF and would otherwise drop the vias with
only a warning.

Leakage recovery
~~~~~~~~~~~~~~~~

Synthesis and repair use LVT, and at SS an RVT cell leaks about a seventh as much (BUFx12:
7.4 nW against 54.4 nW). After routing, the tile's ``9_leakage`` stage
(``flow/scripts/leakage.tcl``) swaps data-path cells to the RVT cell of the same footprint where
the path keeps its slack. The LEF of every swapped pair must differ only in the threshold
implant, so the routed wires stay on the pins and only the GDS changes. Clock tree cells, clock
gates, registers and fixed physical cells are never candidates. A register's RVT twin has
another clock pin load, which moves its leaf's arrival and the slack of paths that no swap
touched.

The stage times the routed tile on its own extraction, swaps every candidate at once, and puts
back in bulk, a third at a time and the largest delay increase first, the cells whose own slack
falls under a 10 ps setup margin at SS. The margin covers the repair and the rerouted nets that
follow, since the stage's extraction and sign-off agree on setup to 0.01 ps. Cells put back are
tried again for up to five rounds, each only where its slack exceeds the margin by twice its
delay increase. An LVT driver above 250 ps of slew at SS is never swapped, because an RVT driver
slews about 1.22 times as much and the limit is 320 ps, nor one whose load is above 80% of the
RVT cell's limit. Slew and capacitance are then repaired on the swapped drivers, hold at FF with
the flow's 10 ps margin, the changed nets are routed, and both modes are timed at SS and FF on a
new extraction. SLVT cells try RVT and then LVT under the same rule.

The top runs the same stage on its trimmed database. Its hold repair keeps the 8 ps margin of
its ECO stage, and its detailed router runs to the end, since a first pass alone left 261
markers on new hold buffers' nets in a development build (the tile's stops after its first
pass; see the stage's comments). The tree's cells are never candidates, so the trim's threshold
choices stay.

After the leakage step the top has one more stage, ``9_clean``
(``flow/scripts/array_clean.tcl``), before fill. It repairs setup at SS on the leakage step's
extraction with an 8 ps margin and hold at FF with 8 ps, then routes again the nets of every
changed cell and every net named in a marker that the ECO stage's router left. The router treats
a net that keeps its wires and has no guide as fixed, so it never clears a marker that lies only
on such nets, and every iteration after the fourth then takes no time. Markers left after a
round have their nets taken out too, for at most three rounds, and the stage fails if any remain.

A session that reads a database after this step must read the RVT logic libraries too
(``flow/scripts/rvt_logic.tcl``, with a check that fails on any cell without a Liberty cell).
Up to commit 02038fd only the leakage step itself read them, so the tile's views were written
with 12,604 swapped cells as black boxes: no setup or hold arc at ``rst_n``, a hold constraint at
``vec_valid`` 61.5 ps too small at SS, and ``scan_out`` clock-to-output up to 6.2 ps short. The top
is built on the views written since.

Hand-off views
~~~~~~~~~~~~~~

The hand-off views for the top come from the routed tile. The abstract LEF is written from the
final database. Each Liberty view (SS, TT and FF) is written in a session of its own with only
that corner loaded and the extracted SPEF read, from the functional SDC without
``set_driving_cell``. With several corners loaded a view would take the slow corner's
clock-to-output, and a driving cell would be counted into every arc.

``write_timing_model`` sets the SDC's derates aside while it times the block, and the top
derates a view's delay arcs but never its setup and hold checks, so the 5% on the tile's own
clock tree and input paths was counted nowhere (the top read hold into a tile up to 16 ps
better than flat timing). ``view_checks.tcl`` therefore times every check again in the view's
session with the derates, by the tool's own rule (data delay less capture clock latency plus
setup time, and the reverse plus hold time, worst over the endpoints of each input and edge),
and writes those values over the model's. With the derates at 1.0 the same computation gives
the tool's values to 0.0003 ps. Delay and clock-tree arcs stay nominal, since the top derates
the first itself and balances its tree on the second. Each data input also gets the cells'
320 ps slew limit, which the model leaves out. The array's own views for chip integration are
written the same way (``handoff_liberty.tcl``), with three additions from release 2.0 on.

Up to 1.1 the array's views had an ideal edge at every input, so the outputs read 6 to 13 ps
and the inputs up to 7.5 ps optimistic at SS against the layout timed flat. The view session
now measures the slew that the SDC's BUFx2 driver gives at each input, ``clk`` and ``axi_clk``
included (50.7 ps rise at ``clk`` at SS on a development build), takes the driver off and sets
that slew as the input transition, so the tree, the arcs and the clock-tree spans see a real
edge without the driver's delay. The model also writes each output's clock-to-output from the
late path only, while hold at the chip is timed on the early one (at ``score_id[15]`` 17 ps of
clock tree shorter at SS). Each corner therefore gets a second view, ``signal_array_CORNER_min.lib``,
with every clock-to-output table moved to the early path, for ``read_liberty -min``. What was
left after both is folded into the arcs as a guard band. On the top's layout at commit b067067,
the layout handed off, that was up to 6.8 ps of input setup at SS and 22.8 ps at FF at
``scan_in[15:0]``, whose paths end in the tiles' flops through the tiles' own views with ideal
edges at the tiles' pins, up to 2.0 ps of input setup elsewhere, 1.5 ps of input hold, and
about 2 ps of output hold from the single pin capacitance at the wrapper. The bands, measured
on that layout so that every port group keeps at least 0.5 ps less slack in the views than
flat, are: input setup +8.0 ps at SS and TT and +8.5 ps at FF, with +23.5 ps at FF at
``scan_in[15:0]``; input hold +2.0 ps at SS and TT and +1.5 ps at FF; the late clock-to-output
1.0 ps later; and the early one 2.5 ps (SS, TT) and 2.0 ps (FF) earlier than the early path. A
band holds only for the layout that it was measured on. The
abstract check (``make handoff-abstract-check``, part of ``make signoff``) fails on any port group
whose views read more than 0.05 ps more slack than flat timing at SS or FF, with the budgets of
both sides counted from the reference register's late arrival in setup and its early one in hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - TNS
     - Hold (SS, FF)
     - Overflow
     - Router violations
     - Cell area
   * - placement, ideal clock
     - -4.36 ps
     - -12.03 ps
     - -9.49 ps
     -
     -
     - 3,064 um2
   * - clock tree, repaired
     - -1.83 ps
     - -3.61 ps
     - 6.23 ps, 3.06 ps
     -
     -
     - 3,343 um2
   * - global route, repaired
     - -0.46 ps
     - -0.46 ps
     - 5.98 ps, 5.00 ps
     - 0
     -
     - 3,352 um2
   * - detailed route and fill, extracted
     - 6.88 ps
     - 0
     - 0.39 ps, 3.01 ps
     - 0
     - 0
     - 3,352 um2

Every scripted register stays at its site in the routed database (785 registers, largest offset
0.000 um, all fixed, in ``final_bitslice.rpt``). The run records in ``runs/`` have the details.

ECO 1: vector count
-------------------

Release 1.1 added ``VECTOR_COUNT`` as a functional ECO of the routed top of release 1.0. This
section describes it as built at release 1.1's commit, 5295931, where the ``eco/`` scripts named
below still stand; from release 2.0 on the counter is in the RTL and the top is built from it.
Nothing of 1.0 was rebuilt: the ECO stage reads 1.0's final database as make rebuilds it from the frozen
scripts, and refuses it unless its SHA-256 equals the one recorded for the release
(``eco/release_1_0.sha256``, checked by ``eco/check_start.sh``). The tile is not touched.

Patch
~~~~~

No tool computes a functional patch, so ``eco/derive_patch.py`` derives it from two netlists: 1.0's
final database and the patched RTL synthesized with 1.0's settings. Both are cut at their
registers (matched by name), ports and tile pins, and simulated on the same 262,144 random input
patterns, with some inputs biased towards 0 or 1 so that address decodes are reached. A register
that only the patched netlist has, or whose D input differs, gets the fan-in cone of its D pin
copied from the patched netlist. The copy stops at every net whose simulated value equals that of a
net of the release, which is then used instead. ABC's combinational equivalence check (``cec``) then
compares the patched release with the patched netlist at every register, port and tile pin. A
register that it still finds different joins the changed ones, and a match that fails it is set
aside, until the two are equivalent. Simulation alone misses changes that only a rare address
reaches, so the proof, not the simulation, decides.

The patch is 302 logic cells and 32 registers: the counter, its incrementer and reset, and the
wider read multiplexer in front of the 32 read data registers and ``s_axi_rresp[1]``. Of the
released nets that carry a value the patch needs, the one whose driver is nearest the register
being patched is used.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell goes to the mean place of the cells it is joined to, iterated for cells joined only to
new ones. For each, the nearest run of abutting filler cells one and a half times its width is taken
out, and detailed placement puts the new cells there with every cell of the release locked. The
sites left over are filled again in the final stage with filler named ``ECO1_FILLER_*``, so filler
is the only start cell that the ``[frozen]`` check sees removed.

A net of the release that the patch reads at two or more pins, or at one pin more than 10 um from
its driver, feeds the patch through a BUFx2 of its own placed beside that driver. The release's
paths on the net then gain one short load, and the wire to the patch is a new net that the repair
may buffer. The routed runs showed why: with the patch's pins on the release nets, an INVx1 on a
configuration bus path drove 20 fF at 191 ps of slew and the path missed setup by 149 ps
(runs/eco1_stage.rst).

The counter's own logic (96 cells) is built from SLVT cells: its carry chain, ten OR gates from the
lowest register to the highest, came out 24 ps short of the period after routing in LVT, and the
repair cannot size the scan flop that starts it.

The 32 new registers are scan flops (``SDFHx1``, the twin that 1.0's scan stage swaps in), held at
the place of ``STATUS``'s registers while the other new cells settle around them. A new leaf
buffer, the same BUFx12 as the leaf that clocks ``STATUS``, is placed beside that leaf, fed
from its input net, and drives only the new registers, so their clock arrives with ``STATUS``'s
and the branch net gains one short load. Placed at the new registers' mean place it lengthened the
branch net, and the release's registers on the sibling leaf saw hold at FF fall to -10 ps; left
at their neighbours' mean place, 30 um from the buffer, the new registers saw 84 ps of clock
slew at TT against the 60 ps limit. The new
registers join ``STATUS``'s scan chain just before ``drop_count[0]``, each next register the
nearest one left, with ``scan_en`` through a buffer of their own and a BUFx2 on each link from a
new register, so that their own clock spread cannot break hold in shift. 32 more inverting stages
keep the chain's polarity. The final stage writes the ECO's chain report, release 1.0's with the
new registers in the order traced from the layout, for the scan shift simulation.

Repair and routing
~~~~~~~~~~~~~~~~~~

Every net of the release is dont_touch during repair, so ``repair_design`` and ``repair_timing``
size new cells and buffer new nets only. A cell of the release that the repair resizes would get
its master back. The hold repair stops at the first endpoint that it cannot mend, so release
endpoints under the hold margin are set aside for it, in its session only. The wires of every new
net and of every net whose pins changed are taken out and routed again, incrementally in global
routing and then in detailed routing, which retries on DRT-1231 as the top's own ECO stage does.
Extraction runs in a session of its own. If the extracted timing misses, a second pass repairs
the new nets on that extraction, in a session of its own, and routes the nets whose cells it
added, resized or moved.
