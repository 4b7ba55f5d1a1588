# Simulator commands for the lockstep check against release 2.1's RTL

LOCKSTEP_OUT ?= $(BUILD)/lockstep
LOCKSTEP_COMMIT ?= 8f9d7b1
LOCKSTEP_CASES ?= tests/lockstep/fixed_2_2.tsv
LOCKSTEP_THREADS ?= 4
LOCKSTEP_JOBS ?= 4
LOCKSTEP_SEEDS ?= 1-8
LOCKSTEP_CYCLES ?= 100000
LOCKSTEP_DIRECTED ?= 25000
LOCKSTEP_LONG_SEEDS ?= 101-300
LOCKSTEP_LONG_CYCLES ?= 500000
LOCKSTEP_LONG_DIRECTED ?= 100000
LOCKSTEP_TB := tests/lockstep/lockstep_tb.sv
LOCKSTEP_MODELS := sim/fakeram_32x46.v sim/fakeram7_128x64.v tb/lb_tb_cells.sv
LOCKSTEP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LOCKSTEP_REF := $(LOCKSTEP_OUT)/reference-$(LOCKSTEP_COMMIT)
LOCKSTEP_INCLUDE := $(LOCKSTEP_OUT)/include-$(basename $(notdir $(LOCKSTEP_CASES)))/lockstep_decisions.svh
LOCKSTEP_RUN = $(PYTHON) tests/lockstep/run_seeds.py --jobs $(LOCKSTEP_JOBS) --release-check

# Two states from all-zero flops and SRAM words, so both blocks start alike
# The SRAM models drive X after a cycle without a read, which becomes 0 here in both.
LOCKSTEP_VERILATE = $(SIM_EXE) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-assign 0 --x-initial 0 --top-module lockstep_tb +incdir+$(dir $(LOCKSTEP_INCLUDE))

# $(1) build folder, $(2) RTL under test, $(3) extra options
lockstep_build = mkdir -p $(1) && \
  $(LOCKSTEP_VERILATE) $(3) --Mdir $(1)/obj -o ../lockstep -j $(LOCKSTEP_THREADS) \
    $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) $$(cat $(LOCKSTEP_REF)/files.f) $(2) > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; exit 1; }

.PHONY: lockstep lockstep-long lockstep-cases

# Extract the reference RTL with its modules renamed
$(LOCKSTEP_REF)/files.f: tests/lockstep/make_sources.py
	@$(PYTHON) tests/lockstep/make_sources.py reference --commit $(LOCKSTEP_COMMIT) --prefix ref_ --out $(LOCKSTEP_REF)

# Write the probe and force code of the fixed cases
$(LOCKSTEP_INCLUDE): $(LOCKSTEP_CASES) tests/lockstep/make_sources.py
	@$(PYTHON) tests/lockstep/make_sources.py decisions --table $(LOCKSTEP_CASES) --out $@

LOCKSTEP_INPUTS = $(LOCKSTEP_REF)/files.f $(LOCKSTEP_INCLUDE) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) $(LOCKSTEP_RTL)

$(LOCKSTEP_OUT)/plain/lockstep: $(LOCKSTEP_INPUTS)
	@echo "lockstep: compiling release 2.1 ($(LOCKSTEP_COMMIT)) beside the work tree RTL"
	@$(call lockstep_build,$(LOCKSTEP_OUT)/plain,$(LOCKSTEP_RTL),)

$(LOCKSTEP_OUT)/preset/lockstep: $(LOCKSTEP_INPUTS)
	@echo "lockstep: compiling the build that presets the counters near the wrap"
	@$(call lockstep_build,$(LOCKSTEP_OUT)/preset,$(LOCKSTEP_RTL),+define+LOCKSTEP_PRESET)

lockstep: $(LOCKSTEP_OUT)/plain/lockstep $(LOCKSTEP_OUT)/preset/lockstep
	@cd $(CURDIR) && git diff --stat $(LOCKSTEP_COMMIT) -- rtl/ | sed 's/^/lockstep: rtl diff /'
	@$(LOCKSTEP_RUN) --sim $(LOCKSTEP_OUT)/plain/lockstep --seeds $(LOCKSTEP_SEEDS) \
	  --cycles $(LOCKSTEP_CYCLES) --directed $(LOCKSTEP_DIRECTED) --work $(LOCKSTEP_OUT)/short
	@$(LOCKSTEP_RUN) --name lockstep-preset --sim $(LOCKSTEP_OUT)/preset/lockstep --seeds 1-4 \
	  --cycles 10000 --directed $(LOCKSTEP_DIRECTED) --work $(LOCKSTEP_OUT)/short-preset

lockstep-long: $(LOCKSTEP_OUT)/plain/lockstep $(LOCKSTEP_OUT)/preset/lockstep
	@$(LOCKSTEP_RUN) --sim $(LOCKSTEP_OUT)/plain/lockstep --seeds $(LOCKSTEP_LONG_SEEDS) \
	  --cycles $(LOCKSTEP_LONG_CYCLES) --directed $(LOCKSTEP_LONG_DIRECTED) --work $(LOCKSTEP_OUT)/long
	@$(LOCKSTEP_RUN) --name lockstep-preset --sim $(LOCKSTEP_OUT)/preset/lockstep --seeds 1001-1040 \
	  --cycles 20000 --directed $(LOCKSTEP_LONG_DIRECTED) --work $(LOCKSTEP_OUT)/long-preset

# Show the check failing on the work tree RTL with one line changed
# The purge case holds purge after the acknowledge has fallen, which the forced
# rerun sees because it forces the fill unit's input and not the flop. The
# boundary case takes an instruction end in any lane of a group as its end. The
# lookup case starts lookups with lookup disabled.
LOCKSTEP_CASE_PURGE_OLD := | (purge & ~clear_all_active & request_seen);
LOCKSTEP_CASE_PURGE_NEW := | (purge & ~clear_all_active);
LOCKSTEP_CASE_BOUNDARY_OLD := retired_eoi <= |(ret_valid & ~{1'b0, ret_valid[LANES-1:1]} & ret_eoi);
LOCKSTEP_CASE_BOUNDARY_NEW := retired_eoi <= |(ret_valid & ret_eoi);
LOCKSTEP_CASE_LOOKUP_OLD := request_lookup <= (read_redirect | read_continue | read_probe) & ~exe_redirect_valid & lookup_enable;
LOCKSTEP_CASE_LOOKUP_NEW := request_lookup <= (read_redirect | read_continue | read_probe) & ~exe_redirect_valid;
LOCKSTEP_CASE_DRAW := --seeds 1-2 --cycles 40000 --directed 5000

# $(1) case name, $(2) file, $(3) line, $(4) replacement
define lockstep_case
	@$(PYTHON) tests/lockstep/make_sources.py mutant --file $(2) --out $(LOCKSTEP_OUT)/case-$(1)/rtl --old "$(3)" --new "$(4)"
	@$(call lockstep_build,$(LOCKSTEP_OUT)/case-$(1),$$(cat $(LOCKSTEP_OUT)/case-$(1)/rtl/files.f),)
	@$(LOCKSTEP_RUN) --name lockstep-case-$(1) --expect fail --sim $(LOCKSTEP_OUT)/case-$(1)/lockstep \
	  $(LOCKSTEP_CASE_DRAW) --work $(LOCKSTEP_OUT)/case-$(1)/runs
endef

lockstep-cases: $(LOCKSTEP_OUT)/plain/lockstep
	@$(LOCKSTEP_RUN) --name lockstep-case-none --sim $(LOCKSTEP_OUT)/plain/lockstep $(LOCKSTEP_CASE_DRAW) \
	  --work $(LOCKSTEP_OUT)/case-none/runs
	@echo "lockstep-cases: compiling and running three changed copies of the work tree RTL"
	$(call lockstep_case,purge,rtl/lb_ctrl.sv,$(LOCKSTEP_CASE_PURGE_OLD),$(LOCKSTEP_CASE_PURGE_NEW))
	$(call lockstep_case,boundary,rtl/lb_fill.sv,$(LOCKSTEP_CASE_BOUNDARY_OLD),$(LOCKSTEP_CASE_BOUNDARY_NEW))
	$(call lockstep_case,lookup,rtl/lb_lookup.sv,$(LOCKSTEP_CASE_LOOKUP_OLD),$(LOCKSTEP_CASE_LOOKUP_NEW))
	@echo "lockstep-cases: every changed copy failed as it must"
