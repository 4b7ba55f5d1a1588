# Simulator commands for the lockstep check against release 1.1's RTL

LOCKSTEP_OUT ?= $(BUILD)/lockstep
LOCKSTEP_COMMIT ?= f4fdc6a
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
LOCKSTEP_RUN = $(PYTHON) tests/lockstep/run_seeds.py --jobs $(LOCKSTEP_JOBS)

# Two states from all-zero flops and SRAM words, so both blocks start alike
# The SRAM models drive X after a cycle without a read, which becomes 0 here in both.
LOCKSTEP_VERILATE = $(SIM_EXE) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-assign 0 --x-initial 0 --top-module lockstep_tb

# $(1) build folder, $(2) RTL under test, $(3) extra options
lockstep_build = mkdir -p $(1) && \
  $(LOCKSTEP_VERILATE) $(3) --Mdir $(1)/obj -o ../lockstep -j $(LOCKSTEP_THREADS) \
    $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) $$(cat $(LOCKSTEP_REF)/files.f) $(2) > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; exit 1; }

.PHONY: lockstep lockstep-long lockstep-cases

# Extract the reference RTL with its modules renamed
$(LOCKSTEP_REF)/files.f: tests/lockstep/make_sources.py
	@$(PYTHON) tests/lockstep/make_sources.py reference --commit $(LOCKSTEP_COMMIT) --prefix ref_ --out $(LOCKSTEP_REF)

$(LOCKSTEP_OUT)/plain/lockstep: $(LOCKSTEP_REF)/files.f $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) $(LOCKSTEP_RTL)
	@echo "lockstep: compiling release 1.1 ($(LOCKSTEP_COMMIT)) beside the work tree RTL"
	@$(call lockstep_build,$(LOCKSTEP_OUT)/plain,$(LOCKSTEP_RTL),)

$(LOCKSTEP_OUT)/preset/lockstep: $(LOCKSTEP_REF)/files.f $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) $(LOCKSTEP_RTL)
	@echo "lockstep: compiling the build that presets the counters near the wrap"
	@$(call lockstep_build,$(LOCKSTEP_OUT)/preset,$(LOCKSTEP_RTL),+define+LOCKSTEP_PRESET)

lockstep: $(LOCKSTEP_OUT)/plain/lockstep $(LOCKSTEP_OUT)/preset/lockstep
	@cd $(CURDIR) && git diff --stat -- rtl/ | sed 's/^/lockstep: rtl diff /'
	@$(LOCKSTEP_RUN) --sim $(LOCKSTEP_OUT)/plain/lockstep --seeds $(LOCKSTEP_SEEDS) \
	  --cycles $(LOCKSTEP_CYCLES) --directed $(LOCKSTEP_DIRECTED) --work $(LOCKSTEP_OUT)/short
	@$(LOCKSTEP_RUN) --name lockstep-preset --sim $(LOCKSTEP_OUT)/preset/lockstep --seeds 1-4 \
	  --cycles 10000 --directed $(LOCKSTEP_DIRECTED) --work $(LOCKSTEP_OUT)/short-preset

lockstep-long: $(LOCKSTEP_OUT)/plain/lockstep $(LOCKSTEP_OUT)/preset/lockstep
	@$(LOCKSTEP_RUN) --sim $(LOCKSTEP_OUT)/plain/lockstep --seeds $(LOCKSTEP_LONG_SEEDS) \
	  --cycles $(LOCKSTEP_LONG_CYCLES) --directed $(LOCKSTEP_LONG_DIRECTED) --work $(LOCKSTEP_OUT)/long
	@$(LOCKSTEP_RUN) --name lockstep-preset --sim $(LOCKSTEP_OUT)/preset/lockstep --seeds 1001-1040 \
	  --cycles 20000 --directed $(LOCKSTEP_LONG_DIRECTED) --work $(LOCKSTEP_OUT)/long-preset

# Show the check failing on RTL with one line changed
# The counter case moves the high part by two at each carry, so a read of any
# counter past 15 is off. The update case sends pred_upd_valid a cycle late.
LOCKSTEP_CASE_COUNTER_OLD := high_next <= value[31:4] + 28'd1;
LOCKSTEP_CASE_COUNTER_NEW := high_next <= value[31:4] + 28'd2;
LOCKSTEP_CASE_UPDATE_OLD := pred_upd_valid <= s2_hit & pred_rsp_valid & ~exe_redirect_valid;
LOCKSTEP_CASE_UPDATE_NEW := pred_upd_valid <= s3_valid;

lockstep-cases: $(LOCKSTEP_REF)/files.f
	@$(PYTHON) tests/lockstep/make_sources.py mutant --file rtl/lb_ctrl.sv --out $(LOCKSTEP_OUT)/case-counter/rtl \
	  --old "$(LOCKSTEP_CASE_COUNTER_OLD)" --new "$(LOCKSTEP_CASE_COUNTER_NEW)"
	@$(PYTHON) tests/lockstep/make_sources.py mutant --file rtl/lb_path.sv --out $(LOCKSTEP_OUT)/case-update/rtl \
	  --old "$(LOCKSTEP_CASE_UPDATE_OLD)" --new "$(LOCKSTEP_CASE_UPDATE_NEW)"
	@echo "lockstep-cases: compiling both changed copies"
	@$(call lockstep_build,$(LOCKSTEP_OUT)/case-counter,$$(cat $(LOCKSTEP_OUT)/case-counter/rtl/files.f),)
	@$(call lockstep_build,$(LOCKSTEP_OUT)/case-update,$$(cat $(LOCKSTEP_OUT)/case-update/rtl/files.f),)
	@$(LOCKSTEP_RUN) --name lockstep-case-counter --expect fail --sim $(LOCKSTEP_OUT)/case-counter/lockstep \
	  --seeds 1-2 --cycles 20000 --directed 5000 --work $(LOCKSTEP_OUT)/case-counter/runs
	@$(LOCKSTEP_RUN) --name lockstep-case-update --expect fail --sim $(LOCKSTEP_OUT)/case-update/lockstep \
	  --seeds 1-2 --cycles 20000 --directed 5000 --work $(LOCKSTEP_OUT)/case-update/runs
	@echo "lockstep-cases: both changed copies failed as they must"

# Release 2.1 against release 2.0
# The patched copy is the one that the ECO's make include writes (eco2-src).
LOCKSTEP_21_OUT := $(LOCKSTEP_OUT)/release-2.1
LOCKSTEP_21_SRC ?= $(BUILD)/eco2/src
LOCKSTEP_21_REF := $(LOCKSTEP_21_OUT)/reference-2.0
LOCKSTEP_21_CASES ?= tests/lockstep/fixed_2_1.tsv
LOCKSTEP_21_INCLUDE := $(LOCKSTEP_21_OUT)/include/lockstep_decisions.svh
LOCKSTEP_21_SIM := $(LOCKSTEP_21_OUT)/plain/lockstep
LOCKSTEP_21_SEEDS ?= 1-8
LOCKSTEP_21_LONG_SEEDS ?= 101-300
LOCKSTEP_21_RUN = $(LOCKSTEP_RUN) --release-check
LOCKSTEP_21_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1))

# $(1) build folder, $(2) RTL under test
lockstep_21_build = mkdir -p $(1) && \
  $(LOCKSTEP_VERILATE) +define+LOCKSTEP_RELEASE +incdir+$(dir $(LOCKSTEP_21_INCLUDE)) --Mdir $(1)/obj -o ../lockstep \
    -j $(LOCKSTEP_THREADS) $(LOCKSTEP_TB) $(LOCKSTEP_MODELS) $$(cat $(LOCKSTEP_21_REF)/files.f) $(2) \
    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

.PHONY: lockstep-2.1 lockstep-2.1-long lockstep-2.1-cases lockstep-2.1-sim

# Write the probe and force code of the fixed cases
$(LOCKSTEP_21_INCLUDE): $(LOCKSTEP_21_CASES) tests/lockstep/make_sources.py
	@$(PYTHON) tests/lockstep/make_sources.py decisions --table $(LOCKSTEP_21_CASES) --out $@

# Take release 2.0 from the work tree with its modules renamed
$(LOCKSTEP_21_REF)/files.f: tests/lockstep/make_sources.py $(LOCKSTEP_RTL)
	@$(PYTHON) tests/lockstep/make_sources.py reference --tree --prefix ref_ --out $(LOCKSTEP_21_REF)

$(LOCKSTEP_21_SIM): $(LOCKSTEP_21_REF)/files.f $(LOCKSTEP_21_INCLUDE) $(addprefix $(LOCKSTEP_21_SRC)/,$(LOCKSTEP_RTL)) \
                    $(LOCKSTEP_TB) $(LOCKSTEP_MODELS)
	@echo "lockstep-2.1: compiling release 2.0 beside the patched copy in $(LOCKSTEP_21_SRC)"
	@$(call lockstep_21_build,$(@D),$(call LOCKSTEP_21_FILES,$(LOCKSTEP_21_SRC)))

# Renew the patched copy first, then the binary
lockstep-2.1-sim:
	@$(MAKE) --no-print-directory eco2-src
	@$(MAKE) --no-print-directory $(LOCKSTEP_21_SIM)

lockstep-2.1: lockstep-2.1-sim
	@$(LOCKSTEP_21_RUN) --name lockstep-2.1 --sim $(LOCKSTEP_21_SIM) --seeds $(LOCKSTEP_21_SEEDS) \
	  --cycles $(LOCKSTEP_CYCLES) --directed $(LOCKSTEP_DIRECTED) --work $(LOCKSTEP_21_OUT)/short

lockstep-2.1-long: lockstep-2.1-sim
	@$(LOCKSTEP_21_RUN) --name lockstep-2.1-long --sim $(LOCKSTEP_21_SIM) --seeds $(LOCKSTEP_21_LONG_SEEDS) \
	  --cycles $(LOCKSTEP_LONG_CYCLES) --directed $(LOCKSTEP_LONG_DIRECTED) --work $(LOCKSTEP_21_OUT)/long

# Show the release check failing on the patched copy with one more line changed
# The fill case marks an instruction boundary at every group end, which no
# fixed case explains. The lookup case is the one of the check against
# release 1.1. The patched copy itself must pass the same seeds.
LOCKSTEP_21_CASE_FILL_OLD := at_boundary <= |(last_lane & lane_eoi);
LOCKSTEP_21_CASE_FILL_NEW := at_boundary <= |last_lane;
LOCKSTEP_21_CASE_LOOKUP_OLD := request_lookup <= (read_redirect | read_continue | read_probe) & ~exe_redirect_valid & lookup_enable;
LOCKSTEP_21_CASE_LOOKUP_NEW := request_lookup <= (read_redirect | read_continue | read_probe) & ~exe_redirect_valid;
LOCKSTEP_21_CASE_DRAW := --seeds 1-2 --cycles 40000 --directed 5000

# $(1) case name, $(2) file, $(3) line, $(4) replacement
define lockstep_21_case
	@$(PYTHON) tests/lockstep/make_sources.py mutant --root $(LOCKSTEP_21_SRC) --file $(2) \
	  --out $(LOCKSTEP_21_OUT)/case-$(1)/rtl --old "$(3)" --new "$(4)"
	@$(call lockstep_21_build,$(LOCKSTEP_21_OUT)/case-$(1),$$(cat $(LOCKSTEP_21_OUT)/case-$(1)/rtl/files.f))
	@$(LOCKSTEP_21_RUN) --name lockstep-2.1-case-$(1) --expect fail --sim $(LOCKSTEP_21_OUT)/case-$(1)/lockstep \
	  $(LOCKSTEP_21_CASE_DRAW) --work $(LOCKSTEP_21_OUT)/case-$(1)/runs
endef

lockstep-2.1-cases: lockstep-2.1-sim
	@$(LOCKSTEP_21_RUN) --name lockstep-2.1-case-none --sim $(LOCKSTEP_21_SIM) $(LOCKSTEP_21_CASE_DRAW) \
	  --work $(LOCKSTEP_21_OUT)/case-none/runs
	@echo "lockstep-2.1-cases: compiling and running two changed copies of release 2.1"
	$(call lockstep_21_case,fill,rtl/lb_fill.sv,$(LOCKSTEP_21_CASE_FILL_OLD),$(LOCKSTEP_21_CASE_FILL_NEW))
	$(call lockstep_21_case,lookup,rtl/lb_lookup.sv,$(LOCKSTEP_21_CASE_LOOKUP_OLD),$(LOCKSTEP_21_CASE_LOOKUP_NEW))
	@echo "lockstep-2.1-cases: both changed copies failed as they must"
