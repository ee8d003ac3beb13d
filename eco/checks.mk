# Own checks of ECO 1 on the patched RTL and on the ECO's final netlist
ECO_FOUR_STATE := build/four_state_eco1

.PHONY: eco-four-state eco-four-state-final

# No control output unknown after the resets (Icarus)
eco-four-state: eco-sources
	SOURCE_ROOT=$(ECO) FOUR_STATE_DIR=$(ECO_FOUR_STATE) ./scripts/four_state.sh

# The tile is not part of the ECO, so its own final netlist goes beside the top's. The target
# fails while the ECO stage has not yet written the top's final netlist.
eco-four-state-final:
	FOUR_STATE_DIR=$(ECO_FOUR_STATE)_final ./scripts/four_state.sh $(ECO_FLOW)/final.v $(TILE)/final.v

# The top's own checks on the ECO's final database, beside release 1.0's tile
ECO_SCAN := build/scan_eco1
ECO_FLAT := build/flat_eco1
ECO_OWN_CHECKS := eco-scan-shift eco-four-state eco-four-state-final eco-check-floorplan-final \
  vector-count-wrap vector-count-wrap-final formal eco-flat-timing-final eco-ir-sum
.PHONY: eco-scan-shift eco-check-floorplan-final eco-flat-timing-final eco-ir-sum eco-own-checks

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift TILE_DB=$(TILE)/final.odb ARRAY_DB=$(ECO_FLOW)/final.odb \
	  CHECK_SCRATCH=$(ECO_SCAN)

eco-check-floorplan-final:
	LEVEL=signal_array DB=$(ECO_FLOW)/final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# With the sign-off command's extracted parasitics of the tile and of the ECO's top
eco-flat-timing-final:
	$(MAKE) --no-print-directory flat-timing TILE_DB=$(TILE)/final.odb ARRAY_DB=$(ECO_FLOW)/final.odb \
	  TILE_SPEF='build/signoff/signal_tile/parasitics/{tag}.spef' \
	  ARRAY_SPEF='build/signoff/signal_array_eco1/parasitics/{tag}.spef' CHECK_SCRATCH=$(ECO_FLAT)

eco-ir-sum:
	python3 scripts/ir_sum.py --array build/signoff/signal_array_eco1/report.json

eco-own-checks:
	@status=0; \
	for target in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status
