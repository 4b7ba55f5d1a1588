# Unit proofs of the surviving mutants with the open prover

# Unit proofs with the open prover
# The unchanged unit and the mutant sit in the harness of the equivalence job,
# and the prover compares them k-inductively with every register paired by
# name. Only a proof exits 0.
MUTANT_PROOFS      := tests/mutant_proofs
SBY_EXE            ?= sby
MUTANT_UNIT_lookup  = $(MUTANT_SRC)/lookup_proof.sv rtl/lb_lookup.sv
MUTANT_UNIT_fill    = $(MUTANT_SRC)/fill_proof.sv rtl/lb_clock_gate.sv rtl/lb_fill.sv

# Arguments: work folder, mutant patch, prover file, harness
define mutant_prove
	@rm -rf $(1) && mkdir -p $(1)/golden $(1)/mutant
	@cp $(MUTANT_UNIT_$(4)) $(1)/golden/ && cp $(MUTANT_UNIT_$(4)) $(1)/mutant/
	@patch -s -p2 -d $(1)/mutant < $(2)
	@cp $(3) $(MUTANT_PROOFS)/icg_model.sv $(MUTANT_PROOFS)/fill_clock.sv $(MUTANT_PROOFS)/lookup_start.sv $(1)/
	@echo "mutant-proof: $(notdir $(2)) in the $(4) harness, log in $(1)"
	@cd $(1) && $(SBY_EXE) -f $(notdir $(3)) > run.log 2>&1; status=$$?; \
	    grep -E "summary|DONE|Assert|failed|Reached" run.log | tail -n 8; \
	    echo "mutant-proof: $(notdir $(2)) exit $$status (0 is a proof)"; exit $$status
endef

.PHONY: mutant-proofs mutant-proof-read_fill mutant-proof-chain_hit mutant-proof-users mutant-proof-cases \
        mutant-proof-case-read_fill_low
mutant-proofs: mutant-proof-users mutant-proof-read_fill mutant-proof-chain_hit

mutant-proof-read_fill: $(MUTANT_SRC)/read_fill.patch $(MUTANT_PROOFS)/read_fill.sby
	$(call mutant_prove,$(MUTANT_OUT)/read_fill_unit,$(MUTANT_SRC)/read_fill.patch,$(MUTANT_PROOFS)/read_fill.sby,lookup)

mutant-proof-chain_hit: $(MUTANT_SRC)/chain_hit.patch $(MUTANT_PROOFS)/chain_hit.sby
	$(call mutant_prove,$(MUTANT_OUT)/chain_hit_unit,$(MUTANT_SRC)/chain_hit.patch,$(MUTANT_PROOFS)/chain_hit.sby,fill)

# Prove that the storage and the lookup use the tag compare only after a tag
# read, which the read_fill harness assumes
mutant-proof-users: $(MUTANT_PROOFS)/read_users.sby $(MUTANT_PROOFS)/read_users.sv
	@rm -rf $(MUTANT_OUT)/read_users && mkdir -p $(MUTANT_OUT)/read_users
	@cp $^ rtl/lb_storage.sv rtl/lb_lookup.sv $(MUTANT_OUT)/read_users/
	@echo "mutant-proof-users: log in $(MUTANT_OUT)/read_users"
	@cd $(MUTANT_OUT)/read_users && $(SBY_EXE) -f read_users.sby > run.log 2>&1; status=$$?; \
	    grep -E "summary|DONE" run.log | tail -n 6; \
	    echo "mutant-proof-users: exit $$status (0 is a proof)"; exit $$status

# Show a unit proof failing on a mutant that the lookup's ports do show
mutant-proof-cases: $(MUTANT_PROOFS)/cases/read_fill_low.patch $(MUTANT_PROOFS)/read_fill.sby
	@echo "mutant-proof-cases: read_fill stuck at 0 must be found"
	@! $(MAKE) --no-print-directory -s mutant-proof-case-read_fill_low
	@grep -q "DONE (FAIL" $(MUTANT_OUT)/read_fill_low_unit/run.log \
	    || { echo "mutant-proof-cases: no counterexample"; exit 1; }
	@echo "mutant-proof-cases: the proof failed as it must"

mutant-proof-case-read_fill_low:
	$(call mutant_prove,$(MUTANT_OUT)/read_fill_low_unit,$(MUTANT_PROOFS)/cases/read_fill_low.patch,$(MUTANT_PROOFS)/read_fill.sby,lookup)
