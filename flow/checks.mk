# Scan shift simulation and flat timing of both levels

CHECK_SCRATCH := build/scan

# Databases: the routed one once it exists, else the placed one
TILE_DB ?= $(firstword $(wildcard build/flow/signal_tile/final.odb) build/flow/signal_tile/5_place.odb)
ARRAY_DB ?= $(firstword $(wildcard build/flow/signal_array/final.odb) build/flow/signal_array/5_place.odb)

# Extracted parasitics of each level for flat timing, with {corner} standing for slow or fast.
# Left empty, a placed database gets estimated wire parasitics and a routed one fails.
TILE_SPEF ?=
ARRAY_SPEF ?=
CLOCK_TREE ?= $(if $(findstring final.odb,$(ARRAY_DB)),1,0)

.PHONY: scan-shift flat-timing

scan-shift:
	mkdir -p $(CHECK_SCRATCH)
	python3 scripts/scan_shift.py --tile-db $(TILE_DB) --array-db $(ARRAY_DB) --scratch $(CHECK_SCRATCH)

# One sta session for each mode and corner, FLAT_JOBS at a time (1 or 2)
FLAT_JOBS ?= 2

flat-timing:
	mkdir -p $(CHECK_SCRATCH)
	DB=$(TILE_DB) OUT=$(CHECK_SCRATCH)/signal_tile openroad -no_init -exit scripts/scan_shift.tcl > $(CHECK_SCRATCH)/signal_tile_netlist.log 2>&1
	DB=$(ARRAY_DB) OUT=$(CHECK_SCRATCH)/signal_array openroad -no_init -exit scripts/scan_shift.tcl > $(CHECK_SCRATCH)/signal_array_netlist.log 2>&1
	@if [ -n "$(TILE_SPEF)$(ARRAY_SPEF)" ]; then \
	  tile_spef='$(TILE_SPEF)'; array_spef='$(ARRAY_SPEF)'; parasitics=extracted; \
	elif [ -f $(CHECK_SCRATCH)/signal_tile.estimated.spef ] && [ -f $(CHECK_SCRATCH)/signal_array.estimated.spef ]; then \
	  tile_spef=$(CHECK_SCRATCH)/signal_tile.estimated.spef; array_spef=$(CHECK_SCRATCH)/signal_array.estimated.spef; parasitics=estimated; \
	else \
	  echo "FAIL flat timing: routed databases need TILE_SPEF and ARRAY_SPEF"; exit 1; \
	fi; \
	status=0; \
	for mode in func shift; do \
	  pids=; \
	  for corner in slow fast; do \
	    REPORT_DIR=$(CHECK_SCRATCH) MODE=$$mode CORNER=$$corner PARASITICS=$$parasitics CLOCK_TREE=$(CLOCK_TREE) \
	    TILE_NETLIST=$(CHECK_SCRATCH)/signal_tile.v ARRAY_NETLIST=$(CHECK_SCRATCH)/signal_array.v \
	    TILE_SPEF=$$tile_spef ARRAY_SPEF=$$array_spef \
	    sta -no_init -exit scripts/flat_timing.tcl > $(CHECK_SCRATCH)/flat_timing_$${mode}_$${corner}.log 2>&1 & \
	    pids="$$pids $$!"; \
	    if [ $(FLAT_JOBS) -lt 2 ]; then wait $$! || status=1; pids=; fi; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h "^flat timing\|^FAIL" $(CHECK_SCRATCH)/flat_timing_*.log; \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; \
	exit $$status
