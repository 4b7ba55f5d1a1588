# Unit proofs of the restructured RTL against release 1.1

UNIT_PROOFS     := tests/unit_proofs
UNIT_COMMIT     ?= f4fdc6a
UNIT_OUT         = $(shell mkdir -p $(BUILD)/unit_proofs && readlink -f $(BUILD))/unit_proofs
UNIT_REF         = $(UNIT_OUT)/reference-$(UNIT_COMMIT)
UNIT_SOURCES     = $(PYTHON) tests/lockstep/make_sources.py
UNIT_SBY        ?= sby
UNIT_EQ_BUDGET  ?= 900
UNIT_THREADS    ?= $(if $(filter-out 1 2 3 4,$(THREADS)),4,$(THREADS))
UNIT_CTRL_RTL   := rtl/lb_ctrl.sv rtl/lb_clock_gate.sv rtl/lb_sync.sv
UNIT_FILL_RTL   := rtl/lb_fill.sv rtl/lb_clock_gate.sv
UNIT_HARNESS    := $(UNIT_PROOFS)/prover_clock.v tests/mutant_proofs/icg_model.sv

# Bad cases, one line each
UNIT_CTRL_BAD_OLD := count_over & ~rewritten & ~rewritten_now
UNIT_CTRL_BAD_NEW := count_over & ~rewritten
UNIT_FILL_OLD     :=     end_pick[LANES] = event_end & first_end[LANES-1];
UNIT_FILL_NEW     :=     end_pick[LANES] = 1'b0;
UNIT_PATH_BAD_OLD := pred_upd_valid <= s2_hit & pred_rsp_valid & ~exe_redirect_valid;
UNIT_PATH_BAD_NEW := pred_upd_valid <= s2_hit & pred_rsp_valid;
UNIT_LOOKUP_BAD_OLD := request_lookup <= (read_redirect | read_continue | read_probe) & ~exe_redirect_valid & lookup_enable;
UNIT_LOOKUP_BAD_NEW := request_lookup <= (read_redirect | read_continue | read_probe) & ~exe_redirect_valid;

.PHONY: unit-proofs unit-proof-ctrl unit-proof-ctrl-equiv unit-proof-fill-end unit-bound-fill-end-shown \
        unit-proof-path unit-proof-lookup \
        unit-proof-cases unit-proof-case-ctrl-rewritten unit-proof-case-path unit-proof-case-lookup

unit-proofs: unit-proof-ctrl unit-proof-path unit-proof-lookup unit-proof-fill-end unit-proof-cases
	@echo "unit-proofs: control, lookup and path proved, the fill difference found, every bad case failed"

# Extract release 1.1 with its modules renamed
$(UNIT_REF)/files.f: tests/lockstep/make_sources.py
	@$(UNIT_SOURCES) reference --commit $(UNIT_COMMIT) --prefix ref_ --out $(UNIT_REF)

# Arguments: work folder, sby task, prover file, pass or fail
# Exit 0 is DONE (PASS) for pass, and DONE (FAIL) with a trace for fail.
# Anything else, an undecided induction included, fails the target.
define unit_sby
	@echo "$(notdir $(1)): $(UNIT_SBY) $(notdir $(3)) $(2), log in $(1)/$(2).log"
	@cd $(1) && start=$$(date +%s); timeout 3600 $(UNIT_SBY) -f $(notdir $(3)) $(2) > $(2).log 2>&1; status=$$?; \
	    grep -E "summary: (engine|  failed|successful)|Reached|DONE" $(2).log | sed 's/^SBY [0-9:]* //' | tail -n 6; \
	    echo "$(notdir $(1)): $(2) exit $$status after $$(( $$(date +%s) - start )) s"; \
	    case "$(4)" in \
	      pass) test $$status -eq 0 && grep -q "DONE (PASS" $(2).log;; \
	      fail) grep -q "DONE (FAIL" $(2).log && ls */engine_0/trace*.vcd > /dev/null 2>&1;; \
	    esac
endef

# Control unit of release 1.1 against the work tree, k-induction
unit-proof-ctrl: $(UNIT_REF)/files.f $(UNIT_CTRL_RTL) $(UNIT_PROOFS)/ctrl_pair.sv $(UNIT_PROOFS)/ctrl.sby $(UNIT_HARNESS)
	@rm -rf $(UNIT_OUT)/ctrl && mkdir -p $(UNIT_OUT)/ctrl/old $(UNIT_OUT)/ctrl/new
	@cp $(UNIT_REF)/ref_lb_ctrl.sv $(UNIT_REF)/ref_lb_clock_gate.sv $(UNIT_REF)/ref_lb_sync.sv $(UNIT_OUT)/ctrl/old/
	@cp $(UNIT_CTRL_RTL) $(UNIT_OUT)/ctrl/new/
	@cp $(UNIT_PROOFS)/ctrl_pair.sv $(UNIT_PROOFS)/ctrl.sby $(UNIT_HARNESS) $(UNIT_OUT)/ctrl/
	$(call unit_sby,$(UNIT_OUT)/ctrl,prove,$(UNIT_PROOFS)/ctrl.sby,pass)

# Show the control proof failing with ~rewritten_now removed, from reset
unit-proof-cases: unit-proof-case-ctrl-rewritten unit-proof-case-path unit-proof-case-lookup
	@echo "unit-proof-cases: every bad case failed as it must"

unit-proof-case-ctrl-rewritten: $(UNIT_REF)/files.f $(UNIT_CTRL_RTL) $(UNIT_PROOFS)/ctrl_pair.sv $(UNIT_PROOFS)/ctrl.sby $(UNIT_HARNESS)
	@rm -rf $(UNIT_OUT)/ctrl_rewritten && mkdir -p $(UNIT_OUT)/ctrl_rewritten/old $(UNIT_OUT)/ctrl_rewritten/new
	@$(UNIT_SOURCES) mutant --file rtl/lb_ctrl.sv --old "$(UNIT_CTRL_BAD_OLD)" --new "$(UNIT_CTRL_BAD_NEW)" \
	    --out $(UNIT_OUT)/ctrl_rewritten/mutant
	@cp $(UNIT_REF)/ref_lb_ctrl.sv $(UNIT_REF)/ref_lb_clock_gate.sv $(UNIT_REF)/ref_lb_sync.sv $(UNIT_OUT)/ctrl_rewritten/old/
	@cp $(addprefix $(UNIT_OUT)/ctrl_rewritten/mutant/,$(notdir $(UNIT_CTRL_RTL))) $(UNIT_OUT)/ctrl_rewritten/new/
	@cp $(UNIT_PROOFS)/ctrl_pair.sv $(UNIT_PROOFS)/ctrl.sby $(UNIT_HARNESS) $(UNIT_OUT)/ctrl_rewritten/
	$(call unit_sby,$(UNIT_OUT)/ctrl_rewritten,bmc,$(UNIT_PROOFS)/ctrl.sby,fail)
	@grep -q "failed assertion .*ctrl_pair.sv:$$(grep -n 'assert (old_tag_invalidate == new_tag_invalidate)' $(UNIT_PROOFS)/ctrl_pair.sv | cut -d: -f1)\." \
	    $(UNIT_OUT)/ctrl_rewritten/bmc.log || { echo "unit-proof-cases: not the tag write check"; exit 1; }
	@echo "unit-proof-case-ctrl-rewritten: the tag write check failed from reset as it must"

# Fill unit with end_pick[LANES] tied low, bounded from reset
# The run on every output must find the known difference at line_meta. The
# run on the outputs while line_valid is high is bounded and is no proof.
$(UNIT_OUT)/fill_end/.ready: $(UNIT_FILL_RTL) $(UNIT_PROOFS)/fill_end.sby $(UNIT_PROOFS)/fill_reset.sv \
                             $(UNIT_PROOFS)/fill_shown.sv $(UNIT_HARNESS) tools/eqcheck/mutants/fill_proof.sv
	@rm -rf $(@D) && mkdir -p $(@D)/gold $(@D)/gate
	@$(UNIT_SOURCES) mutant --file rtl/lb_fill.sv --old "$(UNIT_FILL_OLD)" --new "$(UNIT_FILL_NEW)" --out $(@D)/mutant
	@cp tools/eqcheck/mutants/fill_proof.sv $(UNIT_PROOFS)/fill_shown.sv $(UNIT_FILL_RTL) $(@D)/gold/
	@cp tools/eqcheck/mutants/fill_proof.sv $(UNIT_PROOFS)/fill_shown.sv \
	    $(addprefix $(@D)/mutant/,$(notdir $(UNIT_FILL_RTL))) $(@D)/gate/
	@cp $(UNIT_PROOFS)/fill_end.sby $(UNIT_PROOFS)/fill_reset.sv $(UNIT_HARNESS) $(@D)/
	@touch $@

unit-proof-fill-end: $(UNIT_OUT)/fill_end/.ready
	$(call unit_sby,$(UNIT_OUT)/fill_end,bmc,$(UNIT_PROOFS)/fill_end.sby,fail)
	@grep -q "failed assertion .* step 7$$" $(UNIT_OUT)/fill_end/bmc.log \
	    || { echo "unit-proof-fill-end: not the known difference at step 7"; exit 1; }
	@echo "unit-proof-fill-end: tying end_pick[LANES] low shows at the outputs, as known"

unit-bound-fill-end-shown: $(UNIT_OUT)/fill_end/.ready
	$(call unit_sby,$(UNIT_OUT)/fill_end,shown,$(UNIT_PROOFS)/fill_end.sby,pass)
	@echo "unit-bound-fill-end-shown: bounded to $$(sed -n 's/^shown: depth //p' $(UNIT_PROOFS)/fill_end.sby) prover steps from reset, not a proof"

# Control unit by the equivalence checker, both sides synthesized
# Run in the real folder with the inputs one folder below. Exit 2 (no
# answer) fails the target. With mode reset and a budget of 900 s, eqcheck
# 0.14.0 ended so after 567 s, which is why the open prover stands in:
#   diagnosis: 138 points rest on registers without partner and were not compared in full
#   diagnosis: no trace: no run was found that reaches a case in which the designs part
#   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
#   share at 566 s (EQCHECK_SEARCH_S sets it); no-proof no relation between the registers was found
unit-proof-ctrl-equiv: $(UNIT_REF)/files.f $(UNIT_CTRL_RTL) $(UNIT_PROOFS)/ctrl_release.sv $(UNIT_PROOFS)/ctrl_current.sv $(CELLS_LIST)
	@rm -rf $(UNIT_OUT)/ctrl_equiv && mkdir -p $(UNIT_OUT)/ctrl_equiv/in
	@echo "unit-proof-ctrl-equiv: synthesizing both control units"
	@$(SYNTH_EXE) --top lb_ctrl_unit $(addprefix --lib ,$(EQ_LIBS)) --threads $(UNIT_THREADS) --same-polarity \
	    -o $(UNIT_OUT)/ctrl_equiv/in/release.v $(UNIT_PROOFS)/ctrl_release.sv $(UNIT_REF)/ref_lb_ctrl.sv \
	    $(UNIT_REF)/ref_lb_clock_gate.sv $(UNIT_REF)/ref_lb_sync.sv > $(UNIT_OUT)/ctrl_equiv/synth_release.log 2>&1 \
	    || { tail -n 20 $(UNIT_OUT)/ctrl_equiv/synth_release.log; exit 1; }
	@$(SYNTH_EXE) --top lb_ctrl_unit $(addprefix --lib ,$(EQ_LIBS)) --threads $(UNIT_THREADS) --same-polarity \
	    -o $(UNIT_OUT)/ctrl_equiv/in/current.v $(UNIT_PROOFS)/ctrl_current.sv $(UNIT_CTRL_RTL) \
	    > $(UNIT_OUT)/ctrl_equiv/synth_current.log 2>&1 || { tail -n 20 $(UNIT_OUT)/ctrl_equiv/synth_current.log; exit 1; }
	@libs=$$(for lib in $(EQ_LIBS); do printf "'%s', " $$(readlink -f $$lib); done); \
	    printf '%s\n' "input_paths:" "  - 'in/release.v'" "  - 'in/current.v'" \
	    "verilog_design1_top: 'lb_ctrl_unit'" "verilog_design2_top: 'lb_ctrl_unit'" \
	    "liberty_files: [$${libs%, }]" "mode: reset" "unset_registers: coupled" "golden_x: free" \
	    "clock: ['clk']" "reset: {reset: 1}" "reset_cycles: 1" "threads: $(UNIT_THREADS)" \
	    "budget_wall_s: $(UNIT_EQ_BUDGET)" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
	    > $(UNIT_OUT)/ctrl_equiv/job.yaml
	@echo "unit-proof-ctrl-equiv: running in $(UNIT_OUT)/ctrl_equiv"
	@cd $(UNIT_OUT)/ctrl_equiv && $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict|diagnosis|Found difference" run.log | tail -n 6; \
	    echo "unit-proof-ctrl-equiv: exit $$status (0 is equivalent)"; exit $$status

# Lookup and path units of release 1.1 against the work tree
# Arguments: unit, work folder, mutant line and its replacement or nothing
define unit_pair_setup
	@rm -rf $(2) && mkdir -p $(2)/old $(2)/new
	@cp $(UNIT_REF)/ref_lb_$(1).sv $(2)/old/
	@$(if $(3),$(UNIT_SOURCES) mutant --file rtl/lb_$(1).sv --old "$(3)" --new "$(4)" --out $(2)/mutant \
	    && cp $(2)/mutant/lb_$(1).sv $(2)/new/,cp rtl/lb_$(1).sv $(2)/new/)
	@cp $(UNIT_PROOFS)/$(1)_pair.sv $(UNIT_PROOFS)/units.sby $(2)/
endef

unit-proof-path: $(UNIT_REF)/files.f rtl/lb_path.sv $(UNIT_PROOFS)/path_pair.sv $(UNIT_PROOFS)/units.sby
	$(call unit_pair_setup,path,$(UNIT_OUT)/path)
	$(call unit_sby,$(UNIT_OUT)/path,path,$(UNIT_PROOFS)/units.sby,pass)

unit-proof-lookup: $(UNIT_REF)/files.f rtl/lb_lookup.sv $(UNIT_PROOFS)/lookup_pair.sv $(UNIT_PROOFS)/units.sby
	$(call unit_pair_setup,lookup,$(UNIT_OUT)/lookup)
	$(call unit_sby,$(UNIT_OUT)/lookup,lookup,$(UNIT_PROOFS)/units.sby,pass)

unit-proof-case-path: $(UNIT_REF)/files.f rtl/lb_path.sv $(UNIT_PROOFS)/path_pair.sv $(UNIT_PROOFS)/units.sby
	$(call unit_pair_setup,path,$(UNIT_OUT)/path_bad,$(UNIT_PATH_BAD_OLD),$(UNIT_PATH_BAD_NEW))
	$(call unit_sby,$(UNIT_OUT)/path_bad,path,$(UNIT_PROOFS)/units.sby,fail)

unit-proof-case-lookup: $(UNIT_REF)/files.f rtl/lb_lookup.sv $(UNIT_PROOFS)/lookup_pair.sv $(UNIT_PROOFS)/units.sby
	$(call unit_pair_setup,lookup,$(UNIT_OUT)/lookup_bad,$(UNIT_LOOKUP_BAD_OLD),$(UNIT_LOOKUP_BAD_NEW))
	$(call unit_sby,$(UNIT_OUT)/lookup_bad,lookup_ports,$(UNIT_PROOFS)/units.sby,fail)
