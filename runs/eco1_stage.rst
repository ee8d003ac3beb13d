ECO 1 stage: VECTOR_COUNT on release 1.0's routed top
=====================================================

The stage (``make eco-route``: ``eco/eco1_stage.tcl``, then ``eco/eco1_final.tcl`` and the GDS)
starts from release 1.0's final database as make rebuilds it, refused unless its SHA-256 is the
release's. doc/physical.rst (section ECO 1) describes the method; this record keeps the runs.

Start database
--------------

``eco/check_start.sh`` runs first in every rule of the stage. Given release 1.0's routed but
unfilled database, as a changed flow would rebuild it if it left out the fill to make room
(review finding E3), the stage stops before reading it::

    $ make ECO_FLOW=build/eco1_refuse ECO_START=build/flow/signal_array/9_eco.odb build/eco1_refuse/1_eco.odb
    eco/check_start.sh build/flow/signal_array/9_eco.odb
    FAIL ECO start: build/flow/signal_array/9_eco.odb is not release 1.0's routed top (sha256 0621cc08...,
    release 11a06833...)
    make: *** [eco/eco1.mk:70: build/eco1_refuse/released.txt] Error 1

With the release's database it reads ``ECO start: build/flow/signal_array/final.odb is release
1.0's routed top (sha256 11a06833f4bd8dde...)``, the hash that the clean checkout's ``make
signoff`` of release 1.0 also rebuilt.

Patch
-----

``eco/derive_patch.py`` (``build/flow/signal_array_eco1/derive.rpt``)::

    registers added: 32
    registers whose next state changes in simulation: 32
    cec attempt 1: next state of u_axi_slave.s_axi_rdata\[6\]$_SDFFE_PP0P_ changes as well
    cec attempt 2: u_axi_slave.s_axi_rdata\[6\]$_SDFFE_PP0P_ still differs; 1 matches set aside
    ...
    cec attempt 5: networks are equivalent (3928 registers, ports and tile pins)
    registers whose next state changes: 33
    cells added: 302 logic, 32 registers
    DERIVE PASS

The 33 changed registers are the 32 read data registers and ``s_axi_rresp[1]``, as the RTL change
implies. Simulation saw 32 of them; read data bit 6 differs only for a rare address, and ABC's
``cec`` found it. A first version that simulated 65,536 patterns and took the first equal net
found 28 and needed eleven ``cec`` attempts for 313 cells; with 262,144 patterns, values with fewer
than 64 ones or zeros left unmatched, and the equal net nearest the register being patched, the
patch is 302 cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Cause
     - Fix
   * - 1
     - stopped after placement on estimates: setup -89.37 ps at SS on a release path from
       ``axi_reset_q`` to ``cfg_we[15]``, then RSZ-3006 in the repair
     - the patch read the AXI reset register's net directly at 32 pins; with the release's cells
       dont_touch the repair could not buffer a new net whose loads were release cells
     - a buffer of its own for each release net that the patch reads at two or more pins; only
       nets are dont_touch in the repair, and a resized release cell gets its master back
   * - 1a, 1b
     - detailed placement failed (DPL-0006, then DPL-0036 on 27 cells)
     - handles of destroyed filler cells came back for new cells, which were then locked as
       release cells; scattered single filler cells gave no room for a whole cell
     - cells and nets of the release known by name; a contiguous run of filler taken out for each
       new cell
   * - 2
     - routed with 0 router violations (535 nets), extracted: setup -149.08 ps at SS, hold
       -40.50 ps at FF, 56 slew violations
     - the 13 buffers sat at their loads' mean place, so the release nets reached them over long
       wires (``_09411_``, an INVx1 on the ``cfg_we`` path, drove 20.4 fF at 191 ps of slew);
       equal nets far from the patch were used (the inverter before a port buffer on the south
       edge for a read data bit); the 32 new scan enable pins hung on a release leaf net; hold on
       the counter was repaired only on estimates
     - every release net that the patch reads at two pins, or at one more than 10 um away, gets
       a buffer beside its driver (151 nets); the equal net nearest the patched register is used;
       the new registers' ``scan_en`` comes through a buffer of their own; the chain starts at the
       new register nearest ``STATUS``'s; a second pass repairs the new nets on the first pass's
       extraction
   * - 3
     - pass 1 routed (685 nets, 0 router violations), extracted: setup -24.26 ps at SS on the
       counter (``vector_count[0]`` to ``[31]``), hold -10.04 ps at FF on ``cfg_bus.stage_data[20]``
       and on the scan link into ``vector_count[11]``, no slew violation; pass 2 stopped on
       RSZ-0074
     - the counter's carry is a chain of ten OR gates; the new leaf buffer at the new registers'
       mean place lengthened the branch net that also feeds ``STATUS``'s leaf, whose release
       registers then saw their clock later; the repair in the same session as the routing read
       stale global routes
     - the new leaf buffer beside ``STATUS``'s; pass 2 in a session of its own
   * - 3a (pass 2 tried alone on run 3's database)
     - the repair mended nothing: ``makeBufferedNet failed`` for the counter's path, and the hold
       repair stopped at the release endpoint it could not mend, then at the new scan link
     - the hold repair gives up at an endpoint whose nets are dont_touch; the filled release is
       over any utilization limit
     - the counter's logic in SLVT; release endpoints set aside for the hold repair; no
       utilization limit; a BUFx2 on every new scan link. Run 4 was stopped in its first pass to
       take these in.
   * - 5
     - pass 1 routed (717 nets, 0 router violations), extracted: setup +5.39 ps at SS, hold
       -9.72 ps at FF (full constraints, own session) on the scan link into the first new
       register ``vector_count[11]``; ``cfg_bus.stage_data[20]`` back to +1.07 ps; no slew
       violation. Pass 2 mended nothing and was stopped. The extracted SPEF gave 100 STA-1652
       warnings, ``pin eco1_scan_en:28 not found``
     - the release's scan net into the first new register (the end of a chain of nine hold
       buffers from ``score_value[3]``) now reached a register on the later new leaf, and it is
       dont_touch; the scan enable buffer and its net were both named ``eco1_scan_en``, so the
       SPEF reader took the net's nodes for the buffer's pins
     - a BUFx2 on the link into the first new register too; the buffer renamed
       ``eco1_scan_en_buffer``, and the stage stops if a new cell shares its name with a net
   * - 6
     - pass 1 routed (718 nets, 0 router violations), extracted: setup +3.21 ps at SS, hold
       +1.90 ps at FF, no slew or capacitance violation; pass 2 not needed. The final stage,
       with the constraints read afresh, gives the same figures. Sign-off run 1 on it: clock
       slew 83.8 ps at TT on the 32 new registers' clock pins (runs/eco1_signoff.rst)
     - the new registers sat at their neighbours' mean place, about 30 um from the new leaf
       buffer beside ``STATUS``'s leaf
     - the new registers held at ``STATUS``'s registers while the other new cells settle
   * - 7
     - pass 1 routed (727 nets, 0 router violations), extracted: setup +4.99 ps at SS, hold
       0.00 ps at FF, no slew or capacitance violation; pass 2 not needed; the final stage gives
       the same figures
     -
     - kept: this is release 1.1's database

Run 7, the database of release 1.1
----------------------------------

From ``1_eco_summary.rpt`` and ``final_summary.rpt`` (the flow's own extraction, the same rules as
sign-off's)::

    patch: 334 cells, 32 of them registers
    counter: 96 logic cells of the counter in SLVT
    fanout: 151 released nets feed the patch through a buffer beside their driver
    clock: eco1_clkbuf (BUFx12_ASAP7_75t_L) beside clkbuf_leaf_37_clk_regs, fed from net7567
    scan: 32 registers before u_status.drop_count\[0\]$_SDFFE_PP0P_, ...
    placement: new cells at most 12.0 um from their targets
    repair: 20 cells added
    filler: 3098 cells taken out, 333.23 um of row
    pass 1 routing: 727 nets routed again or for the first time
    pass 1 router violations 0
    corner slow setup 4.99 hold 9.76
    corner fast setup 265.02 hold 0.00

.. list-table:: Before and after, the flow's final stage
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (run 7)
   * - setup at SS
     - +6.35 ps
     - +4.99 ps
   * - hold at FF
     - +0.88 ps
     - 0.00 ps
   * - hold at SS
     - +11.33 ps
     - +9.76 ps
   * - slew and capacitance violations
     - 0
     - 0
   * - cells but filler (``check_floorplan``)
     - 15,978
     - 16,518
   * - SLVT share
     - 1.0%
     - 1.6%

The new registers' clock pins are reached 665.8 to 672.7 ps after the ``clk`` port at SS (369.0 to
374.9 ps at FF), ``STATUS``'s 636.2 to 659.1 ps (351.7 to 364.9 ps) and the read data registers'
597.3 to 609.4 ps (307.7 to 316.7 ps), from ``final_clock.rpt`` (latest and earliest arrival of
the rising edge, without the derates). The new leaf reaches its registers 7 to 36 ps after
``STATUS``'s leaf reaches ``STATUS``'s; the counter's own paths stay on one leaf, and the read
path into the ``axi_clk`` read data registers has about 200 ps to spare.

In run 6 the same figures were setup +3.21 ps, hold +1.90 ps at FF and +6.45 ps at SS, with the
new registers' clock 677.0 to 683.5 ps at SS.

On run 7's database ``make eco-check-floorplan-final`` passes (every flop a scan flop, 1,977;
every one on a chain, chain 6 now 151 long against 119; SLVT 1.6% of 16,518 cells; pins and
outline as frozen), and so do ``make eco-scan-shift`` (17 chains, chain 6 2,487 long with the new
registers), ``make vector-count-wrap-final`` (91 reads, 0 faults) and ``make eco-ir-sum`` (1.32%).
The scan shift simulation reads the chain report beside the database; on run 6's database, with
release 1.0's report still there, it failed (``6 2455 - - FAIL (pattern never comes out)``,
``chains hold 36946 flops, the netlist has 39433``), which is why the final stage now writes the
ECO's own.

The layout pictures mark the new cells (green, the counter's registers yellow):
``runs/signal_array_eco1.png`` for the whole die and ``runs/signal_array_eco1_cells.png`` for the
west strip that holds them. The counter sits beside ``STATUS`` and the read multiplexer beside
the read data registers in the south of the west strip; the fanout buffers beside their drivers
reach up the strip.

Targets
-------

The ECO's configuration sets its own targets as goals, from what the change needs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_added``
     - at most 560
     - the derived patch (302 logic cells and 32 registers), one buffer for each release net that
       the patch reads at two pins or far from its driver (151), the clock leaf and scan enable
       buffers (2), a buffer on each of the 33 scan links into, between and out of the new
       registers, and up to 5% more for the repair (11 in run 6, 20 in run 7): 531 in run 6,
       540 in run 7
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - no cell of the release moves, goes or changes master; filler cells are not counted by the
       check (3,026 taken out in run 6, 3,098 in run 7)
   * - ``nets_rerouted``
     - at most 1,300
     - the stage takes out and routes 718 nets (727 in run 7), the new ones and those whose pins
       changed; sign-off counts 1,231 nets whose wires differ from the release's in run 6 and
       1,123 in run 7; in run 7 the difference is the detailed router's reroute of release nets
       beside the new wires (section "Nets with new wires" below)

Nets with new wires
-------------------

``eco/trace_wires.py`` compares each net's routed segments and vias in release 1.0's final DEF
and run 7's, and measures how far a release net's changed wiring lies from the nearest added
cell or from a wire of a net that the stage routed (1 um grid, up to 20 um). Its output on the
two final DEFs and run 7's list of routed nets (``1_eco_pass1_nets.txt``)::

    cells added: 540
    nets added: 540 (routed by the stage: 540)
    release nets with changed wiring: 590
      connections changed: 187 (routed by the stage: 187)
      connections unchanged: 403 (routed by the stage: 0)
    nets with new or changed wiring: 1130
      unchanged connections, changed wire within  1 um of an added cell or routed wire: 341
      unchanged connections, changed wire within  2 um of an added cell or routed wire: 348
      unchanged connections, changed wire within  5 um of an added cell or routed wire: 366
      unchanged connections, changed wire within 10 um of an added cell or routed wire: 378
      unchanged connections, changed wire within 20 um of an added cell or routed wire: 380
      farther than 20 um: 23, of them clock nets: 9

The stage routed 727 nets: the 540 new ones and the 187 release nets whose pins changed. A further
403 release nets kept their connections but got new wires, 348 of them within 2 um of an added
cell or a routed wire: the detailed router moved neighbours out of the new wires' way, as it
does on a routed database. 23 lie farther than 20 um from any of them (among them the
``sum_clk`` and ``return_clk`` nets of the row adders and two row clock gates' outputs, with
three to nine segments or vias changed each); why the router touched those was not established.
This reading counts 1,130 nets with new or changed wiring; sign-off's ``nets_rerouted`` is
1,123, and the seven between the two counts were not traced. Sign-off extracts and times the
whole routed database, so every one of these nets is in its figures; what the reroute cost the
two worst paths is in runs/eco1_signoff.rst (section "What the two worst paths lost").

