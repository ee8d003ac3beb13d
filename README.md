# Signal-model array

The signal-model array scores market-data feature vectors for a tick-to-trade ASIC. Each vector
(eight signed 8-bit features and a 16-bit instrument ID) is scored by sixteen quadratic models in
parallel, one per hardened tile (`signal_tile`), and the top partition (`signal_array`) weights,
sums, rounds and saturates the member scores into a 16-bit score for the order trigger.
Coefficients, weights and the 256-entry class table are written over an AXI4-Lite slave. The
array is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with 27 multiplier lanes per
tile: one vector every 3 cycles and a latency of 16 cycles.

![Routed top (build of b1e592e): sixteen tiles, channels above each row, west and south strips](runs/signal_array_routed.png)

**Status: the design is not signed off.** Both levels build from committed files, and a clean
clone rebuilds them byte for byte (runs/make_signoff.rst). The tile passes its whole sign-off
(SIGNOFF PASS, again in the clean checkout's `make signoff`). The top's last whole sign-off,
run 7 on the build of commit b1e592e, fails one check, by 0.145 ps: clock slew at TT is 60.145 ps
against 60 ps at 3 of 1,945 clock pins, the farthest of the scan chains' last flops that the ECO
stage moved up their clock path to meet the port skew; this miss stands in `signoff/pending`.
Every other check of run 7 passes, port skew, setup, hold, slew, DRC, LVS trace, equivalence,
IR and the bench among them (runs/array_signoff_whole.rst, run 7). The one `make signoff` from a
clean checkout (commit 604c63d, run once, not restarted) predates
the port-skew fix: its top ends SIGNOFF OPEN on the port skew that was then pending
(runs/make_signoff.rst). Release 1.0 has not been made.

## Targets and results

The tile's figures are from the clean checkout's `make signoff` at commit 604c63d (the tile's
databases are byte for byte those of its earlier builds). The top's figures are from the build
of commit b1e592e (the ECO stage's fourth run) and its whole sign-off run 7
(runs/array_signoff_whole.rst); the own checks on the top are from the third run's build
(e4d7b22) where so marked, and the clean checkout's own checks are in runs/make_signoff.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, tile | 943 ps | setup +5.2 ps, hold +0.4 ps over every mode and corner (sign-off) | runs/tile_signoff_whole.rst, runs/make_signoff.rst |
| Core clock at SS, 5% OCV, top | 943 ps | setup +9.4 ps at SS, hold +5.3 ps at FF, every mode and corner | runs/array_signoff_whole.rst, run 7 |
| Slew, capacitance, fanout, top | Liberty limits (320 ps) | no pin over at any corner | runs/array_signoff_whole.rst, run 7 |
| Port skew at port registers, top | within 5% of the period (47.15 ps) | `clk` in func: 41.0 ps at SS, 41.7 ps at TT, 42.8 ps at FF (0 of 131 over); `axi_clk` 5.7 ps | runs/array_signoff_whole.rst, run 7 |
| Clock slew at clock pins, top | at most 60 ps at TT | 60.145 ps at 3 of 1,945 pins (the moved chain-end flops); open, pending | runs/array_signoff_whole.rst, run 7 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks pass, in the clean checkout's `make signoff`) | runs/make_signoff.rst |
| Top whole sign-off | SIGNOFF PASS | run 7: SIGNOFF FAIL on one check, clocks (clock slew at TT, 60.145 ps at 3 pins, now listed as pending); 29 checks pass, DRC (3,604 s), LVS trace, equiv, rtl, slack, electrical, IR, gatesim, power, mutants, rebuilt and goals among them | runs/array_signoff_whole.rst, run 7 |
| Throughput | at least 265 M vectors/s | 353.5 M vectors/s (3 cycles a vector) | bench `+test=workload`, sign-off goals |
| Latency, input register to score | at most 18 cycles at 27 lanes | 16 cycles | bench `+test=workload`, runs/rtl_output_stage.rst |
| Tile starting utilization | 58% | 57.8% (74.79 um square tile, frozen); 66% routed | runs/rtl_freeze.rst, runs/tile_scan_ports.rst |
| Die area | tile 5,594 um2, top 119,671 um2 | 5,593.5 um2 and 119,670.8 um2 (the frozen outline) | runs/rtl_freeze.rst, sign-off goals |
| Channels between tiles | at most 10 um | 9.99 um rows, 3.83 um columns | `make check-floorplan-final` on b1e592e's build, runs/scan_shift.rst |
| SLVT share | at most 32% of cells | tile 1.0% of 26,850 cells, top 1.0% of 15,899 (final databases, `make check-floorplan-final` on b1e592e's build) | runs/scan_shift.rst |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.31% (sign-off); top 0.86% VDD, 1.01% VSS (run 7); sum 1.32% (`make ir-sum`, PASS) | runs/tile_signoff_whole.rst, runs/array_signoff_whole.rst |
| Power at the sustained workload, top | reported | 74.88 mW at SS on the bench's sustained workload (run 7) | runs/array_signoff_whole.rst |
| Scripted register offsets | within 1 um, fixed when routed | all 785 within 1 um and FIXED in the routed tile (`make check-floorplan-final`); 0.000 um each | runs/tile_scan_ports.rst |
| Tile cells | about 22,000 (limit 44,000) | 22,475 at synthesis | runs/lane_count.rst |
| Top's own cells | about 12,000 (limit 24,000) | 7,741 at synthesis | runs/rtl_output_stage.rst |
| Bench, coverage, mutants | pass, 90% lines and branches | pass at both levels (12 runs at the top, both divider phases); coverage 100%; mutants pass on the default and seed-1 draws (mutant 91 proved harmless) | runs/verification.rst, runs/mutant_seeds.rst, runs/mutant_91.rst |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlists | runs/four_state.rst |
| Scan shift through every chain | every chain | pass: 4 tile chains (585 to 586), 17 top chains (2,454 to 2,459 and 109); build of e4d7b22 | runs/scan_shift.rst |
| Flat timing | no negative slack | pass on b1e592e's build: func setup +5.2 ps at SS, hold +1.9 ps at FF (across a tile edge); shift setup +1,008.7 ps | runs/flat_timing.rst |

## Open

- Clock slew at TT on the top: 60.145 ps against 60 ps at 3 clock pins (run 7), the farthest
  of the 16 `u_cfg_bus` chain-end flops that the ECO's port-register balance moved onto the net
  above their leaves to meet the port skew; listed in `signoff/pending`. The port skew itself is
  met at every corner. Four attempts at the port skew are recorded (runs/array_eco_stage.rst):
  balancing towards the mean of the input and score registers only (55.5 ps), towards the latest
  port register (53.7 ps, run 5), towards the mean of all registers with moves (met, but 78.5 ps
  of clock slew at TT on twenty moved input registers, run 6), and stronger branch buffers before
  any move (met, 60.145 ps of slew, run 7). Next: give the moved flops a leaf of their own near
  them, fed from the net above, or strengthen their branch further up so that they need no move;
  a balance-only trial with four levels of stronger buffers still moved four of them.
- The balance times moved registers on their new net's old extracted parasitics with pins added
  (OpenROAD keeps a net's SPEF when a pin is connected in the database), so moves are judged
  optimistically: 12 to 15 ps of arrival and most of the slew. Only resized buffers, which keep
  their nets, are timed right.
- `make signoff` from a clean checkout has been run once at 604c63d, before the port-skew fix;
  its top ends SIGNOFF OPEN under the pending row of that commit, which is not sign-off. It has
  to run again at the commit that closes the clock slew. Release 1.0 waits for that.
- Scan shift ran on e4d7b22's build, not on b1e592e's (same chains; the fourth ECO run changed
  clock buffers and repair cells); the floorplan check and flat timing ran on b1e592e's build;
  all own checks of the clean checkout at 604c63d are in runs/make_signoff.rst.
- The integration notes (doc/integration.rst) and the abstract check still give the second
  pass's figures. The array's views now carry `min/max_clock_tree_path` over every register
  (clk 405.5 to 637.4 ps at SS on b1e592e's build), no longer over the tiles' clock pins alone.
- The tiles' `clk` pins are reached 257 to 450 ps after the `clk` port at SS (no derate, third
  pass): the tiles' own tree is balanced on their mean, not pin to pin; timing passes, but the
  spread shows in the array's clock tree path.
- Hold at FF across the tiles' edges is +1.9 ps in flat timing (b1e592e's build): the tiles' views are written
  with an ideal clock edge at `clk`, which reaches the tiles with 13 to 48 ps of slew, and that
  leaves the top reading hold into a tile 2 to 7 ps better than flat timing does
  (runs/tile_views_ocv.rst).
- Mutant 91 of the `--seed 1` draw still counts as a survivor in sign-off's mutants figure
  (19 of 20 in control logic, against a bar of 14); no bench run kills it, and an SBY proof
  (smtbmc z3, k-induction) shows that it changes no output of the configuration hand-off under
  the specified clocking (`make formal`, runs/mutant_91.rst).
- The tile keeps only 3.3 ps of hold after routing.
- DROP_COUNT saturation runs outside the sign-off bench (`scripts/bench_lanes.sh 27 saturation`,
  in CI), because it needs about 98,000 cycles.
- A development run of the ECO script in a separate checkout was ended in an earlier session by a
  command that stopped processes by name; its figures are not recorded (runs/array_eco_stage.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, physical design, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `signal_pkg.sv` holds `LANES` |
| `model/`, `tests/` | bit-exact reference model and its hand-worked cases |
| `tb/` | self-checking top-level testbench |
| `formal/` | the SBY proof that mutant 91 of the seed-1 draw changes no output |
| `flow/` | ORFS synthesis settings, SDC by level and mode, our openroad stages, hand-off targets |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `scripts/` | the project's own checks and the hand-off writers |
| `release/views/` | the array's LEF and Liberty as `make handoff-views` writes them (generated) |
| `runs/` | table of runs, records and layout pictures |

## Building and testing

Tools: the `signoff` command (sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and SBY with z3, as installed on
the build machine. Only SIGNOFF PASS from `signoff` is sign-off.

- Test command (CI runs it through `.ci/run`): `make check`. `.ci/run` passed from a fresh clone
  of commit 3172480 with an empty HOME in 1,222 s (held to 14 cores). It checks the model against its
  cases, runs `signoff run --only lock,design,bench,coverage` at both levels (90% of lines and
  branches) and the mutants at the top, the bench at 16 and 20 lanes and the saturation run, the
  four-state reset simulation, the tile's flow through global placement, early sign-off of both
  levels and the floorplan check.
- Flow: `make flow-tile` (tile through placement), `make route-tile` (tile to GDS, LEF and SS, TT
  and FF Liberty), `make flow-array`, `make cts-array`, `make route-array` (top to GDS, through
  its ECO stage on the routed database), `make ir-estimate`. Each stage reruns when the content of
  its inputs changes.
- Sign-off: `make signoff` builds both levels to GDS, writes the array's views, runs `signoff run`
  whole at each level, then our own checks (`make own-checks`: scan shift simulation, flat timing
  on the routed databases, the four-state simulation, the floorplan and target check on both final
  databases, and the IR sum of both levels against 3%). It fails if any step fails.
  `make signoff-tile` and `make signoff-array` run the command alone.
- Proof: `make formal` (and `formal-bad`, `formal-cover`) runs the SBY proof of the configuration
  hand-off with mutant 91.
- Hand-off: `make handoff` writes the views, netlists, parasitics, constraints, pin order and
  placement script into `build/handoff/` from the final databases and sign-off's outputs.

`build/` is a scratch folder and is never committed.
