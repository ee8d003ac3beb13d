# VECTOR_COUNT across its wrap, from deposited counter values: patched RTL, synthesized and final netlists
WRAP_OUT ?= $(ECO)/wrap

.PHONY: vector-count-wrap vector-count-wrap-final

vector-count-wrap: $(ECO)/rtl.done $(ECO_FLOW)/synth.v
	@status=0; \
	RTL_ROOT=$(ECO) WRAP_OUT=$(WRAP_OUT) ./scripts/vector_count_wrap.sh || status=1; \
	RTL_ROOT=$(ECO) WRAP_OUT=$(WRAP_OUT) ./scripts/vector_count_wrap.sh $(ECO_FLOW)/synth.v || status=1; \
	exit $$status

# The final stage writes final.v beside final.odb
vector-count-wrap-final: $(ECO)/rtl.done $(ECO_FLOW)/final.odb
	RTL_ROOT=$(ECO) WRAP_OUT=$(WRAP_OUT) ./scripts/vector_count_wrap.sh $(ECO_FLOW)/final.v
