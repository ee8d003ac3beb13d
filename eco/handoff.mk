# Hand-off of release 1.1 into build/handoff_eco1, with the array from the ECO and the tile as in 1.0

ECO_ARRAY := $(FLOW_BUILD)/signal_array_eco1
ECO_CONFIG := signoff/signal_array_eco1.toml
ECO_SIGNOFF := build/signoff/signal_array_eco1
ECO_HANDOFF := build/handoff_eco1
ECO_HANDOFF_WORK := build/handoff_eco1_work
ECO_HANDOFF_CHECK := build/handoff_check_eco1

# Inputs, read as plain files so that no stage of the ECO or the flow starts again
ECO_VIEW_INPUTS := $(ECO_ARRAY)/final.odb $(ECO_ARRAY)/final.spef $(TILE_LIBS) $(ECO_CONFIG)
ECO_HANDOFF_INPUTS := $(ECO_ARRAY)/final.gds $(TILE)/final.odb $(TILE)/final.def $(TILE)/signal_tile.lef \
  $(TILE)/final_bitslice.rpt $(TILE)/bitslice_sites.txt flow/scripts/tile_bitslice.tcl \
  $(foreach signoff,$(ECO_SIGNOFF) build/signoff/signal_tile,$(signoff)/report.json \
    $(foreach tag,$(HANDOFF_TAGS),$(signoff)/parasitics/$(tag).spef \
      $(foreach mode,func shift,$(signoff)/timing/$(mode)/$(tag)/effective.sdc)))

# The sessions of flow/handoff.mk log into HANDOFF_WORK, so it points at our own folder here.
eco-handoff-views eco-handoff: HANDOFF_WORK := $(ECO_HANDOFF_WORK)

# Parasitics, constraints and report of one level as its sign-off run wrote them: level, run folder
define eco_signed_off
for tag in $(HANDOFF_TAGS); do \
  cp $(2)/parasitics/$$tag.spef $(ECO_HANDOFF)/spef/$(1).$$tag.spef || exit 1; \
  for mode in func shift; do \
    cp $(2)/timing/$$mode/$$tag/effective.sdc $(ECO_HANDOFF)/sdc/$(1).$$mode.$$tag.sdc || exit 1; \
  done; \
done; \
cp $(2)/report.json $(ECO_HANDOFF)/records/$(1).signoff.json
endef

.PHONY: eco-handoff eco-handoff-views eco-handoff-abstract-check

# The LEF keeps the header line of 1.0's, because sign-off compares it byte for byte with release
# 1.0's committed LEF. The Liberty views say in theirs that make eco-handoff wrote them.
eco-handoff-views:
	@$(call handoff_require,$(ECO_VIEW_INPUTS))
	rm -rf $(ECO_HANDOFF)/lef/signal_array.lef $(ECO_HANDOFF)/lib/signal_array_*.lib
	mkdir -p $(ECO_HANDOFF)/lef $(ECO_HANDOFF)/lib $(ECO_HANDOFF_WORK)
	$(call handoff_session,handoff_abstract,DB=$(ECO_ARRAY)/final.odb OUT=$(ECO_HANDOFF_WORK),abstract)
	python3 scripts/handoff_lef.py --raw $(ECO_HANDOFF_WORK)/signal_array.raw.lef \
	  --shapes $(ECO_HANDOFF_WORK)/signal_array.supply.txt --config $(ECO_CONFIG) \
	  --out $(ECO_HANDOFF)/lef/signal_array.lef
	for corner in slow typical fast; do \
	  $(call handoff_session,handoff_liberty,LEVEL=signal_array VIEW_CORNER=$$corner DB=$(ECO_ARRAY)/final.odb \
	    SPEF=$(ECO_ARRAY)/final.spef HANDOFF_TARGET=eco-handoff OUT=$(ECO_HANDOFF)/lib,liberty_$$corner); \
	done

eco-handoff: eco-handoff-views
	@$(call handoff_require,$(ECO_HANDOFF_INPUTS))
	rm -rf $(addprefix $(ECO_HANDOFF)/,gds verilog spef sdc pins placement records MANIFEST) \
	  $(ECO_HANDOFF)/lef/signal_tile.lef $(ECO_HANDOFF)/lib/signal_tile_*.lib
	mkdir -p $(addprefix $(ECO_HANDOFF)/,gds verilog spef sdc pins placement records)

# Layout, and the tile's views as built
	python3 scripts/handoff_gds.py --gds $(ECO_ARRAY)/final.gds --out $(ECO_HANDOFF)/gds/signal_array.gds
	cp $(TILE)/signal_tile.lef $(ECO_HANDOFF)/lef/
	cp $(TILE_LIBS) $(ECO_HANDOFF)/lib/

# Netlists, parasitics and constraints of each level as signed off
	$(call handoff_session,handoff_netlist,LEVEL=signal_array DB=$(ECO_ARRAY)/final.odb OUT=$(ECO_HANDOFF)/verilog,netlist_signal_array)
	$(call handoff_session,handoff_netlist,LEVEL=signal_tile OUT=$(ECO_HANDOFF)/verilog,netlist_signal_tile)
	$(call eco_signed_off,signal_array,$(ECO_SIGNOFF))
	$(call eco_signed_off,signal_tile,build/signoff/signal_tile)

# Pin order, and the tile's bit-slice placement
	$(call handoff_session,handoff_pins,DB=$(ECO_ARRAY)/final.odb OUT=$(ECO_HANDOFF)/pins,pins)
	python3 scripts/handoff_bitslice.py --script flow/scripts/tile_bitslice.tcl \
	  --sites $(TILE)/bitslice_sites.txt --report $(TILE)/final_bitslice.rpt --def $(TILE)/final.def \
	  --out $(ECO_HANDOFF)/placement

	python3 scripts/handoff_manifest.py $(ECO_HANDOFF)

# HANDOFF given on the sub-make's command line is also exported, and the check's sessions
# read it from the environment.
eco-handoff-abstract-check:
	$(MAKE) --no-print-directory handoff-abstract-check HANDOFF=$(ECO_HANDOFF) HANDOFF_CHECK=$(ECO_HANDOFF_CHECK)
