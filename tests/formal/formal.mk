# Miter proofs of the surviving mutants; each target fails unless its proof decides as stated
FORMAL_BUILD ?= $(BUILD)/formal
FORMAL = FORMAL_BUILD=$(FORMAL_BUILD) python3 tests/formal/prove.py

FORMAL_PROOFS = in_edge_26_ports in_edge_26_spares in_edge_26_row in_edge_26_dc \
                in_edge_26_edge_beats in_edge_26_windows lanes_left s1_left

.PHONY: formal formal_bad $(addprefix formal_,$(FORMAL_PROOFS))

formal: $(addprefix formal_,$(FORMAL_PROOFS))

$(addprefix formal_,$(FORMAL_PROOFS)): formal_%:
	$(FORMAL) $*

# each bad twin must end in a counterexample
formal_bad:
	$(FORMAL) in_edge_26_ports --bad
	$(FORMAL) in_edge_26_spares --bad
	$(FORMAL) in_edge_26_row --bad
	$(FORMAL) s1_left --bad
