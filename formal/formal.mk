# Proofs: mutant 91 of the seed-1 mutant draw changes no output of the configuration hand-off, and
# release 1.1's VECTOR_COUNT register clears, counts, wraps and holds on the patched RTL.
# The sby files read their mutants from these folders, so they are fixed.
FORMAL := build/check/verif_formal
FORMAL_ECO := build/check/verif_formal_eco1
FORMAL_CFG_BUS := rtl/array_cfg_bus.sv
FORMAL_VECTOR_COUNT := build/eco1/rtl/array_vector_count.sv

.PHONY: formal formal-bad formal-cover formal-handoff formal-handoff-bad formal-vector-count formal-vector-count-bad

formal: formal-handoff formal-vector-count
formal-bad: formal-handoff-bad formal-vector-count-bad

# Mutant 91: acknowledge_wait inverted in the logic of acknowledge_flip
$(FORMAL)/array_cfg_bus_mutant_91.sv: $(FORMAL_CFG_BUS)
	mkdir -p $(FORMAL)
	sed -e 's/^module array_cfg_bus (/module array_cfg_bus_mutant (/' \
	  -e 's/acknowledge_flip <= acknowledge_wait;/acknowledge_flip <= !acknowledge_wait;/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 2

# Bad input: the toggle flips when acknowledge_flip is low, which moves s_axi_bvalid
$(FORMAL)/array_cfg_bus_mutant_bad.sv: $(FORMAL_CFG_BUS)
	mkdir -p $(FORMAL)
	sed -e 's/^module array_cfg_bus (/module array_cfg_bus_mutant (/' \
	  -e 's/acknowledge_toggle <= acknowledge_toggle ^ acknowledge_flip;/acknowledge_toggle <= acknowledge_toggle ^ !acknowledge_flip;/' \
	  $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 2

# The proof must pass
formal-handoff: $(FORMAL)/array_cfg_bus_mutant_91.sv
	sby -f -j 1 --prefix $(FORMAL)/handoff formal/handoff.sby prove > $(FORMAL)/prove.log 2>&1 || { tail -20 $(FORMAL)/prove.log; exit 1; }
	grep -E 'summary|DONE' $(FORMAL)/prove.log
	grep -q 'successful proof by k-induction' $(FORMAL)/prove.log

# The same proof must fail on the bad input
formal-handoff-bad: $(FORMAL)/array_cfg_bus_mutant_bad.sv
	! sby -f -j 1 --prefix $(FORMAL)/handoff formal/handoff.sby bad > $(FORMAL)/bad.log 2>&1
	grep -E 'summary|DONE' $(FORMAL)/bad.log
	grep -q 'DONE (FAIL' $(FORMAL)/bad.log

# The mutant's toggle departs, a mapped write is answered and the slave comes out of an AXI reset,
# so the proof is not vacuous. This one takes about ten minutes.
formal-cover: $(FORMAL)/array_cfg_bus_mutant_91.sv
	sby -f -j 1 --prefix $(FORMAL)/handoff formal/handoff.sby cover > $(FORMAL)/cover.log 2>&1 || { tail -20 $(FORMAL)/cover.log; exit 1; }
	grep -E 'summary|DONE' $(FORMAL)/cover.log
	grep -q 'DONE (PASS' $(FORMAL)/cover.log

# Bad input: the carry into bit 24 is dropped, which no bench run reaches
$(FORMAL_ECO)/array_vector_count_bad.sv: build/eco1/rtl.done
	mkdir -p $(FORMAL_ECO)
	sed -e "s/vector_count <= vector_count + 32'd1;/vector_count <= {vector_count[31:24], vector_count[23:0] + 24'd1};/" \
	  $(FORMAL_VECTOR_COUNT) > $@
	test "$$(diff $(FORMAL_VECTOR_COUNT) $@ | grep -c '^>')" = 1

# Unbounded proof on the patched counter, then every cover reached from a free start state
# (the wrap among them), so the proof is not vacuous
formal-vector-count: eco-sources
	mkdir -p $(FORMAL_ECO)
	sby -f -j 1 --prefix $(FORMAL_ECO)/vector_count formal/vector_count.sby prove > $(FORMAL_ECO)/prove.log 2>&1 || { tail -20 $(FORMAL_ECO)/prove.log; exit 1; }
	grep -E 'summary|DONE' $(FORMAL_ECO)/prove.log
	grep -q 'successful proof by k-induction' $(FORMAL_ECO)/prove.log
	sby -f -j 1 --prefix $(FORMAL_ECO)/vector_count formal/vector_count.sby cover > $(FORMAL_ECO)/cover.log 2>&1 || { tail -20 $(FORMAL_ECO)/cover.log; exit 1; }
	grep -E 'summary|DONE' $(FORMAL_ECO)/cover.log
	grep -q 'DONE (PASS' $(FORMAL_ECO)/cover.log

# The same proof must fail on the bad input
formal-vector-count-bad: $(FORMAL_ECO)/array_vector_count_bad.sv
	! sby -f -j 1 --prefix $(FORMAL_ECO)/vector_count formal/vector_count.sby bad > $(FORMAL_ECO)/bad.log 2>&1
	grep -E 'summary|DONE' $(FORMAL_ECO)/bad.log
	grep -q 'DONE (FAIL' $(FORMAL_ECO)/bad.log
	grep -q 'failed assertion vector_count_props.counted' $(FORMAL_ECO)/bad.log
