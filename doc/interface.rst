Signal-model array interface
============================

``signal_array`` takes one feature vector at a time from the market-data decoder, scores it with
sixteen quadratic models and sends the weighted, rounded sum to the order trigger, together with
the vector's instrument ID. Coefficients, weights and the class table are written over a 32-bit
AXI4-Lite slave. This document gives everything that can be seen at the ports and in the
registers, cycle by cycle, so that the array can be verified from it. The arithmetic itself is in
the specification (:doc:`specification`, section Arithmetic).

Clocks and edge numbering
-------------------------

``clk`` is the core clock (943 ps). ``axi_clk`` is ``clk`` divided by two, with rising edges
aligned, so every ``axi_clk`` edge is also a ``clk`` edge. All ports are synchronous to the rising
edge of their clock. In the tables below an edge count such as *V + 4* means the fourth rising
edge of ``clk`` after edge *V*. An "AXI edge" is a rising edge of ``axi_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``feat_valid``
     - in
     - 1
     - ``clk``
     - a vector is offered in this cycle
   * - ``feat_id``
     - in
     - 16
     - ``clk``
     - instrument ID of the vector
   * - ``feat_data``
     - in
     - 64
     - ``clk``
     - features, x(i) = ``feat_data[8i+7:8i]``, i = 0 to 7
   * - ``score_valid``
     - out
     - 1
     - ``clk``
     - a score is delivered in this cycle
   * - ``score_value``
     - out
     - 16
     - ``clk``
     - final score, signed, 8 fraction bits
   * - ``score_id``
     - out
     - 16
     - ``clk``
     - instrument ID of the scored vector
   * - ``axi_clk``
     - in
     - 1
     - 
     - AXI4-Lite clock, ``clk`` divided by two
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, active low, synchronous
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 13
     - ``axi_clk``
     - byte address of the write
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 13
     - ``axi_clk``
     - byte address of the read
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data, OKAY (00) or SLVERR (10)
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - 
     - scan chains 0 to 15 on ``clk``, chain 16 on ``axi_clk``

AXI4-Lite has no ``AWPROT`` or ``ARPROT`` here; a master that drives them leaves them unconnected.

Pin placement
-------------

The feature and score ports and ``clk``/``rst_n`` are on the west edge, in this order from north to
south, so that the decoder and the trigger connect without crossing:

#. ``feat_valid``
#. ``feat_id[15]`` down to ``feat_id[0]``
#. ``feat_data[63]`` down to ``feat_data[0]``
#. ``rst_n``
#. ``clk``
#. ``score_valid``
#. ``score_id[15]`` down to ``score_id[0]``
#. ``score_value[15]`` down to ``score_value[0]``

The AXI4-Lite ports, ``axi_clk``, ``axi_rst_n`` and the scan ports are on the south edge.

Feature input
-------------

The input register samples ``feat_valid``, ``feat_id`` and ``feat_data`` at every ``clk`` edge.
There is no back-pressure. A vector sampled with ``feat_valid`` high at edge *V* is *accepted* when
both of these hold:

- the core reset was not active before edge *V* (see Resets), and
- no vector was accepted at edges *V - FOLD + 1* to *V - 1*.

The window runs from the last *accepted* vector only. A vector that falls inside the window is
*dropped*: it is never scored, it does not restart the window, and it increments the drop count in
``STATUS``. For example, at FOLD = 4, vectors sampled at edges 0, 3, 6 and 9 give: 0 accepted, 3
dropped, 6 accepted, 9 dropped. A sustained burst at FOLD - 1 spacing therefore scores every other
vector. The first vector after a core reset is always accepted.

FOLD is 3 at the 27 lanes that the array is built with (4 at 20 lanes, 5 at 16). It can be read from
``INFO``.

Score output
------------

For a vector accepted at edge *V*, ``score_valid`` is high for exactly one cycle, after edge
*V + L*, where the latency L = 13 + FOLD (16 at 27 lanes). In that cycle ``score_value`` holds the
final score and ``score_id`` holds the ``feat_id`` sampled at *V*. Scores leave in the order in which
vectors were accepted. Between scores ``score_valid`` is low and ``score_value`` and ``score_id``
hold their last values (0 after a core reset). At one vector every FOLD cycles the array
delivers one score every FOLD cycles, 353 million vectors a second at 27 lanes (265 million at 20).

The score uses the class table entry and the coefficients and weights as they stand at the edges
given below under Writes against vectors in flight.

Address map
-----------

Addresses are byte addresses on 13 bits. Every register is a 32-bit word; ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` must be 0.

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 48

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000 + 4n, n = 0 to 15
     - ``CLASS<n>``
     - read, write
     - class table entries 16n to 16n + 15, two bits each
   * - 0x0100
     - ``STATUS``
     - read, write 1 to clear
     - drop flag and drop count
   * - 0x0104
     - ``INFO``
     - read
     - LANES, FOLD and latency
   * - 0x0108
     - ``VECTOR_COUNT``
     - read
     - accepted vectors since the last core reset (release 1.1)
   * - 0x1000 + 0x100t + 4w, t = 0 to 15, w = 0 to 43
     - ``COEF<t>_<w>``
     - write
     - four coefficient bytes of tile t
   * - 0x1000 + 0x100t + 0xB0, t = 0 to 15
     - ``WEIGHT<t>``
     - write
     - ensemble weight of tile t in bits 7:0

Any other address is unmapped.

``CLASS<n>``
    Entry e (e = 0 to 255) is the class (0 to 3) used by every vector whose ``feat_id[7:0]`` equals
    e. It lives in word n = e / 16, bits 2(e mod 16) + 1 to 2(e mod 16). So byte b of ``CLASS<n>``
    holds entries 16n + 4b to 16n + 4b + 3, and a write with a single strobe changes those four
    entries only. The table has no reset.

``STATUS``
    Bit 0 ``DROP``: set when a vector is dropped, and held. Bits 31:16 ``DROP_COUNT``: the number of
    dropped vectors, held at 0xFFFF once it gets there. Bits 15:1 read 0. Both fields are cleared by
    the core reset, and by a write with ``s_axi_wstrb[0]`` and ``s_axi_wdata[0]`` both 1. A vector
    dropped at the edge at which a clear takes effect is counted after the clear, so the register then
    reads 0x0001_0001.

``INFO``
    Bits 7:0 LANES, bits 15:8 FOLD, bits 23:16 the latency L, bits 31:24 read 0. At 27 lanes it reads
    0x0010_031B.

``VECTOR_COUNT``
    Bits 31:0: the number of vectors accepted since the end of the last core reset, modulo 2^32.
    Release 1.1 adds it; in release 1.0 the address is unmapped. Only the core reset clears it. A
    ``STATUS`` clear and an AXI reset leave it unchanged, and a write to it gets SLVERR and changes
    nothing. A dropped vector is not counted, so a vector is counted either here or in
    ``DROP_COUNT``, never in both.

``COEF<t>_<w>``
    Byte b (bits 8b + 7 to 8b) of word w is coefficient byte j = 4w + b of tile t, which is
    coefficient k = j mod 44 of class c = j / 44. Coefficient k = 0 to 35 is the quadratic coefficient
    of pair k in the pair order of the specification, and k = 36 to 43 is the linear coefficient of
    feature k - 36. A byte whose strobe is 0 is left unchanged. The store has no reset.

``WEIGHT<t>``
    Byte 0 is the unsigned weight of tile t (8 fraction bits). Bytes 1 to 3 are ignored, whatever
    their strobes.

Tile t is the tile in row t / 4 (row 0 at the south) and column t mod 4 (column 0 at the west).

AXI4-Lite responses
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Response
     - Effect
   * - write to ``CLASS<n>``, ``COEF<t>_<w>``, ``WEIGHT<t>``
     - OKAY
     - as above
   * - write to ``STATUS``
     - OKAY
     - clear if bit 0 is written 1
   * - write with ``s_axi_wstrb`` = 0 to a writable word
     - OKAY
     - none
   * - read of ``CLASS<n>``, ``STATUS``, ``INFO``, ``VECTOR_COUNT``
     - OKAY
     - none
   * - write to ``INFO`` or ``VECTOR_COUNT``, read of ``COEF`` or ``WEIGHT``, any unmapped address, address bits 1:0
       not 0
     - SLVERR
     - none; read data 0

Handshakes
----------

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are registers. They never depend on a
VALID in the same cycle.

*Idle.* Out of reset and with no transfer in progress, ``s_axi_awready`` and ``s_axi_wready`` are
high, and so is ``s_axi_arready`` unless the core is in reset (see Resets).

*Write.* The AW and W handshakes of one write may occur at the same AXI edge or in either order;
each ready falls after its own handshake. Let *W* be the AXI edge at which the second of the two
completes. For a writable address, ``s_axi_bvalid`` rises after edge *W + 8* with OKAY. For an error
address it rises after edge *W + 2* with SLVERR. ``s_axi_bvalid`` and ``s_axi_bresp`` then hold until
the B handshake.

*Read.* Let *R* be the AXI edge of the AR handshake. ``s_axi_rvalid`` rises after edge *R + 2* with
``s_axi_rdata`` and ``s_axi_rresp``. The data is the register's value just before edge *R + 2*.
``s_axi_rvalid``, ``s_axi_rdata`` and ``s_axi_rresp`` hold until the R handshake.

*One transfer at a time.* Once any of AW, W or AR has been accepted, the slave accepts nothing more
on the other channels until that transfer's response handshake, with one exception: the AW and W of
one write are accepted independently. If an AR and a write's AW or W are accepted at the same AXI
edge, the write is served first. The read is then served as if its AR handshake were at the
write's B handshake *D*: ``s_axi_rvalid`` rises after *D + 2*, with the written value, and the
readies stay low until the read's R handshake. Otherwise, after a response handshake at AXI edge
*D* the readies are high again after *D* (``s_axi_arready`` only if the core is not in reset, see
Resets), so the next transfer can be accepted at *D + 2*. Between responses ``s_axi_bresp``,
``s_axi_rresp`` and ``s_axi_rdata`` hold their last values.

*Write then read.* Because ``s_axi_bvalid`` rises only after the write has landed in its target, a
read issued after the write's B handshake always returns the written value. A zero-wait master
that writes a ``CLASS`` word and reads it straight back reads the new value.

Writes against vectors in flight
--------------------------------

A write lands at a fixed edge after *W*:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Lands at
     - Seen by a vector accepted at *V* when
   * - class table entry
     - *W + 4*
     - *V* >= *W + 4*
   * - ``STATUS`` clear
     - *W + 4*
     - (drops decided at *W + 4* and later are counted)
   * - coefficient of a pair or linear term in a coefficient lane
     - *W + 6*
     - *V + s* >= *W + 3*, where s is the slot of that coefficient
   * - linear coefficient in pair lane 7 (16 lanes only)
     - *W + 6*
     - *V + s* >= *W + 4*
   * - weight
     - *W + 6*
     - *V* >= *W* - FOLD - 1

The slot s of each coefficient is given in the lane schedule of the specification (section Tile).
A vector therefore never sees half of a byte, but it can use some coefficients of a class from
before a write and others from after it when the write lands while the vector is being folded.
Software that needs a clean switch rewrites a class that no incoming vector uses, then moves
instruments to it with a class table write.

A drop decision for the vector sampled at *V* is made at edge *V + 1*.

Vector count
------------

``VECTOR_COUNT`` counts a vector sampled at edge *V* at edge *V + 1*, the edge of its accept
decision. A read whose AR handshake is at AXI edge *R* returns the count as it stands just before
edge *R + 2*, so it includes every vector accepted at an edge up to and including *R* and none
sampled at *R + 1* or later. At 27 lanes, for example, with vectors accepted at edges 100 and 104
after a core reset, where edges 100 and 104 are AXI edges, a read with *R* = 100 returns 1 and
one with *R* = 104 returns 2.

At any edge, a vector is either accepted or dropped, so a ``STATUS`` clear that takes effect at the
same edge as an accept leaves the accept counted in ``VECTOR_COUNT``, and a drop decided at that
edge is counted in ``DROP_COUNT`` after the clear. With no ``STATUS`` clear since the last core
reset and ``DROP_COUNT`` below 0xFFFF, ``VECTOR_COUNT`` + ``DROP_COUNT`` equals the number of vectors
presented since the end of that reset (sampled with ``feat_valid`` high at edge *U + 1* or later),
modulo 2^32, where both are read after the last of those vectors has been decided.

At 353.5 million vectors a second the count wraps every 12.1 s. Software takes the difference of
two reads, modulo 2^32, less than 12 s apart.

Resets
------

Both resets are synchronous and active low. Each is first sampled by a register of its own clock,
so it acts one edge after it is sampled. The exception is ``s_axi_bvalid`` and ``s_axi_rvalid``,
which fall at the first AXI edge that samples ``axi_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 2 ``clk`` cycles
     - the vector pipeline, the drop window, ``score_valid``, ``score_value``, ``score_id`` and
       ``STATUS``; not the class table, the coefficient store or anything of the configuration path
   * - ``axi_rst_n``
     - 1 ``axi_clk`` cycle
     - the AXI4-Lite slave and the configuration path into the core and the tiles; not the class
       table, the coefficient store or anything of the vector pipeline

The minimum length of ``rst_n`` is two cycles so that the AXI slave, which looks at the core reset
only at AXI edges, always sees it.

*Core reset.* Let *T* be the first edge at which ``rst_n`` is sampled low and *U* the first edge after
it at which ``rst_n`` is sampled high again.

- ``score_valid`` is low after every edge from *T + 1* on until the first score of a vector accepted
  after the reset. A score delivered after edge *T* itself still stands. Every vector sampled at *T*
  or earlier whose score is not out by edge *T* is discarded.
- ``feat_valid`` is ignored at edges *T + 1* to *U*. The first vector that can be accepted is one
  sampled at edge *U + 1*, and it is always accepted. Ignored vectors are not counted as drops.
- ``STATUS`` reads 0 after the reset, and so does ``VECTOR_COUNT`` until the first vector accepted
  after it.
- Writes are accepted as usual, and a write accepted before or during a core reset lands exactly
  once, at the edge given above, because the configuration path and its targets are not reset by
  ``rst_n``. A ``STATUS`` clear during the core reset has no effect beyond the reset's own.
- ``s_axi_arready`` is low after every AXI edge at which the core reset register was set before the
  edge, so no read is accepted while the slave sees the core in reset. A read accepted before that
  returns ``STATUS`` or ``VECTOR_COUNT`` as it stands just before *R + 2*, which may already be
  cleared. The first read accepted after the reset returns 0 from ``STATUS`` when no vector has
  been dropped since, and from ``VECTOR_COUNT`` the vectors accepted up to its *R*.

*AXI reset.* Let *X* be the first AXI edge at which ``axi_rst_n`` is sampled low and *Y* the first
AXI edge after it at which it is sampled high again.

- ``s_axi_bvalid`` and ``s_axi_rvalid`` are low after *X* and stay low until the response of a
  transfer accepted after the reset, so a response that was waiting is withdrawn and no handshake
  can complete at *Y*. After *X + 2*, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
  are low too, with ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` at 0. The readies rise
  again after *Y + 2*, so the first transfer after the reset is accepted at *Y + 4*.
- A write whose second handshake *W* is at *X - 4* or earlier lands exactly once, at the edge given
  above, even if its response is lost with the reset. A write with *W* = *X - 2* is discarded
  together with its response. A master that follows the AXI reset rule drives no VALID while
  ``axi_rst_n`` is low, so no handshake happens at *X* or later while the reset lasts.
- An AXI reset itself writes nothing. The vector pipeline runs on through it unchanged, and
  ``STATUS`` and ``VECTOR_COUNT`` go on counting.

*Both resets* together act as each does alone.

Power-up: the class table, the coefficient store and the weights hold unknown values until written.
Software applies both resets, writes all sixteen ``CLASS`` words and every tile's 44 ``COEF`` words and
its ``WEIGHT``, and only then sends vectors.

Scan
----

``scan_en`` is low in functional mode. With ``scan_en`` high every register shifts along its chain
at the shift clock (both clocks at 4.0 ns) and every clock gate is open. Chain 4c + i (c = 0 to 3,
i = 0 to 3) runs through chain i of the four tiles of column c and through a share of the top's own
``clk`` registers; chain 16 holds the ``axi_clk`` registers. The flow's chain report gives the order.
After shifting, the state of every register, the class table and the coefficient store included, is
what was shifted in. Before functional use again, both resets are applied and the whole
configuration is written again.
