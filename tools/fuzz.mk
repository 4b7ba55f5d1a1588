# Simulator commands for the fill unit fuzz

FUZZ_OUT ?= $(BUILD)/fill_fuzz
FUZZ_RTL ?= rtl/lb_fill.sv
FUZZ_RELEASE ?= 2.2
FUZZ_SLOTS ?= 16
FUZZ_THREADS ?= 3
FUZZ_TB := tests/fill_fuzz/fill_fuzz_tb.sv
FUZZ_SOURCES := $(FUZZ_TB) $(FUZZ_RTL) rtl/lb_clock_gate.sv tb/lb_tb_cells.sv

# One harness per fill unit source, so that a trial copy never replaces the released build
FUZZ_KEY := $(shell echo $(abspath $(FUZZ_RTL)) $(FUZZ_SLOTS) | cksum | cut -d ' ' -f 1)
FUZZ_SIM := $(FUZZ_OUT)/sim-$(FUZZ_KEY)/fill_fuzz

.PHONY: fill-fuzz fill-fuzz-long

$(FUZZ_SIM): $(FUZZ_SOURCES)
	@mkdir -p $(dir $@)
	@echo "fill-fuzz: compiling the harness around $(FUZZ_RTL)"
	@$(SIM_EXE) verilate --binary --timing -GSLOTS=$(FUZZ_SLOTS) -Wno-fatal -Wno-lint -Wno-style --top-module fill_fuzz_tb \
	  --Mdir $(dir $@)obj -o ../fill_fuzz -j $(FUZZ_THREADS) $(FUZZ_SOURCES) > $(dir $@)build.log 2>&1 \
	  || { tail -n 20 $(dir $@)build.log; exit 1; }

# Short draw for CI and the long draw for sign-off, on release 2.2 unless FUZZ_RELEASE says otherwise
fill-fuzz: $(FUZZ_SIM)
	@$(PYTHON) tests/fill_fuzz/fill_fuzz.py --sim $(FUZZ_SIM) --draw short --jobs $(FUZZ_THREADS) \
	  --release $(FUZZ_RELEASE) --slots $(FUZZ_SLOTS) --work $(FUZZ_OUT)/short-$(FUZZ_SLOTS) --summary $(FUZZ_OUT)/short-$(FUZZ_SLOTS).summary
	@grep -q '^fill-fuzz short: [0-9]* seeds, release $(FUZZ_RELEASE), $(FUZZ_SLOTS) slots,' $(FUZZ_OUT)/short-$(FUZZ_SLOTS).summary

fill-fuzz-long: $(FUZZ_SIM)
	@$(PYTHON) tests/fill_fuzz/fill_fuzz.py --sim $(FUZZ_SIM) --draw long --jobs $(FUZZ_THREADS) \
	  --release $(FUZZ_RELEASE) --slots $(FUZZ_SLOTS) --work $(FUZZ_OUT)/long-$(FUZZ_SLOTS) --summary $(FUZZ_OUT)/long-$(FUZZ_SLOTS).summary
	@grep -q '^fill-fuzz long: [0-9]* seeds, release $(FUZZ_RELEASE), $(FUZZ_SLOTS) slots,' $(FUZZ_OUT)/long-$(FUZZ_SLOTS).summary
