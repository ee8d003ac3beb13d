# Signal-model array

The signal-model array scores market-data feature vectors for a tick-to-trade ASIC. Each vector
(eight signed 8-bit features and a 16-bit instrument ID) is scored by sixteen quadratic models in
parallel, one per hardened tile (`signal_tile`), and the top partition (`signal_array`) weights,
sums, rounds and saturates the member scores into a 16-bit score for the order trigger.
Coefficients, weights and the 256-entry class table are written over an AXI4-Lite slave. The
array is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with 27 multiplier lanes per
tile: one vector every 3 cycles and a latency of 16 cycles. Release 1.1 added one read-only
register, `VECTOR_COUNT`, as a functional ECO of release 1.0's routed top. Release 2.0, on this
branch, keeps the function and the pins of 1.1 and recovers power at the same frequency with a
clock distribution designed at both levels and an RVT leakage step.

![Routed top (build of 356c536): sixteen tiles, channels above each row, west and south strips](runs/signal_array_routed.png)

**Status.** Release 1.1 (commit 5295931, local tag `release-1.1`) is the signed-off release.
Release 2.0 is open. Main now builds 2.0: `rtl/` holds the counter exactly as 1.1's patch made it,
`tb/` holds 1.1's bench, and the ECO that built 1.1 on 1.0's routed top has left `make signoff`,
`make check` and CI, since its start database and patches are 1.0's. Releases 1.0 and 1.1 are
rebuilt from their own commits, 356c536 and 5295931 (`make signoff` there), and each was signed
off beside the lock of its time, so today's lock fails their lock check. Their records stay in
`runs/` (the ECO's in runs/eco1_*.rst and runs/release_1_1.rst).

Main's slave drives `s_axi_bvalid` and `s_axi_rvalid` low from the first AXI edge that samples
`axi_rst_n` low (commit 9c485a9), as AXI requires during reset. The top was synthesized, placed,
routed and signed off again with it (runs/array_axi_reset_2_0.rst); the tile is unchanged.

| Release 2.0 part | State |
|---|---|
| Lock and fold-in | done: `signoff run --only lock` passes at both levels; bench, coverage, mutants (30 of 30, 20 of 20 in control logic), the proofs, four-state and the wrap test pass on the folded RTL; CI passed from fresh clones of de85ca3 (870 s), 878c219 (1,181 s), 44af200 (885 s) and 0b12276 (1,266 s) |
| Baseline, derivation of both trees, review rows P1 to P5 | done: runs/baseline_2_0.rst (tile 4.3664 mW, top 74.974 mW, tile pins spread 186.3 ps at SS); both trees derived stage by stage in doc/physical.rst and compared with the routed results (runs/tile_clock_2_0.rst, runs/array_clock_2_0.rst); rows P1 to P5 in doc/design_review.rst |
| Tile clock spine | done: flow/scripts/tile_clock.tcl, runs/tile_clock_2_0.rst; clock network 0.90 mW against 1.65, 85 tree buffers against 709 BUFx12 and 95 dummies, worst clock slew 48.4 ps at TT |
| Tile leakage step | done: flow/scripts/leakage.tcl, runs/tile_leakage_2_0.rst; 18,682 cells to RVT; tile 3.3386 mW on the workload (leakage 0.1652 mW against 0.4039 in 1.1), setup +5.7 ps, hold +12.0 ps; the tile's whole sign-off with `--record` ends SIGNOFF PASS, 27 checks |
| Top balanced tree | done with a trim: flow/scripts/array_tree.tcl and the `9_trim` stage (flow/scripts/array_trim.tcl), runs/array_clock_2_0.rst; tile pins 6.5 ps apart at SS and 10.4 ps at FF (limit 20) after four threshold swaps on the build of b067067 (13.1 and 16.6 ps with three on 7655c8d's); two routed attempts without the trim spread by 20.4 and 28.7 ps; the tree's nets are not routed first (see open items) |
| Top leakage step | done: runs/array_leakage_2_0.rst; on the build of b067067 10,438 of the top's cells to RVT, its leakage 0.2109 to 0.1019 mW in the stage |
| Top closing stage | `9_clean` (flow/scripts/array_clean.tcl, b067067): setup repair on the leakage step's extraction and a new route of every net in a marker that the ECO stage's router left (624 on the build of 9c485a9, 0 after one round) |
| Top sign-off and 2.0's targets | done in the working tree on the build of b067067 (9c485a9's RTL) with the views of 30c55d2: one `make signoff SIGNOFF_FLAGS=--record` at 30c55d2 ends with the top at SIGNOFF PASS, 30 checks (run 3 of 2.0), the tile at SIGNOFF PASS, 27 checks, and every own check passing (runs/array_axi_reset_2_0.rst); 57.283 mW against the 67.4 mW goal |
| Hand-off views (P4), integration notes (P3) | done: real port slews, early clock-to-output views for `read_liberty -min`, guard bands measured on the layout handed off (b067067's, commit 30c55d2); the abstract check fails on any optimistic port group and passes on that layout, closest -0.5 ps; doc/integration.rst names release 2.0 and lists what changes for the chip |
| Release run (`make signoff` from a fresh clone at the release commit) | open: not run to its end. A fresh clone of 30c55d2 was started from an empty `build/` beside the working tree's `make signoff` (2026-12-30 02:08 UTC); it had rebuilt the tile and the top through detailed routing byte for byte equal to the working tree's when this README was written, and had not finished |

Release 2.0's figures below come from one build in the working tree: the tile (commit 878c219's
build, rebuilt byte for byte since) and the top built from synthesis at commit b067067 (the RTL
of 9c485a9 and the closing stage), with the views of 30c55d2, signed off and checked by one
`make signoff SIGNOFF_FLAGS=--record` at 30c55d2 (the top's sign-off run 3 of 2.0).
Release 1.1 stays the signed-off release until release 2.0's run from a clean checkout passes.

**Release 1.1: signed off.** The ECO's sign-off ends SIGNOFF PASS with 31 checks in the working
tree of its time (runs/eco1_signoff.rst, run 2) and in a clean checkout's `make signoff`, and its
release run (`--release`) with 32 (runs/release_1_1.rst). `make signoff` in that checkout rebuilt
release 1.0 and the ECO from an empty `build/` with every database equal to the working tree's,
and at 5295931 ended with the tile, the 1.0 top and the ECO at SIGNOFF PASS and every own check
passing (runs/make_signoff.rst). It was started twice: first at 5a96e22 (where the tag first
stood), whose ECO sign-off failed nine checks because `make signoff` never applied the bench
patch; then, once `Makefile` applied it, at 5295931 on the first run's build. A single
`make signoff` from a fresh clone of 5295931 has not been run. The ECO was made on release 1.0's
routed database as make rebuilds it (refused unless its SHA-256 is the release's), adds 540 cells
without moving, removing or resizing any placed cell, keeps the pins, pin order, outline and the
array's LEF, and routes 727 nets of its own (runs/eco1_stage.rst). Its new cells are marked in
runs/signal_array_eco1.png and runs/signal_array_eco1_cells.png (green, the counter's registers
yellow), all in the west strip.

**Release 1.0: signed off.** One `make signoff` in a fresh clone at commit 356c536 (release 1.0),
run once and not restarted, ends SIGNOFF PASS at both levels with every own check passing, and
rebuilds the working tree's databases byte for byte (4 hours 28 minutes; runs/make_signoff.rst). The top's
release run (run 8, `signoff run --release`) ends SIGNOFF PASS with 31 checks passed, and the
tile's release run SIGNOFF PASS with 28 (runs/array_signoff_whole.rst, runs/release_1_0.rst). The
last miss of run 7, 60.145 ps of clock slew at TT on the registers that the ECO's port balance had
moved onto one long clock net, is closed by moving that net's driver to the centre of its loads
(27.9 ps there now, 33.0 ps the worst register clock pin; runs/array_eco_stage.rst, fifth run).
The pending list is empty. Scan shift, flat timing, the floorplan and target check, the IR sum
and the hand-off pass on the same build.

## Release 2.0: targets and results

Figures from the build named above: that `make signoff`, with the top's sign-off run 3 of 2.0
and our own checks on the same final databases (runs/array_axi_reset_2_0.rst), the tile's
sign-off in the same run (recorded, as in runs/tile_leakage_2_0.rst), and the stages' own
reports (runs/array_clock_2_0.rst, runs/array_leakage_2_0.rst). Release 1.1's figures are in
brackets.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, top | 943 ps | setup +8.60 ps at SS, hold +7.71 ps at FF, every mode and corner (+5.0, +0.005) | top sign-off run 3 of 2.0 |
| Core clock, tile | 943 ps | setup +5.7 ps, hold +12.0 ps | tile's recorded 2.0 sign-off |
| Slew, capacitance | Liberty limits (320 ps) | no pin over; worst data slew 298.5 ps at SS and 301.6 ps at TT, at `scan_en_leaf5567/A` | top sign-off run 3 of 2.0 |
| Port skew at port registers | within 47.15 ps | 20.7 ps, the worst of every clock and corner (38.9, 40.0, 41.2 at SS, TT, FF) | top sign-off run 3 of 2.0 |
| Clock slew at clock pins | at most 60 ps at TT | top 43.5 ps (49.7); tile 48.4 ps | both sign-offs |
| Whole sign-off | SIGNOFF PASS | top SIGNOFF PASS, 30 checks (DRC 0 violations, LVS, equivalence, gate-level simulation, mutants, IR, goals, rebuilt); tile SIGNOFF PASS, 27 checks; both with `--record` | both sign-offs in `make signoff` |
| Array power on the sustained workload at SS (2.0 goal, `power_mw`) | at most 67.4 mW | 57.283 mW (74.96): tiles 16 x 3.339 mW, top 3.866 mW | top sign-off run 3 of 2.0 (`goals`) |
| Tile `clk` pins within 20 ps (2.0 own target) | at SS and FF | 6.5 ps at SS, 10.4 ps at FF (spread 186.3 ps at SS in 1.1's build) | `make clock-arrival` |
| Mean `clk` arrival at the array's registers (reported, no target) | | 439.0 ps at SS, 275.7 ps at FF (545.0, 342.1) | `make clock-arrival` |
| Views never optimistic against flat timing (2.0 own target, P4) | every port group, SS and FF | pass: every group reads less slack in the views than flat, closest -0.5 ps (hold at SS at `scan_in[15:0]`, `scan_out[15:0]`, `scan_out[16]`), with the guard bands measured on this layout | `make handoff-abstract-check` |
| Static IR drop | 3% (0.5% tile, 2.5% top) | top 0.82%, tile 0.37%, sum 1.19% (1.02%, 1.32%) | sign-offs, `make ir-sum` |
| SLVT share | at most 32% | top 0.5% of 14,017 cells, tile 0.6% of 25,498 | `make check-floorplan-final` |
| Throughput, latency | 265 M vectors/s, 18 cycles | 353.5 M vectors/s, 16 cycles | top sign-off run 3 of 2.0 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass, with the AXI reset test (fails on the RTL before 9c485a9); 100% lines and branches; mutants 100% | top sign-off run 3 of 2.0 |
| Scan shift through every chain | every chain | pass: 4 tile chains, 17 array chains | `make scan-shift` |
| No control output unknown after reset | none | none, on the final netlists | `make four-state-final` |
| Flat timing | no negative slack | pass: func setup +5.7 ps at SS (+35.6 ps across a tile edge), hold +7.7 ps at FF (+28.7 ps across a tile edge) | `make flat-timing-final` |
| Array LEF | 1.x's pins and outline | pins, pin order, layers and outline equal; the 13 obstruction rectangles end at 353.843 um (353.903 um) | `rebuilt`, diff against 1.x |
| `make signoff` | SIGNOFF PASS at every level, own checks pass | in the working tree at 30c55d2: every step passed, 92 min; from a fresh clone: not finished | runs/array_axi_reset_2_0.rst |

## Release 1.1: targets and results

The figures are from the build of release 1.1 in the working tree: the ECO's sign-off run 2 (on the
database of ECO run 7, runs/eco1_signoff.rst), the ECO stage's own reports (runs/eco1_stage.rst),
our own checks on the same database, and the runs on the patched RTL (runs/eco1_verification.rst).
The tile is release 1.0's and its figures are in the table of release 1.0 below. The `eco-*` make
targets named here are those of commit 5295931.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, top | 943 ps | setup +5.0 ps at SS (class read, a release path), hold +0.005 ps at FF (`write_data[20]` to `stage_data[20]`, a release path), every mode and corner | ECO sign-off run 2 |
| Slew, capacitance, fanout | Liberty limits (320 ps) | no pin over at any corner | ECO sign-off run 2 |
| Port skew at port registers | within 5% of the period (47.15 ps) | `clk` in func: 38.9 ps at SS, 40.0 ps at TT, 41.2 ps at FF (0 of 131 over); `axi_clk` 5.7 ps | ECO sign-off run 2 |
| Clock slew at clock pins | at most 60 ps at TT | 49.7 ps at a new register (0 of 1,977 pins over; 83.8 ps in run 1) | ECO sign-off runs 1 and 2 |
| Whole sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks (DRC 1,125 s); record rows written by that run | ECO sign-off run 2 |
| Frozen against release 1.0 | ports, pins, pin order, outline and placement kept | 0 changes each; LEF equal to 1.0's byte for byte | ECO sign-off run 2 (`frozen`, `rebuilt`) |
| Cells added (goal) | at most 560 | 540: 302 logic cells and 32 registers of the patch, 151 fanout, 33 scan link, 2 clock and scan enable buffers, 20 from the repair | ECO sign-off run 2, runs/eco1_stage.rst |
| Cells moved, removed, resized (goal) | 0 | 0 (3,098 filler cells taken out, which the check does not count) | ECO sign-off run 2 |
| Nets rerouted (goal) | at most 1,300 | 1,123 with new wires (727 routed by the stage) | ECO sign-off run 2 |
| Functional patch | the patched RTL, proved | ABC `cec` equivalent on the 5th attempt; sign-off's `equiv` and `rtl` pass | runs/eco1_stage.rst, ECO sign-off run 2 |
| Throughput, latency | 265 M vectors/s, 18 cycles | 353.5 M vectors/s, 16 cycles | bench `+test=workload`, ECO sign-off run 2 |
| Static IR drop | 3% (0.5% tile, 2.5% top) | top 1.02%; sum with the tile 1.32% (`make eco-ir-sum`, PASS) | ECO sign-off run 2 |
| Power at the sustained workload | reported | 74.96 mW at SS (74.88 mW in release 1.0) | ECO sign-off run 2 |
| SLVT share | at most 32% of cells | 1.6% of 16,518 cells | `make eco-check-floorplan-final` |
| Bench, coverage, mutants | pass, 90% lines and branches | 12 runs pass, both divider phases; lines and branches 100%; 30 of 30, 20 of 20 | ECO sign-off run 2, runs/eco1_verification.rst |
| Counter's upper bits and wrap | reached | wrap test passes on the patched RTL, its synthesized netlist and the final netlist; SBY proof (k-induction, smtbmc z3) passes and fails on a dropped carry | `make vector-count-wrap`, `vector-count-wrap-final`, `make formal` |
| No control output unknown after reset | none | none, on the patched RTL and on the ECO's final netlist | `make eco-four-state`, `eco-four-state-final` |
| Scan shift through every chain | every chain | pass: 17 top chains, chain 6 now 2,487 long with the 32 new registers | `make eco-scan-shift` |
| Flat timing | no negative slack | pass: func setup +5.0 ps at SS, hold 0.0 ps at FF (+2.3 ps across a tile edge); shift setup +1,010.2 ps | `make eco-flat-timing-final` |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, own checks pass | at 5295931: tile, 1.0 top and ECO SIGNOFF PASS, every own check passes, on the build that the same clone made from empty at 5a96e22 (whose ECO sign-off had failed nine checks on the missing bench patch) | runs/make_signoff.rst |

## Checks by configuration

| Check | Where it runs on main |
|---|---|
| `signoff run --only lock,design,bench,coverage`, both levels | CI; `make signoff` (whole sign-off) |
| mutants of the top | CI (`--only mutants`); `make signoff` |
| `signoff run --early`, both levels | CI |
| whole `signoff run` (gatesim, equiv, rtl, timing, layout, DRC, LVS, rebuilt, levels, goals) | `make signoff`, both levels |
| four-state reset simulation | CI (RTL); `make signoff` (RTL and both final netlists) |
| SBY proofs (`make formal`): configuration hand-off with mutant 91, VECTOR_COUNT counter | CI; `make signoff` |
| wrap test (`make vector-count-wrap`) | CI (RTL and the top's synthesized netlist); `make signoff` (final netlist) |
| scan shift, flat timing, floorplan and target check, IR sum | `make signoff` |
| bench at 16 and 20 lanes, DROP_COUNT saturation | CI |
| tile's flow through placement, floorplan check of the placed tile | CI |

The release 1.1 column of earlier READMEs (the ECO configuration `signal_array_eco1`) runs only at
commit 5295931.

## Release 1.0: targets and results

The figures are from the build of commit 356c536 in the working tree: the top's release run
(run 8 in runs/array_signoff_whole.rst), the tile's release run (runs/release_1_0.rst) and our own
checks on the same final databases. The tile's databases are byte for byte those of its earlier
builds.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, tile | 943 ps | setup +5.2 ps, hold +0.4 ps over every mode and corner | tile release run, runs/release_1_0.rst |
| Core clock at SS, 5% OCV, top | 943 ps | setup +6.4 ps at SS, hold +7.5 ps at FF, every mode and corner | runs/array_signoff_whole.rst, run 8 |
| Slew, capacitance, fanout, top | Liberty limits (320 ps) | no pin over at any corner | run 8 |
| Port skew at port registers, top | within 5% of the period (47.15 ps) | `clk` in func: 40.6 ps at SS, 41.4 ps at TT, 42.5 ps at FF (0 of 131 over); `axi_clk` 5.6 ps | run 8 |
| Clock slew at clock pins, top | at most 60 ps at TT | 33.0 ps (0 of 1,945 pins over) | run 8 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS (release run, 28 checks) | runs/release_1_0.rst |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS (release run 8, 31 checks; DRC 3,668 s) | runs/array_signoff_whole.rst, run 8 |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels, own checks pass | SIGNOFF PASS at both levels, every own check passes (356c536, once, 4 hours 28 minutes) | runs/make_signoff.rst |
| Throughput | at least 265 M vectors/s | 353.5 M vectors/s (3 cycles a vector) | bench `+test=workload`, run 8 |
| Latency, input register to score | at most 18 cycles at 27 lanes | 16 cycles | bench `+test=workload`, runs/rtl_output_stage.rst |
| Tile starting utilization | 58% | 57.8% (74.79 um square tile, frozen); 66% routed | runs/rtl_freeze.rst, runs/tile_scan_ports.rst |
| Die area | tile 5,594 um2, top 119,671 um2 | 5,593.5 um2 and 119,670.8 um2 (the frozen outline) | runs/rtl_freeze.rst, sign-off goals |
| Channels between tiles | at most 10 um | 9.99 um rows, 3.83 um columns | `make check-floorplan-final`, runs/scan_shift.rst |
| SLVT share | at most 32% of cells | tile 1.0% of 26,850 cells, top 1.0% of 15,978 | `make check-floorplan-final`, runs/scan_shift.rst |
| Static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.31% VDD, 0.29% VSS; top 0.86% VDD, 1.01% VSS; sum 1.32% (`make ir-sum`, PASS) | release runs, `make ir-sum` |
| Power at the sustained workload, top | reported | 74.88 mW at SS on the bench's sustained workload (tile 4.37 mW) | run 8 |
| Scripted register offsets | within 1 um, fixed when routed | all 785 within 1 um and FIXED in the routed tile; 0.000 um each | `make check-floorplan-final`, runs/tile_scan_ports.rst |
| Tile cells | about 22,000 (limit 44,000) | 22,475 at synthesis | runs/lane_count.rst |
| Top's own cells | about 12,000 (limit 24,000) | 7,725 at synthesis, 15,978 placed | run 8 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass at both levels (12 runs at the top, both divider phases); coverage 100%; mutants pass on the default and seed-1 draws (mutant 91 proved harmless) | runs/verification.rst, runs/mutant_seeds.rst, runs/mutant_91.rst |
| No control output unknown after reset | none | none, on the RTL and the synthesized netlists | runs/four_state.rst |
| Scan shift through every chain | every chain | pass: 4 tile chains (585 to 586), 17 top chains (2,454 to 2,459 and 109) | runs/scan_shift.rst |
| Flat timing | no negative slack | pass: func setup +5.2 ps at SS, hold +2.2 ps at FF (across a tile edge); shift setup +1,010.9 ps | runs/flat_timing.rst |

## Open items and weaknesses

Release 2.0 is signed off in the working tree (one `make signoff` at 30c55d2) but not yet
released. What stays open, and why:

- No `make signoff` from a fresh clone at a release 2.0 commit has finished (about five hours from
  an empty `build/`); release 1.1 stays the signed-off release until one passes. One was started
  from a fresh clone of 30c55d2.
- The ECO stage's router can leave markers that none of its iterations changes (624 on the build
  of 9c485a9, after its first attempt stopped on DRT-1231); why the aborted attempt left them was
  not established. The closing stage reads them from the report of the ECO stage's kept pass and
  routes their nets again; the ECO stage itself still ends with them.
- The tree's nets are not routed first, as the plan asks. OpenROAD's global router gives its
  clock layers only to clock nets that reach no register clock pin; a tile's `clk` pin is one in
  the tile's view, so the column nets to the tile pins route as signals (M2 and M4 in the second
  build). Two routed builds without a trim spread by 20.4 and 28.7 ps at SS; the target is met by
  the trim stage's three threshold swaps on the routed database (one RVT and two SLVT BUFx12f),
  not by the tree alone. A buffer beside each tile pin (development build) did not narrow the
  routed spread (30.6 ps). Why a column pair 0-1 arrives about 6 ps after 2-3 in every row was not
  established (runs/array_clock_2_0.rst).
- The trimmed buffers' delays scale with the corner unlike the LVT tree (a swap moves FF by about
  40% of its SS step), so the trim balances SS and FF together; TT has no spread target (sign-off's
  clock checks pass at TT).
- The views' guard bands (input setup 8.0 to 8.5 ps and 23.5 ps at FF at `scan_in[15:0]`,
  input hold 1.5 to 2.0 ps, late clock-to-output 1.0 ps, early 2.0 to 2.5 ps) were measured on
  the layout that they describe and that the abstract check then passed on. They hold only for
  that layout: on b067067's layout the bands measured on 7655c8d's left four port groups
  optimistic, by up to 14.3 ps (scan_in setup at FF), and a new layout needs them measured again;
  `make signoff` fails through the abstract check until they are. The largest part comes from
  the tiles' views, which keep ideal edges at the tiles' pins (flow/scripts/tile_views.tcl);
  changing that would build the top again from placement. Why the scan inputs' part at FF grew
  from about 8 to 22.8 ps between the two layouts was not established.
- Until commit 02038fd every session after the leakage step that did not read the RVT logic
  libraries itself (the tile's views, the final stage's reports, the array's views, the clock
  arrival) linked the swapped cells as black boxes; the tile's first 2.0 views missed the
  `rst_n` arcs and read `vec_valid` hold 61.5 ps short. Sign-off reads the kit's libraries and was
  not affected; the top was built again on the corrected views.
- The leakage step's swap rule looks only at a swapped cell's own output; a driver whose load
  was swapped is held to the slew limit by the repair after the swap, without a margin (316.6 ps
  against 320 ps on 7655c8d's build; 298.5 ps at SS and 301.6 ps at TT, at
  `scan_en_leaf5567/A`, on b067067's).
- Registers stay LVT in the leakage step: swapping them moved clock leaves' arrival and the
  slack of paths that no swap touched.
- The tile's tree is built by our own script, not by the tree builder below the ribs as the plan
  has it: the builder, given the ribs' and gates' nets, put about three buffers under every gate
  of eight registers and left the gated registers 60 to 90 ps late (runs/tile_clock_2_0.rst).
- The plan's count of 181 BUFx12 in 1.1's tile tree does not match the 709 we count.
- Sign-off's DRC ran its deck on 245 of the top's 1,224 windows (its own sampling, noted in the
  run); the GDS-against-database checks cover the whole die.
- The locked constraints' branch for writing the array's views (`array_views`) is no longer used
  by the view sessions.

Release 1.1: nothing is open in sign-off, and the pending list is empty. `make signoff` at the
release commit ran in a checkout that an earlier start at 5a96e22 had built from empty, not
from a fresh clone of 5295931 alone (runs/make_signoff.rst). These
weaknesses of release 1.1 remain:

- Hold at FF has no margin: +0.005 ps at sign-off on `write_data[20]` to `stage_data[20]`, a
  release path that had +9.78 ps in release 1.0's run 8. Its capture clock comes 10.1 ps later:
  the stage reroutes the whole branch net `net7567` once the new leaf buffer joins it, and the
  new route reaches the path's leaf (`clkbuf_leaf_3_clk_regs`) by a longer wire (+7.6 ps),
  with 2.0 ps more from the new pin's load. Setup lost 1.4 ps on the class read (+5.0 ps
  against +6.4 ps): extra load on the clock root's nets and on three `clk_regs` branch nets and
  one data net whose own wires did not change (runs/eco1_signoff.rst, "What the two worst paths
  lost"). Routing only a new branch onto the kept wires of `net7567` was not tried.
- 151 of the 540 cells added are buffers that keep the patch's loads off the release's nets, and
  33 sit on the new scan links; the design review's estimate was about 250 cells. The patch itself
  is 302 logic cells and 32 registers.
- The stage's in-session figures after the hold repair leave out the release endpoints set aside
  for that repair; the final stage and sign-off time them all.
- The patch derivation matches nets by simulation and lets ABC's `cec` decide; a register whose
  change only a rare input reaches is found by `cec` and not by simulation (read data bit 6).
- Sign-off counts 1,123 nets with new wires where the stage routed 727. Traced on the final
  DEFs (`eco/trace_wires.py` at 5295931, runs/eco1_stage.rst): 403 release nets kept their connections but
  were rerouted by the detailed router, 348 of them within 2 um of a new cell or wire; why it
  touched 23 nets farther than 20 um from any (9 of them clock nets) was not established.
- The wrap test deposits the counter through the kit model's internal node, so it depends on the
  kit's register models.
- The clean `make signoff` at 5295931 ran on the build that its first start at 5a96e22 had made;
  the second start did not itself show the Makefile's new order on an empty `build/eco1/` (the
  bench patch stood there already), which was seen only by `make eco-sources` in another fresh
  clone.

Release 1.0: nothing is open in sign-off. These weaknesses remain:

- The balance times moved registers on their new net's old extracted parasitics with pins added
  (OpenROAD keeps a net's SPEF when a pin is connected in the database), so moves are judged
  optimistically: 12 to 15 ps of arrival and most of the slew. The driver that the fifth ECO run
  moves is not timed in the balance at all; the stage's extraction and sign-off time it.
- A double-width, double-spacing rule on the moved registers' clock net gave no lower
  resistance in OpenROAD's extraction (2,915 to 3,172 ohm, 63.8 ps of slew), so the fix moved the
  driver instead. The extraction's handling of wide wires was not investigated further.
- The tiles' `clk` pins are reached 263 to 449 ps after the `clk` port at SS (no derate, the
  final database of 356c536 with the final stage's extraction): the tiles' own tree is balanced on their mean, not pin to pin; timing passes, but the
  spread shows in the array's clock tree path.
- Hold at FF across the tiles' edges is +2.2 ps in flat timing (356c536's build): the tiles' views are written
  with an ideal clock edge at `clk`, which reaches the tiles with 13 to 48 ps of slew, and that
  leaves the top reading hold into a tile 2 to 7 ps better than flat timing does
  (runs/tile_views_ocv.rst).
- Mutant 91 of the `--seed 1` draw still counts as a survivor in sign-off's mutants figure
  (19 of 20 in control logic, against a bar of 14); no bench run kills it, and an SBY proof
  (smtbmc z3, k-induction) shows that it changes no output of the configuration hand-off under
  the specified clocking (`make formal`, runs/mutant_91.rst).
- The tile keeps little hold margin: +0.4 ps at SS in its release run (`scan_in[2]` to
  `weight_q[2]`/SI), 3.3 ps in the flow after routing.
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
| `formal/` | SBY proofs: mutant 91 of the seed-1 draw changes no output; the VECTOR_COUNT counter |
| `flow/` | ORFS synthesis settings, SDC by level and mode, our openroad stages, hand-off targets |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `scripts/` | the project's own checks and the hand-off writers |
| `release/views/` | the array's LEF and Liberty views (late and `_min` per corner) of release 2.0's build as `make handoff-views` writes them (generated by flow/scripts/handoff_abstract.tcl, scripts/handoff_lef.py and flow/scripts/handoff_liberty.tcl); 1.0's are at 356c536, 1.1's Liberty under `release/views_1_1/` at 5295931 |
| `runs/` | table of runs, records and layout pictures |

## Building and testing

Tools: the `signoff` command (sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and SBY with z3, as installed on
the build machine. Only SIGNOFF PASS from `signoff` is sign-off.

- Test command (CI runs it through `.ci/run`): `make check`. It checks the model against its
  cases, runs `signoff run --only lock,design,bench,coverage` at both levels (90% of lines and
  branches), the mutants of the top, the bench at 16 and 20 lanes and the saturation run, the
  four-state reset simulation, `make formal`, the wrap test on the RTL and the top's synthesized
  netlist, the tile's flow through global placement, early sign-off of both levels and the
  floorplan check. `.ci/run` passed from a fresh clone of 0b12276 (release 2.0's signed-off
  working tree) with an empty HOME in 1,266 s, from one of 878c219 in 1,181 s at the lowest
  priority beside the top's routing, and from one of de85ca3 (the fold-in) in 870 s. In a clone outside the build machine's work folder the lock check reports
  "not applicable" (it finds no lock there); `signoff run --only lock` passes at both levels in
  the working tree.
- Flow: `make flow-tile` (tile through placement), `make route-tile` (tile through its clock
  spine, routing and leakage step to GDS, LEF and SS, TT and FF Liberty), `make flow-array`,
  `make cts-array`, `make route-array` (top to GDS, through its repair stage on the routed
  database, the clock trim at the tile pins and the leakage step), `make ir-estimate`. Each stage reruns when the content of its inputs changes.
- Clock and power measurements: `make clock-arrival` (arrivals at SS and FF at both levels, the
  array-wide mean, and the 20 ps tile-pin spread, which fails above 20 ps at SS or FF), `make
  clock-tree-report` and `make power-groups`, on the final databases and sign-off's outputs.
- Sign-off: `make signoff` builds both levels to GDS, writes the array's views, runs `signoff run`
  whole at each level, then our own checks (scan shift simulation, the four-state simulation on
  the RTL and both final netlists, the floorplan and target check on both final databases, the
  wrap test on the final netlist, the proofs, flat timing on the routed databases, the IR sum
  of both levels against 3%, the tile pins' clock spread, the hand-off and the abstract check of
  the array's views against flat timing). The tile's sign-off runs beside the top's flow, and the checks that
  do not read the top's sign-off outputs beside that sign-off. It fails if any step fails or if a
  sign-off run ends in anything but SIGNOFF PASS. `make own-checks` runs our checks alone, and
  `make signoff-tile` and `make signoff-array` run the command alone.
- Proof: `make formal` (and `formal-bad`, `formal-cover`) runs the SBY proof of the configuration
  hand-off with mutant 91 and the proof of the counter; `formal-bad` must fail both.
- Hand-off: `make handoff` writes the views, netlists, parasitics, constraints, pin order and
  placement script into `build/handoff/` from the final databases and sign-off's outputs.
- Earlier releases: check out 356c536 (1.0) or 5295931 (1.1) and run `make signoff` there; 1.1's
  ECO targets (`make eco-sources`, `eco-route`, `eco-handoff` and the rest) exist only at that
  commit.

`build/` is a scratch folder and is never committed.
