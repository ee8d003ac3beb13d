# ECO 1 of the array (vector count): the patched RTL and bench, their synthesis, and the ECO
# stage on the released top's routed database. Every step reruns when its inputs' content changes.

ECO := build/eco1
ECO_FLOW := $(FLOW_BUILD)/signal_array_eco1

.PHONY: eco-sources eco-synth

eco-sources: $(ECO)/rtl.done $(ECO)/tb.done
eco-synth: $(ECO_FLOW)/synth.v

# Patched copies of the frozen RTL and bench, each redone when its patch or its sources change
$(ECO)/rtl.hash: FORCE
	@$(STAMP) $@ eco/rtl.patch rtl/signal_array.f $(shell cat rtl/signal_array.f)

$(ECO)/rtl.done: $(ECO)/rtl.hash
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/
	patch -s -p1 -d $(ECO) < eco/rtl.patch
	cp $< $@

$(ECO)/tb.hash: FORCE
	@$(STAMP) $@ eco/tb.patch tb/signal_array_tb.sv tb/cells/icg_cell.sv

$(ECO)/tb.done: $(ECO)/tb.hash
	rm -rf $(ECO)/tb
	mkdir -p $(ECO)
	cp -r tb $(ECO)/
	patch -s -p1 -d $(ECO) < eco/tb.patch
	cp $< $@

# Synthesis of the patched RTL, with the settings of the released top
$(ECO_FLOW)/synth.hash: FORCE | $(ECO)/rtl.done
	@mkdir -p $(ECO_FLOW)
	@echo '$(SYNTH_DONT_USE)' > $(ECO_FLOW)/synth.settings
	@$(STAMP) $@ $(ECO)/rtl.done eco/signal_array.config.mk flow/signal_array/config.mk \
	  flow/sdc/signal_array.func.sdc $(ECO_FLOW)/synth.settings

$(ECO_FLOW)/synth.v: $(ECO_FLOW)/synth.hash
	rm -f $(ORFS_WORK)/results/asap7/signal_array_eco1/base/1_* $(ORFS_WORK)/results/asap7/signal_array_eco1/base/clock_period.txt
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath eco/signal_array.config.mk) \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=8 DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  do-yosys-canonicalize do-yosys > $(ECO_FLOW)/synth.log 2>&1
	perl -0pe 's/signal_tile #\(\s*(?:\.\w+\([^()]*\),?\s*)*\)/signal_tile/g' \
	  $(ORFS_WORK)/results/asap7/signal_array_eco1/base/1_2_yosys.v > $@
	cp $(ORFS_WORK)/reports/asap7/signal_array_eco1/base/synth_stat.txt $(ECO_FLOW)/synth_stat.txt

# ECO stage
# It starts from release 1.0's routed top as make rebuilds it from the frozen scripts, and
# refuses any database whose content is not the release's (eco/release_1_0.sha256).
ECO_START ?= $(ARRAY)/final.odb
ECO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_LVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
  OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  INVBUF_LVT_SS_nldm_220122.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
  SEQ_LVT_SS_nldm_220123.lib SEQ_SLVT_SS_nldm_220123.lib SEQ_RVT_SS_nldm_220123.lib)

.PHONY: eco-start-check eco-patch eco-route eco-final
eco-start-check: | $(ECO_START)
	eco/check_start.sh $(ECO_START)
eco-patch: $(ECO_FLOW)/patch.txt
eco-route: $(ECO_FLOW)/final.gds
eco-final: $(ECO_FLOW)/final.odb

# Connectivity of the release and of the patched netlist, and the patch between them
$(ECO_FLOW)/released.txt.hash: FORCE | $(ECO_START)
	@$(STAMP) $@ $(ECO_START) eco/eco1_dump.tcl $(COMMON_TCL)
$(ECO_FLOW)/released.txt: $(ECO_FLOW)/released.txt.hash | $(ECO_START)
	eco/check_start.sh $(ECO_START)
	LEVEL=signal_array DB=$(ECO_START) OUT=$@ $(OPENROAD) -no_init -exit eco/eco1_dump.tcl > $(ECO_FLOW)/dump_released.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/dump_released.log; exit 1; }

$(ECO_FLOW)/patched.txt.hash: FORCE | $(ECO_FLOW)/synth.v
	@$(STAMP) $@ $(ECO_FLOW)/synth.v eco/eco1_dump.tcl $(COMMON_TCL) $(TILE)/signal_tile.lef
$(ECO_FLOW)/patched.txt: $(ECO_FLOW)/patched.txt.hash | $(ECO_FLOW)/synth.v
	LEVEL=signal_array NETLIST=$(ECO_FLOW)/synth.v OUT=$@ $(OPENROAD) -no_init -exit eco/eco1_dump.tcl > $(ECO_FLOW)/dump_patched.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/dump_patched.log; exit 1; }

$(ECO_FLOW)/patch.txt.hash: FORCE | $(ECO_FLOW)/released.txt $(ECO_FLOW)/patched.txt
	@$(STAMP) $@ $(ECO_FLOW)/released.txt $(ECO_FLOW)/patched.txt eco/derive_patch.py
$(ECO_FLOW)/patch.txt: $(ECO_FLOW)/patch.txt.hash | $(ECO_FLOW)/released.txt $(ECO_FLOW)/patched.txt
	python3 eco/derive_patch.py --released $(ECO_FLOW)/released.txt --patched $(ECO_FLOW)/patched.txt \
	  --liberty $(ECO_LIBS) --out $@ --report $(ECO_FLOW)/derive.rpt --blif $(ECO_FLOW)/derive \
	  > $(ECO_FLOW)/derive.log 2>&1 || { tail -20 $(ECO_FLOW)/derive.log; exit 1; }

# Placement, clock, scan, repair and routing of the patch, then fill and extraction
$(ECO_FLOW)/1_eco.odb.hash: FORCE | $(ECO_FLOW)/patch.txt $(ECO_START)
	@$(STAMP) $@ $(ECO_FLOW)/patch.txt $(ECO_START) $(ARRAY)/final.spef eco/eco1_stage.tcl eco/eco1_procs.tcl eco/eco1_pass2.tcl \
	  flow/sdc/signal_array.func.sdc flow/scripts/reports.tcl $(COMMON_TCL) $(TILE_LIBS)
$(ECO_FLOW)/1_eco.odb: $(ECO_FLOW)/1_eco.odb.hash | $(ECO_FLOW)/patch.txt $(ECO_START)
	eco/check_start.sh $(ECO_START)
	LEVEL=signal_array ECO_START=$(ECO_START) $(OPENROAD) -no_init -exit eco/eco1_stage.tcl > $(ECO_FLOW)/1_eco.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/1_eco.log; exit 1; }

$(ECO_FLOW)/final.odb.hash: FORCE | $(ECO_FLOW)/1_eco.odb
	@$(STAMP) $@ $(ECO_FLOW)/1_eco.odb eco/eco1_final.tcl flow/sdc/signal_array.func.sdc \
	  flow/scripts/reports.tcl $(COMMON_TCL) $(TILE_LIBS)
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.odb.hash | $(ECO_FLOW)/1_eco.odb
	LEVEL=signal_array $(OPENROAD) -no_init -exit eco/eco1_final.tcl > $(ECO_FLOW)/final.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/final.log; exit 1; }

# GDS, with the top cell named as the design and the tile's GDS merged, as for release 1.0
$(ECO_FLOW)/final.gds.hash: FORCE | $(ECO_FLOW)/final.odb $(TILE)/final.gds
	@$(STAMP) $@ $(ECO_FLOW)/final.def $(TILE)/final.gds
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.gds.hash | $(ECO_FLOW)/final.odb $(TILE)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_FLOW)/klayout.lyt --lef-files $(KLAYOUT_LEFS) $(abspath $(TILE)/signal_tile.lef) --reference-dir $(ECO_FLOW)
	klayout -zz -rd design_name=signal_array -rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(KLAYOUT_GDS) $(TILE)/final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/gds.log; exit 1; }
