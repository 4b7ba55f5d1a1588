# Sequential equivalence of hand-made mutants with the RTL

MUTANT_SRC    := tools/eqcheck/mutants
MUTANTS       ?= $(shell cut -f1 $(MUTANT_SRC)/expected.tsv)
MUTANT_BUDGET ?= 1800
MUTANT_SEARCH ?=
MUTANT_OUT     = $(shell mkdir -p $(BUILD)/mutants && readlink -f $(BUILD))/mutants
MUTANT_SYNTH   = $(SYNTH_EXE) $(abspath $(MUTANT_SRC)/synth_mutant.tcl)

# Harnesses: the whole block with legal retire groups, the fill unit alone, or
# the lookup unit alone
# The SRAM wrappers of the block are replaced by copies that hold the address
# while the macro is idle, and the macros are compared at their pins.
MUTANT_TOP_top    := lb_proof_top
MUTANT_TOP_fill   := lb_fill_proof
MUTANT_TOP_lookup := lb_lookup_proof
MUTANT_RTL_top     = $(MUTANT_SRC)/proof_top.sv $(MUTANT_SRC)/sram_idle.sv $(filter-out rtl/lb_sram_%,$(SYNTH_RTL))
MUTANT_RTL_fill    = $(MUTANT_SRC)/fill_proof.sv rtl/lb_clock_gate.sv rtl/lb_fill.sv
MUTANT_RTL_lookup  = $(MUTANT_SRC)/lookup_proof.sv rtl/lb_lookup.sv
mutant_field = $(shell awk -v name=$(1) '$$1 == name {print $$$(2)}' $(MUTANT_SRC)/expected.tsv)

.PHONY: equiv-mutants
equiv-mutants: $(addprefix equiv-mutant-,$(MUTANTS))
	@echo "equiv-mutants: every verdict as expected.tsv says"

# Synthesize each harness around the unchanged RTL once
$(BUILD)/mutants/golden_%/net.v: $(SYNTH_RTL) $(wildcard $(MUTANT_SRC)/*.sv) $(MUTANT_SRC)/synth_mutant.tcl $(CELLS_LIST)
	@mkdir -p $(@D)
	@echo "equiv-mutants: netlist of the unchanged RTL in the $* harness"
	@$(MUTANT_SYNTH) $(abspath $@.new) $(MUTANT_TOP_$*) $(EQ_LIBS) -- $(MUTANT_RTL_$*) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@mv $@.new $@

# Prove one mutant against the RTL, both synthesized alike with every register
# kept by name, from reset
# Exit 0 of the checker is equivalent and 1 is a difference. Anything else is
# no answer, which fails the target whatever was expected.
.SECONDEXPANSION:
equiv-mutant-%: $(MUTANT_SRC)/%.patch $(MUTANT_SRC)/expected.tsv $$(BUILD)/mutants/golden_$$(call mutant_field,$$*,2)/net.v
	@harness=$(call mutant_field,$*,2); expected=$(call mutant_field,$*,3); \
	    test -n "$$harness" -a -n "$$expected" || { echo "equiv-mutant-$*: not in expected.tsv"; exit 1; }
	@rm -rf $(MUTANT_OUT)/$* && mkdir -p $(MUTANT_OUT)/$*/in $(MUTANT_OUT)/$*/src
	@cp --parents $(SYNTH_RTL) $(MUTANT_SRC)/*.sv $(MUTANT_OUT)/$*/src/
	@patch -s -p1 -d $(MUTANT_OUT)/$*/src < $(MUTANT_SRC)/$*.patch
	@echo "equiv-mutant-$*: netlist of the mutant in the $(call mutant_field,$*,2) harness"
	@cd $(MUTANT_OUT)/$*/src && $(MUTANT_SYNTH) $(MUTANT_OUT)/$*/in/mutant.v $(MUTANT_TOP_$(call mutant_field,$*,2)) \
	    $(abspath $(EQ_LIBS)) -- $(MUTANT_RTL_$(call mutant_field,$*,2)) > ../synth.log 2>&1 || { tail -n 20 ../synth.log; exit 1; }
	@cp $(BUILD)/mutants/golden_$(call mutant_field,$*,2)/net.v $(MUTANT_OUT)/$*/in/golden.v
	@libs=$$(for lib in $(EQ_LIBS); do printf "'%s', " $$(readlink -f $$lib); done); \
	    sed -e "s|@LIBS@|$${libs%, }|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(MUTANT_BUDGET)|" \
	    $(MUTANT_SRC)/job_$(call mutant_field,$*,2).yaml > $(MUTANT_OUT)/$*/job.yaml
	@echo "equiv-mutant-$*: running in $(MUTANT_OUT)/$*"
	@expected=$(call mutant_field,$*,3); \
	    cd $(MUTANT_OUT)/$* && $(if $(MUTANT_SEARCH),EQCHECK_SEARCH_S=$(MUTANT_SEARCH)) $(EQ_EXE) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 15 run.log; \
	    case $$status in 0) verdict=equivalent;; 1) verdict=different;; *) verdict="no answer (exit $$status)";; esac; \
	    echo "equiv-mutant-$*: $$verdict, expected $$expected"; test "$$verdict" = "$$expected"
