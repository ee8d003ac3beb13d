# Signal-model array: tests, physical flow and sign-off
# The test command of the README is 'make check'.

SIGNOFF ?= signoff
# Options for the whole sign-off runs of make signoff, signoff-tile and signoff-array, such as
# --record to write their figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
CHECK := build/check

include Makefile.flow
include flow/checks.mk
include flow/handoff.mk
include formal/formal.mk
include flow/clock.mk

.PHONY: check model-test bench mutants early bench-lanes four-state four-state-final vector-count-wrap \
  vector-count-wrap-final signoff-tile signoff-array

# Continuous integration
check: model-test bench mutants bench-lanes four-state flow-tile synth-array early check-floorplan-tile \
  formal vector-count-wrap

# Reference model against the hand-worked cases
model-test:
	mkdir -p $(CHECK)/model
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(CHECK)/model/obj \
	  --top-module model_tb -o model_tb model/signal_model_pkg.sv tests/model_tb.sv > $(CHECK)/model/build.log 2>&1 \
	  || { tail -20 $(CHECK)/model/build.log; exit 1; }
	$(CHECK)/model/obj/model_tb | tee $(CHECK)/model/run.log | tail -3
	test "$$(grep -v '^- ' $(CHECK)/model/run.log | tail -1)" = "MODEL PASS"

# Bench on the RTL at both levels, with line and branch coverage (at least 90%)
bench:
	$(SIGNOFF) run signoff/signal_array.toml --only lock,design,bench,coverage --out $(CHECK)/bench_array
	$(SIGNOFF) run signoff/signal_tile.toml --only lock,design,bench,coverage --out $(CHECK)/bench_tile

mutants:
	$(SIGNOFF) run signoff/signal_array.toml --only mutants -j 8 --out $(CHECK)/mutants_array

# Workload at the other accepted lane counts, and the long DROP_COUNT saturation run
bench-lanes:
	./scripts/bench_lanes.sh 16
	./scripts/bench_lanes.sh 20
	./scripts/bench_lanes.sh 27 saturation

# Constraints and taps of each level before routing
early: $(TILE)/5_place.odb $(ARRAY)/synth.v
	$(SIGNOFF) run signoff/signal_tile.toml --early $(TILE)/5_place.odb --out $(CHECK)/early_tile
	$(SIGNOFF) run signoff/signal_array.toml --early $(ARRAY)/synth.v --out $(CHECK)/early_array

# No control output unknown after the resets, from an unknown start (Icarus)
four-state:
	./scripts/four_state.sh

# The final stage writes final.v beside final.odb. Neither target builds it, so each fails
# until the flow has routed both levels.
four-state-final:
	FOUR_STATE_DIR=build/four_state_final ./scripts/four_state.sh $(ARRAY)/final.v $(TILE)/final.v

# VECTOR_COUNT across its wrap, from deposited counter values
vector-count-wrap: $(ARRAY)/synth.v
	@status=0; \
	./scripts/vector_count_wrap.sh || status=1; \
	./scripts/vector_count_wrap.sh $(ARRAY)/synth.v || status=1; \
	exit $$status

vector-count-wrap-final:
	./scripts/vector_count_wrap.sh $(ARRAY)/final.v

check-floorplan-tile: $(TILE)/5_place.odb
	LEVEL=signal_tile openroad -no_init -exit scripts/check_floorplan.tcl

# Whole sign-off of each level
signoff-tile:
	$(SIGNOFF) run signoff/signal_tile.toml $(SIGNOFF_FLAGS)

signoff-array:
	$(SIGNOFF) run signoff/signal_array.toml $(SIGNOFF_FLAGS)

# Both levels to GDS, the sign-off command at each, then our own checks on the final
# databases. Every step runs; the target fails if any of them fails, and a sign-off run fails it
# unless it ends in SIGNOFF PASS (OPEN exits 0 but is not sign-off). Steps that share no files
# run side by side, each into a log of its own that is printed when it ends: the tile's
# sign-off beside the top's flow, and the top's sign-off beside our own checks that do not read
# its outputs. The top's views are written before its sign-off, which compares them with the
# committed copies; flat timing, the IR sums, the clock arrival, the hand-off and its abstract
# check read the sign-off runs' outputs and come last.
SIDE := build/signoff_side
SIDE_CHECKS := scan-shift four-state four-state-final check-floorplan-final vector-count-wrap-final formal
LAST_CHECKS := flat-timing-final ir-sum clock-arrival handoff handoff-abstract-check
OWN_CHECKS := $(SIDE_CHECKS) $(LAST_CHECKS)
.PHONY: signoff own-checks flat-timing-final check-floorplan-final ir-sum $(OWN_CHECKS)

define signoff_wait
wait; cat $(SIDE)/$(1).log; test "$$(cat $(SIDE)/$(1).rc)" = 0 || status=1; \
grep -q '^SIGNOFF PASS' $(SIDE)/$(1).log || status=1
endef

signoff: route-tile
	@status=0; rm -rf $(SIDE); mkdir -p $(SIDE); \
	( $(SIGNOFF) run signoff/signal_tile.toml $(SIGNOFF_FLAGS) > $(SIDE)/signoff_tile.log 2>&1; echo $$? > $(SIDE)/signoff_tile.rc ) & \
	$(MAKE) --no-print-directory route-array || status=1; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	$(call signoff_wait,signoff_tile); \
	( $(SIGNOFF) run signoff/signal_array.toml $(SIGNOFF_FLAGS) > $(SIDE)/signoff_array.log 2>&1; echo $$? > $(SIDE)/signoff_array.rc ) & \
	for target in $(SIDE_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	$(call signoff_wait,signoff_array); \
	for target in $(LAST_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: FAILED"; fi; \
	exit $$status

own-checks:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# Flat timing on the routed databases with the sign-off command's extracted parasitics
flat-timing-final:
	$(MAKE) --no-print-directory flat-timing TILE_DB=build/flow/signal_tile/final.odb \
	  ARRAY_DB=build/flow/signal_array/final.odb \
	  TILE_SPEF='build/signoff/signal_tile/parasitics/{tag}.spef' \
	  ARRAY_SPEF='build/signoff/signal_array/parasitics/{tag}.spef'

check-floorplan-final:
	LEVEL=signal_tile DB=build/flow/signal_tile/final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=signal_array DB=build/flow/signal_array/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

ir-sum:
	python3 scripts/ir_sum.py
