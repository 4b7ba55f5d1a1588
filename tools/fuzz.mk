# Simulator commands for the fill unit fuzz

FUZZ_OUT ?= $(BUILD)/fill_fuzz
FUZZ_RTL ?= rtl/lb_fill.sv
FUZZ_RELEASE ?= 2.0
FUZZ_THREADS ?= 3
FUZZ_TB := tests/fill_fuzz/fill_fuzz_tb.sv
FUZZ_SOURCES := $(FUZZ_TB) $(FUZZ_RTL) rtl/lb_clock_gate.sv tb/lb_tb_cells.sv

# One harness per fill unit source, so that a trial copy never replaces the released build
FUZZ_KEY := $(shell echo $(abspath $(FUZZ_RTL)) | cksum | cut -d ' ' -f 1)
FUZZ_SIM := $(FUZZ_OUT)/sim-$(FUZZ_KEY)/fill_fuzz

.PHONY: fill-fuzz fill-fuzz-long fill-fuzz-2.1 fill-fuzz-2.1-long

$(FUZZ_SIM): $(FUZZ_SOURCES)
	@mkdir -p $(dir $@)
	@echo "fill-fuzz: compiling the harness around $(FUZZ_RTL)"
	@$(SIM_EXE) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fill_fuzz_tb \
	  --Mdir $(dir $@)obj -o ../fill_fuzz -j $(FUZZ_THREADS) $(FUZZ_SOURCES) > $(dir $@)build.log 2>&1 \
	  || { tail -n 20 $(dir $@)build.log; exit 1; }

# Short draw for CI and the long draw for sign-off, on release 2.0 unless FUZZ_RELEASE says otherwise
fill-fuzz: $(FUZZ_SIM)
	@$(PYTHON) tests/fill_fuzz/fill_fuzz.py --sim $(FUZZ_SIM) --draw short --jobs $(FUZZ_THREADS) \
	  --release $(FUZZ_RELEASE) --work $(FUZZ_OUT)/short --summary $(FUZZ_OUT)/short.summary
	@grep -q '^fill-fuzz short: [0-9]* seeds, release $(FUZZ_RELEASE),' $(FUZZ_OUT)/short.summary

fill-fuzz-long: $(FUZZ_SIM)
	@$(PYTHON) tests/fill_fuzz/fill_fuzz.py --sim $(FUZZ_SIM) --draw long --jobs $(FUZZ_THREADS) \
	  --release $(FUZZ_RELEASE) --work $(FUZZ_OUT)/long --summary $(FUZZ_OUT)/long.summary
	@grep -q '^fill-fuzz long: [0-9]* seeds, release $(FUZZ_RELEASE),' $(FUZZ_OUT)/long.summary

# Release 2.1 runs on the fill unit of the patched copy, with its own model behaviour and list.
# The ECO's make include patches the copy; without it, the rule below patches rtl/ alone.
FUZZ_ECO_RTL := $(BUILD)/eco2/src/rtl/lb_fill.sv
FUZZ_ECO_SOURCE := $(if $(wildcard eco/eco2.mk),eco2-src,$(FUZZ_ECO_RTL))
FUZZ_ECO := FUZZ_RTL=$(FUZZ_ECO_RTL) FUZZ_RELEASE=2.1 FUZZ_OUT=$(BUILD)/fill_fuzz_2_1

fill-fuzz-2.1:
	@$(MAKE) --no-print-directory $(FUZZ_ECO_SOURCE)
	@$(MAKE) --no-print-directory fill-fuzz $(FUZZ_ECO)

fill-fuzz-2.1-long:
	@$(MAKE) --no-print-directory $(FUZZ_ECO_SOURCE)
	@$(MAKE) --no-print-directory fill-fuzz-long $(FUZZ_ECO)

ifeq ($(wildcard eco/eco2.mk),)
$(FUZZ_ECO_RTL): $(wildcard rtl/*.sv) eco/fill_line_end_rtl.patch
	@rm -rf $(BUILD)/eco2/src/rtl
	@mkdir -p $(BUILD)/eco2/src
	@cp -r rtl $(BUILD)/eco2/src/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BUILD)/eco2/src < eco/fill_line_end_rtl.patch
	@echo "fill-fuzz: patched copy of rtl/ in $(BUILD)/eco2/src"
endif
