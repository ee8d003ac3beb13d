Signal-model array specification
================================

The signal-model array scores market-data feature vectors for the tick-to-trade ASIC. Each vector
carries eight signed 8-bit features and a 16-bit instrument ID. Sixteen tiles, each one member of an
ensemble of quadratic models, score the vector in parallel; the top partition weights and sums the
sixteen member scores, rounds the sum to a 16-bit score and sends it, with the instrument ID, to the
order trigger. The chip carries four such arrays, one per exchange feed.

The array is built in ASAP7 and closed at 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C) with
5% on-chip variation, with hold also checked at FF. It is a top level, ``signal_array``, that holds
sixteen copies of one hardened tile, ``signal_tile``, and no macros. The ports, the register map and
the cycle-by-cycle behaviour at the ports are in :doc:`interface`. The floorplan, constraints and
power grid are derived in :doc:`physical`.

Arithmetic
----------

All arithmetic is signed two's complement fixed point. We write formats as fixed_pkg does: sfixed(a
downto b) has integer bits down to bit 0 and fraction bits down to bit b, and ufixed is the unsigned
form (fixed_pkg tutorial on type conversion and resize, section on the resize function).

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Signal
     - Bits
     - Format
   * - feature x(i), i = 0 to 7
     - s8
     - sfixed(3 downto -4)
   * - pair product x(i) x(j)
     - s16, exact
     - sfixed(7 downto -8)
   * - narrowed pair product n(i, j)
     - s8
     - sfixed(3 downto -4)
   * - coefficient, quadratic q(k) and linear l(i)
     - s8
     - sfixed(0 downto -7)
   * - term n q or x l
     - s16, exact
     - sfixed(4 downto -11)
   * - member sum of 44 terms
     - s21, exact
     - sfixed(9 downto -11)
   * - member score
     - s16
     - sfixed(7 downto -8)
   * - weight w
     - u8
     - ufixed(-1 downto -8)
   * - weighted member score
     - s24, exact
     - sfixed(7 downto -16)
   * - row sum of four tiles
     - s26, exact
     - sfixed(9 downto -16)
   * - array sum of sixteen tiles
     - s28, exact
     - sfixed(11 downto -16)
   * - final score
     - s16
     - sfixed(7 downto -8)

Three steps narrow a value: the pair product, the member score and the final score. Each is a resize
with rounding and saturation in the sense of the fixed_pkg tutorial (section on the resize function):
the value is first rounded to the nearest value of the narrower format, with a tie going to the
value whose last kept bit is 0 (ties to even), and the rounded value is then clamped to the largest
or smallest value of that format. Every other step is exact, because its width holds the largest
possible magnitude.

Examples of the pair-product narrowing (drop 4 fraction bits, keep 8 bits):

.. list-table::
   :header-rows: 1

   * - x(i) x(j), raw
     - value
     - n, raw
     - value
     - why
   * - 0x0018
     - 0.09375
     - 0x02
     - 0.125
     - 1.5 steps, tie to even
   * - 0x0028
     - 0.15625
     - 0x02
     - 0.125
     - 2.5 steps, tie to even
   * - 0xFFE8
     - -0.09375
     - 0xFE
     - -0.125
     - -1.5 steps, tie to even
   * - 0x0019
     - 0.09766
     - 0x02
     - 0.125
     - above the tie
   * - 0x4000
     - 64.0
     - 0x7F
     - 7.9375
     - x(i) = x(j) = -8.0, saturated
   * - 0xC000
     - -64.0
     - 0x80
     - -8.0
     - -8.0 times 8.0 is not reachable, since features stop at 7.9375; -8.0 times 7.9375 saturates

The member score drops 3 fraction bits from the 21-bit sum and keeps 16 bits; the final score drops
8 fraction bits from the 28-bit sum and keeps 16 bits. A coefficient of 0x80 is -1.0 exactly.

The 36 pairs (i, j) with i <= j are numbered in the order (0,0), (0,1), ..., (0,7), (1,1), ...,
(7,7), so pair (i, j) is number k = 8i - i(i - 1)/2 + (j - i). Coefficient k = 0 to 35 is the
quadratic coefficient of pair k, and k = 36 to 43 is the linear coefficient of feature k - 36. Each
tile holds four classes of these 44 coefficients and one weight. For a vector x of class c, tile t
computes

.. code-block:: text

   member sum   = sum over k < 36 of n(pair k) * q[t][c][k]  +  sum over i of x(i) * l[t][c][i]
   member score = narrow(member sum)                       s21 -> s16
   weighted     = member score * w[t]                      exact s24

and the top computes

.. code-block:: text

   final score  = narrow(sum over t of weighted[t])        s28 -> s16

The reference model, ``model/signal_model_pkg.sv``, implements exactly these equations, and the
testbench checks every score bit for bit against it.

Tile
----

A vector costs 80 multiplications of 8 by 8 bits: 36 pair products, 36 quadratic terms and 8 linear
terms. ``LANES`` is the number of multipliers in a tile and FOLD = ceil(80 / LANES) the number of
cycles per vector. ``LANES`` lives in ``signal_pkg``, which both levels read, because a hardened tile
is instantiated without a parameter override. Only 16, 20 and 27 are accepted, since other counts in
that range leave whole lanes idle, and elaboration stops for any other value. The plan was 20; the
first synthesis of the tile gave 16,212 cells at 16 lanes, 19,505 at 20 and 22,475 at 27, so the
array is built with 27 lanes, the count nearest the planned 22,000 cells (runs/ keeps the record).

.. list-table::
   :header-rows: 1

   * - LANES
     - FOLD
     - pair lanes
     - coefficient lanes
     - of which linear
     - idle slots
     - latency
   * - 16
     - 5
     - 8
     - 8
     - 0
     - 0
     - 18
   * - 20
     - 4
     - 9
     - 11
     - 2
     - 0
     - 17
   * - 27
     - 3
     - 12
     - 15
     - 3
     - 1
     - 16

Lane schedule
~~~~~~~~~~~~~

A vector uses every lane for FOLD consecutive cycles, in slots s = 0 to FOLD - 1, at a fixed offset
from its arrival, so two vectors FOLD or more cycles apart never meet in a lane.

- Pair lane p forms the product of pair k = p FOLD + s in slot s, if k < 36.
- Coefficient lane p (p below the number of pair lanes) multiplies pair lane p's narrowed product of
  pair k by q[c][k], two cycles later.
- The linear terms take the remaining slots. At 20 lanes, linear lane m (m = 0, 1, which are
  coefficient lanes 9 and 10) takes feature i = 4m + s in slot s. At 27 lanes, linear lane m (m = 0 to
  2, coefficient lanes 12 to 14) takes i = 3m + s, and slot 2 of linear lane 2 is idle. At 16 lanes
  pair lane 7 has pair 35 in slot 0 and is free in slots 1 to 4. Coefficient lane 7 then takes x(s -
  1) l(s - 1) in slots 1 to 4, and pair lane 7 itself multiplies x(s + 3) by l(s + 3) in slots 1 to 4
  and delays the exact product by two cycles so that it meets the coefficient lanes at the tree.

Pipeline
~~~~~~~~

Edges count from the edge at which the top's input register captures the vector (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Edge
     - Register
     - Level
   * - 0
     - input register (``feat_`` ports)
     - top
   * - 1
     - accept decision, class lookup, broadcast register (one copy per row)
     - top
   * - 2
     - tile input register (features, class, valid)
     - tile
   * - 3 + s
     - pair product; linear-lane feature; class copy of each coefficient lane (at slot 0)
     - tile
   * - 4 + s
     - narrowed pair product; coefficient operand; linear feature, second stage
     - tile
   * - 5 + s
     - term product
     - tile
   * - 6 + s
     - sum of the coefficient lanes (the tree)
     - tile
   * - 7 + s
     - accumulator: slot 0 loads the tree sum, later slots add it
     - tile
   * - 7 + FOLD
     - member score, rounded and saturated
     - tile
   * - 8 + FOLD
     - weighted member score, the tile output ``member_score``
     - tile
   * - 9 + FOLD
     - return register beside each tile, in the channel
     - top
   * - 10 + FOLD
     - row sum of four tiles, in the channel
     - top
   * - 11 + FOLD
     - array sum of four rows in carry-save form (a sum and a carry word of 29 bits), in the west strip
     - top
   * - 12 + FOLD
     - array sum propagated and rounded to 8 fraction bits (21 bits, not yet saturated)
     - top
   * - 13 + FOLD
     - final score, saturated to 16 bits; output register (``score_`` ports)
     - top

The tile input register is shared by all lanes and is replaced by the next vector at edge 2 + FOLD at
the earliest, so it is read only at edges 3 to 2 + FOLD. This is why each linear lane has its own
feature register, loaded at 3 + s like a pair lane's operands. The class copy of a lane is loaded at
edge 3 and read at edges 4 to 3 + FOLD, and the next vector's copy is loaded at 3 + FOLD. The
accumulator is a single-cycle loop; at edge 7 + FOLD it loads the next vector's first tree sum while
the member score register takes its final value.

At 27 lanes a vector is scored 16 cycles after its input register edge. The specification allows 19
cycles at four fold cycles and one more for each added fold cycle, which makes 18 at the three fold
cycles of 27 lanes, 19 at 20 lanes and 20 at 16 lanes. The latencies of 16, 17 and 18 cycles are each
two cycles inside their limits. The two spare cycles are kept for repeater registers on the broadcast
or return paths, should placement show that one cycle across the array is not enough.

The output block spreads its work over three edges. The row sums come from the far ends of the
channels, so the array sum only compresses them into a sum and a carry word (two full-adder levels).
The next edge propagates the carry and rounds in one add, since for the exact sum x the value
floor((x + 127 + x[8]) / 256) is x / 256 rounded to nearest with ties to even. Saturation only tests
the rounded value's top six bits and selects, so it stays in front of the output register. With the
four-row sum, rounding and saturation in one cycle, the output path missed setup by 68 ps on the
routed array (the output stage's record in runs/).

Coefficient store
~~~~~~~~~~~~~~~~~

The store holds 4 classes of 44 coefficients (1,408 flops) and the 8-bit weight. It is split by lane:
each coefficient lane holds only its own FOLD coefficients of each class (and pair lane 7 at 16 lanes
its four linear coefficients), and reads them with its own class copy. Each byte is behind its own
clock gate, enabled by the tile's write enable, the word address and the byte strobe, so a partial
write leaves the other bytes unchanged: 177 gates a tile. The store has no reset.

Reading: a coefficient lane reads its coefficient at edge 4 + s, and pair lane 7 at 16 lanes reads
its linear coefficient at edge 3 + s. The member score register reads the weight at 8 + FOLD. A byte
written at an edge is seen by reads at later edges.

Top
---

Feature path
~~~~~~~~~~~~

The input register samples ``feat_valid``, ``feat_id`` and ``feat_data`` at every edge. At edge 1 the
accept logic applies the drop window of :doc:`interface` (section Feature input): a window counter
is loaded with FOLD - 1 when a vector is accepted and counts down, and a vector is dropped while it is
not zero. At the same edge the class of ``feat_id[7:0]`` is read from the class table (256 entries of
2 bits, flops, no reset) and the features, the class and the valid bit are loaded into the broadcast
register. The broadcast register has one copy per tile row, placed at the west end of that row's
channel, so each copy drives the four tiles of its row.

The instrument ID is carried to the output in a buffer of ceil(LATENCY / FOLD) entries, written at
edge 1 by each accepted vector and read at edge 13 + FOLD, with write and read pointers reset by the
core reset. At most that many accepted vectors are in flight at once, so an entry is never
overwritten before it is read.

Return path
~~~~~~~~~~~

Each tile's ``member_score`` is registered beside the tile in the channel above its row at 9 + FOLD.
The four return registers of a row are added in that row's channel at 10 + FOLD, so one 26-bit row
sum returns west instead of four 24-bit scores. In the west strip the four row sums are added at
11 + FOLD in carry-save form, the two words are added and rounded at 12 + FOLD, and the rounded sum
is saturated and registered at the output at 13 + FOLD. A valid bit travels beside the data in the top from edge 1 to
the output and loads the array sum, the rounded sum and the output register only for accepted
vectors.

Configuration path
~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk`` and holds the address, data and strobes of one write in
registers. Let W be the AXI edge of the write's second handshake (AW or W) and Q = W + 2 the next AXI
edge. At Q the slave decodes the held address: an error gives SLVERR at once, and any other write
flips a request toggle. The core domain compares the toggle with its own copy at every edge:

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Register
     - Place
   * - Q
     - request toggle flips (``axi_clk``)
     - south strip
   * - Q + 1
     - core copy of the toggle; configuration bus stage 1 (valid, word, data, strobes, decoded
       target)
     - south strip
   * - Q + 2
     - class table byte or ``STATUS`` clear; stage 2, one copy per row (write enable of each of the
       row's tiles, word, data, strobes)
     - west strip, channels
   * - Q + 3
     - tile configuration input register
     - tile
   * - Q + 4
     - coefficient or weight byte; acknowledge toggle flips (``clk``)
     - tile, south strip
   * - Q + 6
     - the slave sees the acknowledge and raises ``s_axi_bvalid`` (``axi_clk``)
     - south strip

The address, data and strobes reach the core domain one AXI cycle before the toggle flips and hold
until the response, so the core never samples them while they change. Reads are served in the AXI
domain: at the AXI edge after the AR handshake the read data register takes the class table word,
``STATUS``, ``INFO`` or, from release 1.1, ``VECTOR_COUNT`` through a multiplexer. Both clocks are timed together, so these are ordinary
synchronous paths of one core cycle.

Clocks and resets
-----------------

Both clocks come from the chip's clock controller, which divides ``axi_clk`` from ``clk`` by two with
rising edges aligned. The SDC declares ``axi_clk`` as a clock generated from ``clk`` on the
``axi_clk`` port, so every path between the domains is timed as a synchronous path of one core cycle
(943 ps), and the array has no synchronizer. The two clocks enter on different edges through separate
branches of the chip's tree, so their skew at the ports must be bounded: the skew between the
``clk`` and ``axi_clk`` ports must be at most 20 ps at every corner, and the SDC adds these 20 ps to
the setup and hold uncertainty of every path between the two clocks, in both directions. The
hand-off is also safe beyond that figure in one respect: the address and data of a write are stable
for a full AXI cycle before the toggle flips, so a hold miss on the toggle would only move the write
one cycle earlier, with the right data.

Both resets come from the chip's reset controller already synchronous to their own clock, so they are
ordinary synchronous inputs. Each is registered on its own clock before any use (``rst_n`` into
``core_reset_q``, ``axi_rst_n`` into ``axi_reset_q``), which also keeps the 1,040 ps budget of
``axi_rst_n`` off the core paths. The one exception is the AXI slave's ``s_axi_bvalid`` and
``s_axi_rvalid`` registers, which are also cleared by ``axi_rst_n`` directly, because AXI requires
both valids low from the first edge of the reset (AMBA AXI and ACE Protocol Specification, section
A3.1.2). That path stays inside ``axi_clk`` and its 1,040 ps input budget. ASAP7's scan flops have
no asynchronous reset, which is a second reason for synchronous resets.

- ``core_reset_q`` resets the top's vector pipeline (valid bits, window counter, ID pointers, output
  registers) and ``STATUS``. A per-row register copies it onto the tiles' ``rst_n`` pins, and each
  tile resets its slot sequencer from that pin.
- ``axi_reset_q`` resets the AXI slave and, on the core side, the toggle copy, both configuration
  bus stages, their write enables and the acknowledge toggle. Both toggles are therefore cleared by
  the same reset, so an AXI reset can neither make a write of its own nor leave one half done.
- The class table and the coefficient store have no reset.

The behaviour at the ports, the minimum lengths (2 ``clk`` cycles for ``rst_n``, 1 ``axi_clk`` cycle
for ``axi_rst_n``) and the outcome of each reset against a write in flight are in :doc:`interface`
(section Resets).

Scan and clock gating
---------------------

Every register is a scan flop. Every clock gate is the ICG wrapper ``signal_icg``, whose test enable
is ``scan_en``, so shift reaches every register. The gates are the store bytes of each tile (177), the
class table bytes (64), and the enables of wide pipeline registers that load only for a valid vector.
Chains never cross between ``clk`` and ``axi_clk``. A tile has four chains, stitched by location. At
the top, chain 4c + i runs through chain i of the four tiles of column c, south to north, after a
share of the top's own ``clk`` registers; chain 16 holds the ``axi_clk`` registers.

Sizes
-----

The plan was about 22,000 cells a tile and 12,000 for the top's own logic, so about 364,000 placed
cells in all. At 27 lanes the synthesized tile has 22,475 cells. A tile of 22,000 cells at about 0.125 um2 each is 2,750 um2 of
cells, or 69 um on a side at the specified starting utilization of 58%. With 10 um channels above the
rows, 4 um between columns, a 25 um west strip and a 15 um south strip, the die is about 315 um wide
and 335 um high. The outline is fixed at RTL freeze from the measured cell area.

Floorplan and power
-------------------

The tiles are square and sit in a 4 by 4 array, all in the same orientation, with their pins on the
north edge. Each row has a horizontal channel above it that carries the broadcast bus, the
configuration bus, the row's return registers and its row adder. The top routes on M1 to M7; M7
runs vertically over the tiles, and M8 and M9 carry power, so horizontal top wiring is possible only in
the channels. The west strip holds the input registers, the class table, the broadcast registers'
drivers, the adder tree and the output registers beside the ``feat_`` and ``score_`` pins; the south
strip holds the AXI slave, the configuration hand-off and the scan ports.

Inside a tile the lane registers form north-south bit-slice columns, bit 0 at the south, with half the
lanes on each side of a central group of columns that holds the tree, accumulator, member score and
weight registers. Pair lane p sits beside coefficient lane p. A Tcl stage places these registers at
computed sites and fixes them before global placement.

Supply comes from bumps over the array. VDD and VSS each have their own 50 um grid of 16 um pads,
offset from each other by 25 um in both directions, with wide M8 and M9 straps under every pad. The
static drop allowed at SS, 3% of the supply, is shared as 0.5% inside a tile and 2.5% from the bumps
to the tile pins, since their drops add. The derivations are in :doc:`physical`.

Releases
--------

Release 1.0 is the design described above, signed off and handed over. Release 1.1 adds one
read-only register, ``VECTOR_COUNT`` at 0x0108, which counts the vectors accepted since the last
core reset (:doc:`interface`, sections Address map and Vector count). Software can then tell a feed
that has gone quiet from an array that has stopped: ``STATUS`` counts only the drops.

The counter is a 32-bit register in the core domain beside ``STATUS``, reset by ``core_reset_q``
alone and incremented on ``accept``. Its read joins ``STATUS``'s in the slave's read multiplexer, so
it is the same synchronous one-cycle path into the ``axi_clk`` read data register. Nothing else
changes: the tile, the ports, the pin order, the latency and the throughput stay as in 1.0.

Release 1.1 was built as a functional ECO of the top on release 1.0's routed database, with the RTL
and testbench changes kept as patches that make applied to copies. The ECO stage added the
counter's scan flops, its incrementer and the wider read multiplexer in free sites of the south
strip without moving any placed cell, and routed only the new and changed nets (the ECO's records
in ``runs/``).

From release 2.0 on, the counter is part of the RTL in ``rtl/`` exactly as the release 1.1 patch
had it, and the testbench is release 1.1's. The top is therefore synthesized and placed again from
its RTL, with the same floorplan, outline, pins and pin order. Releases 1.0 and 1.1 are rebuilt
from their own commits, 356c536 and 5295931, and each was signed off beside the lock of its time,
so a later lock fails their lock check.
