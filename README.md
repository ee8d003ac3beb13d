# Signal-model array

The signal-model array scores market-data feature vectors for a tick-to-trade ASIC. Each vector
(eight signed 8-bit features and a 16-bit instrument ID) is scored by sixteen quadratic models in
parallel, one per hardened tile (`signal_tile`), and the top partition (`signal_array`) weights,
sums, rounds and saturates the member scores into a 16-bit score for the order trigger.
Coefficients, weights and the 256-entry class table are written over an AXI4-Lite slave. The
array is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with 27 multiplier lanes per
tile: one vector every 3 cycles and a latency of 15 cycles.

![Routed top: sixteen tiles, channels above each row, west and south strips](runs/signal_array_routed.png)

**Status: the tile is signed off; the top is not.** `signoff run signoff/signal_tile.toml` ends in
SIGNOFF PASS on the routed tile (runs/tile_signoff_whole.rst). The top is routed to GDS from
committed files and its whole sign-off has been run; its misses stand in `signoff/pending` with
their figures (runs/array_route.rst, runs/array_signoff_whole.rst). The RTL is frozen at commit
88f0539, with the outline derived from it (runs/rtl_freeze.rst). A second pass of the top
(commits 7c57721 to 2ef2513) moved the class table, the broadcast and configuration registers
into the west strip, stitched the chains through the tiles first, fixed the channels' rail vias,
and added two ECO rounds on the routed database; its sign-off run 4 ends in SIGNOFF OPEN, with
only setup (-67.7 ps) and 23 slew misses open (runs/array_signoff_whole.rst).

## Targets and results

The tile's figures are from the build of commit fab6980 and its whole sign-off (commit 1c104d2),
the top's from the second pass (build of commit 2ef2513 with two ECO rounds, runs/array_route.rst)
and its sign-off run 4, and the verification figures from the sign-off runs named in the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, tile | 943 ps | setup +5.2 ps, hold +0.4 ps over every mode and corner (sign-off) | runs/tile_signoff_whole.rst |
| Core clock at SS, 5% OCV, top | 943 ps | second pass after two ECO rounds (run 4): setup -67.7 ps (array sum to the score registers, 34 endpoints), hold +4.2 ps; open. Run 2's class table (-155.7 ps), scan_out and tile-input hold misses are gone | runs/array_signoff_whole.rst, run 4 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks, DRC and mutants included) | runs/tile_signoff_whole.rst |
| Top whole sign-off | SIGNOFF PASS | run 4: SIGNOFF OPEN, 27 checks pass (DRC, LVS trace, equiv, rtl, clocks, IR, gatesim, power, mutants among them); open, with figures in signoff/pending: slack and slew (23 pins) | runs/array_signoff_whole.rst, run 4 |
| Throughput | at least 265 M vectors/s | 353.5 M vectors/s (3 cycles a vector) | bench `+test=workload`, runs/verification.rst |
| Latency, input register to score | at most 19 cycles | 15 cycles | bench `+test=workload` |
| Tile starting utilization | 58% | 57.8% (74.79 um square tile, frozen); 66% routed | runs/rtl_freeze.rst, runs/tile_scan_ports.rst |
| Channels between tiles | at most 10 um | 9.99 um rows, 3.83 um columns | runs/array_placement.rst |
| SLVT share | at most 32% of cells | tile 0.8% routed; top 5.6% of 14,960 cells (after the second ECO round) | runs/tile_scan_ports.rst, runs/scan_shift.rst |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.31% (sign-off, PASS); top 0.76% VDD, 0.94% VSS (run 3, PASS); sum 1.25% (`make ir-sum`, PASS) | runs/tile_signoff_whole.rst, runs/array_signoff_whole.rst, run 3 |
| Scripted register offsets | within 1 um, fixed when routed | 0.000 um for all 785, FIXED in the routed tile | runs/tile_scan_ports.rst |
| Tile cells | about 22,000 (limit 44,000) | 22,475 at synthesis | runs/lane_count.rst |
| Top's own cells | about 12,000 (limit 24,000) | 7,539 at synthesis | runs/lane_count.rst |
| Bench, coverage, mutants | pass, 90% lines and branches | pass at both levels; coverage 100%; mutants 30/30 over all modules on seeds 1 to 3, control 19/20, 20/20, 20/20 | runs/tile_signoff_whole.rst, runs/mutant_seeds.rst |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlists | runs/four_state.rst |
| Scan shift through every chain | every chain | pass on both routed levels: 4 tile chains (585 to 586); the top after its second ECO round, 17 chains (2,450 to 2,455 and 109) | runs/scan_shift.rst |
| Flat timing | no negative slack | after the second ECO round: func setup -67.7 ps at SS (the sign-off miss); hold passes everywhere (+5.7 ps at FF, across the tiles' edges too); shift setup +1,142.2 ps | runs/flat_timing.rst |

## Open

- Top setup, run 4: -67.7 ps at SS from `u_score_out.array_sum` to the score registers (34
  endpoints; -117.7 ps in run 2 behind its class table miss, -103.8 ps in run 3). The output
  block's saturation check is a chain of eight OR3 gates, a wire crosses tile r1_c1 between its
  two channels, and the array sum's gated branch is clocked after the score registers'. Moving
  the block into the west strip made the row sums to the array sum miss by 181 ps
  (runs/array_route.rst), so the block stays where the placer puts it; a balance of those two
  gated branches, or a review of the block's logic, is the next step.
- Slew, run 4: 23 pins over 320 ps at SS (long repair wires and scan_en tree buffers); 551 in
  run 2.
- The top's whole sign-off is SIGNOFF OPEN (run 4): everything else passes.
- Flat timing after the second ECO round fails on the sign-off's setup miss only; hold passes,
  across the tiles' edges too. The 1,627 drivers without parasitics are clock tree load cells
  that drive nothing (runs/flat_timing.rst).
- `make signoff` from a clean checkout was run in a clone at the first ECO round (commit bcdd1fe;
  started at 7c57721 and fast-forwarded before the stages that later commits changed): FAILED
  on the top's sign-off and flat timing, with the tile's SIGNOFF PASS and every other own check
  passing, and both levels' final DEFs equal to the working tree's (runs/make_signoff.rst). It
  has not been run again since the second ECO round.
- The ECO rounds repair while timing the nets that they change without wires (EST-0027); the
  second round exists for that reason, and its script runs the first round's with the file
  names mapped, so that the first round's stage keeps its inputs.
- `duplicates` lists repeated code added this session: `array_place.tcl` repeats the placement
  sequence of `place.tcl` (kept apart so that the signed-off tile's stage keeps its inputs), the
  port-register search is in both `array_cts.tcl` and `array_eco.tcl`, and the cone walks of the
  top's placement repeat each other and the row adders' pull-back. They are to be merged when the
  top is next rebuilt from placement.
- The tile keeps only 3.3 ps of hold after routing; the top's ECO gives the tiles' inputs 20 ps
  more hold than the SDC asks, for flat timing, which reads hold into the tiles about 18 ps
  worse than the tiles' views (the views leave out the tile tree's on-chip variation).
- Mutant 91 of the `--seed 1` draw survives: the configuration hand-off's acknowledge toggle
  inverted into a flip at every `clk` edge. `axi_clk` samples the toggle only on the edges where
  the two agree, so no port can change; this rests on that reasoning, not on a proof.
- DROP_COUNT saturation runs outside the sign-off bench (`scripts/bench_lanes.sh 27 saturation`,
  in CI), because it needs about 98,000 cycles.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, physical design, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `signal_pkg.sv` holds `LANES` |
| `model/`, `tests/` | bit-exact reference model and its hand-worked cases |
| `tb/` | self-checking top-level testbench |
| `flow/` | ORFS synthesis settings, SDC by level and mode, our openroad stages |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `scripts/` | the project's own checks |
| `runs/` | table of runs, records and layout pictures |

## Building and testing

Tools: the `signoff` command (sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, Verilator and Icarus Verilog, as installed on the build
machine. Only SIGNOFF PASS from `signoff` is sign-off.

- Test command (CI runs it through `.ci/run`): `make check`. It checks the model against its
  cases, runs `signoff run --only lock,design,bench,coverage` at both levels (90% of lines and
  branches) and the mutants at the top, the bench at 16 and 20 lanes and the saturation run, the
  four-state reset simulation, the tile's flow through global placement, early sign-off of both
  levels and the floorplan check.
- Flow: `make flow-tile` (tile through placement), `make route-tile` (tile to GDS, LEF and SS, TT
  and FF Liberty), `make flow-array`, `make cts-array`, `make route-array` (top to GDS, through
  its ECO stage on the routed database),
  `make ir-estimate`. Each stage reruns when the content of its inputs changes.
- Sign-off: `make signoff` builds both levels to GDS, runs `signoff run` whole at each, then our own
  checks (`make own-checks`: scan shift simulation, flat timing on the routed databases, the
  four-state simulation, the floorplan and target check on both final databases, and the IR sum of
  both levels against 3%). It fails if any step fails. `make signoff-tile` and `make signoff-array`
  run the command alone.

`build/` is a scratch folder and is never committed.
